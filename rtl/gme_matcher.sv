// Feature matcher that compares each current feature with the previous frame's features in its radius.
module gme_matcher
  import gme_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  cfg_t         cfg_bank [0:1],

  // DETECTOR
  input  logic         det_done,
  input  logic [7:0]   det_tag,
  input  logic [8:0]   det_count,
  input  logic         det_aborted,
  output logic         mat_wr_sel,      // feature SRAM the detector writes next

  // FEATURE SRAMS
  output logic         feat0_req,
  output logic [7:0]   feat0_addr,
  input  logic         feat0_rvalid,
  input  logic [255:0] feat0_rdata,
  output logic         feat1_req,
  output logic [7:0]   feat1_addr,
  input  logic         feat1_rvalid,
  input  logic [255:0] feat1_rdata,

  // CORRESPONDENCE SRAM
  output logic         corr_req,
  output logic         corr_we,
  output logic [7:0]   corr_addr,
  output logic [63:0]  corr_wdata,

  // STATUS
  output logic         mat_busy,
  output logic         mat_done,
  output logic [7:0]   mat_tag,
  output logic [8:0]   mat_feat_count,
  output logic [8:0]   mat_corr_count,
  output logic [1:0]   mat_status
);

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    DRAIN,
    FINISH
  } state_t;

  // FRAME RECORD
  state_t     state;
  logic       busy;
  logic       done_q;
  logic       write_sel;
  logic       cur_sel;                  // copies of write_sel for the position muxes only
  logic       prev_sel;
  logic       prev_exists;
  logic       prev_aborted;
  logic [8:0] prev_count;
  logic       aborted;
  logic [7:0] tag_q;
  logic [8:0] cur_count;
  logic [8:0] pair_count;
  logic [5:0] radius;
  logic [4:0] ratio;
  logic [9:0] max_sad;
  logic       run;
  logic       pipe_busy;

  assign run = ~det_aborted & prev_exists & ~prev_aborted
             & (det_count != 9'd0) & (prev_count != 9'd0);

  // SCAN STATE
  // Each feature reads the previous records from lo until one lies past its
  // window (y > y_i + R) or the last record returns. Records before the window
  // (y < y_i - R) move lo on for good, because y_i never decreases.
  logic       feature_open;             // reads of the current feature may still arrive
  logic       cur_pending;              // the next feature's record is read or on its way
  logic       issuing;
  logic       parity;                   // tags the reads of the current feature
  logic [8:0] feature_index;
  logic [8:0] lo;
  logic [8:0] next_read;
  logic       feature_start;
  logic       cur_req;
  logic [8:0] cur_target;
  logic       prev_req;
  logic       scan_over;

  // ARRIVAL TAGS
  // Aligned with the wrapper's three-cycle read latency.
  logic       tag_valid [3];
  logic       tag_parity [3];
  logic       tag_last [3];
  logic [8:0] tag_index [3];

  // STAGE A
  logic       a_valid;
  logic       a_pair;
  logic       a_end;
  logic       a_early;
  logic [8:0] a_index;
  logic [8:0] a_prev_x;
  logic [8:0] a_prev_y;

  logic       a_stop;

  assign a_stop = a_valid & a_end;

  // A feature's record is read one cycle ahead of its first candidate, so its
  // window bounds are in registers when the candidates arrive.
  assign cur_target    = a_stop ? feature_index + 9'd1 : feature_index;
  assign cur_req       = (state == SCAN) & ~cur_pending & (~feature_open | a_stop)
                       & (cur_target < cur_count);
  assign scan_over     = (feature_index == cur_count) | (lo >= prev_count);
  assign feature_start = (state == SCAN) & ~feature_open & cur_pending & ~scan_over;
  assign prev_req      = feature_start | (issuing & ~a_stop);

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      busy          <= 1'b0;
      done_q        <= 1'b0;
      write_sel     <= 1'b0;
      cur_sel       <= 1'b0;
      prev_sel      <= 1'b0;
      prev_exists   <= 1'b0;
      prev_aborted  <= 1'b0;
      prev_count    <= 9'd0;
      aborted       <= 1'b0;
      tag_q         <= 8'd0;
      cur_count     <= 9'd0;
      feature_open  <= 1'b0;
      cur_pending   <= 1'b0;
      issuing       <= 1'b0;
      parity        <= 1'b0;
      feature_index <= 9'd0;
      lo            <= 9'd0;
      next_read     <= 9'd0;
    end else begin
      done_q <= 1'b0;
      if (done_q) begin
        busy <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (det_done) begin
            busy          <= 1'b1;
            aborted       <= det_aborted;
            tag_q         <= det_tag;
            cur_count     <= det_aborted ? 9'd0 : det_count;
            feature_open  <= 1'b0;
            cur_pending   <= 1'b0;
            issuing       <= 1'b0;
            feature_index <= 9'd0;
            lo            <= 9'd0;
            state         <= run ? SCAN : FINISH;
          end
        end
        SCAN: begin
          if (cur_req) begin
            cur_pending <= 1'b1;
          end
          if (feature_start) begin
            cur_pending  <= 1'b0;
            feature_open <= 1'b1;
            parity       <= ~parity;
            issuing      <= lo + 9'd1 < prev_count;
            next_read    <= lo + 9'd1;
          end else if (issuing & ~a_stop) begin
            next_read <= next_read + 9'd1;
            if (next_read + 9'd1 == prev_count) begin
              issuing <= 1'b0;
            end
          end
          if (a_stop) begin
            feature_open  <= 1'b0;
            issuing       <= 1'b0;
            feature_index <= feature_index + 9'd1;
          end
          if (a_valid & a_early) begin
            lo <= a_index + 9'd1;
          end
          if (~feature_open & scan_over) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (~pipe_busy) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          done_q       <= 1'b1;
          write_sel    <= ~write_sel;
          cur_sel      <= ~write_sel;
          prev_sel     <= ~write_sel;
          prev_exists  <= 1'b1;
          prev_aborted <= aborted;
          prev_count   <= cur_count;
          state        <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (det_done & (state == IDLE)) begin
      radius  <= cfg_bank[det_tag[0]].radius;
      ratio   <= cfg_bank[det_tag[0]].ratio;
      max_sad <= cfg_bank[det_tag[0]].max_sad;
    end
  end

  // READ PORTS
  // The current feature's record is read once, a cycle ahead of its first
  // candidate, and stays in the wrapper's read register for the whole scan.
  logic [8:0]   read_addr;
  logic [17:0]  cur_position;
  logic [17:0]  prev_position;
  logic         cur_rvalid;
  logic [195:0] cur_patch;
  logic [195:0] prev_patch;
  logic         prev_rvalid;

  assign read_addr   = feature_start ? lo : next_read;
  assign feat0_req   = write_sel ? prev_req : cur_req;
  assign feat1_req   = write_sel ? cur_req : prev_req;
  assign feat0_addr  = write_sel ? read_addr[7:0] : cur_target[7:0];
  assign feat1_addr  = write_sel ? cur_target[7:0] : read_addr[7:0];
  assign cur_position  = cur_sel ? feat1_rdata[17:0] : feat0_rdata[17:0];
  assign prev_position = prev_sel ? feat0_rdata[17:0] : feat1_rdata[17:0];
  assign cur_patch     = write_sel ? feat1_rdata[225:30] : feat0_rdata[225:30];
  assign prev_patch    = write_sel ? feat0_rdata[225:30] : feat1_rdata[225:30];
  assign prev_rvalid   = write_sel ? feat0_rvalid : feat1_rvalid;
  assign cur_rvalid    = cur_sel ? feat1_rvalid : feat0_rvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < 3; d++) begin
        tag_valid[d] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= prev_req;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_parity[0] <= feature_start ? ~parity : parity;
    tag_last[0]   <= read_addr + 9'd1 == prev_count;
    tag_index[0]  <= read_addr;
    for (int d = 1; d < 3; d++) begin
      tag_parity[d] <= tag_parity[d - 1];
      tag_last[d]   <= tag_last[d - 1];
      tag_index[d]  <= tag_index[d - 1];
    end
  end

  // WINDOW BOUNDS
  // Lower bounds are kept with a sign bit, upper bounds with a tenth bit.
  logic [8:0]        cur_x;
  logic [8:0]        cur_y;
  logic signed [9:0] y_low;
  logic [9:0]        y_high;
  logic signed [9:0] x_low;
  logic [9:0]        x_high;

  always_ff @(posedge clk) begin
    if (cur_rvalid) begin
      cur_x  <= cur_position[8:0];
      cur_y  <= cur_position[17:9];
      y_low  <= signed'({1'b0, cur_position[17:9]}) - signed'({4'd0, radius});
      y_high <= {1'b0, cur_position[17:9]} + {4'd0, radius};
      x_low  <= signed'({1'b0, cur_position[8:0]}) - signed'({4'd0, radius});
      x_high <= {1'b0, cur_position[8:0]} + {4'd0, radius};
    end
  end

  // STAGE A CLASSIFY
  logic       arrive;
  logic [8:0] prev_x;
  logic [8:0] prev_y;
  logic       early_row;                // y < y_i - R
  logic       late_row;                 // y > y_i + R
  logic       x_near;

  assign arrive = tag_valid[2] & prev_rvalid & feature_open & ~a_stop
                & (tag_parity[2] == parity);
  assign prev_x = prev_position[8:0];
  assign prev_y = prev_position[17:9];
  assign early_row = signed'({1'b0, prev_y}) < y_low;
  assign late_row  = {1'b0, prev_y} > y_high;
  assign x_near = (signed'({1'b0, prev_x}) >= x_low) & ({1'b0, prev_x} <= x_high);

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid  <= 1'b0;
      a_pair   <= 1'b0;
      a_end    <= 1'b0;
      a_early  <= 1'b0;
    end else begin
      a_valid  <= arrive;
      a_pair   <= arrive & ~early_row & ~late_row & x_near;
      a_end    <= arrive & (late_row | tag_last[2]);
      a_early  <= arrive & early_row;
    end
  end

  always_ff @(posedge clk) begin
    a_index  <= tag_index[2];
    a_prev_x <= prev_x;
    a_prev_y <= prev_y;
  end

  // PATCH DISTANCE
  logic       sad_clk;
  logic [9:0] distance;

  gme_clock_gate u_sad_gate (
    .clk     (clk),
    .en      (busy | rst),
    .test_en (scan_en),
    .gclk    (sad_clk)
  );

  gme_matcher_sad u_sad (
    .clk      (sad_clk),
    .patch_a  (cur_patch),
    .patch_b  (prev_patch),
    .distance (distance)
  );

  // Pair flags and the previous feature's position follow the distance through stages B
  // and C. The current position is read from cur_x and cur_y at the feature's end, because
  // the next record replaces them no earlier than two cycles after c_end.
  logic       b_pair;
  logic       b_end;
  logic       c_pair;
  logic       c_end;
  logic [8:0] b_prev_x;
  logic [8:0] b_prev_y;
  logic [8:0] c_prev_x;
  logic [8:0] c_prev_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_pair <= 1'b0;
      b_end  <= 1'b0;
      c_pair <= 1'b0;
      c_end  <= 1'b0;
    end else begin
      b_pair <= a_pair;
      b_end  <= a_end;
      c_pair <= b_pair;
      c_end  <= b_end;
    end
  end

  always_ff @(posedge clk) begin
    b_prev_x <= a_prev_x;
    b_prev_y <= a_prev_y;
    c_prev_x <= b_prev_x;
    c_prev_y <= b_prev_y;
  end

  // SELECTION
  logic        accept;
  logic [45:0] pair;
  logic        select_busy;

  gme_matcher_select u_select (
    .clk         (clk),
    .rst         (rst),
    .ratio       (ratio),
    .max_sad     (max_sad),
    .pair_valid  (c_pair),
    .feature_end (c_end),
    .distance    (distance),
    .prev_x      (c_prev_x),
    .prev_y      (c_prev_y),
    .cur_x       (cur_x),
    .cur_y       (cur_y),
    .accept      (accept),
    .pair        (pair),
    .busy        (select_busy)
  );

  // CORRESPONDENCE WRITE
  // The accepted pair is written from the selection's decision registers, which hold it
  // until the cycle after the write.
  logic        corr_req_q;
  logic [7:0]  corr_addr_q;

  assign pipe_busy = tag_valid[0] | tag_valid[1] | tag_valid[2] | a_valid
                   | b_pair | b_end | c_pair | c_end | select_busy | corr_req_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_req_q <= 1'b0;
      pair_count <= 9'd0;
    end else begin
      corr_req_q <= accept;
      if (det_done & (state == IDLE)) begin
        pair_count <= 9'd0;
      end else if (accept) begin
        pair_count <= pair_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      corr_addr_q <= pair_count[7:0];
    end
  end

  assign corr_req   = corr_req_q;
  assign corr_we    = 1'b1;
  assign corr_addr  = corr_addr_q;
  assign corr_wdata = {18'd0, pair};

  // STATUS
  assign mat_wr_sel     = write_sel;
  assign mat_busy       = busy;
  assign mat_done       = done_q;
  assign mat_tag        = tag_q;
  assign mat_feat_count = cur_count;
  assign mat_corr_count = pair_count;
  assign mat_status     = aborted ? 2'd3 : 2'd0;

endmodule
