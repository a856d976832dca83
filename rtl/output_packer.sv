// Output buffer writer

module output_packer
  import tailorbird_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            side,
  input  logic                            pack_valid,
  input  logic [CODE_WIDTH-1:0]           red_high,
  input  logic [CODE_WIDTH-1:0]           red_low,
  input  logic [CODE_WIDTH-1:0]           green_high,
  input  logic [CODE_WIDTH-1:0]           green_low,
  input  logic [CODE_WIDTH-1:0]           blue_high,
  input  logic [CODE_WIDTH-1:0]           blue_low,
  output logic                            obuf_enable,
  output logic                            obuf_write,
  output logic [BUFFER_ADDRESS_WIDTH-1:0] obuf_address,
  output logic [BUFFER_WIDTH-1:0]         obuf0_write_data,
  output logic [BUFFER_WIDTH-1:0]         obuf1_write_data,
  output logic [LINE_COUNT_WIDTH-1:0]     line_ready_gray
);

  localparam logic [COLUMN_WIDTH-1:0] FIRST_RIGHT_COLUMN = COLUMN_WIDTH'(OVERLAP_COLUMNS);
  localparam logic [COLUMN_WIDTH-1:0] LAST_LEFT_COLUMN = COLUMN_WIDTH'(OUTPUT_COLUMNS - 1);
  localparam logic [BUFFER_ADDRESS_WIDTH-1:0] LAST_ADDRESS = BUFFER_ADDRESS_WIDTH'(OUTPUT_COLUMNS - 1);

  // Column count
  logic [COLUMN_WIDTH-1:0] column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
    end else if (pack_valid) begin
      column <= column + COLUMN_WIDTH'(1);
    end else begin
      column <= '0;
    end
  end

  // Chip's own columns
  // The left chip sends input columns 0..959 and the right chip 32..991.
  logic                            in_window;
  logic [BUFFER_ADDRESS_WIDTH-1:0] address;

  always_comb begin
    if (side) begin
      in_window = column >= FIRST_RIGHT_COLUMN;
      address = column - FIRST_RIGHT_COLUMN;
    end else begin
      in_window = column <= LAST_LEFT_COLUMN;
      address = column;
    end
  end

  // Buffer write
  logic [2*CODE_WIDTH-1:0] blue_codes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obuf_enable <= 1'b0;
      obuf_address <= '0;
      obuf0_write_data <= '0;
      blue_codes <= '0;
    end else begin
      obuf_enable <= pack_valid && in_window;
      obuf_address <= address;
      obuf0_write_data <= {red_high, red_low, green_high, green_low};
      blue_codes <= {blue_high, blue_low};
    end
  end

  assign obuf_write = obuf_enable;
  assign obuf1_write_data = {16'h0000, blue_codes};

  // Line-ready count
  // Step the Gray count on the edge that writes the last word, so that the word is in the
  // buffers before the pixel side can see the new count.
  logic [LINE_COUNT_WIDTH-1:0] line_ready_binary;
  logic [LINE_COUNT_WIDTH-1:0] next_binary;

  always_comb begin
    line_ready_binary[LINE_COUNT_WIDTH-1] = line_ready_gray[LINE_COUNT_WIDTH-1];
    for (int bit_index = LINE_COUNT_WIDTH - 2; bit_index >= 0; bit_index--) begin
      line_ready_binary[bit_index] = line_ready_binary[bit_index+1] ^ line_ready_gray[bit_index];
    end
  end

  assign next_binary = line_ready_binary + LINE_COUNT_WIDTH'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ready_gray <= '0;
    end else if (obuf_enable && (obuf_address == LAST_ADDRESS)) begin
      line_ready_gray <= next_binary ^ (next_binary >> 1);
    end
  end

endmodule
