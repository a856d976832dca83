// Pixel transmitter

module pixel_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [2:0]  line_ready_gray,
  output logic        obuf_enable,
  output logic        obuf_read,
  output logic [9:0]  obuf_address,
  input  logic [31:0] obuf0_read_data,
  input  logic [31:0] obuf1_read_data,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  output logic        out_de,
  output logic [7:0]  out_r_hi,
  output logic [7:0]  out_r_lo,
  output logic [7:0]  out_g_hi,
  output logic [7:0]  out_g_lo,
  output logic [7:0]  out_b_hi,
  output logic [7:0]  out_b_lo
);

  localparam logic [9:0] LAST_COLUMN = 10'd959;

  // Line count crossing
  logic [2:0] count_synced;

  synchronizer #(
    .WIDTH (3)
  ) u_line_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (line_ready_gray),
    .q     (count_synced)
  );

  // MBIST result crossing
  logic mbist_done_sync;
  logic mbist_fail_sync;

  synchronizer #(
    .WIDTH (2)
  ) u_mbist_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({mbist_fail, mbist_done}),
    .q     ({mbist_fail_sync, mbist_done_sync})
  );

  // Startup wait and count load
  logic [1:0] startup_count;
  logic       started;
  logic [2:0] count_local;
  logic       line_start;
  logic [2:0] local_binary;
  logic [2:0] local_next;

  assign local_binary[2] = count_local[2];
  assign local_binary[1] = count_local[2] ^ count_local[1];
  assign local_binary[0] = count_local[2] ^ count_local[1] ^ count_local[0];
  assign local_next = local_binary + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_count <= 2'd0;
      started <= 1'b0;
      count_local <= 3'd0;
    end else if (!started) begin
      // Load the sender count on the fourth cycle
      startup_count <= startup_count + 2'd1;
      if (startup_count == 2'd3) begin
        started <= 1'b1;
        count_local <= count_synced;
      end
    end else if (line_start) begin
      count_local <= local_next ^ (local_next >> 1);
    end
  end

  // Output buffer port B
  logic reading;

  assign line_start = started && (count_synced != count_local) && !reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      obuf_enable <= 1'b0;
      obuf_read <= 1'b0;
      obuf_address <= 10'd0;
    end else if (line_start) begin
      reading <= 1'b1;
      obuf_enable <= 1'b1;
      obuf_read <= 1'b1;
      obuf_address <= 10'd0;
    end else if (reading) begin
      if (obuf_address == LAST_COLUMN) begin
        reading <= 1'b0;
        obuf_enable <= 1'b0;
        obuf_read <= 1'b0;
      end else begin
        obuf_address <= obuf_address + 10'd1;
      end
    end
  end

  // Read tags beside the macros
  logic read_done;
  logic capture_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_done <= obuf_read;
      capture_valid <= read_done;
    end
  end

  // Capture at the macro pins
  logic [31:0] obuf0_capture;
  logic [15:0] obuf1_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obuf0_capture <= '0;
      obuf1_capture <= '0;
    end else begin
      obuf0_capture <= obuf0_read_data;
      obuf1_capture <= obuf1_read_data[15:0];
    end
  end

  // Select the codes, zero outside the line
  logic [47:0] codes;

  always_comb begin
    if (capture_valid) begin
      codes = {obuf0_capture, obuf1_capture};
    end else begin
      codes = '0;
    end

    // Show the MBIST result in test mode
    if (test_mode) begin
      codes[25:24] = {mbist_fail_sync, mbist_done_sync};
    end
  end

  // Output registers at the pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_de <= 1'b0;
      out_r_hi <= 8'd0;
      out_r_lo <= 8'd0;
      out_g_hi <= 8'd0;
      out_g_lo <= 8'd0;
      out_b_hi <= 8'd0;
      out_b_lo <= 8'd0;
    end else begin
      out_de <= capture_valid;
      out_r_hi <= codes[47:40];
      out_r_lo <= codes[39:32];
      out_g_hi <= codes[31:24];
      out_g_lo <= codes[23:16];
      out_b_hi <= codes[15:8];
      out_b_lo <= codes[7:0];
    end
  end

endmodule
