// Error diffusion loop for one colour

module diffusion_loop
  import tailorbird_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [WEIGHT_WIDTH-1:0]              weight_right,
  input  logic [WEIGHT_WIDTH-1:0]              weight_down,
  input  logic                                 score_valid,
  input  logic                                 score_last,
  input  logic [CANDIDATES*ERROR_WIDTH-1:0]    score_offset_error,
  input  logic [CANDIDATES*WEIGHTED_WIDTH-1:0] score_right_term,
  input  logic [PAIRS-1:0]                     score_both_positive,
  input  logic [PAIRS-1:0]                     score_both_negative,
  input  logic [PAIRS-1:0]                     score_first_larger,
  input  logic [PAIRS*BOUND_WIDTH-1:0]         score_bound,
  input  logic [CANDIDATES*2*CODE_WIDTH-1:0]   score_codes,
  output logic                                 choice_valid,
  output logic                                 choice_last,
  output logic [CODE_WIDTH-1:0]                choice_high,
  output logic [CODE_WIDTH-1:0]                choice_low,
  output logic [ERROR_WIDTH-1:0]               error_down
);

  localparam int CODES_WIDTH = 2 * CODE_WIDTH;

  // Error carried from the left
  logic signed [ERROR_WIDTH-1:0] error_right;

  // Residual sign of every candidate
  logic signed [RESIDUAL_WIDTH-1:0] residual [CANDIDATES];
  logic        [CANDIDATES-1:0]     positive;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      residual[i] = RESIDUAL_WIDTH'(signed'(score_offset_error[ERROR_WIDTH*i +: ERROR_WIDTH])) + RESIDUAL_WIDTH'(error_right);
      positive[i] = !residual[i][RESIDUAL_WIDTH-1];
    end
  end

  // Pairwise cost order
  // Each pair's cost_i <= cost_j is a stored constant when both residuals share a sign. Signs
  // differ only on one side, known from the scorer, where the test is a stored bound on e.
  logic signed [BOUND_WIDTH-1:0] extended_error;
  logic [PAIRS-1:0]              error_below_bound;
  logic [PAIRS-1:0]              not_worse;

  assign extended_error = BOUND_WIDTH'(error_right);

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = i + 1; j < CANDIDATES; j++) begin
        error_below_bound[pair_index(i, j)] = extended_error <= signed'(score_bound[BOUND_WIDTH*pair_index(i, j) +: BOUND_WIDTH]);
        case ({positive[i], positive[j]})
          2'b11: not_worse[pair_index(i, j)] = score_both_positive[pair_index(i, j)];
          2'b00: not_worse[pair_index(i, j)] = score_both_negative[pair_index(i, j)];
          default: not_worse[pair_index(i, j)] = error_below_bound[pair_index(i, j)] == score_first_larger[pair_index(i, j)];
        endcase
      end
    end
  end

  // Cheapest candidate, lowest index on equal cost
  logic [CANDIDATES-1:0] chosen;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      chosen[i] = 1'b1;
      for (int j = 0; j < i; j++) begin
        chosen[i] = chosen[i] && !not_worse[pair_index(j, i)];
      end
      for (int j = i + 1; j < CANDIDATES; j++) begin
        chosen[i] = chosen[i] && not_worse[pair_index(i, j)];
      end
    end
  end

  // Weighted loop error in carry-save form
  // Keep e times the weight as two unresolved rows, so that each candidate needs one more
  // carry-save row and a single carry-propagate add. Sums wrap at the row width, which holds
  // every final value exactly.
  logic [WEIGHTED_WIDTH-1:0] partial [WEIGHT_WIDTH];
  logic [WEIGHTED_WIDTH-1:0] product_sum_low;
  logic [WEIGHTED_WIDTH-1:0] product_carry_low;
  logic [WEIGHTED_WIDTH-1:0] product_sum;
  logic [WEIGHTED_WIDTH-1:0] product_carry;

  always_comb begin
    for (int k = 0; k < WEIGHT_WIDTH; k++) begin
      partial[k] = weight_right[k] ? (WEIGHTED_WIDTH'(error_right) << k) : '0;
    end
  end

  assign product_sum_low = partial[0] ^ partial[1] ^ partial[2];
  assign product_carry_low = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign product_sum = product_sum_low ^ product_carry_low ^ partial[3];
  assign product_carry = ((product_sum_low & product_carry_low) | (product_sum_low & partial[3]) | (product_carry_low & partial[3])) << 1;

  // Right error of every candidate
  logic [WEIGHTED_WIDTH-1:0]     term_sum [CANDIDATES];
  logic [WEIGHTED_WIDTH-1:0]     term_carry [CANDIDATES];
  logic [WEIGHTED_WIDTH-1:0]     right_sum [CANDIDATES];
  logic signed [ERROR_WIDTH:0]   right_scaled [CANDIDATES];
  logic        [ERROR_WIDTH-1:0] right_error [CANDIDATES];

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      // Add the candidate's weighted offset as a third row
      term_sum[i] = score_right_term[WEIGHTED_WIDTH*i +: WEIGHTED_WIDTH] ^ product_sum ^ product_carry;
      term_carry[i] = ((score_right_term[WEIGHTED_WIDTH*i +: WEIGHTED_WIDTH] & product_sum)
                     | (score_right_term[WEIGHTED_WIDTH*i +: WEIGHTED_WIDTH] & product_carry)
                     | (product_sum & product_carry)) << 1;
      right_sum[i] = term_sum[i] + term_carry[i];
      right_scaled[i] = right_sum[i][4 +: ERROR_WIDTH+1];

      // Saturate on overflow of the top two bits
      if (right_scaled[i][ERROR_WIDTH] == right_scaled[i][ERROR_WIDTH-1]) begin
        right_error[i] = right_scaled[i][ERROR_WIDTH-1:0];
      end else begin
        right_error[i] = {right_scaled[i][ERROR_WIDTH], {(ERROR_WIDTH-1){!right_scaled[i][ERROR_WIDTH]}}};
      end
    end
  end

  // Select the chosen candidate's results
  logic [ERROR_WIDTH-1:0]    next_error;
  logic [RESIDUAL_WIDTH-1:0] next_residual;
  logic [CODES_WIDTH-1:0]    next_codes;

  always_comb begin
    next_error = '0;
    next_residual = '0;
    next_codes = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      next_error = next_error | ({ERROR_WIDTH{chosen[i]}} & right_error[i]);
      next_residual = next_residual | ({RESIDUAL_WIDTH{chosen[i]}} & residual[i]);
      next_codes = next_codes | ({CODES_WIDTH{chosen[i]}} & score_codes[CODES_WIDTH*i +: CODES_WIDTH]);
    end
  end

  // Loop register
  // Clear the error after the last column and between lines, so every line starts from zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_right <= '0;
    end else if (score_valid && !score_last) begin
      error_right <= signed'(next_error);
    end else begin
      error_right <= '0;
    end
  end

  // Choice register
  logic signed [RESIDUAL_WIDTH-1:0] chosen_residual;
  logic        [CODES_WIDTH-1:0]    chosen_codes;
  logic                             chosen_valid;
  logic                             chosen_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_residual <= '0;
      chosen_codes <= '0;
      chosen_valid <= 1'b0;
      chosen_last <= 1'b0;
    end else begin
      chosen_residual <= signed'(next_residual);
      chosen_codes <= next_codes;
      chosen_valid <= score_valid;
      chosen_last <= score_last;
    end
  end

  // Down error
  logic signed [15:0] down_sum;

  assign down_sum = 16'(chosen_residual * signed'({1'b0, weight_down})) + 16'sd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_down <= '0;
      choice_high <= '0;
      choice_low <= '0;
      choice_valid <= 1'b0;
      choice_last <= 1'b0;
    end else begin
      error_down <= saturate_error(down_sum >>> 4);
      choice_high <= chosen_codes[CODE_WIDTH +: CODE_WIDTH];
      choice_low <= chosen_codes[0 +: CODE_WIDTH];
      choice_valid <= chosen_valid;
      choice_last <= chosen_last;
    end
  end

endmodule
