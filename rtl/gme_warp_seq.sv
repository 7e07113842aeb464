// Warp sequencer that walks each pass block by block and issues its SRAM reads.
module gme_warp_seq
  import gme_pkg::*;
#(
  parameter int H_LANES = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,

  input  cfg_t               cfg_bank [0:1],

  // COMMAND QUEUE HEAD
  input  logic               cmd_valid,
  input  logic               cmd_frame_end,
  input  logic [7:0]         cmd_tag,
  input  logic               cmd_entry,
  input  logic [2:0]         cmd_reason,
  input  logic               cmd_slot,
  output logic               cmd_pop,
  output logic               slot_release,

  // PASS SLOTS
  input  logic [1:0]         slot_done,
  input  logic [1:0]         slot_run,
  input  logic [1:0]         slot_shear_ok,
  input  logic signed [15:0] slot_alpha [0:1],
  input  logic signed [15:0] slot_beta [0:1],
  input  logic signed [15:0] slot_gamma [0:1],
  input  logic signed [15:0] slot_delta [0:1],
  input  logic signed [31:0] slot_base_x [0:1],
  input  logic signed [31:0] slot_base_y [0:1],
  input  logic signed [17:0] slot_mat [0:1][2:5],
  input  logic signed [13:0] slot_wx [0:1],
  input  logic signed [13:0] slot_wy [0:1],
  input  logic [1:0]         slot_parity,
  input  logic [6:0]         slot_rows [0:1],
  input  logic [1:0]         slot_final,

  // READ FRONT
  output logic               read_active,
  output logic               read_slot,
  output logic [6:0]         win_front,
  output logic [6:0]         src_front,

  // SRAM READS
  output logic               ref_read,
  output logic [7:0]         ref_raddr,
  output logic [1:0]         ref_tag_kind,   // 1 first word of a row, 2 second word, 3 error word
  output logic [4:0]         ref_tag_offset,
  output logic [3:0]         ref_tag_shift,
  output logic [3:0]         ref_tag_top,
  output logic [2:0]         ref_tag_column,
  output logic               src_read,
  output logic [7:0]         src_raddr,
  output logic               src_tag_half,
  output logic [2:0]         src_tag_row,
  output logic               src_tag_upper,

  // CREDITS
  input  logic [3:0]         row_popped,
  input  logic [2:0]         err_popped,

  // HALVES OF THE TRANSPOSE BUFFER
  output logic [1:0]         half_claim,     // toggles
  input  logic [1:0]         half_vstart,    // toggles
  input  logic [1:0]         half_vbusy,

  // QUEUES
  output logic               hq_wr,          // one entry, see QUEUE SPACE
  input  logic               hq_rd,
  output logic [15:0]        hq_sx4,
  output logic               hq_half,
  output logic               hq_toggle,
  output logic [2:0]         vq_wr,
  input  logic [2:0]         vq_rd,
  output logic [15:0]        vq_sy4 [0:3],
  output logic [3:0]         vq_half,
  output logic [3:0]         vq_toggle,
  output logic [3:0]         oq_wr,
  input  logic [3:0]         oq_rd,
  output logic [1:0]         oq_kind [0:7],
  output logic [7:0]         oq_tag [0:7],
  output logic [7:0]         oq_entry,
  output logic [5:0]         oq_block [0:7],
  output logic [2:0]         oq_reason [0:7],

  // MODEL BROADCAST
  output logic signed [15:0] bc_alpha,
  output logic signed [15:0] bc_beta,
  output logic signed [15:0] bc_gamma,
  output logic signed [15:0] bc_delta,
  input  logic               ack_h,
  input  logic               ack_v
);

  localparam logic [1:0] TOKEN_BLOCK  = 2'd0;
  localparam logic [1:0] TOKEN_OUTSIDE = 2'd1;
  localparam logic [1:0] TOKEN_PASS   = 2'd2;
  localparam logic [1:0] TOKEN_GAIN   = 2'd3;

  localparam logic [1:0] READ_FIRST  = 2'd1;
  localparam logic [1:0] READ_SECOND = 2'd2;
  localparam logic [1:0] READ_ERROR  = 2'd3;

  localparam logic [3:0] ROW_CREDITS = (H_LANES == 3) ? 4'd8 : 4'd4;
  localparam logic [2:0] ERR_CREDITS = 3'd4;

  typedef enum logic [4:0] {
    S_IDLE,
    S_PASS_INIT,
    S_PASS_LOW,
    S_PASS_HIGH,
    S_PASS_CLAMP,
    S_ROW,
    S_ROW_END,
    S_ROW_END_HIGH,
    S_ROW_MIN,
    S_ROW_SUB,
    S_ROW_DIFF,
    S_ROW_FRONT,
    S_GEO_LOW,
    S_GEO_HIGH,
    S_GEO_CLIP,
    S_GEO_WINDOW,
    S_CHECK,
    S_BCAST,
    S_ISSUE,
    S_PASS_END
  } state_t;

  state_t state;

  // PASS CONSTANTS
  logic               p_slot;
  logic [7:0]         p_tag;
  logic               p_entry;
  logic               p_parity;
  logic signed [13:0] p_wx;
  logic signed [13:0] p_wy;
  logic signed [16:0] p_wy7;        // wy + 7
  logic signed [16:0] p_wx79;       // wx + 79
  logic signed [16:0] p_wy79;       // wy + 79
  logic signed [16:0] p_row_low;    // window row of frame row 0
  logic signed [16:0] p_row_high;   // window row of the last frame row
  logic [9:0]         p_low_part [0:4];  // low halves of the five sums above
  logic [11:0]        p_span_part [0:1]; // bits 10:0 and 21:11 of p_span_y, with carries
  logic [12:0]        p_wx_low;     // wx within 0 to 4096
  logic signed [12:0] p_wx_high;    // wx + 79 within -1 to 4095
  logic [12:0]        p_wy_low;
  logic signed [12:0] p_wy_high;
  logic [6:0]         p_front_low;  // frame row 0 in the window, within 0 to 80
  logic [6:0]         p_front_high; // the last frame row in the window, within 0 to 80
  logic [6:0]         p_row_cap;    // the last frame row in the window, within 0 to 127
  logic [11:0]        p_width8;     // 8 W - 1
  logic [11:0]        p_height8;    // 8 H - 1
  logic [11:0]        p_width8_14;  // 8 W - 15
  logic signed [31:0] p_col_step_x;
  logic signed [31:0] p_col_step_y;
  logic signed [31:0] p_row_step_x;
  logic signed [31:0] p_row_step_y;
  logic signed [31:0] p_span_y;     // 56 mat4, block 0 to block 7 of a row
  logic               p_broadcast;

  // POSITION
  logic [2:0]         by;
  logic [2:0]         bx;
  logic signed [31:0] row_x;
  logic signed [31:0] row_y;
  logic signed [31:0] cur_x;
  logic signed [31:0] cur_y;
  logic signed [31:0] cur_x_next;
  logic signed [31:0] cur_y_next;
  logic signed [31:0] row_x_next;
  logic signed [31:0] row_y_next;
  logic signed [15:0] end_y;      // row of the last block of the block row
  logic               end_low;    // carry out of bit 10 of row_y + p_span_y
  logic        [6:0]  end_middle; // carry out of bit 21, then bits 21 to 16
  logic signed [15:0] front_min;
  logic        [9:0]  front_low;    // low half of front_raw with its carry
  logic signed [16:0] front_raw;

  // GEOMETRY
  logic [11:0]        col_first;
  logic [11:0]        col_last;
  logic [11:0]        row_first;
  logic [11:0]        row_last;
  logic [3:0]         geo_shift;
  logic [3:0]         geo_below;      // rows of the block above the frame, at most 15
  logic [8:0]         edge_low [0:3]; // low bytes of ix4 - 7, ix4 + 7, iy4 - 7, iy4 + 7
  logic signed [16:0] edge_value [0:3];
  logic               geo_outside;
  logic [6:0]         geo_start;
  logic [3:0]         geo_top;
  logic [6:0]         geo_row_low;
  logic [6:0]         geo_row_high;

  // ISSUE
  logic               err_done;
  logic [3:0]         pairs;
  logic               second_word;
  logic [3:0]         src_count;
  logic [7:0]         row_word;
  logic [6:0]         row_current;    // window row of the next read
  logic [3:0]         row_held;       // further rows that stay on frame row 0
  logic               block_half;
  logic [1:0]         bc_wait;
  logic               bc_toggle;
  logic [3:0]         row_issued;
  logic [2:0]         err_issued;

  // HELPERS
  function automatic logic [11:0] clip_frame(input logic signed [16:0] value, input logic [11:0] last);
    if (value[16]) begin
      clip_frame = 12'd0;
    end else if ((value[15:12] != 4'd0) | (value[11:0] > last)) begin
      clip_frame = last;
    end else begin
      clip_frame = value[11:0];
    end
  endfunction

  function automatic logic [6:0] clip_row(input logic signed [16:0] value, input logic [6:0] last);
    if (value[16]) begin
      clip_row = 7'd0;
    end else if ((value[15:7] != 9'd0) | (value[6:0] > last)) begin
      clip_row = last;
    end else begin
      clip_row = value[6:0];
    end
  endfunction

  // Sums of 17 bits in two steps: bits 8:0 with their carry, then bits 16:9.
  function automatic logic [9:0] low_sum(input logic [8:0] a, input logic [8:0] b, input logic carry);
    low_sum = {1'b0, a} + {1'b0, b} + 10'(carry);
  endfunction

  function automatic logic [16:0] high_sum(input logic [7:0] a, input logic [7:0] b, input logic [9:0] low);
    high_sum = {a + b + 8'(low[9]), low[8:0]};
  endfunction

  // SLOT VIEW
  logic               head_slot_done;
  logic               head_shear_ok;
  logic               head_run;
  logic [6:0]         rows_ready;
  logic               rows_final;
  logic [8:0]         pass_width;
  logic [8:0]         pass_height;

  assign head_slot_done = slot_done[cmd_slot];
  assign head_shear_ok  = slot_shear_ok[cmd_slot];
  assign head_run       = slot_run[cmd_slot];

  // The window's progress is taken a cycle late, which only holds a block back. Count
  // and final flag come from the same cycle, so a finished window never looks short.
  always_ff @(posedge clk) begin
    rows_ready <= slot_rows[p_slot];
    rows_final <= slot_final[p_slot];
  end

  assign pass_width     = cfg_bank[p_tag[0]].width;
  assign pass_height    = cfg_bank[p_tag[0]].height;

  // QUEUE SPACE
  // The horizontal queue holds one block. With fewer row credits than the 15 rows of a
  // block, a block issues its last row only after the horizontal group has taken rows of
  // it, so the group has started that block before the next one reaches S_CHECK.
  // The order queue's space is registered: the own pointer enters with its next value,
  // and the result side's read pointer as it stands, which can only understate it.
  logic               hq_space;
  logic               vq_space;
  logic               oq_space;
  logic               row_credit;
  logic               err_credit;
  logic               claimable;

  assign hq_space   = hq_wr == hq_rd;
  assign vq_space   = (vq_wr - vq_rd) != 3'd4;
  assign row_credit = (row_issued - row_popped) < ROW_CREDITS;
  assign err_credit = (err_issued - err_popped) < ERR_CREDITS;
  assign claimable  = (half_claim[block_half] == half_vstart[block_half]) & ~half_vbusy[block_half];

  // CHECK DECISIONS
  logic               rows_arrived;
  logic               window_short;
  logic               block_push;
  logic               outside_push;
  logic               cancel_push;

  assign rows_arrived = rows_ready > geo_row_high;
  assign window_short = rows_final & ~rows_arrived;
  assign outside_push = (state == S_CHECK) & geo_outside & oq_space;
  assign cancel_push  = (state == S_CHECK) & ~geo_outside & window_short & oq_space;
  assign block_push   = (state == S_CHECK) & ~geo_outside & rows_arrived & p_broadcast
                        & hq_space & vq_space & oq_space;

  // ISSUE DECISIONS
  logic               issue_done;
  logic               read_second;
  logic               read_first;
  logic               read_error;
  logic [7:0]         first_addr;

  assign issue_done  = (pairs == 4'd15) & ~second_word & err_done & (src_count == 4'd8);
  assign read_second = (state == S_ISSUE) & second_word;
  assign read_first  = (state == S_ISSUE) & ~second_word & (pairs != 4'd15) & row_credit;
  assign read_error  = (state == S_ISSUE) & ~second_word & ~read_first & ~err_done & err_credit;
  assign first_addr  = row_word + {6'd0, geo_start[6:5]};

  assign ref_read       = ~stall & (read_first | read_second | read_error);
  assign ref_raddr      = read_error ? {4'b1111, p_parity, by}
                        : read_second ? ((geo_start[6:5] == 2'd2) ? first_addr : first_addr + 8'd1)
                        : first_addr;
  assign ref_tag_kind   = read_error ? READ_ERROR : read_second ? READ_SECOND : READ_FIRST;
  assign ref_tag_offset = geo_start[4:0];
  assign ref_tag_shift  = geo_shift;
  assign ref_tag_top    = geo_top;
  assign ref_tag_column = bx;

  assign src_read      = ~stall & (state == S_ISSUE) & (src_count != 4'd8)
                         & ((src_count != 4'd0) | claimable);
  assign src_raddr     = {by, src_count[2:0], bx[2:1]};
  assign src_tag_half  = block_half;
  assign src_tag_row   = src_count[2:0];
  assign src_tag_upper = bx[0];

  // HEAD COMMANDS
  logic               idle_push;
  logic [1:0]         idle_kind;
  logic [2:0]         idle_reason;
  logic               idle_start;

  always_comb begin
    idle_push   = 1'b0;
    idle_kind   = TOKEN_PASS;
    idle_reason = cmd_reason;
    idle_start  = 1'b0;
    if ((state == S_IDLE) & cmd_valid) begin
      if (cmd_frame_end) begin
        idle_push = 1'b1;
        idle_kind = TOKEN_GAIN;
      end else if (cmd_reason != 3'd0) begin
        idle_push = 1'b1;
      end else if (head_slot_done) begin
        if (~head_shear_ok) begin
          idle_push   = 1'b1;
          idle_reason = PASS_SHEAR;
        end else if (~head_run) begin
          idle_push   = 1'b1;
          idle_reason = PASS_CANCEL;
        end else begin
          idle_start = 1'b1;
        end
      end
    end
  end

  assign cmd_pop      = ~stall & ((idle_push & oq_space) | (state == S_PASS_END));
  assign slot_release = (state == S_PASS_END) | ((cmd_reason == 3'd0) & ~cmd_frame_end);

  // OUTPUT QUEUE PUSH
  logic               oq_push;
  logic [1:0]         oq_push_kind;
  logic [2:0]         oq_push_reason;

  assign oq_push        = ~stall & ((idle_push & oq_space) | outside_push | cancel_push | block_push);
  assign oq_push_kind   = (state == S_IDLE) ? idle_kind
                        : geo_outside ? TOKEN_OUTSIDE
                        : block_push ? TOKEN_BLOCK
                        : TOKEN_PASS;
  assign oq_push_reason = (state == S_IDLE) ? idle_reason : PASS_CANCEL;

  always_ff @(posedge clk) begin
    if (oq_push) begin
      oq_kind[oq_wr[2:0]]   <= oq_push_kind;
      oq_tag[oq_wr[2:0]]    <= (state == S_IDLE) ? cmd_tag : p_tag;
      oq_entry[oq_wr[2:0]]  <= (state == S_IDLE) ? cmd_entry : p_entry;
      oq_block[oq_wr[2:0]]  <= {by, bx};
      oq_reason[oq_wr[2:0]] <= oq_push_reason;
    end
  end

  always_ff @(posedge clk) begin
    if (~stall & block_push) begin
      hq_sx4                <= cur_x[15:0];
      hq_half               <= block_half;
      hq_toggle             <= bc_toggle;
      vq_sy4[vq_wr[1:0]]    <= cur_y[15:0];
      vq_half[vq_wr[1:0]]   <= block_half;
      vq_toggle[vq_wr[1:0]] <= bc_toggle;
    end
  end

  // Frame clip of the block row's first row in window coordinates, kept within 0 to 80.
  // The frame's rows in the window are clamped to 0 to 80 beforehand, which clips the
  // same, so only seven bits are compared.
  logic [6:0]         front_row;

  always_comb begin
    if (front_raw[16] | ((front_raw[15:7] == 9'd0) & (front_raw[6:0] < p_front_low))) begin
      front_row = p_front_low;
    end else if ((front_raw[15:7] != 9'd0) | (front_raw[6:0] > p_front_high)) begin
      front_row = p_front_high;
    end else begin
      front_row = front_raw[6:0];
    end
  end

  // CONTROL
  logic               advance;

  assign advance = ((state == S_ISSUE) & issue_done) | outside_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      oq_space <= 1'b1;
    end else begin
      oq_space <= ((oq_wr + 4'(oq_push)) - oq_rd) != 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= S_IDLE;
      read_active <= 1'b0;
      read_slot   <= 1'b0;
      win_front   <= 7'd0;
      src_front   <= 7'd0;
      hq_wr       <= 1'b0;
      vq_wr       <= 3'd0;
      oq_wr       <= 4'd0;
      row_issued  <= 4'd0;
      err_issued  <= 3'd0;
      half_claim  <= 2'b00;
      block_half  <= 1'b0;
      bc_toggle   <= 1'b0;
      bc_wait     <= 2'd0;
      p_broadcast <= 1'b0;
      err_done    <= 1'b0;
      pairs       <= 4'd0;
      second_word <= 1'b0;
      src_count   <= 4'd0;
      by          <= 3'd0;
      bx          <= 3'd0;
    end else if (~stall) begin
      if (oq_push) begin
        oq_wr <= oq_wr + 4'd1;
      end

      unique case (state)
        S_IDLE: begin
          if (idle_start) begin
            state <= S_PASS_INIT;
          end
        end

        S_PASS_INIT: begin
          read_active <= 1'b1;
          read_slot   <= p_slot;
          win_front   <= 7'd0;
          src_front   <= 7'd0;
          p_broadcast <= 1'b0;
          by          <= 3'd0;
          bx          <= 3'd0;
          state       <= S_PASS_LOW;
        end

        S_PASS_LOW: begin
          state <= S_PASS_HIGH;
        end

        S_PASS_HIGH: begin
          state <= S_PASS_CLAMP;
        end

        S_PASS_CLAMP: begin
          state <= S_ROW;
        end

        S_ROW: begin
          state <= S_ROW_END;
        end

        S_ROW_END: begin
          state <= S_ROW_END_HIGH;
        end

        S_ROW_END_HIGH: begin
          state <= S_ROW_MIN;
        end

        S_ROW_MIN: begin
          state <= S_ROW_SUB;
        end

        S_ROW_SUB: begin
          state <= S_ROW_DIFF;
        end

        S_ROW_DIFF: begin
          state <= S_ROW_FRONT;
        end

        S_ROW_FRONT: begin
          win_front <= front_row;
          src_front <= {1'b0, by, 3'b000};
          state     <= S_GEO_LOW;
        end

        S_GEO_LOW: begin
          state <= S_GEO_HIGH;
        end

        S_GEO_HIGH: begin
          state <= S_GEO_CLIP;
        end

        S_GEO_CLIP: begin
          state <= S_GEO_WINDOW;
        end

        S_GEO_WINDOW: begin
          state <= S_CHECK;
        end

        S_CHECK: begin
          if (cancel_push) begin
            state <= S_PASS_END;
          end else if (~geo_outside & rows_arrived & ~p_broadcast) begin
            state <= S_BCAST;
          end else if (block_push) begin
            hq_wr       <= ~hq_wr;
            vq_wr       <= vq_wr + 3'd1;
            err_done    <= 1'b0;
            pairs       <= 4'd0;
            second_word <= 1'b0;
            src_count   <= 4'd0;
            state       <= S_ISSUE;
          end
        end

        // Both lane groups must have taken the previous model before the next one
        // is put on the broadcast registers; the wait covers their copy stage.
        S_BCAST: begin
          if (bc_wait != 2'd0) begin
            bc_wait <= bc_wait - 2'd1;
            if (bc_wait == 2'd1) begin
              p_broadcast <= 1'b1;
              state       <= S_CHECK;
            end
          end else if ((ack_h == bc_toggle) & (ack_v == bc_toggle)) begin
            bc_toggle <= ~bc_toggle;
            bc_wait   <= 2'd3;
          end
        end

        S_ISSUE: begin
          if (read_second) begin
            second_word <= 1'b0;
          end else if (read_first) begin
            second_word <= 1'b1;
            pairs       <= pairs + 4'd1;
            row_issued  <= row_issued + 4'd1;
          end else if (read_error) begin
            err_done   <= 1'b1;
            err_issued <= err_issued + 3'd1;
          end
          if (src_read) begin
            src_count <= src_count + 4'd1;
            if (src_count == 4'd0) begin
              half_claim[block_half] <= ~half_claim[block_half];
            end
          end
          if (issue_done) begin
            block_half <= ~block_half;
          end
        end

        S_PASS_END: begin
          read_active <= 1'b0;
          win_front   <= 7'd0;
          src_front   <= 7'd0;
          state       <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // Next block, next block row or end of the pass.
      if (advance) begin
        if (bx != 3'd7) begin
          bx    <= bx + 3'd1;
          state <= S_GEO_LOW;
        end else begin
          bx <= 3'd0;
          if (by != 3'd7) begin
            by    <= by + 3'd1;
            state <= S_ROW;
          end else begin
            state <= S_PASS_END;
          end
        end
      end
    end
  end

  // BROADCAST REGISTERS
  always_ff @(posedge clk) begin
    if (~stall & (state == S_BCAST) & (bc_wait == 2'd0) & (ack_h == bc_toggle) & (ack_v == bc_toggle)) begin
      bc_alpha <= slot_alpha[p_slot];
      bc_beta  <= slot_beta[p_slot];
      bc_gamma <= slot_gamma[p_slot];
      bc_delta <= slot_delta[p_slot];
    end
  end

  // PASS CONSTANTS AND POSITION
  logic [16:0] wx_ext;
  logic [16:0] wy_ext;

  assign wx_ext = 17'(p_wx);
  assign wy_ext = 17'(p_wy);

  always_ff @(posedge clk) begin
    if (~stall) begin
      if (idle_start) begin
        p_slot  <= cmd_slot;
        p_tag   <= cmd_tag;
        p_entry <= cmd_entry;
      end

      // The pass constants follow from the registered slot and tag over two cycles,
      // which keeps the command queue's read off these sums.
      if (state == S_PASS_INIT) begin
        p_parity     <= slot_parity[p_slot];
        p_wx         <= slot_wx[p_slot];
        p_wy         <= slot_wy[p_slot];
        p_width8     <= {pass_width - 9'd1, 3'b111};
        p_width8_14  <= {pass_width - 9'd2, 3'b001};
        p_height8    <= {pass_height - 9'd1, 3'b111};
        p_col_step_x <= 32'(slot_mat[p_slot][2]) <<< 3;
        p_col_step_y <= 32'(slot_mat[p_slot][4]) <<< 3;
        p_row_step_x <= 32'(slot_mat[p_slot][3]) <<< 3;
        p_row_step_y <= 32'(slot_mat[p_slot][5]) <<< 3;
        row_x        <= slot_base_x[p_slot];
        row_y        <= slot_base_y[p_slot];
      end

      // The sums of 17 bits take two cycles, the clamps a third. p_span_y, which is
      // 56 mat4 = 8 p_col_step_y - p_col_step_y, takes the three in 11-bit parts.
      if (state == S_PASS_LOW) begin
        p_low_part[0]  <= low_sum(wy_ext[8:0], 9'd7, 1'b0);
        p_low_part[1]  <= low_sum(wx_ext[8:0], 9'd79, 1'b0);
        p_low_part[2]  <= low_sum(wy_ext[8:0], 9'd79, 1'b0);
        p_low_part[3]  <= low_sum(~wy_ext[8:0], 9'd0, 1'b1);
        p_low_part[4]  <= low_sum(~wy_ext[8:0], p_height8[8:0], 1'b1);
        p_span_part[0] <= {1'b0, p_col_step_y[7:0], 3'b000} + {1'b0, ~p_col_step_y[10:0]} + 12'd1;
      end

      if (state == S_PASS_HIGH) begin
        p_wy7          <= high_sum(wy_ext[16:9], 8'd0, p_low_part[0]);
        p_wx79         <= high_sum(wx_ext[16:9], 8'd0, p_low_part[1]);
        p_wy79         <= high_sum(wy_ext[16:9], 8'd0, p_low_part[2]);
        p_row_low      <= high_sum(~wy_ext[16:9], 8'd0, p_low_part[3]);
        p_row_high     <= high_sum(~wy_ext[16:9], {5'd0, p_height8[11:9]}, p_low_part[4]);
        p_span_part[1] <= {1'b0, p_col_step_y[18:8]} + {1'b0, ~p_col_step_y[21:11]} + 12'(p_span_part[0][11]);
      end

      if (state == S_PASS_CLAMP) begin
        p_wx_low     <= p_wx[13] ? 13'd0 : (p_wx[12] ? 13'd4096 : {1'b0, p_wx[11:0]});
        p_wx_high    <= p_wx79[16] ? -13'sd1 : (p_wx79[15:12] != 4'd0) ? 13'sd4095 : $signed({1'b0, p_wx79[11:0]});
        p_wy_low     <= p_wy[13] ? 13'd0 : (p_wy[12] ? 13'd4096 : {1'b0, p_wy[11:0]});
        p_wy_high    <= p_wy79[16] ? -13'sd1 : (p_wy79[15:12] != 4'd0) ? 13'sd4095 : $signed({1'b0, p_wy79[11:0]});
        p_front_low  <= clip_row(p_row_low, 7'd80);
        p_front_high <= clip_row(p_row_high, 7'd80);
        p_row_cap    <= clip_row(p_row_high, 7'd127);
        p_span_y     <= {p_col_step_y[28:19] + ~p_col_step_y[31:22] + 10'(p_span_part[1][11]),
                         p_span_part[1][10:0], p_span_part[0][10:0]};
      end

      // end_y is bits 31 to 16 of row_y + p_span_y, added in three parts.
      if (state == S_ROW) begin
        end_low <= 1'(({1'b0, row_y[10:0]} + {1'b0, p_span_y[10:0]}) >> 11);
        cur_x   <= row_x;
        cur_y   <= row_y;
      end

      if (state == S_ROW_END) begin
        end_middle <= 7'(({1'b0, row_y[21:11]} + {1'b0, p_span_y[21:11]} + 12'(end_low)) >> 5);
      end

      if (state == S_ROW_END_HIGH) begin
        end_y <= {row_y[31:22] + p_span_y[31:22] + 10'(end_middle[6]), end_middle[5:0]};
      end

      // The first and last rows of a block row lie at its end blocks.
      if (state == S_ROW_MIN) begin
        if (end_y < $signed(row_y[31:16])) begin
          front_min <= end_y;
        end else begin
          front_min <= $signed(row_y[31:16]);
        end
      end

      // front_raw = front_min - p_wy7, over two cycles.
      if (state == S_ROW_SUB) begin
        front_low <= {1'b0, front_min[8:0]} + {1'b0, ~p_wy7[8:0]} + 10'd1;
      end

      if (state == S_ROW_DIFF) begin
        front_raw <= {{front_min[15], front_min[15:9]} + ~p_wy7[16:9] + 8'(front_low[9]), front_low[8:0]};
      end

      if (advance & (bx != 3'd7)) begin
        cur_x <= cur_x_next;
        cur_y <= cur_y_next;
      end

      if (advance & (bx == 3'd7)) begin
        row_x <= row_x_next;
        row_y <= row_y_next;
      end
    end
  end

  // NEXT POSITIONS
  // Each next position is added in three parts while its position holds still: bits 10
  // to 0 in the first cycle, 21 to 11 in the second, and 31 to 22 on the way into the
  // position. A position changes at most every third cycle (the outside block that takes
  // S_GEO_CLIP, S_GEO_WINDOW and S_CHECK), and its next value is not read before then.
  logic [11:0] cur_x_low;
  logic [11:0] cur_y_low;
  logic [11:0] row_x_low;
  logic [11:0] row_y_low;
  logic [11:0] cur_x_middle;
  logic [11:0] cur_y_middle;
  logic [11:0] row_x_middle;
  logic [11:0] row_y_middle;

  function automatic logic [11:0] part_sum(input logic [10:0] position, input logic [10:0] step_value,
                                           input logic carry);
    part_sum = {1'b0, position} + {1'b0, step_value} + 12'(carry);
  endfunction

  function automatic logic [31:0] whole(input logic [9:0] position, input logic [9:0] step_value,
                                        input logic [11:0] middle, input logic [10:0] low);
    whole = {position + step_value + 10'(middle[11]), middle[10:0], low};
  endfunction

  always_ff @(posedge clk) begin
    cur_x_low    <= part_sum(cur_x[10:0], p_col_step_x[10:0], 1'b0);
    cur_y_low    <= part_sum(cur_y[10:0], p_col_step_y[10:0], 1'b0);
    row_x_low    <= part_sum(row_x[10:0], p_row_step_x[10:0], 1'b0);
    row_y_low    <= part_sum(row_y[10:0], p_row_step_y[10:0], 1'b0);
    cur_x_middle <= part_sum(cur_x[21:11], p_col_step_x[21:11], cur_x_low[11]);
    cur_y_middle <= part_sum(cur_y[21:11], p_col_step_y[21:11], cur_y_low[11]);
    row_x_middle <= part_sum(row_x[21:11], p_row_step_x[21:11], row_x_low[11]);
    row_y_middle <= part_sum(row_y[21:11], p_row_step_y[21:11], row_y_low[11]);
  end

  assign cur_x_next = whole(cur_x[31:22], p_col_step_x[31:22], cur_x_middle, cur_x_low[10:0]);
  assign cur_y_next = whole(cur_y[31:22], p_col_step_y[31:22], cur_y_middle, cur_y_low[10:0]);
  assign row_x_next = whole(row_x[31:22], p_row_step_x[31:22], row_x_middle, row_x_low[10:0]);
  assign row_y_next = whole(row_y[31:22], p_row_step_y[31:22], row_y_middle, row_y_low[10:0]);

  // GEOMETRY PIPELINE
  // ix4 and iy4 plus and minus 7 are added over S_GEO_LOW and S_GEO_HIGH, clipped to the
  // frame in S_GEO_CLIP and tested against the window in S_GEO_WINDOW.
  logic signed [16:0] ix4;
  logic signed [16:0] iy4;

  assign ix4 = 17'($signed(cur_x[31:16]));
  assign iy4 = 17'($signed(cur_y[31:16]));

  function automatic logic [3:0] edge_shift(input logic signed [16:0] position);
    if (position >= 17'sd7) begin
      edge_shift = 4'd0;
    end else if (position < -17'sd8) begin
      edge_shift = 4'd15;
    end else begin
      edge_shift = 4'd7 - position[3:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (~stall & (state == S_GEO_LOW)) begin
      edge_low[0] <= {1'b0, ix4[7:0]} + 9'h0f9;
      edge_low[1] <= {1'b0, ix4[7:0]} + 9'h007;
      edge_low[2] <= {1'b0, iy4[7:0]} + 9'h0f9;
      edge_low[3] <= {1'b0, iy4[7:0]} + 9'h007;
      geo_shift   <= edge_shift(ix4);
      geo_below   <= edge_shift(iy4);
    end
    if (~stall & (state == S_GEO_HIGH)) begin
      edge_value[0] <= {ix4[16:8] + 9'h1ff + 9'(edge_low[0][8]), edge_low[0][7:0]};
      edge_value[1] <= {ix4[16:8] + 9'(edge_low[1][8]), edge_low[1][7:0]};
      edge_value[2] <= {iy4[16:8] + 9'h1ff + 9'(edge_low[2][8]), edge_low[2][7:0]};
      edge_value[3] <= {iy4[16:8] + 9'(edge_low[3][8]), edge_low[3][7:0]};
    end
    if (~stall & (state == S_GEO_CLIP)) begin
      col_first <= clip_frame(edge_value[0], p_width8);
      col_last  <= clip_frame(edge_value[1], p_width8);
      row_first <= clip_frame(edge_value[2], p_height8);
      row_last  <= clip_frame(edge_value[3], p_height8);
    end
  end

  // The window test compares against the origin and the origin plus 79, both clamped
  // to the frame's range beforehand, and only the low seven bits of each position inside
  // the window are formed.
  logic               outside_window;
  logic        [6:0]  win_col_first;
  logic        [6:0]  win_row_first;
  logic        [6:0]  win_row_last;

  assign outside_window = ({1'b0, col_first} < p_wx_low) | ($signed({1'b0, col_last}) > p_wx_high)
                          | ({1'b0, row_first} < p_wy_low) | ($signed({1'b0, row_last}) > p_wy_high);
  assign win_col_first  = col_first[6:0] - 7'(p_wx);
  assign win_row_first  = row_first[6:0] - 7'(p_wy);
  assign win_row_last   = row_last[6:0] - 7'(p_wy);

  always_ff @(posedge clk) begin
    if (~stall & (state == S_GEO_WINDOW)) begin
      geo_outside  <= outside_window;
      geo_start    <= win_col_first;
      geo_top      <= (col_first < p_width8_14) ? 4'd14 : (p_width8[3:0] - col_first[3:0]);
      geo_row_low  <= win_row_first;
      geo_row_high <= win_row_last;
    end
  end

  // ROW ADDRESSES
  // The rows of a block are its first row in the window and then one more each pair,
  // held on frame row 0 while the block lies above the frame and on the last frame row
  // once it is reached, so the next word is formed with seven-bit steps.
  always_ff @(posedge clk) begin
    if (~stall) begin
      if (state == S_CHECK) begin
        row_word    <= {1'b0, geo_row_low} + {geo_row_low, 1'b0};
        row_current <= geo_row_low;
        row_held    <= geo_below;
      end else if (read_second) begin
        if (row_held != 4'd0) begin
          row_held <= row_held - 4'd1;
        end else if (row_current < p_row_cap) begin
          row_current <= row_current + 7'd1;
          row_word    <= row_word + 8'd3;
        end
      end
    end
  end

endmodule
