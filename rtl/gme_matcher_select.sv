// Best and second-best distance of one current feature, then the max_sad and ratio tests.
module gme_matcher_select (
  input  logic        clk,
  input  logic        rst,

  input  logic [4:0]  ratio,
  input  logic [9:0]  max_sad,

  // PAIR STREAM
  input  logic        pair_valid,       // a candidate within the radius
  input  logic        feature_end,      // last entry of the current feature
  input  logic [9:0]  distance,
  input  logic [8:0]  prev_x,
  input  logic [8:0]  prev_y,
  input  logic [8:0]  cur_x,
  input  logic [8:0]  cur_y,

  // ACCEPTED PAIRS
  output logic        accept,
  output logic [45:0] pair,             // xc, yc, xp, yp, distance
  output logic        busy              // a decision is still in flight
);

  // BEST AND SECOND
  // Candidates come in increasing index, so a strict compare keeps the lowest
  // index on a tie for the best.
  logic       has_best;
  logic       has_second;
  logic [9:0] best;
  logic [9:0] second;
  logic [8:0] best_x;
  logic [8:0] best_y;

  logic       new_best;
  logic       new_second;
  logic       has_best_next;
  logic       has_second_next;
  logic [9:0] best_next;
  logic [9:0] second_next;
  logic [8:0] best_x_next;
  logic [8:0] best_y_next;

  assign new_best   = pair_valid & (~has_best | (distance < best));
  assign new_second = pair_valid & ~new_best & (~has_second | (distance < second));

  always_comb begin
    has_best_next   = has_best | pair_valid;
    has_second_next = has_second;
    best_next       = best;
    second_next     = second;
    best_x_next     = best_x;
    best_y_next     = best_y;
    if (new_best) begin
      has_second_next = has_best;
      second_next     = best;
      best_next       = distance;
      best_x_next     = prev_x;
      best_y_next     = prev_y;
    end else if (new_second) begin
      has_second_next = 1'b1;
      second_next     = distance;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | feature_end) begin
      has_best   <= 1'b0;
      has_second <= 1'b0;
    end else begin
      has_best   <= has_best_next;
      has_second <= has_second_next;
    end
  end

  always_ff @(posedge clk) begin
    best   <= best_next;
    second <= second_next;
    best_x <= best_x_next;
    best_y <= best_y_next;
  end

  // DECISION STAGE 1
  // The decided feature's values stay in these registers through the later stages and
  // the write of its pair, because the next feature ends at least five cycles later.
  logic        decide_valid;
  logic        decide_second;
  logic [9:0]  decide_best;
  logic [9:0]  decide_other;
  logic [35:0] decide_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= feature_end & has_best_next;
    end
  end

  always_ff @(posedge clk) begin
    if (feature_end) begin
      decide_second <= has_second_next;
      decide_best   <= best_next;
      decide_other  <= second_next;
      decide_pair   <= {best_y_next, best_x_next, cur_y, cur_x};
    end
  end

  // DECISION STAGE 2 PARTIAL PRODUCTS
  // The product second x ratio is built from short sums, one per stage.
  logic [10:0] odd_terms [2];
  logic        scale_valid;
  logic [11:0] scale_low;               // second x ratio[1:0]
  logic [11:0] scale_mid;               // second x ratio[3:2]
  logic [9:0]  scale_top;               // second x ratio[4]

  assign odd_terms[0] = ratio[1] ? {decide_other, 1'b0} : 11'd0;
  assign odd_terms[1] = ratio[3] ? {decide_other, 1'b0} : 11'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= decide_valid & (decide_best <= max_sad);
    end
  end

  always_ff @(posedge clk) begin
    scale_low <= {1'b0, odd_terms[0]} + (ratio[0] ? {2'd0, decide_other} : 12'd0);
    scale_mid <= {1'b0, odd_terms[1]} + (ratio[2] ? {2'd0, decide_other} : 12'd0);
    scale_top <= ratio[4] ? decide_other : 10'd0;
  end

  // DECISION STAGE 3 LOW AND MIDDLE TERMS
  logic        sum_valid;
  logic [13:0] sum_lower;
  logic [9:0]  sum_top;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_lower <= {2'd0, scale_low} + {scale_mid, 2'd0};
    sum_top   <= scale_top;
  end

  // DECISION STAGE 4 RATIO LIMIT
  logic        test_valid;
  logic [14:0] test_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    test_limit <= {1'b0, sum_lower} + {1'b0, sum_top, 4'd0};
  end

  // RATIO TEST
  assign accept = test_valid & (~decide_second | ({1'b0, decide_best, 4'd0} < test_limit));
  assign pair   = {decide_best, decide_pair};
  assign busy   = decide_valid | scale_valid | sum_valid | test_valid;

endmodule
