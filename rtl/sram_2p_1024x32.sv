// Two-port 1024x32 SRAM wrapper

module sram_2p_1024x32 (
  input  logic        a_clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic        a_read,
  input  logic [9:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,
  input  logic        a_bist_enable,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [9:0]  a_bist_address,
  input  logic [31:0] a_bist_write_data,
  input  logic        b_clk,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic        b_read,
  input  logic [9:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data,
  input  logic        b_bist_enable,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [9:0]  b_bist_address,
  input  logic [31:0] b_bist_write_data,
  input  logic        bist_clk
);

  // Kit macro
  // Each port takes BIST_CLK and its BIST pins in place of the functional ones while its
  // BIST_EN is 1.
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (a_bist_enable),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_address),
    .A_BIST_DIN  (a_bist_write_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (b_read),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (bist_clk),
    .B_BIST_EN   (b_bist_enable),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_address),
    .B_BIST_DIN  (b_bist_write_data),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
