// Error lines between video lines

module error_line
  import tailorbird_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            read_valid,
  input  logic [COLUMN_WIDTH-1:0]         read_column,
  input  logic                            read_first_line,
  input  logic                            write_valid,
  input  logic                            write_last,
  input  logic [ERROR_WIDTH-1:0]          write_red,
  input  logic [ERROR_WIDTH-1:0]          write_green,
  input  logic [ERROR_WIDTH-1:0]          write_blue,
  output logic [ERROR_WIDTH-1:0]          error_up_red,
  output logic [ERROR_WIDTH-1:0]          error_up_green,
  output logic [ERROR_WIDTH-1:0]          error_up_blue,
  output logic                            eline0_enable,
  output logic                            eline0_write,
  output logic                            eline0_read,
  output logic [BUFFER_ADDRESS_WIDTH-1:0] eline0_address,
  output logic [BUFFER_WIDTH-1:0]         eline0_write_data,
  input  logic [BUFFER_WIDTH-1:0]         eline0_read_data,
  output logic [BUFFER_WIDTH-1:0]         eline0_capture,
  output logic                            eline1_enable,
  output logic                            eline1_write,
  output logic                            eline1_read,
  output logic [BUFFER_ADDRESS_WIDTH-1:0] eline1_address,
  output logic [BUFFER_WIDTH-1:0]         eline1_write_data,
  input  logic [BUFFER_WIDTH-1:0]         eline1_read_data,
  output logic [BUFFER_WIDTH-1:0]         eline1_capture
);

  // Line parity
  // The error line that parity selects holds the line above, and the other takes the line below.
  // Parity flips after the last write of a video line, at least 25 cycles ahead of the next
  // line's first read, because lines start at least 32 cycles apart.
  logic parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (write_valid && write_last) begin
      parity <= !parity;
    end
  end

  // Read request
  // Skip reads on the first video line of a frame, whose errors from above are zero.
  logic read_request;

  assign read_request = read_valid && !read_first_line;

  // Write request
  logic [COLUMN_WIDTH-1:0] write_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_column <= '0;
    end else if (write_valid) begin
      write_column <= write_column + COLUMN_WIDTH'(1);
    end else begin
      write_column <= '0;
    end
  end

  // Macro ports
  logic [BUFFER_WIDTH-1:0] write_word;

  assign write_word = {2'b00, write_blue, write_green, write_red};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eline0_enable <= 1'b0;
      eline0_write <= 1'b0;
      eline0_read <= 1'b0;
      eline0_address <= '0;
      eline0_write_data <= '0;
      eline1_enable <= 1'b0;
      eline1_write <= 1'b0;
      eline1_read <= 1'b0;
      eline1_address <= '0;
      eline1_write_data <= '0;
    end else begin
      // Read the line above from one macro
      eline0_read <= read_request && !parity;
      eline1_read <= read_request && parity;

      // Write the line below to the other
      eline0_write <= write_valid && parity;
      eline1_write <= write_valid && !parity;

      eline0_enable <= (read_request && !parity) || (write_valid && parity);
      eline1_enable <= (read_request && parity) || (write_valid && !parity);

      // Address each macro by its own access
      if (parity) begin
        eline0_address <= write_column;
        eline1_address <= read_column;
      end else begin
        eline0_address <= read_column;
        eline1_address <= write_column;
      end
      eline0_write_data <= write_word;
      eline1_write_data <= write_word;
    end
  end

  // Capture at the macro pins
  // These registers load on every cycle, because the collars compare them during memory BIST.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eline0_capture <= '0;
      eline1_capture <= '0;
    end else begin
      eline0_capture <= eline0_read_data;
      eline1_capture <= eline1_read_data;
    end
  end

  // Read control beside the data
  logic [2:0] select_delay;
  logic [2:0] zero_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_delay <= '0;
      zero_delay <= '0;
    end else begin
      select_delay <= {select_delay[1:0], parity};
      zero_delay <= {zero_delay[1:0], read_first_line};
    end
  end

  // Error from above
  // Force zero on the first video line, so that no power-up or earlier-frame content, and no
  // unknown value in simulation, reaches the scorer.
  logic [3*ERROR_WIDTH-1:0] read_word;
  logic [3*ERROR_WIDTH-1:0] up_word;

  assign read_word = select_delay[2] ? eline1_capture[3*ERROR_WIDTH-1:0] : eline0_capture[3*ERROR_WIDTH-1:0];
  assign up_word = zero_delay[2] ? '0 : read_word;

  assign error_up_red = up_word[0 +: ERROR_WIDTH];
  assign error_up_green = up_word[ERROR_WIDTH +: ERROR_WIDTH];
  assign error_up_blue = up_word[2*ERROR_WIDTH +: ERROR_WIDTH];

endmodule
