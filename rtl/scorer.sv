// Candidate scorer for one colour

module scorer
  import tailorbird_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [WEIGHT_WIDTH-1:0]                  weight_right,
  input  logic [WEIGHT_WIDTH-1:0]                  weight_offaxis,
  input  logic                                     entry_valid,
  input  logic                                     entry_last,
  input  logic [ENTRY_WIDTH-1:0]                   entry,
  input  logic [ERROR_WIDTH-1:0]                   error_up,
  output logic                                     score_valid,
  output logic                                     score_last,
  output logic [CANDIDATES*ERROR_WIDTH-1:0]        score_offset_error,
  output logic [CANDIDATES*WEIGHTED_WIDTH-1:0]     score_right_term,
  output logic [PAIRS-1:0]                         score_both_positive,
  output logic [PAIRS-1:0]                         score_both_negative,
  output logic [PAIRS-1:0]                         score_first_larger,
  output logic [PAIRS*BOUND_WIDTH-1:0]             score_bound,
  output logic [CANDIDATES*2*CODE_WIDTH-1:0]       score_codes
);

  localparam int CODES_WIDTH = 2 * CODE_WIDTH;
  localparam int PAIR_SUM_WIDTH = 12;

  // Candidate fields
  logic signed [CODE_WIDTH-1:0]  offset [CANDIDATES];
  logic        [CODE_WIDTH-1:0]  offaxis [CANDIDATES];
  logic        [CODES_WIDTH-1:0] codes [CANDIDATES];

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      offset[i] = signed'(entry[CANDIDATE_WIDTH*i + OFFSET_LSB +: CODE_WIDTH]);
      offaxis[i] = entry[CANDIDATE_WIDTH*i + OFFAXIS_LSB +: CODE_WIDTH];
      codes[i] = entry[CANDIDATE_WIDTH*i + LOW_CODE_LSB +: CODES_WIDTH];
    end
  end

  // Front error with the error from above
  logic signed [15:0]                   front_sum [CANDIDATES];
  logic        [2*CODE_WIDTH+WEIGHT_WIDTH-1:0] offaxis_product [CANDIDATES];

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      front_sum[i] = 16'(offset[i]) + 16'(signed'(error_up));
      offaxis_product[i] = 20'(offaxis[i]) * 20'(weight_offaxis);
    end
  end

  // First stage with A and B of every candidate
  logic signed [ERROR_WIDTH-1:0]        offset_error [CANDIDATES];
  logic        [OFFAXIS_COST_WIDTH-1:0] offaxis_cost [CANDIDATES];
  logic        [CODES_WIDTH-1:0]        first_codes [CANDIDATES];
  logic                                 first_valid;
  logic                                 first_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        offset_error[i] <= '0;
        offaxis_cost[i] <= '0;
        first_codes[i] <= '0;
      end
      first_valid <= 1'b0;
      first_last <= 1'b0;
    end else begin
      for (int i = 0; i < CANDIDATES; i++) begin
        offset_error[i] <= saturate_error(front_sum[i]);
        offaxis_cost[i] <= offaxis_product[i][2 +: OFFAXIS_COST_WIDTH];
        first_codes[i] <= codes[i];
      end
      first_valid <= entry_valid;
      first_last <= entry_last;
    end
  end

  // Pair comparisons with the loop error taken out
  // For candidates i < j the test cost_i <= cost_j is a constant when both residuals share a
  // sign. With u = B + A and v = B - A, both positive gives u_i <= u_j and both negative
  // v_i <= v_j. Signs differ only for e between -A_i and -A_j, so just one mixed case can occur,
  // 2e <= v_j - u_i when A_i > A_j, and 2e >= v_i - u_j otherwise. The second becomes
  // e <= floor((v_i - u_j - 1) / 2) with its result inverted in the loop.
  logic signed [PAIR_SUM_WIDTH-1:0] cost_sum [CANDIDATES];
  logic signed [PAIR_SUM_WIDTH-1:0] cost_difference [CANDIDATES];
  logic signed [PAIR_SUM_WIDTH-1:0] bound_minuend [PAIRS];
  logic signed [PAIR_SUM_WIDTH-1:0] bound_subtrahend [PAIRS];
  logic signed [PAIR_SUM_WIDTH-1:0] bound_twice [PAIRS];
  logic [PAIRS-1:0]                 same_positive;
  logic [PAIRS-1:0]                 same_negative;
  logic [PAIRS-1:0]                 first_larger;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      cost_sum[i] = signed'(PAIR_SUM_WIDTH'(offaxis_cost[i])) + PAIR_SUM_WIDTH'(offset_error[i]);
      cost_difference[i] = signed'(PAIR_SUM_WIDTH'(offaxis_cost[i])) - PAIR_SUM_WIDTH'(offset_error[i]);
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = i + 1; j < CANDIDATES; j++) begin
        same_positive[pair_index(i, j)] = cost_sum[i] <= cost_sum[j];
        same_negative[pair_index(i, j)] = cost_difference[i] <= cost_difference[j];
        first_larger[pair_index(i, j)] = offset_error[i] > offset_error[j];

        // Pick the operands of the one mixed case
        if (first_larger[pair_index(i, j)]) begin
          bound_minuend[pair_index(i, j)] = cost_difference[j];
          bound_subtrahend[pair_index(i, j)] = cost_sum[i];
        end else begin
          bound_minuend[pair_index(i, j)] = cost_difference[i];
          bound_subtrahend[pair_index(i, j)] = cost_sum[j] + PAIR_SUM_WIDTH'(1);
        end
        bound_twice[pair_index(i, j)] = bound_minuend[pair_index(i, j)] - bound_subtrahend[pair_index(i, j)];
      end
    end
  end

  // Second stage with pair terms and right terms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_both_positive <= '0;
      score_both_negative <= '0;
      score_first_larger <= '0;
      score_bound <= '0;
      score_offset_error <= '0;
      score_right_term <= '0;
      score_codes <= '0;
      score_valid <= 1'b0;
      score_last <= 1'b0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        score_both_positive[pair] <= same_positive[pair];
        score_both_negative[pair] <= same_negative[pair];
        score_first_larger[pair] <= first_larger[pair];
        score_bound[BOUND_WIDTH*pair +: BOUND_WIDTH] <= bound_twice[pair][1 +: BOUND_WIDTH];
      end
      for (int i = 0; i < CANDIDATES; i++) begin
        score_offset_error[ERROR_WIDTH*i +: ERROR_WIDTH] <= offset_error[i];
        score_right_term[WEIGHTED_WIDTH*i +: WEIGHTED_WIDTH] <= WEIGHTED_WIDTH'(offset_error[i] * signed'({1'b0, weight_right})) + WEIGHTED_WIDTH'(8);
        score_codes[CODES_WIDTH*i +: CODES_WIDTH] <= first_codes[i];
      end
      score_valid <= first_valid;
      score_last <= first_last;
    end
  end

endmodule
