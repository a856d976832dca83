// Memory BIST collar

module mbist_collar #(
  parameter int ADDRESS_WIDTH = 10,
  parameter int DATA_WIDTH = 32,
  parameter bit TWO_PORT = 1'b0,
  parameter bit OWN_CAPTURE_A = 1'b0,
  parameter bit OWN_CAPTURE_B = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     bist_enable,
  input  logic                     bist_port,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [9:0]               bist_address,
  input  logic [1:0]               bist_data,
  input  logic [DATA_WIDTH-1:0]    a_read_data,
  input  logic [DATA_WIDTH-1:0]    a_capture,
  input  logic [DATA_WIDTH-1:0]    b_read_data,
  input  logic [DATA_WIDTH-1:0]    b_capture,
  output logic                     a_bist_enable,
  output logic                     a_bist_men,
  output logic                     a_bist_wen,
  output logic                     a_bist_ren,
  output logic [ADDRESS_WIDTH-1:0] a_bist_address,
  output logic [DATA_WIDTH-1:0]    a_bist_write_data,
  output logic                     b_bist_enable,
  output logic                     b_bist_men,
  output logic                     b_bist_wen,
  output logic                     b_bist_ren,
  output logic [ADDRESS_WIDTH-1:0] b_bist_address,
  output logic [DATA_WIDTH-1:0]    b_bist_write_data,
  output logic                     fail
);

  // Address range of this macro
  logic in_range;

  generate
    if (ADDRESS_WIDTH < 10) begin : g_short
      assign in_range = (bist_address[9:ADDRESS_WIDTH] == '0);
    end else begin : g_full
      assign in_range = 1'b1;
    end
  endgenerate

  // Port requests
  logic access;
  logic a_access;
  logic b_access;

  assign access = bist_enable && in_range && (bist_write || bist_read);
  assign a_access = access && !bist_port;
  assign b_access = access && bist_port && TWO_PORT;

  // Macro pin registers
  logic                     enable_pin;
  logic                     a_men_pin;
  logic                     a_wen_pin;
  logic                     a_ren_pin;
  logic                     b_men_pin;
  logic                     b_wen_pin;
  logic                     b_ren_pin;
  logic [ADDRESS_WIDTH-1:0] address_pin;
  logic [1:0]               data_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_pin <= 1'b0;
      a_men_pin <= 1'b0;
      a_wen_pin <= 1'b0;
      a_ren_pin <= 1'b0;
      b_men_pin <= 1'b0;
      b_wen_pin <= 1'b0;
      b_ren_pin <= 1'b0;
      address_pin <= '0;
      data_pin <= '0;
    end else begin
      enable_pin <= bist_enable;
      a_men_pin <= a_access;
      a_wen_pin <= a_access && bist_write;
      a_ren_pin <= a_access && bist_read;
      b_men_pin <= b_access;
      b_wen_pin <= b_access && bist_write;
      b_ren_pin <= b_access && bist_read;
      address_pin <= bist_address[ADDRESS_WIDTH-1:0];
      data_pin <= bist_data;
    end
  end

  // Spread the background over the word
  // Even bits take data_pin[0] and odd bits data_pin[1], which gives the solid and the
  // checkerboard backgrounds from two wires.
  logic [DATA_WIDTH-1:0] pattern_word;

  always_comb begin
    for (int i = 0; i < DATA_WIDTH; i++) begin
      pattern_word[i] = data_pin[i % 2];
    end
  end

  // Drive the BIST pins
  assign a_bist_enable = enable_pin;
  assign a_bist_men = a_men_pin;
  assign a_bist_wen = a_wen_pin;
  assign a_bist_ren = a_ren_pin;
  assign a_bist_address = address_pin;
  assign a_bist_write_data = pattern_word;

  assign b_bist_enable = enable_pin && TWO_PORT;
  assign b_bist_men = b_men_pin;
  assign b_bist_wen = b_wen_pin;
  assign b_bist_ren = b_ren_pin;
  assign b_bist_address = address_pin;
  assign b_bist_write_data = pattern_word;

  // Expected data pipeline
  // The macro reads on the edge after the pins load and its capture register loads on the
  // next, so the expectation waits two cycles and is compared in the third.
  logic [1:0] a_check;
  logic [1:0] b_check;
  logic [1:0] expected_middle;
  logic [1:0] expected_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_check <= '0;
      b_check <= '0;
      expected_middle <= '0;
      expected_data <= '0;
    end else begin
      a_check <= {a_check[0], a_ren_pin};
      b_check <= {b_check[0], b_ren_pin};
      expected_middle <= data_pin;
      expected_data <= expected_middle;
    end
  end

  // Own capture registers
  logic [DATA_WIDTH-1:0] a_compare_data;
  logic [DATA_WIDTH-1:0] b_compare_data;

  generate
    if (OWN_CAPTURE_A) begin : g_capture_a
      logic [DATA_WIDTH-1:0] a_own_capture;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          a_own_capture <= '0;
        end else begin
          a_own_capture <= a_read_data;
        end
      end

      assign a_compare_data = a_own_capture;
    end else begin : g_function_a
      assign a_compare_data = a_capture;
    end

    if (OWN_CAPTURE_B && TWO_PORT) begin : g_capture_b
      logic [DATA_WIDTH-1:0] b_own_capture;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          b_own_capture <= '0;
        end else begin
          b_own_capture <= b_read_data;
        end
      end

      assign b_compare_data = b_own_capture;
    end else begin : g_function_b
      assign b_compare_data = b_capture;
    end
  endgenerate

  // Compare the registered read
  logic [DATA_WIDTH-1:0] expected_word;
  logic                  a_mismatch;
  logic                  b_mismatch;

  always_comb begin
    for (int i = 0; i < DATA_WIDTH; i++) begin
      expected_word[i] = expected_data[i % 2];
    end
  end

  assign a_mismatch = a_check[1] && (a_compare_data != expected_word);
  assign b_mismatch = b_check[1] && (b_compare_data != expected_word) && TWO_PORT;

  // Sticky fail flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (a_mismatch || b_mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
