// Four-state reset check of the chip top

`timescale 1ns / 1ps

module four_state_tb;

  import tailorbird_pkg::CANDIDATES;
  import tailorbird_pkg::PACKET_DATA_WORDS;
  import tailorbird_pkg::PAYLOAD_WIDTH;

  // Line format
  localparam int WINDOW_WORDS = 992;
  localparam int BLANKING_WORDS = 100;
  localparam int OUTPUT_WORDS = 960;
  localparam int VIDEO_LINES_SENT = 2;

  // Clocks and reset
  localparam real CORE_PERIOD_NS = 9.43;
  localparam real PIXEL_PERIOD_NS = 13.468;
  localparam real CORE_OFFSET_NS = 1.3;
  localparam real INPUT_DELAY_NS = 3.0;
  localparam real SAMPLE_DELAY_NS = 0.1;
  localparam real RESET_FALL_NS = 40.0;
  localparam real RESET_PULSE_NS = 30.0;
  localparam int SETTLE_EDGES = 2 + 4;

  // Stimulus words
  localparam logic [23:0] BLANK_WORD = 24'h101010;
  localparam logic [23:0] IDLE_WORD = 24'h808080;
  localparam int LEVELS = 8;

  // Run limits
  localparam int MIN_CHECKED_EDGES = 300;
  localparam int MAX_MESSAGES = 20;
  localparam real WATCHDOG_NS = 150000.0;

  // Pads
  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] pix_data = BLANK_WORD;
  wire out_de;
  wire [7:0] out_r_hi;
  wire [7:0] out_r_lo;
  wire [7:0] out_g_hi;
  wire [7:0] out_g_lo;
  wire [7:0] out_b_hi;
  wire [7:0] out_b_lo;
  wire clk_out;

  tailorbird dut (
    .clk_core  (clk_core),
    .clk_pix   (clk_pix),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pix_data  (pix_data),
    .out_de    (out_de),
    .out_r_hi  (out_r_hi),
    .out_r_lo  (out_r_lo),
    .out_g_hi  (out_g_hi),
    .out_g_lo  (out_g_lo),
    .out_b_hi  (out_b_hi),
    .out_b_lo  (out_b_lo),
    .clk_out   (clk_out)
  );

  // Run state
  bit checking = 1'b0;
  int errors = 0;
  int unknown_samples = 0;
  int messages = 0;
  int pixel_edges_checked = 0;
  int core_edges_checked = 0;
  int output_words = 0;
  int output_lines = 0;
  int short_lines = 0;
  bit line_open = 1'b0;
  logic [23:0] window [WINDOW_WORDS];

  // Free-running clocks
  initial begin
    forever begin
      #(PIXEL_PERIOD_NS / 2.0);
      clk_pix = !clk_pix;
    end
  end

  initial begin
    #(CORE_OFFSET_NS);
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = !clk_core;
    end
  end

  // Error report
  task automatic report_error(string text);
    errors++;
    messages++;
    if (messages <= MAX_MESSAGES) $display("ERROR at %.3f ns: %s", $realtime, text);
    if (messages == MAX_MESSAGES) $display("further errors are counted but not printed");
  endtask

  // Port checks
  // A reduction reads X for any bit at X or Z.
  task automatic check_port(string clock_edge, string name, logic [7:0] value, int width);
    if (^value !== 1'bx) return;
    unknown_samples++;
    if (width == 1) report_error($sformatf("%s is %b after a %s edge", name, value[0], clock_edge));
    else report_error($sformatf("%s is %b after a %s edge", name, value, clock_edge));
  endtask

  task automatic check_ports(string clock_edge);
    check_port(clock_edge, "clk_out", {7'b0, clk_out}, 1);
    check_port(clock_edge, "out_de", {7'b0, out_de}, 1);
    check_port(clock_edge, "out_r_hi", out_r_hi, 8);
    check_port(clock_edge, "out_r_lo", out_r_lo, 8);
    check_port(clock_edge, "out_g_hi", out_g_hi, 8);
    check_port(clock_edge, "out_g_lo", out_g_lo, 8);
    check_port(clock_edge, "out_b_hi", out_b_hi, 8);
    check_port(clock_edge, "out_b_lo", out_b_lo, 8);
  endtask

  // Sample every edge of both clocks
  // Sample shortly after each edge, so that register updates and the pad assignments have settled.
  always @(posedge clk_pix) begin
    #(SAMPLE_DELAY_NS);
    if (checking) begin
      pixel_edges_checked++;
      check_ports("rising clk_pix");
    end
  end

  always @(negedge clk_pix) begin
    #(SAMPLE_DELAY_NS);
    if (checking) check_ports("falling clk_pix");
  end

  always @(posedge clk_core) begin
    #(SAMPLE_DELAY_NS);
    if (checking) begin
      core_edges_checked++;
      check_ports("rising clk_core");
    end
  end

  always @(negedge clk_core) begin
    #(SAMPLE_DELAY_NS);
    if (checking) check_ports("falling clk_core");
  end

  // Output line count
  always @(negedge clk_pix) begin
    if (checking && out_de === 1'b1) begin
      if (!line_open) $display("%.0f ns: output line %0d starts, first word %h", $realtime, output_lines, {out_r_hi, out_r_lo, out_g_hi, out_g_lo, out_b_hi, out_b_lo});
      line_open = 1'b1;
      output_words++;
    end else if (checking && line_open) begin
      $display("%.0f ns: output line %0d ends after %0d words", $realtime, output_lines, output_words);
      if (output_words != OUTPUT_WORDS) short_lines++;
      output_lines++;
      output_words = 0;
      line_open = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("FOUR-STATE FAIL: watchdog expired at %.0f ns", $realtime);
    $stop;
  end

  // Pixel word at the pads
  task automatic send_word(logic [23:0] word);
    @(posedge clk_pix);
    #(INPUT_DELAY_NS);
    pix_data = word;
  endtask

  // Timing reference code with F at 0
  task automatic send_timing_code(bit vertical, bit horizontal);
    logic [7:0] status;

    status = {1'b1, 1'b0, vertical, horizontal, vertical ^ horizontal, horizontal, vertical, vertical ^ horizontal};
    send_word(24'hFFFFFF);
    send_word(24'h000000);
    send_word(24'h000000);
    send_word({status, status, status});
  endtask

  // One line of 1100 pixel clocks
  task automatic send_line(string label, bit vertical);
    send_timing_code(vertical, 1'b1);
    repeat (BLANKING_WORDS) send_word(BLANK_WORD);
    send_timing_code(vertical, 1'b0);
    for (int column = 0; column < WINDOW_WORDS; column++) send_word(window[column]);
    $display("%.0f ns: %s sent, %0d clk_pix and %0d clk_core edges checked, %0d unknown", $realtime, label, pixel_edges_checked, core_edges_checked, unknown_samples);
  endtask

  // Component levels in 1..254
  function automatic logic [7:0] level(int index);
    return 8'h18 + 8'(8'h20 * index);
  endfunction

  // Video window
  // Step the levels every 8 or 16 columns, so that both context classes occur.
  task automatic fill_video(int line);
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;

    for (int column = 0; column < WINDOW_WORDS; column++) begin
      red = level((column / 8 + line) % LEVELS);
      green = level((column / 8 + 3) % LEVELS);
      blue = level((column / 16 + 5 + line) % LEVELS);
      window[column] = {red, green, blue};
    end
  endtask

  // Packet word coding
  function automatic logic [23:0] encode_word(logic [20:0] payload);
    return {!payload[20], payload[20:14], !payload[13], payload[13:7], !payload[6], payload[6:0]};
  endfunction

  // CRC-16 over one payload, most significant bit first
  function automatic logic [15:0] crc_update(logic [15:0] crc, logic [20:0] payload);
    logic feedback;

    for (int index = PAYLOAD_WIDTH - 1; index >= 0; index--) begin
      feedback = crc[15] ^ payload[index];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // Lattice entry contents
  function automatic logic [PAYLOAD_WIDTH*PACKET_DATA_WORDS-1:0] entry_bits(int colour, int lattice_class, logic [7:0] entry_level);
    logic [PAYLOAD_WIDTH*PACKET_DATA_WORDS-1:0] bits;
    logic [7:0] high;
    logic [7:0] low;
    logic [7:0] offset;
    logic [7:0] offaxis;

    bits = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      high = entry_level + 8'(6 * candidate + colour);
      low = entry_level - 8'(4 * candidate + lattice_class);
      offset = 8'(3 * candidate - 5);
      offaxis = 8'(9 * candidate + 2 * colour + lattice_class);
      bits[32 * candidate +: 32] = {high, low, offset, offaxis};
    end
    return bits;
  endfunction

  // Blanking window of lattice packets
  // Load both classes of every level that the video uses, in every colour, so that no lattice
  // read returns the macros' power-up contents.
  task automatic fill_packets();
    logic [PAYLOAD_WIDTH*PACKET_DATA_WORDS-1:0] bits;
    logic [20:0] header;
    logic [20:0] data;
    logic [15:0] crc;
    int position;

    position = 0;
    for (int colour = 0; colour < 3; colour++) begin
      for (int index = 0; index < LEVELS; index++) begin
        for (int lattice_class = 0; lattice_class < 2; lattice_class++) begin
          header = {2'd1, 2'(colour), 1'(lattice_class), level(index), 8'h00};
          bits = entry_bits(colour, lattice_class, level(index));
          crc = crc_update(16'hFFFF, header);
          window[position] = encode_word(header);
          position++;

          for (int word = 0; word < PACKET_DATA_WORDS; word++) begin
            data = bits[PAYLOAD_WIDTH * word +: PAYLOAD_WIDTH];
            crc = crc_update(crc, data);
            window[position] = encode_word(data);
            position++;
          end

          window[position] = encode_word({5'd0, crc});
          position++;
        end
      end
    end

    // Pad the rest with idle words
    while (position < WINDOW_WORDS) begin
      window[position] = IDLE_WORD;
      position++;
    end
  endtask

  task automatic fill_idle();
    for (int column = 0; column < WINDOW_WORDS; column++) window[column] = IDLE_WORD;
  endtask

  // Main sequence
  initial begin
    $display("four-state: %0d candidates, clk_core %.3f ns, clk_pix %.3f ns, every register starts at X", CANDIDATES, CORE_PERIOD_NS, PIXEL_PERIOD_NS);

    // Pulse the reset at its minimum length
    #(RESET_FALL_NS);
    rst_n = 1'b0;
    #(RESET_PULSE_NS);
    rst_n = 1'b1;
    $display("%.3f ns: rst_n released after a %.1f ns pulse", $realtime, RESET_PULSE_NS);

    // Check the reset cleared the outputs
    if ({out_de, out_r_hi, out_r_lo, out_g_hi, out_g_lo, out_b_hi, out_b_lo} !== 49'h0) report_error("outputs are not 0 at the end of the reset pulse");

    // Wait two edges to leave reset and four to start, in each domain
    fork
      repeat (SETTLE_EDGES) @(posedge clk_pix);
      repeat (SETTLE_EDGES) @(posedge clk_core);
    join
    checking = 1'b1;
    $display("%.3f ns: both domains settled, checking every port at every edge of both clocks", $realtime);

    // Send a video line, so that the next blanking line is a blanking start
    fill_video(0);
    send_line("video line before the blanking start", 1'b0);

    // Load the lattice entries in the accepted blanking line
    fill_packets();
    send_line($sformatf("blanking line with %0d lattice packets", 3 * LEVELS * 2), 1'b1);

    // Send the first and second video lines of a frame
    fill_video(1);
    send_line("first video line of the frame", 1'b0);
    fill_video(2);
    send_line("second video line of the frame", 1'b0);

    // Drain both output lines during blanking
    fill_idle();
    send_line("blanking line", 1'b1);
    send_line("blanking line", 1'b1);
    checking = 1'b0;

    // Verdict
    if (line_open) report_error("out_de is still 1 at the end of the run");
    if (output_lines != VIDEO_LINES_SENT) report_error($sformatf("%0d output lines, not %0d", output_lines, VIDEO_LINES_SENT));
    if (short_lines != 0) report_error($sformatf("%0d output lines without %0d words", short_lines, OUTPUT_WORDS));
    if (pixel_edges_checked < MIN_CHECKED_EDGES) report_error($sformatf("only %0d clk_pix edges checked", pixel_edges_checked));
    if (core_edges_checked < MIN_CHECKED_EDGES) report_error($sformatf("only %0d clk_core edges checked", core_edges_checked));

    $display("checked %0d clk_pix and %0d clk_core cycles, %0d unknown port samples, %0d output lines", pixel_edges_checked, core_edges_checked, unknown_samples, output_lines);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d errors", errors);
    $stop;
  end

endmodule
