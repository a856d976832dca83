// Single-port 1024x32 SRAM wrapper

module sram_1p_1024x32 (
  input  logic          clk,
  input  logic          bist_clk,
  input  logic          enable,
  input  logic          write,
  input  logic          read,
  input  logic [9:0]    address,
  input  logic [31:0]   write_data,
  output logic [31:0]   read_data,
  input  logic          bist_enable,
  input  logic          bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [9:0]    bist_address,
  input  logic [31:0]   bist_write_data
);

  // Kit macro
  // The macro takes BIST_CLK and every BIST pin in place of the functional ones while
  // BIST_EN is 1.
  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
