// Pixel receiver

module pixel_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] pix_data,
  input  logic        core_ready,
  output logic        ibuf_enable,
  output logic        ibuf_write,
  output logic [9:0]  ibuf_address,
  output logic [31:0] ibuf_write_data,
  output logic [2:0]  line_count_gray
);

  localparam logic [9:0] LAST_COLUMN = 10'd991;

  // Input register at the pads
  logic [23:0] pixel_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_in <= '0;
    end else begin
      pixel_in <= pix_data;
    end
  end

  // Core ready crossing
  logic core_ready_sync;

  synchronizer #(
    .WIDTH (1)
  ) u_core_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  // Startup wait
  // Wait four cycles after reset, while the ready synchronizer fills, before accepting lines.
  logic [1:0] startup_count;
  logic       started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_count <= 2'd0;
      started <= 1'b0;
    end else if (!started) begin
      startup_count <= startup_count + 2'd1;
      if (startup_count == 2'd3) begin
        started <= 1'b1;
      end
    end
  end

  // Preamble history
  // preamble_one, preamble_two and preamble_three mark the words 0xFFFFFF, 0x000000 and
  // 0x000000 ending on the previous word.
  logic word_ones;
  logic word_zeros;
  logic preamble_one;
  logic preamble_two;
  logic preamble_three;

  assign word_ones = &pixel_in;
  assign word_zeros = ~|pixel_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preamble_one <= 1'b0;
      preamble_two <= 1'b0;
      preamble_three <= 1'b0;
    end else begin
      preamble_one <= word_ones;
      preamble_two <= preamble_one && word_zeros;
      preamble_three <= preamble_two && word_zeros;
    end
  end

  // Status word check
  logic [7:0] status;
  logic       status_f;
  logic       status_v;
  logic       status_h;
  logic       status_valid;
  logic       sav_found;

  assign status = pixel_in[7:0];
  assign status_f = status[6];
  assign status_v = status[5];
  assign status_h = status[4];

  always_comb begin
    status_valid = (pixel_in[23:16] == status) && (pixel_in[15:8] == status);
    status_valid = status_valid && status[7];
    status_valid = status_valid && (status[3] == (status_v ^ status_h));
    status_valid = status_valid && (status[2] == (status_f ^ status_h));
    status_valid = status_valid && (status[1] == (status_f ^ status_v));
    status_valid = status_valid && (status[0] == (status_f ^ status_v ^ status_h));
  end

  assign sav_found = preamble_three && status_valid && !status_h;

  // Line flags at each SAV
  // Start the last V at 1, so that the first blanking start after reset needs a video line
  // seen after reset. Acceptance then holds until the next reset.
  // A SAV that cuts the first video line of a frame passes its flag on to the next video line,
  // because the cut line is never reported and the frame must still start on a line.
  logic last_v;
  logic blanking_start;
  logic accepted;
  logic line_v;
  logic line_first;
  logic window_start;
  logic window_cut;

  assign blanking_start = status_v && !last_v;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_v <= 1'b1;
      accepted <= 1'b0;
      line_v <= 1'b0;
      line_first <= 1'b0;
      window_start <= 1'b0;
    end else begin
      window_start <= sav_found;
      if (sav_found) begin
        last_v <= status_v;
        line_v <= status_v;
        line_first <= !status_v && (last_v || (line_first && window_cut));
        if (blanking_start && started && core_ready_sync) begin
          accepted <= 1'b1;
        end
      end
    end
  end

  // Window stage
  logic [23:0] window_word;
  logic [9:0]  window_column;
  logic        window_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_word <= '0;
      window_column <= '0;
      window_valid <= 1'b0;
    end else begin
      window_word <= pixel_in;

      // Count the 992 words after SAV
      if (window_start) begin
        window_column <= 10'd0;
        window_valid <= 1'b1;
      end else if (window_valid) begin
        window_column <= window_column + 10'd1;
        window_valid <= (window_column != LAST_COLUMN);
      end
    end
  end

  // Window still open at a SAV
  // The word on column 991 is the last of a complete window, so a SAV then cuts nothing.
  assign window_cut = window_valid && (window_column != LAST_COLUMN);

  // Input buffer port A
  logic write_request;
  logic last_request;

  assign write_request = window_valid && accepted;
  assign last_request = write_request && (window_column == LAST_COLUMN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ibuf_enable <= 1'b0;
      ibuf_write <= 1'b0;
      ibuf_address <= '0;
      ibuf_write_data <= '0;
    end else begin
      ibuf_enable <= write_request;
      ibuf_write <= write_request;
      if (write_request) begin
        ibuf_address <= window_column;
        ibuf_write_data <= {6'd0, line_first, line_v, window_word};
      end
    end
  end

  // Line complete count
  // Count one edge after the macro writes the last word, so the line is in the buffer
  // before the count can cross.
  logic       last_pin;
  logic       last_written;
  logic [2:0] count_binary;
  logic [2:0] count_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pin <= 1'b0;
      last_written <= 1'b0;
    end else begin
      last_pin <= last_request;
      last_written <= last_pin;
    end
  end

  assign count_binary[2] = line_count_gray[2];
  assign count_binary[1] = line_count_gray[2] ^ line_count_gray[1];
  assign count_binary[0] = line_count_gray[2] ^ line_count_gray[1] ^ line_count_gray[0];
  assign count_next = count_binary + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count_gray <= 3'd0;
    end else if (last_written) begin
      line_count_gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule
