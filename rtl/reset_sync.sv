// Reset synchronizer with test bypass

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic rst_n_out
);

  // Release stages
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Select the domain reset
  // Shift holds the reset inactive, because a pattern shifted through the stages would
  // otherwise clear the domain in the middle of the chain.
  always_comb begin
    if (scan_en) begin
      rst_n_out = 1'b1;
    end else if (test_mode) begin
      rst_n_out = rst_n;
    end else begin
      rst_n_out = stage2;
    end
  end

endmodule
