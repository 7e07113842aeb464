// Horizontal lane group that filters 15 rows of 8 outputs a block into the transpose buffer.
module gme_warp_hgroup #(
  parameter int  H_LANES   = 2,
  localparam int ROW_DEPTH = (H_LANES == 3) ? 8 : 4   // three lanes drain a row every 2.7 cycles
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               stall_next,       // next value of the evaluator stall

  // BLOCK QUEUE
  input  logic               hq_wr,            // one entry
  output logic               hq_rd,
  input  logic [15:0]        hq_sx4,
  input  logic               hq_half,
  input  logic               hq_toggle,

  // ROW BUFFER
  input  logic [3:0]         row_wr,
  output logic [3:0]         row_rd,
  input  logic [119:0]       row_buffer [0:ROW_DEPTH-1],

  // MODEL BROADCAST
  input  logic signed [15:0] bc_alpha,
  input  logic signed [15:0] bc_beta,
  output logic               ack,

  // HALVES
  input  logic [1:0]         half_vstart,
  input  logic [1:0]         half_vbusy,
  output logic [1:0]         half_hfill,       // toggles when a half holds a whole block

  // TRANSPOSE BUFFER
  output logic signed [13:0] tbuf [0:1][0:14][0:7]
);

  localparam int         LANES     = H_LANES;
  localparam int         ROW_BITS  = $clog2(ROW_DEPTH);
  localparam logic [6:0] LAST_BASE = 7'(120 - H_LANES);

  // STALL COPY
  // Kept apart from the other copies by synthesis; it drives only this group's gates.
  logic stall_copy_h;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_copy_h <= 1'b0;
    end else begin
      stall_copy_h <= stall_next;
    end
  end

  // Six rows modulo 2^18 down to two through three levels of full adders.
  function automatic logic [35:0] full_add(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    full_add = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [35:0] reduce_rows(input logic [17:0] rows [0:5]);
    logic [17:0] sum_a;
    logic [17:0] carry_a;
    logic [17:0] sum_b;
    logic [17:0] carry_b;
    logic [17:0] sum_c;
    logic [17:0] carry_c;
    {carry_a, sum_a} = full_add(rows[0], rows[1], rows[2]);
    {carry_b, sum_b} = full_add(rows[3], rows[4], rows[5]);
    {carry_c, sum_c} = full_add(sum_a, carry_a, sum_b);
    reduce_rows      = full_add(sum_c, carry_c, carry_b);
  endfunction

  // NEXT MODEL
  // sx is kept biased by 64 << 10 plus the rounding half, so offs is sx[17:10]. Each
  // value is a sum of a few shifted copies of alpha and beta: a negative copy enters as
  // its complement and the ones go into the constant row. Full adders bring the rows
  // down to two, and the two are added in two halves; the broadcast holds still for
  // longer than the three register stages before a block of the new model starts.
  //   step        LANES alpha
  //   wrap        (LANES - 8) alpha + beta
  //   lane base   66048 + (lane - 4) alpha - 7 beta
  localparam int SUMS = LANES + 2;   // step, wrap, then the lane bases

  logic [17:0] alpha_ext;
  logic [17:0] beta_ext;
  logic [17:0] model_rows [0:SUMS-1][0:5];
  logic [SUMS-1:0][17:0] model_sum;     // packed, so that its bits have one name in every tool
  logic [SUMS-1:0][17:0] model_carry;   // packed, as model_sum
  logic [9:0]  model_low [0:SUMS-1];
  logic [8:0]  model_high_sum [0:SUMS-1];
  logic [8:0]  model_high_carry [0:SUMS-1];
  logic [17:0] model_value [0:SUMS-1];
  logic [17:0] next_step;
  logic [17:0] next_wrap;
  logic [17:0] next_lane_base [0:LANES-1];

  assign alpha_ext = 18'(bc_alpha);
  assign beta_ext  = 18'(bc_beta);

  always_comb begin
    for (int value = 0; value < SUMS; value++) begin
      for (int row = 0; row < 6; row++) begin
        model_rows[value][row] = 18'd0;
      end
    end
    // step
    model_rows[0][0] = (LANES == 1) ? alpha_ext : (alpha_ext << 1);
    model_rows[0][1] = (LANES == 3) ? alpha_ext : 18'd0;
    // wrap: -8 alpha is the complement of alpha << 3 plus one
    model_rows[1][0] = ~(alpha_ext << 3);
    model_rows[1][1] = (LANES == 1) ? alpha_ext : (alpha_ext << 1);
    model_rows[1][2] = (LANES == 3) ? alpha_ext : 18'd0;
    model_rows[1][3] = beta_ext;
    model_rows[1][4] = 18'd1;
    // lane bases: -4 alpha or -2 alpha, plus alpha for lane 1, and -8 beta + beta
    for (int lane = 0; lane < LANES; lane++) begin
      model_rows[2 + lane][0] = (lane == 2) ? ~(alpha_ext << 1) : ~(alpha_ext << 2);
      model_rows[2 + lane][1] = (lane == 1) ? alpha_ext : 18'd0;
      model_rows[2 + lane][2] = ~(beta_ext << 3);
      model_rows[2 + lane][3] = beta_ext;
      model_rows[2 + lane][4] = 18'd66050;
    end
  end

  always_ff @(posedge clk) begin
    for (int value = 0; value < SUMS; value++) begin
      {model_carry[value], model_sum[value]} <= reduce_rows(model_rows[value]);
    end
  end

  always_ff @(posedge clk) begin
    for (int value = 0; value < SUMS; value++) begin
      model_low[value]        <= {1'b0, model_sum[value][8:0]} + {1'b0, model_carry[value][8:0]};
      model_high_sum[value]   <= model_sum[value][17:9];
      model_high_carry[value] <= model_carry[value][17:9];
    end
  end

  always_ff @(posedge clk) begin
    for (int value = 0; value < SUMS; value++) begin
      model_value[value] <= {model_high_sum[value] + model_high_carry[value] + 9'(model_low[value][9]),
                             model_low[value][8:0]};
    end
  end

  assign next_step = model_value[0];
  assign next_wrap = model_value[1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_model_base
    assign next_lane_base[lane] = model_value[2 + lane];
  end

  // CLOCK GATES
  logic gclk;
  logic gclk_buffer;
  logic busy;
  logic write_pending;

  gme_clock_gate u_gate (
    .clk     (clk),
    .en      (rst | (~stall_copy_h & busy)),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  gme_clock_gate u_gate_buffer (
    .clk     (clk),
    .en      (rst | (~stall_copy_h & write_pending)),
    .test_en (scan_en),
    .gclk    (gclk_buffer)
  );

  // BLOCK STATE
  logic               block_active;
  logic               block_half;
  logic [6:0]         base;            // output index of lane 0
  logic [6:0]         step;            // base / H_LANES
  logic               cur_toggle;
  logic [17:0]        cur_step;
  logic [17:0]        cur_wrap;
  logic [17:0]        cur_lane_base [0:LANES-1];
  logic [9:0]         sx_low [0:LANES-1];     // sx is (sx_high + sx_carry) << 10 plus sx_low
  logic [7:0]         sx_high [0:LANES-1];
  logic               sx_carry [0:LANES-1];
  logic [7:0]         offs [0:LANES-1][0:7];  // copies of sx[17:10] for the table alone
  logic               wraps [0:LANES-1];      // the lane's next step moves to the next row

  // PIPELINE CONTROL
  // Stage k holds the step whose values are k edges past its fire.
  localparam int DEPTH  = 6;
  localparam int COPIES = 4;

  logic               pipe_valid [1:DEPTH];
  logic               pipe_last [1:DEPTH];
  logic               pipe_half [1:DEPTH];
  logic [6:0]         pipe_step [1:DEPTH];
  logic               pipe_busy;
  logic signed [13:0] lane_value [0:LANES-1][0:COPIES-1];

  always_comb begin
    pipe_busy = 1'b0;
    for (int stage = 1; stage <= DEPTH; stage++) begin
      pipe_busy = pipe_busy | pipe_valid[stage];
    end
  end

  // ROW SUPPLY
  // Rows on hand are counted from the state after the last edge, one cycle behind the
  // fetch unit, which keeps its write pointer off the step decision.
  logic               rows_one;
  logic               rows_two;
  logic [3:0]         row_rd_next;
  logic [3:0]         rows_next;

  // STEP DECISION
  // What the step choice needs of base is registered beside it, so that base itself
  // drives little more than its own increment.
  logic               hq_nonempty;
  logic               hq_seen;       // the queue held this head after the last edge,
  logic               hq_seen_two;   // after the last two
  logic               hq_ready;      // and after the last three
  logic               needs_b;       // a lane of this step reads the second row
  logic               last_step;
  logic               row_advance;   // lane 0 leaves its row with this step
  logic               half_open;
  logic               fire;
  logic [6:0]         base_next;
  logic [6:0]         base_new;
  logic               start;
  logic               switch_model;
  logic               hq_rd_next;

  assign hq_nonempty   = hq_wr != hq_rd;
  assign half_open     = (half_hfill[block_half] == half_vstart[block_half]) & ~half_vbusy[block_half];
  assign fire          = block_active & half_open & rows_one & (~needs_b | rows_two);
  assign base_next     = base + 7'(LANES);
  assign start         = hq_ready & (~block_active | (fire & last_step));
  assign switch_model  = start & (hq_toggle != cur_toggle);
  assign hq_rd_next    = hq_rd ^ start;

  assign base_new      = start ? 7'd0 : fire ? base_next : base;

  assign row_rd_next   = row_rd + 4'(fire & row_advance);
  assign rows_next     = row_wr - row_rd_next;

  assign write_pending = pipe_valid[DEPTH];
  assign busy          = block_active | hq_nonempty | pipe_busy;
  assign ack           = cur_toggle;

  // CONTROL
  always_ff @(posedge gclk) begin
    if (rst) begin
      block_active <= 1'b0;
      base         <= 7'd0;
      needs_b      <= 1'b0;
      last_step    <= 1'b0;
      row_advance  <= 1'b0;
      step         <= 7'd0;
      cur_toggle   <= 1'b0;
      hq_rd        <= 1'b0;
      hq_seen      <= 1'b0;
      hq_seen_two  <= 1'b0;
      hq_ready     <= 1'b0;
      row_rd       <= 4'd0;
      rows_one     <= 1'b0;
      rows_two     <= 1'b0;
      half_hfill   <= 2'b00;
      for (int stage = 1; stage <= DEPTH; stage++) begin
        pipe_valid[stage] <= 1'b0;
      end
    end else begin
      if (start) begin
        block_active <= 1'b1;
        step         <= 7'd0;
        hq_rd        <= hq_rd_next;
        if (switch_model) begin
          cur_toggle <= ~cur_toggle;
        end
      end else if (fire) begin
        step <= step + 7'd1;
        if (last_step) begin
          block_active <= 1'b0;
        end
      end

      base        <= base_new;
      needs_b     <= ({1'b0, base_new[2:0]} + 4'(LANES - 1)) > 4'd7;
      last_step   <= base_new == LAST_BASE;
      row_advance <= 4'({1'b0, base_new[2:0]} + 4'(LANES)) > 4'd7;

      // A head counts once it has been seen at three edges, which gives its start value
      // the three cycles it takes.
      hq_seen     <= ~start & (hq_wr != hq_rd_next);
      hq_seen_two <= hq_seen & ~start & (hq_wr != hq_rd_next);
      hq_ready    <= hq_seen_two & ~start & (hq_wr != hq_rd_next);

      // A row leaves the buffer once lane 0 moves past it.
      row_rd   <= row_rd_next;
      rows_one <= rows_next != 4'd0;
      rows_two <= rows_next > 4'd1;

      pipe_valid[1] <= fire;
      for (int stage = 2; stage <= DEPTH; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage - 1];
      end

      if (pipe_valid[DEPTH] & pipe_last[DEPTH]) begin
        half_hfill[pipe_half[DEPTH]] <= ~half_hfill[pipe_half[DEPTH]];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (switch_model) begin
      cur_step <= next_step;
      cur_wrap <= next_wrap;
      for (int lane = 0; lane < LANES; lane++) begin
        cur_lane_base[lane] <= next_lane_base[lane];
      end
    end
    if (start) begin
      block_half <= hq_half;
    end
  end

  // ROW DATA
  // Lanes read the two oldest rows of the buffer in place; the second only when a step
  // straddles two rows. Each 30-bit slice of the two rows has its own copy of the read
  // pointer, which keeps the fan-out of the selects low.
  logic [119:0]        row_first;
  logic [119:0]        row_second;
  logic [ROW_BITS-1:0] row_pointer [0:3];

  always_ff @(posedge gclk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (rst) begin
        row_pointer[slice] <= '0;
      end else begin
        row_pointer[slice] <= row_rd_next[ROW_BITS-1:0];
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      row_first[30 * slice +: 30]  = row_buffer[row_pointer[slice]][30 * slice +: 30];
      row_second[30 * slice +: 30] = row_buffer[ROW_BITS'(row_pointer[slice] + ROW_BITS'(1))][30 * slice +: 30];
    end
  end

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0]  samples;
    logic [2:0]   column [0:3];     // first byte of the lane, one copy for each pair of taps
    logic         second [0:3];     // the lane reads the second row
    logic [2:0]   column_new;
    logic [15:0]  head_sx4;
    logic [17:0]  head_base;
    logic [9:0]   start_low;        // low half of the start value with its carry
    logic [6:0]   start_high_sx4;
    logic [8:0]   start_high_base;
    logic [17:0]  sx_start;         // start value of the queue's head
    logic [17:0]  sx_step;
    logic [10:0]  low_next;

    // SAMPLE SELECT
    // Lanes never straddle rows unless there are three of them.
    assign column_new = base_new[2:0] + 3'(lane);

    always_ff @(posedge gclk) begin
      for (int pair = 0; pair < 4; pair++) begin
        column[pair] <= column_new;
      end
    end

    if (LANES == 3) begin : g_straddle
      always_ff @(posedge gclk) begin
        for (int pair = 0; pair < 4; pair++) begin
          second[pair] <= ({1'b0, base_new[2:0]} + 4'(lane)) > 4'd7;
        end
      end
    end else begin : g_single
      for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        assign second[pair] = 1'b0;
      end
    end

    for (genvar tap = 0; tap < 8; tap++) begin : g_sample
      logic [119:0] row_view;
      logic [3:0]   byte_index;

      assign row_view   = second[tap / 2] ? row_second : row_first;
      assign byte_index = {1'b0, column[tap / 2]} + 4'(tap);
      assign samples[8 * tap +: 8] = 8'(row_view >> {byte_index, 3'b000});
    end

    // START VALUE
    // The start value is formed over the three cycles a head waits, the sum in two
    // halves. It depends on the head, the model in use and the next model, and none of
    // them changes between the start of one block and the start of the next, which lies
    // a whole block later.
    always_ff @(posedge gclk) begin
      head_sx4        <= hq_sx4;
      head_base       <= (hq_toggle != cur_toggle) ? next_lane_base[lane] : cur_lane_base[lane];
      start_low       <= {1'b0, head_sx4[8:0]} + {1'b0, head_base[8:0]};
      start_high_sx4  <= head_sx4[15:9];
      start_high_base <= head_base[17:9];
      sx_start        <= {9'(start_high_sx4) + start_high_base + 9'(start_low[9]), start_low[8:0]};
    end

    // POSITION
    // The carry out of the low ten bits enters the upper eight a step later, so no sum
    // runs through all eighteen bits; offs is the upper part plus that carry, formed a
    // cycle after the step and read by the table in the cycle after.
    assign sx_step  = wraps[lane] ? cur_wrap : cur_step;
    assign low_next = {1'b0, sx_low[lane]} + {1'b0, sx_step[9:0]};

    always_ff @(posedge gclk) begin
      if (start) begin
        sx_low[lane]   <= sx_start[9:0];
        sx_high[lane]  <= sx_start[17:10];
        sx_carry[lane] <= 1'b0;
      end else if (fire) begin
        sx_low[lane]   <= low_next[9:0];
        sx_high[lane]  <= sx_high[lane] + sx_step[17:10] + 8'(sx_carry[lane]);
        sx_carry[lane] <= low_next[10];
      end
    end

    always_ff @(posedge gclk) begin
      for (int copy = 0; copy < 8; copy++) begin
        offs[lane][copy] <= sx_high[lane] + 8'(sx_carry[lane]);
      end
    end

    // Kept beside base, so that the step choice starts at a flop.
    always_ff @(posedge gclk) begin
      if (rst) begin
        wraps[lane] <= ({1'b0, 3'(lane)} + 4'(LANES)) > 4'd7;
      end else begin
        wraps[lane] <= ({1'b0, column_new} + 4'(LANES)) > 4'd7;
      end
    end

    gme_warp_hlane #(
      .COPIES (COPIES)
    ) u_lane (
      .clk     (gclk),
      .offs    (offs[lane]),
      .samples (samples),
      .value   (lane_value[lane])
    );
  end

  always_ff @(posedge gclk) begin
    pipe_last[1] <= fire & last_step;
    pipe_half[1] <= block_half;
    pipe_step[1] <= step;
    for (int stage = 2; stage <= DEPTH; stage++) begin
      pipe_last[stage] <= pipe_last[stage - 1];
      pipe_half[stage] <= pipe_half[stage - 1];
      pipe_step[stage] <= pipe_step[stage - 1];
    end
  end

  // TRANSPOSE BUFFER
  // Output o belongs to step o / H_LANES and lane o mod H_LANES, so the entries of one
  // step share their enable and each entry has a single source. Each half and each run
  // of eight rows takes its own copy of the lane value, which keeps the fan-out low.
  always_ff @(posedge gclk_buffer) begin
    for (int half = 0; half < 2; half++) begin
      for (int output_index = 0; output_index < 120; output_index++) begin
        if (pipe_valid[DEPTH] & (pipe_half[DEPTH] == 1'(half))
            & (pipe_step[DEPTH] == 7'(output_index / LANES))) begin
          tbuf[half][output_index / 8][output_index % 8]
            <= lane_value[output_index % LANES][2 * half + ((output_index / 8) / 8)];
        end
      end
    end
  end

endmodule
