// Result packets and frame gains of the warp evaluator, with its two-beat result buffer.
module gme_warp_out
  import gme_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  cfg_t         cfg_bank [0:1],

  // RESULT ORDER
  input  logic [3:0]   oq_wr,
  output logic [3:0]   oq_rd,
  input  logic [1:0]   oq_kind [0:7],
  input  logic [7:0]   oq_tag [0:7],
  input  logic [7:0]   oq_entry,
  input  logic [5:0]   oq_block [0:7],
  input  logic [2:0]   oq_reason [0:7],

  // BLOCK ERRORS
  input  logic [1:0]   sum_wr,
  output logic [1:0]   sum_rd,
  input  logic [21:0]  block_error [0:1],

  // TRANSLATIONAL ERRORS
  input  logic [2:0]   err_wr,
  output logic [2:0]   err_rd,
  input  logic [31:0]  err_buffer [0:3],

  // RESULT STREAM
  output logic         warp_valid,
  output logic [63:0]  warp_data,
  output logic         warp_last,
  input  logic         warp_ready,

  output logic         stall,
  output logic         stall_next,

  output logic         frame_end_done,
  output logic [7:0]   frame_end_tag
);

  localparam logic [1:0] TOKEN_BLOCK   = 2'd0;
  localparam logic [1:0] TOKEN_OUTSIDE = 2'd1;
  localparam logic [1:0] TOKEN_PASS    = 2'd2;
  localparam logic [1:0] TOKEN_GAIN    = 2'd3;

  // RESULT BUFFER
  logic [63:0] result_data [0:1];
  logic [1:0]  result_last;
  logic [1:0]  result_wr;
  logic [1:0]  result_rd;
  logic [1:0]  result_count;
  logic [1:0]  result_count_next;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic        pop;

  assign result_count      = result_wr - result_rd;
  assign pop               = warp_valid & warp_ready;
  assign result_count_next = result_count + 2'(push) - 2'(pop);
  assign stall_next        = result_count_next == 2'd2;

  assign warp_valid = result_count != 2'd0;
  assign warp_data  = result_data[result_rd[0]];
  assign warp_last  = result_last[result_rd[0]];

  // The registered not-full is the evaluator's stall.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_wr <= 2'd0;
      result_rd <= 2'd0;
      stall     <= 1'b0;
    end else begin
      if (push) begin
        result_wr <= result_wr + 2'd1;
      end
      if (pop) begin
        result_rd <= result_rd + 2'd1;
      end
      stall <= stall_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      result_data[result_wr[0]] <= push_data;
      result_last[result_wr[0]] <= push_last;
    end
  end

  // HEAD TOKEN
  // The oldest token is moved out of the order queue into registers, so that every
  // decision below starts at a flop.
  logic        head_valid;
  logic [1:0]  head_kind;
  logic [1:0]  head_format [0:1]; // copies of head_kind for the beat's low and high words
  logic [7:0]  head_tag;
  logic        head_entry;
  logic [5:0]  head_block;
  logic [2:0]  head_reason;
  logic        head_fetch;
  logic        head_done;

  assign head_fetch = (oq_wr != oq_rd) & (~head_valid | head_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      oq_rd      <= 4'd0;
      head_valid <= 1'b0;
    end else if (head_fetch) begin
      oq_rd      <= oq_rd + 4'd1;
      head_valid <= 1'b1;
    end else if (head_done) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_fetch) begin
      head_kind   <= oq_kind[oq_rd[2:0]];
      head_format[0] <= oq_kind[oq_rd[2:0]];
      head_format[1] <= oq_kind[oq_rd[2:0]];
      head_tag    <= oq_tag[oq_rd[2:0]];
      head_entry  <= oq_entry[oq_rd[2:0]];
      head_block  <= oq_block[oq_rd[2:0]];
      head_reason <= oq_reason[oq_rd[2:0]];
    end
  end

  // EMIT
  logic        sum_ready;
  logic        gain_idle;
  logic [1:0]  gain_beat;        // 0 starts the cost, 1 to 3 send the beats
  logic        gain_bank;
  logic        take_block;
  logic        take_other;
  logic        take_gain;
  logic        gain_final;
  logic [21:0] head_error;
  logic signed [63:0] gain [0:3];      // index {tag bank, model entry}

  assign head_error = block_error[sum_rd[0]];

  // A block waits for the gain engine, which finishes well within the block time, so
  // one gain update at most is ever in flight.
  assign take_block = ~stall & head_valid & (head_kind == TOKEN_BLOCK) & sum_ready & gain_idle;
  assign take_other = ~stall & head_valid & ((head_kind == TOKEN_OUTSIDE) | (head_kind == TOKEN_PASS));
  assign take_gain  = ~stall & head_valid & (head_kind == TOKEN_GAIN) & gain_idle;
  assign gain_final = take_gain & (gain_beat == 2'd3);
  assign head_done  = take_block | take_other | gain_final;

  assign push      = take_block | take_other | (take_gain & (gain_beat != 2'd0));
  assign push_last = ~take_gain | gain_final;

  // The gain words come from a register, set a beat ahead of their own.
  logic [63:0] gain_word;
  logic [63:0] word_block;
  logic [63:0] word_outside;
  logic [63:0] word_pass;
  logic [63:0] word_gain;

  assign word_block   = {10'd0, head_error, 8'd0, 1'b0, head_block, head_entry, head_tag, OUT_BLOCK};
  assign word_outside = {32'd0, 8'd0, 1'b1, head_block, head_entry, head_tag, OUT_BLOCK};
  assign word_pass    = {44'd0, head_reason, head_entry, head_tag, OUT_PASS};
  assign word_gain    = (gain_beat == 2'd1) ? {48'd0, head_tag, OUT_GAIN} : gain_word;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      unique case (head_format[half])
        TOKEN_BLOCK:   push_data[32 * half +: 32] = word_block[32 * half +: 32];
        TOKEN_OUTSIDE: push_data[32 * half +: 32] = word_outside[32 * half +: 32];
        TOKEN_PASS:    push_data[32 * half +: 32] = word_pass[32 * half +: 32];
        default:       push_data[32 * half +: 32] = word_gain[32 * half +: 32];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_gain) begin
      gain_word <= gain[{gain_bank, gain_beat == 2'd2}];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_rd         <= 2'd0;
      sum_ready      <= 1'b0;
      err_rd         <= 3'd0;
      gain_beat      <= 2'd0;
      frame_end_done <= 1'b0;
    end else begin
      frame_end_done <= gain_final;

      // Both errors of the next block are on hand, as of the last edge. The other
      // units' pointers only move towards ready, and the own ones enter with their
      // next values.
      sum_ready <= (sum_wr != (sum_rd + 2'(take_block))) & (err_wr != (err_rd + 3'(take_block)));
      if (take_block) begin
        sum_rd <= sum_rd + 2'd1;
        err_rd <= err_rd + 3'd1;
      end
      if (take_gain) begin
        gain_beat <= gain_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gain_final) begin
      frame_end_tag <= head_tag;
    end
  end

  // CARRY-SAVE PRODUCT
  // With f = 2^22 - 1 - e, the complement of e, (t - e) w is t w + f w + w - 2^22 w.
  // The sum and carry words start as w and the complement of w << 22, whose one to
  // complete the negation enters later as the carry into the sum word. Then each of
  // eight cycles adds t and f shifted by one more place under one weight bit, through
  // two levels of full adders. No row is signed, so no column above the product repeats
  // a sign.
  logic [38:0] shifted_translational; // 32 bits shifted up to seven places
  logic [28:0] shifted_complement;    // 22 bits shifted up to seven places
  logic [7:0]  weight_for_t;         // the weight, shifted down a bit a cycle,
  logic [7:0]  weight_for_f;         // once for each row
  logic [21:0] error_complement;
  logic [2:0]  product_count;
  logic [63:0] row_t;
  logic [63:0] row_f;
  logic [63:0] partial_sum;
  logic [63:0] partial_carry;
  logic [63:0] sum_word;
  logic [63:0] carry_word;

  assign error_complement = ~head_error;
  assign row_t            = weight_for_t[0] ? 64'(shifted_translational) : 64'd0;
  assign row_f            = weight_for_f[0] ? 64'(shifted_complement) : 64'd0;
  assign partial_sum      = sum_word ^ carry_word ^ row_t;
  assign partial_carry    = ((sum_word & carry_word) | (sum_word & row_t) | (carry_word & row_t)) << 1;

  // GAIN ENGINE
  // Adds a 64-bit word into one gain, a byte a cycle from the bottom: the block's sum
  // word with a carry in of one, its carry word, or the complement of the model cost
  // with a carry in of one. The operand bytes are read into registers a cycle ahead, so
  // a cycle holds one byte add and nothing else.
  typedef enum logic [2:0] {
    G_IDLE,
    G_PRODUCT,
    G_PRIME,
    G_SUM,
    G_CARRY,
    G_COST0,
    G_COST1
  } gain_phase_t;

  gain_phase_t gain_phase;
  gain_phase_t next_phase;
  logic [2:0]  gain_byte;
  logic [2:0]  next_byte;
  logic        gain_carry;
  logic        engine_cost;      // the next run subtracts the model cost
  logic [1:0]  gain_index;
  logic [1:0]  next_index;
  logic [31:0] gain_cost;
  logic [63:0] next_addend;
  logic [7:0]  operand_target;
  logic [7:0]  operand_addend;
  logic        gain_adding;
  logic [8:0]  byte_sum;

  assign gain_idle   = gain_phase == G_IDLE;
  assign gain_adding = (gain_phase == G_SUM) | (gain_phase == G_CARRY)
                       | (gain_phase == G_COST0) | (gain_phase == G_COST1);
  assign byte_sum    = {1'b0, operand_target} + {1'b0, operand_addend} + {8'd0, gain_carry};

  // The next cycle's phase, byte and gain, which the operand registers are read for.
  always_comb begin
    next_phase = gain_phase;
    next_byte  = gain_byte + 3'd1;
    unique case (gain_phase)
      G_IDLE: begin
        next_byte = 3'd0;
        if (take_block) begin
          next_phase = G_PRODUCT;
        end else if (take_gain & (gain_beat == 2'd0)) begin
          next_phase = G_PRIME;
        end
      end
      G_PRODUCT: begin
        next_byte = 3'd0;
        if (product_count == 3'd7) begin
          next_phase = G_PRIME;
        end
      end
      G_PRIME: begin
        next_byte  = 3'd0;
        next_phase = engine_cost ? G_COST0 : G_SUM;
      end
      default: begin
        if (gain_byte == 3'd7) begin
          unique case (gain_phase)
            G_SUM:   next_phase = G_CARRY;
            G_COST0: next_phase = G_COST1;
            default: next_phase = G_IDLE;
          endcase
        end
      end
    endcase
  end

  // The phase the operands are read for. It leaves out the idle choice, which is of no
  // concern to them, and so keeps the stall off the read.
  gain_phase_t read_phase;

  always_comb begin
    read_phase = gain_phase;
    if (gain_phase == G_PRIME) begin
      read_phase = engine_cost ? G_COST0 : G_SUM;
    end else if ((gain_phase == G_SUM) & (gain_byte == 3'd7)) begin
      read_phase = G_CARRY;
    end else if ((gain_phase == G_COST0) & (gain_byte == 3'd7)) begin
      read_phase = G_COST1;
    end
    unique case (read_phase)
      G_SUM:   next_addend = sum_word;
      G_CARRY: next_addend = carry_word;
      default: next_addend = ~{32'd0, gain_cost};
    endcase
    unique case (read_phase)
      G_COST1: next_index = {gain_index[1], 1'b1};
      default: next_index = gain_index;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_phase <= G_IDLE;
      gain_byte  <= 3'd0;
      gain_carry <= 1'b0;
      for (int index = 0; index < 4; index++) begin
        gain[index] <= 64'sd0;
      end
    end else begin
      gain_phase <= next_phase;
      gain_byte  <= next_byte;
      if (gain_adding & (gain_byte != 3'd7)) begin
        gain_carry <= byte_sum[8];
      end else begin
        gain_carry <= (next_phase != G_CARRY);
      end

      for (int index = 0; index < 4; index++) begin
        for (int part = 0; part < 8; part++) begin
          if (gain_adding & (gain_index == 2'(index)) & (gain_byte == 3'(part))) begin
            gain[index][8 * part +: 8] <= byte_sum[7:0];
          end
        end
      end

      if (gain_final) begin
        gain[{gain_bank, 1'b0}] <= 64'sd0;
        gain[{gain_bank, 1'b1}] <= 64'sd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_target <= gain[next_index][8 * next_byte +: 8];
    operand_addend <= next_addend[8 * next_byte +: 8];
    gain_index     <= next_index;

    if (take_block) begin
      shifted_translational <= 39'(err_buffer[err_rd[1:0]]);
      shifted_complement    <= 29'(error_complement);
      weight_for_t          <= cfg_bank[head_tag[0]].w_dist;
      weight_for_f          <= cfg_bank[head_tag[0]].w_dist;
      sum_word              <= 64'(cfg_bank[head_tag[0]].w_dist);
      carry_word            <= ~(64'(cfg_bank[head_tag[0]].w_dist) << 22);
      product_count         <= 3'd0;
      engine_cost           <= 1'b0;
      gain_index            <= {head_tag[0], head_entry};
    end else if (gain_phase == G_PRODUCT) begin
      shifted_translational <= shifted_translational << 1;
      shifted_complement    <= shifted_complement << 1;
      weight_for_t          <= weight_for_t >> 1;
      weight_for_f          <= weight_for_f >> 1;
      sum_word              <= partial_sum ^ partial_carry ^ row_f;
      carry_word            <= ((partial_sum & partial_carry) | (partial_sum & row_f) | (partial_carry & row_f)) << 1;
      product_count         <= product_count + 3'd1;
    end

    if (take_gain & (gain_beat == 2'd0)) begin
      gain_bank   <= head_tag[0];
      gain_cost   <= cfg_bank[head_tag[0]].model_cost;
      engine_cost <= 1'b1;
      gain_index  <= {head_tag[0], 1'b0};
    end
  end

endmodule
