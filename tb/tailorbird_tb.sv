// Tailorbird-VAC top-level testbench

`timescale 1ns / 1ps

module tailorbird_tb;

  // Line format
  localparam int WINDOW_WORDS = 992;
  localparam int OUTPUT_WORDS = 960;
  localparam int LINE_PERIOD = 1100;
  localparam int OVERLAP_COLUMNS = 32;

  // Case sizes
  localparam int MAX_PERIODS = 524288;
  localparam int MAX_EDGES = MAX_PERIODS + 4096;
  localparam int MAX_LINES = 256;
  localparam int DRAIN_PERIODS = 2400;
  localparam int MAX_MESSAGES = 40;

  // Output line pairing, in pixel clocks after the window's last word
  localparam int PAIR_MIN = 600;
  localparam int PAIR_MAX = 900;

  // Workload power window
  localparam int NOISE_LINES = 17;
  localparam int WINDOW_LINES = 16;

  // Pad timing
  localparam real PIXEL_PERIOD_NS = 13.468;
  localparam real INPUT_DELAY_NS = 3.0;
  localparam real RESET_PULSE_NS = 30.0;

  // Memory BIST
  // March cycle m issues its operation at core edge m + 4, counted from the first edge after
  // reset. A mismatch in its read reaches the controller's fail register 5 edges later, and done
  // rises 8 edges after the last March cycle. Each then passes the two-flop synchronizer and the
  // output register, so its pad follows on the third clk_pix edge.
  localparam int MBIST_CYCLES = 2 * 2 * 10 * 1024;
  localparam int MBIST_MARGIN = 128;
  localparam int MBIST_PASS_CYCLES = 2 * 10 * 1024;
  localparam int MBIST_FIRST_EDGE = 4;
  localparam int MBIST_FAIL_EDGES = 5;
  localparam int MBIST_DONE_EDGES = 8;
  localparam int MBIST_PAD_EDGES = 3;

  // Pads
  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] pix_data = 24'h000000;
  wire out_de;
  wire [7:0] out_r_hi;
  wire [7:0] out_r_lo;
  wire [7:0] out_g_hi;
  wire [7:0] out_g_lo;
  wire [7:0] out_b_hi;
  wire [7:0] out_b_lo;
  wire clk_out;

  tailorbird dut (
    .clk_core (clk_core),
    .clk_pix  (clk_pix),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .pix_data (pix_data),
    .out_de   (out_de),
    .out_r_hi (out_r_hi),
    .out_r_lo (out_r_lo),
    .out_g_hi (out_g_hi),
    .out_g_lo (out_g_lo),
    .out_b_hi (out_b_hi),
    .out_b_lo (out_b_lo),
    .clk_out  (clk_out)
  );

  // Run settings
  string test_name;
  real core_period_ns = 9.43;
  int errors = 0;
  int messages = 0;

  // Case files, with bit 32, 16 or 48 marking a word that the file did not fill
  logic [32:0] stimulus [MAX_PERIODS];
  logic [16:0] line_flags [MAX_LINES];
  logic [48:0] expected [MAX_LINES * OUTPUT_WORDS];
  int period_count = 0;
  int video_lines = 0;
  int window_end [MAX_LINES];

  // Clock and reset control
  bit core_clock_run = 1'b0;
  bit core_stop = 1'b0;
  bit reset_hold = 1'b0;
  int pulse_count = 0;
  bit checking = 1'b0;

  // Edge records
  int core_edges = 0;
  int edge_count = 0;
  real edge_time [MAX_EDGES];
  int edge_period [MAX_EDGES];
  int edge_core [MAX_EDGES];
  int period_edge [MAX_PERIODS + DRAIN_PERIODS];

  // Output line state
  bit in_pulse = 1'b0;
  bit pulse_cut = 1'b0;
  bit output_seen = 1'b0;
  bit reset_seen = 1'b0;
  real reset_fall_ns = 0.0;
  int pulse_line = -1;
  int pulse_words = 0;
  int pulse_first_edge = 0;
  int pulse_mismatches = 0;
  int first_mismatch_word = 0;
  logic [47:0] first_mismatch_expected;
  logic [47:0] first_mismatch_got;
  bit line_sent [MAX_LINES];
  bit line_cut [MAX_LINES];
  int line_first_edge [MAX_LINES];
  int lines_sent = 0;
  int line_cycles_max = 0;

  // Power window state
  bit noise_run = 1'b0;
  int noise_first = 0;
  real noise_start_ns = 0.0;
  real noise_end_ns = 0.0;
  int window_de_clocks = 0;
  int window_noise_clocks = 0;

  // Core clock
  initial begin
    wait (core_clock_run);
    #(1.0);
    forever begin
      if (!core_stop) clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  always @(posedge clk_core) core_edges++;

  // Output checks
  always @(negedge clk_pix) begin
    if (checking && !test_mode) check_output();
  end

  always @(negedge rst_n) begin
    reset_fall_ns = $realtime;
    if (in_pulse) pulse_cut = 1'b1;
    -> lattice_reset_watch::reset_fall;
  end

  // Forwarded clock
  always @(posedge clk_pix) begin
    #(1.0);
    if (checking && !test_mode && clk_out !== 1'b1) report_error($sformatf("clk_out is %b 1 ns after a rising clk_pix edge", clk_out));
  end

  always @(negedge clk_pix) begin
    #(1.0);
    if (checking && !test_mode && clk_out !== 1'b0) report_error($sformatf("clk_out is %b 1 ns after a falling clk_pix edge", clk_out));
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end

    if (!$value$plusargs("period_ns=%f", core_period_ns)) $display("no +period_ns given, clk_core runs at %.3f ns", core_period_ns);
    $display("run %s: clk_core %.3f ns, clk_pix %.3f ns", test_name, core_period_ns, PIXEL_PERIOD_NS);

    if (test_name == "mbist") run_mbist();
    else run_case();

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  end

  // Reset pad
  task automatic update_reset();
    rst_n = !(reset_hold || pulse_count != 0);
  endtask

  // Error report
  task automatic report_error(string text);
    errors++;
    messages++;
    if (messages <= MAX_MESSAGES) $display("ERROR at %.3f ns: %s", $realtime, text);
    if (messages == MAX_MESSAGES) $display("further errors are counted but not printed");
  endtask

  // Watchdog
  task automatic start_watchdog(real limit_ns);
    $display("watchdog set at %.0f ns", limit_ns);
    fork
      begin
        #(limit_ns);
        $display("BENCH FAIL: watchdog expired at %.0f ns in run %s", $realtime, test_name);
        $finish;
      end
    join_none
  endtask

  // Timing reference code, as {valid, V, H}
  function automatic logic [2:0] timing_code(int start);
    logic [7:0] status;
    logic field;
    logic vertical;
    logic horizontal;

    if (stimulus[start][23:0] != 24'hFFFFFF || stimulus[start + 1][23:0] != 24'h000000 || stimulus[start + 2][23:0] != 24'h000000) return 3'b000;

    // Require three equal status bytes, bit 7 set and matching protection bits
    status = stimulus[start + 3][7:0];
    if (stimulus[start + 3][23:16] != status || stimulus[start + 3][15:8] != status || !status[7]) return 3'b000;
    field = status[6];
    vertical = status[5];
    horizontal = status[4];
    if (status[3:0] != {vertical ^ horizontal, field ^ horizontal, field ^ vertical, field ^ vertical ^ horizontal}) return 3'b000;
    return {1'b1, vertical, horizontal};
  endfunction

  // Case loading
  task automatic load_case();
    string folder;
    int line_count;
    int word_count;

    folder = {"tests/cases/", test_name, "/"};
    foreach (line_sent[k]) line_sent[k] = 1'b0;
    foreach (line_cut[k]) line_cut[k] = 1'b0;
    foreach (stimulus[k]) stimulus[k] = {1'b1, 32'h0};
    foreach (line_flags[k]) line_flags[k] = {1'b1, 16'h0};
    foreach (expected[k]) expected[k] = {1'b1, 48'h0};
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "lines.hex"}, line_flags);
    $readmemh({folder, "expected.hex"}, expected);

    // Count the words that each file filled
    while (period_count < MAX_PERIODS && !stimulus[period_count][32]) period_count++;
    line_count = 0;
    while (line_count < MAX_LINES && !line_flags[line_count][16]) line_count++;
    word_count = 0;
    while (word_count < MAX_LINES * OUTPUT_WORDS && !expected[word_count][48]) word_count++;

    // Find each video line's window from its start of active video
    for (int k = 0; k + 3 + WINDOW_WORDS < period_count; k++) begin
      if (timing_code(k) == 3'b100) begin
        if (video_lines == MAX_LINES) begin
          report_error($sformatf("more than %0d video lines in the stimulus", MAX_LINES));
          break;
        end
        window_end[video_lines] = k + 3 + WINDOW_WORDS;
        video_lines++;
      end
    end

    $display("case %s: %0d pixel clocks, %0d video lines, %0d line flags, %0d expected words", folder, period_count, video_lines, line_count, word_count);
    if (period_count == 0) report_error("the stimulus is empty or missing");
    if (period_count == MAX_PERIODS) report_error($sformatf("the stimulus fills all %0d words of the bench's array", MAX_PERIODS));
    if (line_count != video_lines) report_error($sformatf("lines.hex has %0d words for %0d video lines", line_count, video_lines));
    if (word_count != video_lines * OUTPUT_WORDS) report_error($sformatf("expected.hex has %0d words for %0d video lines", word_count, video_lines));
    for (int line = 0; line < video_lines; line++) begin
      if (line_flags[line][1:0] == 2'd3) report_error($sformatf("video line %0d has the undefined send code 3", line));
    end
  endtask

  // One pixel clock period of stimulus
  task automatic drive_period(int period, logic [31:0] word);
    real offset;

    pix_data = word[23:0];
    reset_hold = word[24];
    core_stop = word[25];
    update_reset();

    // Start a minimum-length reset pulse within the period
    if (word[27]) begin
      offset = word[31:28] * PIXEL_PERIOD_NS / 16.0;
      fork
        begin
          if (offset > 0.0) #(offset);
          pulse_count++;
          update_reset();
          #(RESET_PULSE_NS);
          pulse_count--;
          update_reset();
        end
      join_none
    end

    #(PIXEL_PERIOD_NS / 2.0 - INPUT_DELAY_NS);
    clk_pix = 1'b0;
    #(PIXEL_PERIOD_NS / 2.0);

    // Raise the pixel clock that samples this word, unless it stops
    if (word[26]) begin
      period_edge[period] = -1;
    end
    else begin
      edge_time[edge_count] = $realtime;
      edge_period[edge_count] = period;
      edge_core[edge_count] = core_edges;
      period_edge[period] = edge_count;
      edge_count++;
      clk_pix = 1'b1;
    end

    #(INPUT_DELAY_NS);
  endtask

  // Functional run from case files
  task automatic run_case();
    logic [31:0] word;

    load_case();
    if (errors != 0) return;
    start_watchdog((period_count + DRAIN_PERIODS + 100) * PIXEL_PERIOD_NS);
    find_noise_lines();

    // Hold the reset pad high for 20 ns, so that the stimulus's first reset is a falling edge
    #(20.0);

    // Drive the stimulus, then hold its last pixel while the last lines drain
    core_clock_run = 1'b1;
    checking = 1'b1;
    for (int period = 0; period < period_count + DRAIN_PERIODS; period++) begin
      if (period < period_count) word = stimulus[period][31:0];
      else word = {8'h00, stimulus[period_count - 1][23:0]};
      drive_period(period, word);
      if (period % (10 * LINE_PERIOD) == 0) $display("%.0f ns: pixel clock %0d of %0d, %0d lines sent", $realtime, period, period_count + DRAIN_PERIODS, lines_sent);
    end
    checking = 1'b0;

    if (in_pulse) report_error($sformatf("out_de still high at the end, after %0d words", pulse_words));
    check_sent_lines();
    check_output_margin();
    if (noise_run) check_power_window();
    if (test_name == "reset_pix_alone") check_reset_on_write();

    $display("%0d of %0d video lines sent", lines_sent, video_lines);
    if (lines_sent > 0) $display("FIGURE line_cycles %0d", line_cycles_max);
  endtask

  // Noise lines of the workload
  task automatic find_noise_lines();
    if (test_name != "workload") return;
    noise_run = 1'b1;
    if (video_lines < NOISE_LINES) begin
      report_error($sformatf("the workload has %0d video lines, fewer than its %0d noise lines", video_lines, NOISE_LINES));
      noise_run = 1'b0;
      return;
    end

    // Take the last video lines, which must follow one line period apart
    noise_first = video_lines - NOISE_LINES;
    for (int line = noise_first + 1; line < video_lines; line++) begin
      if (window_end[line] - window_end[line - 1] != LINE_PERIOD) begin
        report_error($sformatf("noise lines %0d and %0d end %0d pixel clocks apart, not %0d", line - 1, line, window_end[line] - window_end[line - 1], LINE_PERIOD));
        noise_run = 1'b0;
      end
    end
    $display("noise lines are video lines %0d to %0d", noise_first, video_lines - 1);
  endtask

  // Reset during a lattice write
  // The case places its reset pulse just after a lattice write reaches the pins. A change of the
  // core's packet latency moves the write away, and nothing else in the run would notice.
  task automatic check_reset_on_write();
    $display("rst_n fell with a write on the pins of %0d lattices", lattice_reset_watch::writes_met);
    if (lattice_reset_watch::writes_met == 0) report_error("no fall of rst_n found a lattice write on the pins (A_MEN and A_WEN at 1 between rising A_CLK edges)");
  endtask

  // Output pairing and comparison
  task automatic check_output();
    logic [47:0] got;
    int launch;

    got = {out_r_hi, out_r_lo, out_g_hi, out_g_lo, out_b_hi, out_b_lo};
    launch = edge_count - 1;

    // Judge nothing before the first reset has cleared the outputs
    if (!rst_n) reset_seen = 1'b1;
    if (!reset_seen) return;

    // Use a reduction rather than $isunknown, which Icarus misjudges inside this task
    if (output_seen && ^{out_de, got} === 1'bx) report_error($sformatf("output unknown after reset: out_de %b, codes %h", out_de, got));
    if (!rst_n && $realtime > reset_fall_ns && (out_de !== 1'b0 || got !== 48'h0)) report_error($sformatf("outputs not cleared in reset: out_de %b, codes %h", out_de, got));

    if (out_de === 1'b1) begin
      output_seen = 1'b1;
      if (!in_pulse) start_line(launch);
      compare_word(got);
      count_window_clock(launch);
    end
    else begin
      if (got !== 48'h0) report_error($sformatf("codes %h while out_de is 0", got));
      if (in_pulse) end_line();
    end
  endtask

  task automatic start_line(int launch);
    int distance;
    int last_edge;
    int cycles;

    in_pulse = 1'b1;
    pulse_cut = 1'b0;
    pulse_line = -1;
    pulse_words = 0;
    pulse_mismatches = 0;
    pulse_first_edge = launch;

    // Pair with the video line whose window ended 600 to 900 pixel clocks before
    for (int line = 0; line < video_lines; line++) begin
      distance = edge_period[launch] - window_end[line];
      if (distance >= PAIR_MIN && distance <= PAIR_MAX) begin
        if (pulse_line >= 0) report_error($sformatf("output line at pixel clock %0d pairs with video lines %0d and %0d", edge_period[launch], pulse_line, line));
        pulse_line = line;
      end
    end

    if (pulse_line < 0) begin
      report_error($sformatf("output line at pixel clock %0d pairs with no video line", edge_period[launch]));
      return;
    end
    if (line_sent[pulse_line] || line_cut[pulse_line]) report_error($sformatf("video line %0d is sent twice", pulse_line));
    if (line_flags[pulse_line][1:0] == 2'd0) report_error($sformatf("video line %0d is sent, but must not be", pulse_line));

    // Count core cycles from the last input pixel to the first output word
    last_edge = period_edge[window_end[pulse_line]];
    if (last_edge >= 0) begin
      cycles = edge_core[launch] - edge_core[last_edge];
      if (cycles > line_cycles_max) line_cycles_max = cycles;
    end
  endtask

  task automatic compare_word(logic [47:0] got);
    logic [47:0] want;

    if (pulse_line >= 0 && pulse_words < OUTPUT_WORDS) begin
      want = expected[pulse_line * OUTPUT_WORDS + pulse_words][47:0];
      if (got !== want) begin
        if (pulse_mismatches == 0) begin
          first_mismatch_word = pulse_words;
          first_mismatch_expected = want;
          first_mismatch_got = got;
        end
        pulse_mismatches++;
      end
    end
    pulse_words++;
  endtask

  task automatic end_line();
    int cycles;

    in_pulse = 1'b0;
    if (pulse_cut) begin
      $display("%.0f ns: output of video line %0d cut by reset after %0d words, not compared", $realtime, pulse_line, pulse_words);
      if (pulse_line >= 0) line_cut[pulse_line] = 1'b1;
      return;
    end

    if (pulse_words != OUTPUT_WORDS) report_error($sformatf("out_de high for %0d clocks, not %0d (video line %0d)", pulse_words, OUTPUT_WORDS, pulse_line));
    if (pulse_line < 0) return;

    if (pulse_mismatches != 0) begin
      report_error($sformatf("video line %0d: %0d of %0d words differ, first word %0d expected %h got %h", pulse_line, pulse_mismatches, OUTPUT_WORDS, first_mismatch_word, first_mismatch_expected, first_mismatch_got));
    end
    else begin
      cycles = edge_core[pulse_first_edge] - edge_core[period_edge[window_end[pulse_line]]];
      $display("%.0f ns: video line %0d sent, %0d words match, %0d core cycles after its last pixel", $realtime, pulse_line, OUTPUT_WORDS, cycles);
    end
    line_sent[pulse_line] = 1'b1;
    line_first_edge[pulse_line] = pulse_first_edge;
    lines_sent++;
  endtask

  // Send rules
  task automatic check_sent_lines();
    for (int line = 0; line < video_lines; line++) begin
      if (line_flags[line][1:0] != 2'd1 || line_sent[line]) continue;
      if (line_cut[line]) report_error($sformatf("video line %0d must be sent, but its output was cut by reset", line));
      else report_error($sformatf("video line %0d must be sent, but was not", line));
    end
  endtask

  // Output buffer margin
  task automatic check_output_margin();
    int next_edge;
    int side;
    int smallest_line;
    int smallest_word;
    int line_word;
    real line_margin;
    real written;
    real read;
    real margin;
    real smallest;

    smallest = 1.0e9;
    smallest_line = -1;
    smallest_word = 0;
    for (int line = 0; line + 1 < video_lines; line++) begin
      if (!line_sent[line]) continue;

      // Bound the next line's earliest write from its line-complete count, four pixel clocks after its last word
      next_edge = period_edge[window_end[line + 1]];
      if (next_edge < 0 || next_edge + 4 >= edge_count) continue;
      side = line_flags[line + 1][2] ? OVERLAP_COLUMNS : 0;

      // Take this line's latest read two pixel clocks before each word leaves
      line_margin = 1.0e9;
      line_word = 0;
      for (int word = 0; word < OUTPUT_WORDS; word++) begin
        written = edge_time[next_edge + 4] + core_period_ns * (1 + side + word);
        read = edge_time[line_first_edge[line] + word - 2];
        margin = written - read;
        if (margin < line_margin) begin
          line_margin = margin;
          line_word = word;
        end
      end

      if (line_margin <= 0.0) report_error($sformatf("output buffer margin of video line %0d is %.1f ns at word %0d", line, line_margin, line_word));
      if (line_margin < smallest) begin
        smallest = line_margin;
        smallest_line = line;
        smallest_word = line_word;
      end
    end

    if (smallest_line < 0) begin
      $display("no pair of consecutive sent lines, so no output buffer margin was measured");
      return;
    end
    $display("smallest output buffer margin %.1f ns at video line %0d word %0d", smallest, smallest_line, smallest_word);
    $display("FIGURE obuf_margin_ns %.1f", smallest);
  endtask

  // Power window
  task automatic count_window_clock(int launch);
    if (!noise_run || noise_end_ns == 0.0) return;
    if (edge_time[launch] < noise_start_ns || edge_time[launch] >= noise_end_ns) return;
    window_de_clocks++;
    if (pulse_line >= noise_first) window_noise_clocks++;
  endtask

  always @(posedge clk_pix) begin
    if (noise_run && noise_end_ns == 0.0 && edge_period[edge_count - 1] == window_end[noise_first + 1]) begin
      noise_start_ns = $realtime;
      noise_end_ns = noise_start_ns + WINDOW_LINES * LINE_PERIOD * PIXEL_PERIOD_NS;
      $display("%.0f ns: power window opens at the last pixel of the second noise line", $realtime);
    end
  end

  task automatic check_power_window();
    int line;
    int last_edge;
    real first_word;
    real last_word;
    real last_pixel;

    if (noise_end_ns == 0.0) begin
      report_error("the power window never opened");
      return;
    end

    // Close the window one line period after the last pixel of the 17th noise line
    last_edge = period_edge[window_end[video_lines - 1]];
    last_pixel = (last_edge < 0) ? 0.0 : edge_time[last_edge] + LINE_PERIOD * PIXEL_PERIOD_NS;
    if (last_edge < 0 || last_pixel < noise_end_ns - 0.001 || last_pixel > noise_end_ns + 0.001) report_error($sformatf("the window does not close one line period after the last noise pixel (%.3f ns)", noise_end_ns));

    // Check bursts of noise lines 2 to 17 lie whole in the window
    // Each output line starts only after its burst has written word 959, so a burst ends before its output starts.
    for (int index = 0; index < NOISE_LINES; index++) begin
      line = noise_first + index;
      if (!line_sent[line]) begin
        report_error($sformatf("noise line %0d was not sent", index + 1));
        continue;
      end
      first_word = edge_time[line_first_edge[line]];
      last_word = edge_time[line_first_edge[line] + OUTPUT_WORDS - 1];
      if (index == 0) begin
        if (first_word >= noise_start_ns) report_error($sformatf("noise line 1 output starts at %.1f ns, inside the window", first_word));
        if (last_word < noise_start_ns) report_error($sformatf("noise line 1 output ends at %.1f ns, before the window", last_word));
      end
      else begin
        if (first_word <= noise_start_ns) report_error($sformatf("noise line %0d output starts at %.1f ns, before the window", index + 1, first_word));
        if (first_word >= noise_end_ns) report_error($sformatf("noise line %0d output starts at %.1f ns, after the window", index + 1, first_word));
      end
    end

    // Check the output bus carries noise for exactly 16 whole lines
    // The tail of line 1 and the head of line 17 add up to one line, one clock either way for the synchronizers.
    if (window_noise_clocks < WINDOW_LINES * OUTPUT_WORDS - 1 || window_noise_clocks > WINDOW_LINES * OUTPUT_WORDS + 1) report_error($sformatf("the power window holds %0d noise output clocks, not %0d", window_noise_clocks, WINDOW_LINES * OUTPUT_WORDS));

    $display("power window %.1f to %.1f ns: out_de high for %0d clocks, %0d of them noise lines (%0d for %0d whole lines)", noise_start_ns, noise_end_ns, window_de_clocks, window_noise_clocks, WINDOW_LINES * OUTPUT_WORDS, WINDOW_LINES);
    $display("FIGURE noise_start_ns %.3f", noise_start_ns);
    $display("FIGURE noise_end_ns %.3f", noise_end_ns);
  endtask

  // Core cycles that a rise at a result pad allows
  // A pad that first reads 1 after clk_pix edge P took the 1 into the synchronizer's first stage
  // at edge P-2, so its core register rose after the core edges counted at edge P-3 and no later
  // than those counted at edge P-2. Edges are counted from the session's reset release.
  task automatic check_pad_rise(string name, int pad_edge, int base_edges, int expected_edge);
    int first;
    int last;

    first = edge_core[pad_edge - MBIST_PAD_EDGES] + 1 - base_edges;
    last = edge_core[pad_edge - MBIST_PAD_EDGES + 1] - base_edges;
    $display("MBIST %s at its pad after clk_pix edge %0d, so its core register rose at core edge %0d to %0d; expected %0d", name, pad_edge, first, last, expected_edge);
    if (expected_edge < first || expected_edge > last) report_error($sformatf("MBIST %s rose at core edge %0d to %0d, not at %0d", name, first, last, expected_edge));
  endtask

  // One memory BIST session from a reset with both clocks stopped
  // With a fault expected, fail must rise on the core edge that the first read of the faulty
  // bit gives, and stay high while done still comes on time.
  task automatic mbist_session(int session, bit expect_fail, int read_cycle, string fault_instance);
    int base_edges;
    int done_cycles;
    int fail_cycles;
    int done_edge;
    int fail_edge;
    int limit;
    bit fail_fell;
    logic [31:0] stopped;

    // Reset with both clocks stopped, release, then start them
    stopped = 32'h0;
    stopped[25] = 1'b1;
    stopped[26] = 1'b1;
    if (session == 1) begin
      reset_hold = 1'b1;
      update_reset();
      #(100.0);
      reset_hold = 1'b0;
      update_reset();
      #(20.0);
      core_clock_run = 1'b1;
    end
    else begin
      for (int period = 0; period < 12; period++) begin
        stopped[24] = (period >= 2 && period < 10);
        drive_period(period, stopped);
      end
    end
    base_edges = core_edges;
    $display("%.0f ns: MBIST session %0d, reset released with both clocks stopped, starting them", $realtime, session);

    done_cycles = -1;
    fail_cycles = -1;
    done_edge = -1;
    fail_edge = -1;
    fail_fell = 1'b0;
    limit = MBIST_CYCLES + MBIST_MARGIN + 2000;
    for (int period = 0; done_cycles < 0 && core_edges - base_edges < limit; period++) begin
      drive_period(period, 32'h0);
      if (^out_g_hi[1:0] === 1'bx) report_error($sformatf("MBIST done and fail are %b", out_g_hi[1:0]));

      // Record the first fail and hold it
      if (fail_cycles < 0 && out_g_hi[1] === 1'b1) begin
        fail_cycles = core_edges - base_edges;
        fail_edge = edge_count - 1;
        $display("%.0f ns: MBIST fail rose after %0d core cycles", $realtime, fail_cycles);
        if (!expect_fail) report_error($sformatf("MBIST fail is 1 after %0d core cycles of session %0d", fail_cycles, session));
      end
      if (fail_cycles >= 0 && !fail_fell && out_g_hi[1] !== 1'b1) begin
        fail_fell = 1'b1;
        report_error($sformatf("MBIST fail fell to %b after %0d core cycles", out_g_hi[1], core_edges - base_edges));
      end

      if (out_g_hi[0] === 1'b1) begin
        done_cycles = core_edges - base_edges;
        done_edge = edge_count - 1;
      end
      if (period % 7000 == 0) $display("%.0f ns: MBIST running, %0d core cycles", $realtime, core_edges - base_edges);
    end

    if (done_cycles < 0) begin
      report_error($sformatf("MBIST done did not rise within %0d core cycles of session %0d", limit, session));
      return;
    end
    $display("%.0f ns: MBIST done after %0d core cycles", $realtime, done_cycles);
    check_pad_rise("done", done_edge, base_edges, MBIST_CYCLES - 1 + MBIST_FIRST_EDGE + MBIST_DONE_EDGES);

    // Check that the fault was found at its first read
    if (expect_fail) begin
      if (fail_cycles < 0) report_error($sformatf("MBIST fail stayed 0 with a fault in %s", fault_instance));
      else check_pad_rise("fail", fail_edge, base_edges, read_cycle + MBIST_FIRST_EDGE + MBIST_FAIL_EDGES);
    end

    // Hold done and fail steady afterwards
    for (int period = 0; period < 200; period++) begin
      drive_period(period, 32'h0);
      if (out_g_hi[1:0] !== {expect_fail, 1'b1}) begin
        report_error($sformatf("MBIST fail and done are %b after done, not %b", out_g_hi[1:0], {expect_fail, 1'b1}));
        break;
      end
    end
    if (!expect_fail) $display("FIGURE mbist_cycles %0d", done_cycles);
  endtask

  // Memory BIST run
  // With +fault=INSTANCE the SRAM model of that instance has one stuck bit (+fault_pin,
  // +fault_bit, +stuck_at, and +fault_address for a stuck cell). With +fault_session=2 the model
  // holds the fault back until the second session, so the run tests the good macros first, then
  // resets in memory BIST mode and runs March C- again with the fault.
  task automatic run_mbist();
    int read_cycle;
    int stuck_at;
    int fault_address;
    int fault_session;
    bit expect_fail;
    bit cell_fault;
    string fault_instance;
    string fault_pin;

    // Find the first read of the faulty bit
    // A bit stuck at 1 first shows at the first r0 (element 1, address a at cycle 1024 + 2a), and
    // a bit stuck at 0 at the first r1 (element 2, at cycle 3072 + 2a), in the solid background of
    // the pass through its port: A in the first pass, B in the second. A pin fault shows at
    // address 0. A stuck cell (CELL) shows in the first pass, since both ports read the same
    // array, and a cell that only one port reads wrong (A_CELL, B_CELL) in that port's pass.
    expect_fail = $value$plusargs("fault=%s", fault_instance);
    if (!$value$plusargs("fault_session=%d", fault_session)) fault_session = 1;
    read_cycle = -1;
    if (expect_fail) begin
      if (!$value$plusargs("fault_pin=%s", fault_pin)) fault_pin = "";
      if (!$value$plusargs("stuck_at=%d", stuck_at)) stuck_at = -1;
      cell_fault = (fault_pin == "CELL" || fault_pin == "A_CELL" || fault_pin == "B_CELL");
      fault_address = 0;
      if (cell_fault && !$value$plusargs("fault_address=%d", fault_address)) fault_address = -1;
      if (fault_pin.len() < 1 || (!cell_fault && fault_pin[0] != "A" && fault_pin[0] != "B") || (stuck_at != 0 && stuck_at != 1) || fault_address < 0 || fault_address > 1023 || fault_session < 1 || fault_session > 2) begin
        report_error($sformatf("fault in %s needs +fault_pin of a cell or a port A or B pin, +stuck_at of 0 or 1, for a cell +fault_address, and +fault_session of 1 or 2", fault_instance));
        return;
      end
      read_cycle = ((stuck_at == 1) ? 1024 : 3 * 1024) + 2 * fault_address;
      if (fault_pin[0] == "B") read_cycle += MBIST_PASS_CYCLES;
      if (cell_fault) $display("MBIST with %s %s word %0d stuck at %0d in session %0d, first read of the faulty bit at March cycle %0d", fault_instance, fault_pin, fault_address, stuck_at, fault_session, read_cycle);
      else $display("MBIST with %s %s stuck at %0d in session %0d, first read of the faulty bit at March cycle %0d", fault_instance, fault_pin, stuck_at, fault_session, read_cycle);
    end
    else begin
      fault_session = 1;
    end

    start_watchdog(fault_session * ((MBIST_CYCLES + MBIST_MARGIN + 4000) * core_period_ns + 1000.0));
    test_mode = 1'b1;
    scan_en = 1'b0;

    // Settle the test mode before the reset falls, so that every register sees the falling edge
    #(20.0);

    for (int session = 1; session <= fault_session; session++) begin
      mbist_session(session, expect_fail && session == fault_session, read_cycle, fault_instance);
    end
  endtask

endmodule
