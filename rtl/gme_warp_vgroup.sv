// Vertical lane group that predicts each 8x8 block and sums its squared error.
module gme_warp_vgroup #(
  parameter int H_LANES = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               stall_next,       // next value of the evaluator stall

  // BLOCK QUEUE
  input  logic [2:0]         vq_wr,
  output logic [2:0]         vq_rd,
  input  logic [15:0]        vq_sy4 [0:3],
  input  logic [3:0]         vq_half,
  input  logic [3:0]         vq_toggle,

  // MODEL BROADCAST
  input  logic signed [15:0] bc_gamma,
  input  logic signed [15:0] bc_delta,
  output logic               ack,

  // HALVES
  input  logic [1:0]         half_claim,
  input  logic [1:0]         half_hfill,
  input  logic [1:0]         half_src_fill,
  output logic [1:0]         half_vstart,      // toggles when a block starts
  output logic [1:0]         half_vbusy,

  input  logic signed [13:0] tbuf [0:1][0:14][0:7],
  input  logic [63:0]        src_buffer [0:1][0:7],

  // BLOCK ERRORS
  output logic [1:0]         sum_wr,
  input  logic [1:0]         sum_rd,
  output logic [21:0]        block_error [0:1]
);

  localparam int         V_LANES   = (H_LANES + 1) / 2;
  localparam int         GROUPS    = 8 / V_LANES;
  localparam logic [2:0] LAST_GROUP = 3'(GROUPS - 1);

  // STALL COPY
  // Kept apart from the other copies by synthesis; it drives only this group's gate.
  logic stall_copy_v;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_copy_v <= 1'b0;
    end else begin
      stall_copy_v <= stall_next;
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
  // sy is kept biased by 64 << 10 plus the rounding half, so offs is sy[17:10]. Each
  // value is a sum of a few shifted copies of gamma and delta: a negative copy enters as
  // its complement and the ones go into the constant row. Full adders bring the rows
  // down to two, and the two are added in two halves; the broadcast holds still for
  // longer than the three register stages before a block of the new model starts.
  //   column step V_LANES gamma - 7 delta
  //   lane base   66048 + (lane - 4) gamma - 4 delta
  localparam int SUMS = V_LANES + 1;   // column step, then the lane bases

  logic [17:0] gamma_ext;
  logic [17:0] delta_ext;
  logic [17:0] model_rows [0:SUMS-1][0:5];
  logic [SUMS-1:0][17:0] model_sum;     // packed, so that its bits have one name in every tool
  logic [SUMS-1:0][17:0] model_carry;   // packed, as model_sum
  logic [9:0]  model_low [0:SUMS-1];
  logic [8:0]  model_high_sum [0:SUMS-1];
  logic [8:0]  model_high_carry [0:SUMS-1];
  logic [17:0] model_value [0:SUMS-1];
  logic [17:0] model_delta [0:1];
  logic [17:0] next_row_step;
  logic [17:0] next_col_step;
  logic [17:0] next_lane_base [0:V_LANES-1];

  assign gamma_ext = 18'(bc_gamma);
  assign delta_ext = 18'(bc_delta);

  always_comb begin
    for (int value = 0; value < SUMS; value++) begin
      for (int row = 0; row < 6; row++) begin
        model_rows[value][row] = 18'd0;
      end
    end
    // column step: -8 delta is the complement of delta << 3 plus one
    model_rows[0][0] = (V_LANES == 1) ? gamma_ext : (gamma_ext << 1);
    model_rows[0][1] = ~(delta_ext << 3);
    model_rows[0][2] = delta_ext;
    model_rows[0][3] = 18'd1;
    // lane bases: -4 gamma, plus gamma for lane 1, and -4 delta
    for (int lane = 0; lane < V_LANES; lane++) begin
      model_rows[1 + lane][0] = ~(gamma_ext << 2);
      model_rows[1 + lane][1] = (lane == 1) ? gamma_ext : 18'd0;
      model_rows[1 + lane][2] = ~(delta_ext << 2);
      model_rows[1 + lane][3] = 18'd66050;
    end
  end

  always_ff @(posedge clk) begin
    for (int value = 0; value < SUMS; value++) begin
      {model_carry[value], model_sum[value]} <= reduce_rows(model_rows[value]);
    end
    model_delta[0] <= delta_ext;
  end

  always_ff @(posedge clk) begin
    for (int value = 0; value < SUMS; value++) begin
      model_low[value]        <= {1'b0, model_sum[value][8:0]} + {1'b0, model_carry[value][8:0]};
      model_high_sum[value]   <= model_sum[value][17:9];
      model_high_carry[value] <= model_carry[value][17:9];
    end
    model_delta[1] <= model_delta[0];
  end

  always_ff @(posedge clk) begin
    for (int value = 0; value < SUMS; value++) begin
      model_value[value] <= {model_high_sum[value] + model_high_carry[value] + 9'(model_low[value][9]),
                             model_low[value][8:0]};
    end
    next_row_step <= model_delta[1];
  end

  assign next_col_step = model_value[0];

  for (genvar lane = 0; lane < V_LANES; lane++) begin : g_model_base
    assign next_lane_base[lane] = model_value[1 + lane];
  end

  // CLOCK GATE
  logic gclk;
  logic busy;

  gme_clock_gate u_gate (
    .clk     (clk),
    .en      (rst | (~stall_copy_v & busy)),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // STEP STATE
  logic               step_active;
  logic               step_half;
  logic [2:0]         step_group;
  logic [2:0]         step_row;
  logic               cur_toggle;
  logic [17:0]        cur_row_step;
  logic [17:0]        cur_col_step;
  logic [17:0]        cur_lane_base [0:V_LANES-1];
  logic [9:0]         sy_low [0:V_LANES-1];     // sy is (sy_high + sy_carry) << 10 plus sy_low
  logic [7:0]         sy_high [0:V_LANES-1];
  logic               sy_carry [0:V_LANES-1];
  logic [7:0]         offs [0:V_LANES-1][0:7];  // copies of sy[17:10] for the table alone

  // PIPELINE CONTROL
  // Stage k holds the step whose taps were loaded k edges earlier: the prediction is
  // in stage 6 and the difference in 7, whose squares enter the block's sum at its
  // edge; stages 8 and 9 resolve the sum of a block's last step.
  localparam int PRED_STAGE = 6;
  localparam int SUM_STAGE  = PRED_STAGE + 1;
  localparam int LAST_STAGE = PRED_STAGE + 3;
  localparam int SUM_ROWS   = 9 * V_LANES + 2;

  logic               valid [0:LAST_STAGE];
  logic               last [0:LAST_STAGE];
  logic [7:0]         source [0:V_LANES-1][1:PRED_STAGE];
  logic [7:0]         pred [0:V_LANES-1];
  logic signed [8:0]  difference [0:V_LANES-1];
  logic [21:0]        square_rows [0:SUM_ROWS-1];
  logic [21:0]        step_sum;       // sum with this step's squares in carry-save form
  logic [21:0]        step_carry;
  logic [21:0]        acc_sum;        // sum of the block so far in carry-save form
  logic [21:0]        acc_carry;
  logic [21:0]        final_sum;      // sum of a whole block in carry-save form
  logic [21:0]        final_carry;
  logic [11:0]        final_low;
  logic [10:0]        final_high_sum;
  logic [10:0]        final_high_carry;
  logic               pipe_busy;

  // START
  // The head's readiness is registered. What other units report can only move towards
  // ready until this group starts the block, so their state a cycle late is safe; the
  // group's own pointers enter with their next values.
  logic               vq_nonempty;
  logic               head_half;
  logic               head_ready;
  logic               start_seen;      // the head was ready after the last edge,
  logic               start_seen_two;  // after the last two
  logic               start_ready;     // and after the last three
  logic               final_step;
  logic               start;
  logic               switch_model;
  logic [2:0]         vq_rd_next;
  logic [1:0]         vstart_next;
  logic [1:0]         sum_wr_next;
  logic               next_half;

  assign vq_nonempty  = vq_wr != vq_rd;
  assign head_half    = vq_half[vq_rd[1:0]];
  assign final_step   = step_active & (step_group == LAST_GROUP) & (step_row == 3'd7);
  assign start        = start_ready & (~step_active | final_step);
  assign switch_model = start & (vq_toggle[vq_rd[1:0]] != cur_toggle);

  assign vq_rd_next  = vq_rd + 3'(start);
  assign vstart_next = half_vstart ^ (start ? (2'b01 << head_half) : 2'b00);
  assign sum_wr_next = sum_wr + 2'(valid[LAST_STAGE] & last[LAST_STAGE]);
  assign next_half   = vq_half[vq_rd_next[1:0]];

  // A block starts only once every earlier error has been taken, so the ending block
  // and the new one are all the two-entry error buffer must hold.
  assign head_ready = (vq_wr != vq_rd_next)
                      & (half_claim[next_half] != vstart_next[next_half])
                      & (half_hfill[next_half] != vstart_next[next_half])
                      & (half_src_fill[next_half] != vstart_next[next_half])
                      & (sum_wr_next == sum_rd);

  always_comb begin
    pipe_busy = 1'b0;
    for (int stage = 0; stage <= LAST_STAGE; stage++) begin
      pipe_busy = pipe_busy | valid[stage];
    end
  end

  assign busy = step_active | vq_nonempty | pipe_busy;
  assign ack  = cur_toggle;

  // CONTROL
  always_ff @(posedge gclk) begin
    if (rst) begin
      step_active <= 1'b0;
      step_group  <= 3'd0;
      step_row    <= 3'd0;
      cur_toggle  <= 1'b0;
      vq_rd       <= 3'd0;
      start_seen     <= 1'b0;
      start_seen_two <= 1'b0;
      start_ready    <= 1'b0;
      half_vstart <= 2'b00;
      half_vbusy  <= 2'b00;
      sum_wr      <= 2'd0;
      acc_sum     <= 22'd0;
      acc_carry   <= 22'd0;
      for (int stage = 0; stage <= LAST_STAGE; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      // A head counts once it has been ready at three edges, which gives its start value
      // the three cycles it takes.
      start_seen     <= ~start & head_ready;
      start_seen_two <= start_seen & ~start & head_ready;
      start_ready    <= start_seen_two & ~start & head_ready;

      // The last column of a half is in the lanes once it is loaded.
      if (step_active & (step_row == 3'd0) & (step_group == LAST_GROUP)) begin
        half_vbusy[step_half] <= 1'b0;
      end

      if (start) begin
        step_active             <= 1'b1;
        step_group              <= 3'd0;
        step_row                <= 3'd0;
        vq_rd                   <= vq_rd + 3'd1;
        half_vstart[head_half]  <= ~half_vstart[head_half];
        half_vbusy[head_half]   <= 1'b1;
        if (switch_model) begin
          cur_toggle <= ~cur_toggle;
        end
      end else if (step_active) begin
        if (step_row != 3'd7) begin
          step_row <= step_row + 3'd1;
        end else if (step_group != LAST_GROUP) begin
          step_row   <= 3'd0;
          step_group <= step_group + 3'd1;
        end else begin
          step_active <= 1'b0;
        end
      end

      valid[0] <= step_active;
      for (int stage = 1; stage <= LAST_STAGE; stage++) begin
        valid[stage] <= valid[stage - 1];
      end

      if (valid[SUM_STAGE]) begin
        if (last[SUM_STAGE]) begin
          acc_sum   <= 22'd0;
          acc_carry <= 22'd0;
        end else begin
          acc_sum   <= step_sum;
          acc_carry <= step_carry;
        end
      end

      if (valid[LAST_STAGE] & last[LAST_STAGE]) begin
        sum_wr <= sum_wr + 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (switch_model) begin
      cur_row_step <= next_row_step;
      cur_col_step <= next_col_step;
      for (int lane = 0; lane < V_LANES; lane++) begin
        cur_lane_base[lane] <= next_lane_base[lane];
      end
    end
    if (start) begin
      step_half <= head_half;
    end
    last[0] <= final_step;
    for (int stage = 1; stage <= LAST_STAGE; stage++) begin
      last[stage] <= last[stage - 1];
    end
  end

  // BLOCK ERROR
  // Each square is taken from the difference's magnitude m: m^2 for a positive
  // difference, and with m the complement of a negative one, m^2 + 2m + 1. The rows of
  // all lanes' squares enter the block's carry-save sum through full adders.
  always_comb begin
    for (int lane = 0; lane < V_LANES; lane++) begin
      logic [7:0] magnitude;
      magnitude = difference[lane][8] ? ~difference[lane][7:0] : difference[lane][7:0];
      for (int position = 0; position < 8; position++) begin
        square_rows[9 * lane + position] = magnitude[position] ? (22'(magnitude) << position) : 22'd0;
      end
      square_rows[9 * lane + 8] = difference[lane][8] ? 22'({magnitude, 1'b1}) : 22'd0;
    end
    square_rows[SUM_ROWS - 2] = acc_sum;
    square_rows[SUM_ROWS - 1] = acc_carry;
  end

  always_comb begin
    logic [21:0] work [0:SUM_ROWS-1];
    logic [21:0] a;
    logic [21:0] b;
    logic [21:0] c;
    int          count;
    int          next;
    work  = square_rows;
    count = SUM_ROWS;
    for (int level = 0; level < 7; level++) begin
      next = 0;
      for (int group = 0; group < SUM_ROWS / 3; group++) begin
        if (3 * group + 2 < count) begin
          a              = work[3 * group];
          b              = work[3 * group + 1];
          c              = work[3 * group + 2];
          work[next]     = a ^ b ^ c;
          work[next + 1] = ((a & b) | (a & c) | (b & c)) << 1;
          next           = next + 2;
        end
      end
      for (int rest = 0; rest < SUM_ROWS; rest++) begin
        if ((rest >= 3 * (count / 3)) & (rest < count)) begin
          work[next] = work[rest];
          next       = next + 1;
        end
      end
      count = next;
    end
    step_sum   = work[0];
    step_carry = work[1];
  end

  // The sum of a block's last step is added in two halves.
  always_ff @(posedge gclk) begin
    if (valid[SUM_STAGE] & last[SUM_STAGE]) begin
      final_sum   <= step_sum;
      final_carry <= step_carry;
    end
    final_low        <= {1'b0, final_sum[10:0]} + {1'b0, final_carry[10:0]};
    final_high_sum   <= final_sum[21:11];
    final_high_carry <= final_carry[21:11];
    if (valid[LAST_STAGE] & last[LAST_STAGE]) begin
      block_error[sum_wr[0]] <= {final_high_sum + final_high_carry + 11'(final_low[11]), final_low[10:0]};
    end
  end

  // LANES
  for (genvar lane = 0; lane < V_LANES; lane++) begin : g_lane
    logic signed [13:0] column [0:14];
    logic        [7:0]  source_column [0:7];
    logic        [2:0]  column_index;
    logic signed [13:0] taps [0:7];
    logic        [15:0] head_sy4;
    logic        [17:0] head_base;
    logic        [9:0]  start_low;       // low half of the start value with its carry
    logic        [6:0]  start_high_sy4;
    logic        [8:0]  start_high_base;
    logic        [17:0] sy_start;        // start value of the queue's head
    logic        [17:0] sy_step;
    logic        [10:0] low_next;

    assign column_index = 3'(step_group * 3'(V_LANES) + 3'(lane));

    // The start value is formed over the three cycles a head waits, the sum in two
    // halves. It depends on the head, the model in use and the next model, and none of
    // them changes between the start of one block and the start of the next, which lies
    // a whole block later.
    always_ff @(posedge gclk) begin
      head_sy4        <= vq_sy4[vq_rd[1:0]];
      head_base       <= (vq_toggle[vq_rd[1:0]] != cur_toggle) ? next_lane_base[lane] : cur_lane_base[lane];
      start_low       <= {1'b0, head_sy4[8:0]} + {1'b0, head_base[8:0]};
      start_high_sy4  <= head_sy4[15:9];
      start_high_base <= head_base[17:9];
      sy_start        <= {9'(start_high_sy4) + start_high_base + 9'(start_low[9]), start_low[8:0]};
    end

    // POSITION
    // The carry out of the low ten bits enters the upper eight a step later, so no sum
    // runs through all eighteen bits. Offs is the upper part plus that carry, formed a
    // cycle after the step, so the lane takes the taps a cycle late to match.
    assign sy_step  = (step_row == 3'd7) ? cur_col_step : cur_row_step;
    assign low_next = {1'b0, sy_low[lane]} + {1'b0, sy_step[9:0]};

    always_ff @(posedge gclk) begin
      if (start) begin
        sy_low[lane]   <= sy_start[9:0];
        sy_high[lane]  <= sy_start[17:10];
        sy_carry[lane] <= 1'b0;
      end else if (step_active) begin
        sy_low[lane]   <= low_next[9:0];
        sy_high[lane]  <= sy_high[lane] + sy_step[17:10] + 8'(sy_carry[lane]);
        sy_carry[lane] <= low_next[10];
      end
    end

    always_ff @(posedge gclk) begin
      for (int copy = 0; copy < 8; copy++) begin
        offs[lane][copy] <= sy_high[lane] + 8'(sy_carry[lane]);
      end
    end

    // The column shifts also while idle; every block begins with a load.
    always_ff @(posedge gclk) begin
      if (step_row == 3'd0) begin
        for (int row = 0; row < 15; row++) begin
          column[row] <= tbuf[step_half][row][column_index];
        end
        for (int row = 0; row < 8; row++) begin
          source_column[row] <= src_buffer[step_half][row][8 * column_index +: 8];
        end
      end else begin
        for (int row = 0; row < 14; row++) begin
          column[row] <= column[row + 1];
        end
        for (int row = 0; row < 7; row++) begin
          source_column[row] <= source_column[row + 1];
        end
      end
    end

    for (genvar tap = 0; tap < 8; tap++) begin : g_tap
      assign taps[tap] = column[tap];
    end

    gme_warp_vlane u_lane (
      .clk  (gclk),
      .offs (offs[lane]),
      .taps (taps),
      .pred (pred[lane])
    );

    always_ff @(posedge gclk) begin
      source[lane][1] <= source_column[0];
      for (int stage = 2; stage <= PRED_STAGE; stage++) begin
        source[lane][stage] <= source[lane][stage - 1];
      end
    end

    always_ff @(posedge gclk) begin
      difference[lane] <= $signed({1'b0, pred[lane]}) - $signed({1'b0, source[lane][PRED_STAGE]});
    end
  end

endmodule
