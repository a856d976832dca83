// Tailorbird core

module tailorbird_core
  import tailorbird_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_pix,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [23:0]           pix_data,
  output logic                  out_de,
  output logic [CODE_WIDTH-1:0] out_r_hi,
  output logic [CODE_WIDTH-1:0] out_r_lo,
  output logic [CODE_WIDTH-1:0] out_g_hi,
  output logic [CODE_WIDTH-1:0] out_g_lo,
  output logic [CODE_WIDTH-1:0] out_b_hi,
  output logic [CODE_WIDTH-1:0] out_b_lo
);

  localparam int COLLARS = 5 + 3 * LATTICES;

  // Domain resets
  logic core_rst_n;
  logic pixel_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_pixel_reset (
    .clk       (clk_pix),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n_out (pixel_rst_n)
  );

  // Memory BIST sequence
  logic               collar_clk;
  logic               bist_enable;
  logic               bist_port;
  logic               bist_write;
  logic               bist_read;
  logic [9:0]         bist_address;
  logic [1:0]         bist_data;
  logic [COLLARS-1:0] collar_fail;
  logic               mbist_done;
  logic               mbist_fail;

  mbist_controller #(
    .COLLARS (COLLARS)
  ) u_mbist_controller (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .collar_clk   (collar_clk),
    .bist_enable  (bist_enable),
    .bist_port    (bist_port),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .collar_fail  (collar_fail),
    .done         (mbist_done),
    .fail         (mbist_fail)
  );

  // Pixel input
  logic                            core_ready;
  logic                            receive_enable;
  logic                            receive_write;
  logic [BUFFER_ADDRESS_WIDTH-1:0] receive_address;
  logic [BUFFER_WIDTH-1:0]         receive_data;
  logic [LINE_COUNT_WIDTH-1:0]     line_count_gray;

  pixel_rx u_pixel_rx (
    .clk             (clk_pix),
    .rst_n           (pixel_rst_n),
    .pix_data        (pix_data),
    .core_ready      (core_ready),
    .ibuf_enable     (receive_enable),
    .ibuf_write      (receive_write),
    .ibuf_address    (receive_address),
    .ibuf_write_data (receive_data),
    .line_count_gray (line_count_gray)
  );

  // Input buffer
  logic                            ibuf_enable;
  logic                            ibuf_read;
  logic [BUFFER_ADDRESS_WIDTH-1:0] ibuf_address;
  logic [BUFFER_WIDTH-1:0]         ibuf_pixel_data;
  logic [BUFFER_WIDTH-1:0]         ibuf_read_data;
  logic [BUFFER_WIDTH-1:0]         ibuf_capture;
  logic                            ibuf_a_bist_enable;
  logic                            ibuf_a_bist_men;
  logic                            ibuf_a_bist_wen;
  logic                            ibuf_a_bist_ren;
  logic [BUFFER_ADDRESS_WIDTH-1:0] ibuf_a_bist_address;
  logic [BUFFER_WIDTH-1:0]         ibuf_a_bist_write_data;
  logic                            ibuf_b_bist_enable;
  logic                            ibuf_b_bist_men;
  logic                            ibuf_b_bist_wen;
  logic                            ibuf_b_bist_ren;
  logic [BUFFER_ADDRESS_WIDTH-1:0] ibuf_b_bist_address;
  logic [BUFFER_WIDTH-1:0]         ibuf_b_bist_write_data;

  sram_2p_1024x32 u_ibuf (
    .a_clk             (clk_pix),
    .a_enable          (receive_enable),
    .a_write           (receive_write),
    .a_read            (1'b0),
    .a_address         (receive_address),
    .a_write_data      (receive_data),
    .a_read_data       (ibuf_pixel_data),
    .a_bist_enable     (ibuf_a_bist_enable),
    .a_bist_men        (ibuf_a_bist_men),
    .a_bist_wen        (ibuf_a_bist_wen),
    .a_bist_ren        (ibuf_a_bist_ren),
    .a_bist_address    (ibuf_a_bist_address),
    .a_bist_write_data (ibuf_a_bist_write_data),
    .b_clk             (clk_core),
    .b_enable          (ibuf_enable),
    .b_write           (1'b0),
    .b_read            (ibuf_read),
    .b_address         (ibuf_address),
    .b_write_data      ('0),
    .b_read_data       (ibuf_read_data),
    .b_bist_enable     (ibuf_b_bist_enable),
    .b_bist_men        (ibuf_b_bist_men),
    .b_bist_wen        (ibuf_b_bist_wen),
    .b_bist_ren        (ibuf_b_bist_ren),
    .b_bist_address    (ibuf_b_bist_address),
    .b_bist_write_data (ibuf_b_bist_write_data),
    .bist_clk          (clk_core)
  );

  // Port A is read only by memory BIST, so its collar captures that port itself.
  mbist_collar #(
    .ADDRESS_WIDTH (BUFFER_ADDRESS_WIDTH),
    .DATA_WIDTH    (BUFFER_WIDTH),
    .TWO_PORT      (1'b1),
    .OWN_CAPTURE_A (1'b1)
  ) u_collar_ibuf (
    .clk               (collar_clk),
    .rst_n             (core_rst_n),
    .bist_enable       (bist_enable),
    .bist_port         (bist_port),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .a_read_data       (ibuf_pixel_data),
    .a_capture         ('0),
    .b_read_data       (ibuf_read_data),
    .b_capture         (ibuf_capture),
    .a_bist_enable     (ibuf_a_bist_enable),
    .a_bist_men        (ibuf_a_bist_men),
    .a_bist_wen        (ibuf_a_bist_wen),
    .a_bist_ren        (ibuf_a_bist_ren),
    .a_bist_address    (ibuf_a_bist_address),
    .a_bist_write_data (ibuf_a_bist_write_data),
    .b_bist_enable     (ibuf_b_bist_enable),
    .b_bist_men        (ibuf_b_bist_men),
    .b_bist_wen        (ibuf_b_bist_wen),
    .b_bist_ren        (ibuf_b_bist_ren),
    .b_bist_address    (ibuf_b_bist_address),
    .b_bist_write_data (ibuf_b_bist_write_data),
    .fail              (collar_fail[0])
  );

  // Line reader and configuration
  logic                             pixel_valid;
  logic [COLUMN_WIDTH-1:0]          pixel_column;
  logic                             pixel_first_line;
  logic [23:0]                      pixel_rgb;
  logic                             lattice_write;
  logic [1:0]                       lattice_colour;
  logic [LATTICE_ADDRESS_WIDTH-1:0] lattice_entry_address;
  logic [ENTRY_WIDTH-1:0]           lattice_entry;
  logic                             side;
  logic [7:0]                       threshold;
  logic [WEIGHT_WIDTH-1:0]          weight_right;
  logic [WEIGHT_WIDTH-1:0]          weight_down;
  logic [WEIGHT_WIDTH-1:0]          weight_offaxis;

  input_stage u_input_stage (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .line_count_gray  (line_count_gray),
    .ibuf_enable      (ibuf_enable),
    .ibuf_read        (ibuf_read),
    .ibuf_address     (ibuf_address),
    .ibuf_read_data   (ibuf_read_data),
    .ibuf_capture     (ibuf_capture),
    .core_ready       (core_ready),
    .pixel_valid      (pixel_valid),
    .pixel_column     (pixel_column),
    .pixel_first_line (pixel_first_line),
    .pixel_rgb        (pixel_rgb),
    .lattice_write    (lattice_write),
    .lattice_colour   (lattice_colour),
    .lattice_address  (lattice_entry_address),
    .lattice_entry    (lattice_entry),
    .side             (side),
    .threshold        (threshold),
    .weight_right     (weight_right),
    .weight_down      (weight_down),
    .weight_offaxis   (weight_offaxis)
  );

  // Context class
  logic                    context_valid;
  logic [COLUMN_WIDTH-1:0] context_column;
  logic                    context_first_line;
  logic                    context_last;
  logic                    context_class;
  logic [23:0]             context_rgb;

  context_unit u_context_unit (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .threshold          (threshold),
    .pixel_valid        (pixel_valid),
    .pixel_column       (pixel_column),
    .pixel_first_line   (pixel_first_line),
    .pixel_rgb          (pixel_rgb),
    .context_valid      (context_valid),
    .context_column     (context_column),
    .context_first_line (context_first_line),
    .context_last       (context_last),
    .context_class      (context_class),
    .context_rgb        (context_rgb)
  );

  // Colour datapaths, red first
  logic                             lattice_enable [3];
  logic                             lattice_write_enable [3];
  logic                             lattice_read_enable [3];
  logic [LATTICE_ADDRESS_WIDTH-1:0] lattice_address [3];
  logic [ENTRY_WIDTH-1:0]           lattice_write_data [3];
  logic [ENTRY_WIDTH-1:0]           lattice_read_data [3];
  logic [ENTRY_WIDTH-1:0]           lattice_capture [3];
  logic [ERROR_WIDTH-1:0]           error_up [3];
  logic                             choice_valid [3];
  logic                             choice_last [3];
  logic [CODE_WIDTH-1:0]            choice_high [3];
  logic [CODE_WIDTH-1:0]            choice_low [3];
  logic [ERROR_WIDTH-1:0]           error_down [3];

  generate
    for (genvar colour = 0; colour < 3; colour++) begin : g_colour
      logic                                 entry_valid;
      logic                                 entry_last;
      logic                                 score_valid;
      logic                                 score_last;
      logic [CANDIDATES*ERROR_WIDTH-1:0]    score_offset_error;
      logic [CANDIDATES*WEIGHTED_WIDTH-1:0] score_right_term;
      logic [PAIRS-1:0]                     score_both_positive;
      logic [PAIRS-1:0]                     score_both_negative;
      logic [PAIRS-1:0]                     score_first_larger;
      logic [PAIRS*BOUND_WIDTH-1:0]         score_bound;
      logic [CANDIDATES*2*CODE_WIDTH-1:0]   score_codes;

      lattice_read #(
        .COLOUR (2'(colour))
      ) u_lattice_read (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .read_valid      (context_valid),
        .read_last       (context_last),
        .read_class      (context_class),
        .read_level      (context_rgb[CODE_WIDTH*(2-colour) +: CODE_WIDTH]),
        .lattice_write   (lattice_write),
        .lattice_colour  (lattice_colour),
        .lattice_address (lattice_entry_address),
        .lattice_entry   (lattice_entry),
        .ram_enable      (lattice_enable[colour]),
        .ram_write       (lattice_write_enable[colour]),
        .ram_read        (lattice_read_enable[colour]),
        .ram_address     (lattice_address[colour]),
        .ram_write_data  (lattice_write_data[colour]),
        .ram_read_data   (lattice_read_data[colour]),
        .entry_capture   (lattice_capture[colour]),
        .entry_valid     (entry_valid),
        .entry_last      (entry_last)
      );

      scorer u_scorer (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .weight_right        (weight_right),
        .weight_offaxis      (weight_offaxis),
        .entry_valid         (entry_valid),
        .entry_last          (entry_last),
        .entry               (lattice_capture[colour]),
        .error_up            (error_up[colour]),
        .score_valid         (score_valid),
        .score_last          (score_last),
        .score_offset_error  (score_offset_error),
        .score_right_term    (score_right_term),
        .score_both_positive (score_both_positive),
        .score_both_negative (score_both_negative),
        .score_first_larger  (score_first_larger),
        .score_bound         (score_bound),
        .score_codes         (score_codes)
      );

      diffusion_loop u_diffusion_loop (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .weight_right        (weight_right),
        .weight_down         (weight_down),
        .score_valid         (score_valid),
        .score_last          (score_last),
        .score_offset_error  (score_offset_error),
        .score_right_term    (score_right_term),
        .score_both_positive (score_both_positive),
        .score_both_negative (score_both_negative),
        .score_first_larger  (score_first_larger),
        .score_bound         (score_bound),
        .score_codes         (score_codes),
        .choice_valid        (choice_valid[colour]),
        .choice_last         (choice_last[colour]),
        .choice_high         (choice_high[colour]),
        .choice_low          (choice_low[colour]),
        .error_down          (error_down[colour])
      );
    end
  endgenerate

  // Lattice macros and collars
  logic                             lattice_bist_enable [3][LATTICES];
  logic                             lattice_bist_men [3][LATTICES];
  logic                             lattice_bist_wen [3][LATTICES];
  logic                             lattice_bist_ren [3][LATTICES];
  logic [LATTICE_ADDRESS_WIDTH-1:0] lattice_bist_address [3][LATTICES];
  logic [LATTICE_WIDTH-1:0]         lattice_bist_write_data [3][LATTICES];

  // Red lattice 0
  sram_1p_512x64 u_lat_r0 (
    .clk             (clk_core),
    .bist_clk        (clk_core),
    .enable          (lattice_enable[0]),
    .write           (lattice_write_enable[0]),
    .read            (lattice_read_enable[0]),
    .address         (lattice_address[0]),
    .write_data      (lattice_write_data[0][63:0]),
    .read_data       (lattice_read_data[0][63:0]),
    .bist_enable     (lattice_bist_enable[0][0]),
    .bist_men        (lattice_bist_men[0][0]),
    .bist_wen        (lattice_bist_wen[0][0]),
    .bist_ren        (lattice_bist_ren[0][0]),
    .bist_address    (lattice_bist_address[0][0]),
    .bist_write_data (lattice_bist_write_data[0][0])
  );

  mbist_collar #(
    .ADDRESS_WIDTH (LATTICE_ADDRESS_WIDTH),
    .DATA_WIDTH    (LATTICE_WIDTH)
  ) u_collar_lat_r0 (
    .clk               (collar_clk),
    .rst_n             (core_rst_n),
    .bist_enable       (bist_enable),
    .bist_port         (bist_port),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .a_read_data       (lattice_read_data[0][63:0]),
    .a_capture         (lattice_capture[0][63:0]),
    .b_read_data       ('0),
    .b_capture         ('0),
    .a_bist_enable     (lattice_bist_enable[0][0]),
    .a_bist_men        (lattice_bist_men[0][0]),
    .a_bist_wen        (lattice_bist_wen[0][0]),
    .a_bist_ren        (lattice_bist_ren[0][0]),
    .a_bist_address    (lattice_bist_address[0][0]),
    .a_bist_write_data (lattice_bist_write_data[0][0]),
    .b_bist_enable     (),
    .b_bist_men        (),
    .b_bist_wen        (),
    .b_bist_ren        (),
    .b_bist_address    (),
    .b_bist_write_data (),
    .fail              (collar_fail[5 + LATTICES * 0 + 0])
  );

  // Red lattice 1
  sram_1p_512x64 u_lat_r1 (
    .clk             (clk_core),
    .bist_clk        (clk_core),
    .enable          (lattice_enable[0]),
    .write           (lattice_write_enable[0]),
    .read            (lattice_read_enable[0]),
    .address         (lattice_address[0]),
    .write_data      (lattice_write_data[0][127:64]),
    .read_data       (lattice_read_data[0][127:64]),
    .bist_enable     (lattice_bist_enable[0][1]),
    .bist_men        (lattice_bist_men[0][1]),
    .bist_wen        (lattice_bist_wen[0][1]),
    .bist_ren        (lattice_bist_ren[0][1]),
    .bist_address    (lattice_bist_address[0][1]),
    .bist_write_data (lattice_bist_write_data[0][1])
  );

  mbist_collar #(
    .ADDRESS_WIDTH (LATTICE_ADDRESS_WIDTH),
    .DATA_WIDTH    (LATTICE_WIDTH)
  ) u_collar_lat_r1 (
    .clk               (collar_clk),
    .rst_n             (core_rst_n),
    .bist_enable       (bist_enable),
    .bist_port         (bist_port),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .a_read_data       (lattice_read_data[0][127:64]),
    .a_capture         (lattice_capture[0][127:64]),
    .b_read_data       ('0),
    .b_capture         ('0),
    .a_bist_enable     (lattice_bist_enable[0][1]),
    .a_bist_men        (lattice_bist_men[0][1]),
    .a_bist_wen        (lattice_bist_wen[0][1]),
    .a_bist_ren        (lattice_bist_ren[0][1]),
    .a_bist_address    (lattice_bist_address[0][1]),
    .a_bist_write_data (lattice_bist_write_data[0][1]),
    .b_bist_enable     (),
    .b_bist_men        (),
    .b_bist_wen        (),
    .b_bist_ren        (),
    .b_bist_address    (),
    .b_bist_write_data (),
    .fail              (collar_fail[5 + LATTICES * 0 + 1])
  );

  // Green lattice 0
  sram_1p_512x64 u_lat_g0 (
    .clk             (clk_core),
    .bist_clk        (clk_core),
    .enable          (lattice_enable[1]),
    .write           (lattice_write_enable[1]),
    .read            (lattice_read_enable[1]),
    .address         (lattice_address[1]),
    .write_data      (lattice_write_data[1][63:0]),
    .read_data       (lattice_read_data[1][63:0]),
    .bist_enable     (lattice_bist_enable[1][0]),
    .bist_men        (lattice_bist_men[1][0]),
    .bist_wen        (lattice_bist_wen[1][0]),
    .bist_ren        (lattice_bist_ren[1][0]),
    .bist_address    (lattice_bist_address[1][0]),
    .bist_write_data (lattice_bist_write_data[1][0])
  );

  mbist_collar #(
    .ADDRESS_WIDTH (LATTICE_ADDRESS_WIDTH),
    .DATA_WIDTH    (LATTICE_WIDTH)
  ) u_collar_lat_g0 (
    .clk               (collar_clk),
    .rst_n             (core_rst_n),
    .bist_enable       (bist_enable),
    .bist_port         (bist_port),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .a_read_data       (lattice_read_data[1][63:0]),
    .a_capture         (lattice_capture[1][63:0]),
    .b_read_data       ('0),
    .b_capture         ('0),
    .a_bist_enable     (lattice_bist_enable[1][0]),
    .a_bist_men        (lattice_bist_men[1][0]),
    .a_bist_wen        (lattice_bist_wen[1][0]),
    .a_bist_ren        (lattice_bist_ren[1][0]),
    .a_bist_address    (lattice_bist_address[1][0]),
    .a_bist_write_data (lattice_bist_write_data[1][0]),
    .b_bist_enable     (),
    .b_bist_men        (),
    .b_bist_wen        (),
    .b_bist_ren        (),
    .b_bist_address    (),
    .b_bist_write_data (),
    .fail              (collar_fail[5 + LATTICES * 1 + 0])
  );

  // Green lattice 1
  sram_1p_512x64 u_lat_g1 (
    .clk             (clk_core),
    .bist_clk        (clk_core),
    .enable          (lattice_enable[1]),
    .write           (lattice_write_enable[1]),
    .read            (lattice_read_enable[1]),
    .address         (lattice_address[1]),
    .write_data      (lattice_write_data[1][127:64]),
    .read_data       (lattice_read_data[1][127:64]),
    .bist_enable     (lattice_bist_enable[1][1]),
    .bist_men        (lattice_bist_men[1][1]),
    .bist_wen        (lattice_bist_wen[1][1]),
    .bist_ren        (lattice_bist_ren[1][1]),
    .bist_address    (lattice_bist_address[1][1]),
    .bist_write_data (lattice_bist_write_data[1][1])
  );

  mbist_collar #(
    .ADDRESS_WIDTH (LATTICE_ADDRESS_WIDTH),
    .DATA_WIDTH    (LATTICE_WIDTH)
  ) u_collar_lat_g1 (
    .clk               (collar_clk),
    .rst_n             (core_rst_n),
    .bist_enable       (bist_enable),
    .bist_port         (bist_port),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .a_read_data       (lattice_read_data[1][127:64]),
    .a_capture         (lattice_capture[1][127:64]),
    .b_read_data       ('0),
    .b_capture         ('0),
    .a_bist_enable     (lattice_bist_enable[1][1]),
    .a_bist_men        (lattice_bist_men[1][1]),
    .a_bist_wen        (lattice_bist_wen[1][1]),
    .a_bist_ren        (lattice_bist_ren[1][1]),
    .a_bist_address    (lattice_bist_address[1][1]),
    .a_bist_write_data (lattice_bist_write_data[1][1]),
    .b_bist_enable     (),
    .b_bist_men        (),
    .b_bist_wen        (),
    .b_bist_ren        (),
    .b_bist_address    (),
    .b_bist_write_data (),
    .fail              (collar_fail[5 + LATTICES * 1 + 1])
  );

  // Blue lattice 0
  sram_1p_512x64 u_lat_b0 (
    .clk             (clk_core),
    .bist_clk        (clk_core),
    .enable          (lattice_enable[2]),
    .write           (lattice_write_enable[2]),
    .read            (lattice_read_enable[2]),
    .address         (lattice_address[2]),
    .write_data      (lattice_write_data[2][63:0]),
    .read_data       (lattice_read_data[2][63:0]),
    .bist_enable     (lattice_bist_enable[2][0]),
    .bist_men        (lattice_bist_men[2][0]),
    .bist_wen        (lattice_bist_wen[2][0]),
    .bist_ren        (lattice_bist_ren[2][0]),
    .bist_address    (lattice_bist_address[2][0]),
    .bist_write_data (lattice_bist_write_data[2][0])
  );

  mbist_collar #(
    .ADDRESS_WIDTH (LATTICE_ADDRESS_WIDTH),
    .DATA_WIDTH    (LATTICE_WIDTH)
  ) u_collar_lat_b0 (
    .clk               (collar_clk),
    .rst_n             (core_rst_n),
    .bist_enable       (bist_enable),
    .bist_port         (bist_port),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .a_read_data       (lattice_read_data[2][63:0]),
    .a_capture         (lattice_capture[2][63:0]),
    .b_read_data       ('0),
    .b_capture         ('0),
    .a_bist_enable     (lattice_bist_enable[2][0]),
    .a_bist_men        (lattice_bist_men[2][0]),
    .a_bist_wen        (lattice_bist_wen[2][0]),
    .a_bist_ren        (lattice_bist_ren[2][0]),
    .a_bist_address    (lattice_bist_address[2][0]),
    .a_bist_write_data (lattice_bist_write_data[2][0]),
    .b_bist_enable     (),
    .b_bist_men        (),
    .b_bist_wen        (),
    .b_bist_ren        (),
    .b_bist_address    (),
    .b_bist_write_data (),
    .fail              (collar_fail[5 + LATTICES * 2 + 0])
  );

  // Blue lattice 1
  sram_1p_512x64 u_lat_b1 (
    .clk             (clk_core),
    .bist_clk        (clk_core),
    .enable          (lattice_enable[2]),
    .write           (lattice_write_enable[2]),
    .read            (lattice_read_enable[2]),
    .address         (lattice_address[2]),
    .write_data      (lattice_write_data[2][127:64]),
    .read_data       (lattice_read_data[2][127:64]),
    .bist_enable     (lattice_bist_enable[2][1]),
    .bist_men        (lattice_bist_men[2][1]),
    .bist_wen        (lattice_bist_wen[2][1]),
    .bist_ren        (lattice_bist_ren[2][1]),
    .bist_address    (lattice_bist_address[2][1]),
    .bist_write_data (lattice_bist_write_data[2][1])
  );

  mbist_collar #(
    .ADDRESS_WIDTH (LATTICE_ADDRESS_WIDTH),
    .DATA_WIDTH    (LATTICE_WIDTH)
  ) u_collar_lat_b1 (
    .clk               (collar_clk),
    .rst_n             (core_rst_n),
    .bist_enable       (bist_enable),
    .bist_port         (bist_port),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .a_read_data       (lattice_read_data[2][127:64]),
    .a_capture         (lattice_capture[2][127:64]),
    .b_read_data       ('0),
    .b_capture         ('0),
    .a_bist_enable     (lattice_bist_enable[2][1]),
    .a_bist_men        (lattice_bist_men[2][1]),
    .a_bist_wen        (lattice_bist_wen[2][1]),
    .a_bist_ren        (lattice_bist_ren[2][1]),
    .a_bist_address    (lattice_bist_address[2][1]),
    .a_bist_write_data (lattice_bist_write_data[2][1]),
    .b_bist_enable     (),
    .b_bist_men        (),
    .b_bist_wen        (),
    .b_bist_ren        (),
    .b_bist_address    (),
    .b_bist_write_data (),
    .fail              (collar_fail[5 + LATTICES * 2 + 1])
  );

  // Third lattices at five or six candidates
  generate
    if (LATTICES > 2) begin : g_third_lattice
      // Red lattice 2
      sram_1p_512x64 u_lat_r2 (
        .clk             (clk_core),
        .bist_clk        (clk_core),
        .enable          (lattice_enable[0]),
        .write           (lattice_write_enable[0]),
        .read            (lattice_read_enable[0]),
        .address         (lattice_address[0]),
        .write_data      (lattice_write_data[0][191:128]),
        .read_data       (lattice_read_data[0][191:128]),
        .bist_enable     (lattice_bist_enable[0][2]),
        .bist_men        (lattice_bist_men[0][2]),
        .bist_wen        (lattice_bist_wen[0][2]),
        .bist_ren        (lattice_bist_ren[0][2]),
        .bist_address    (lattice_bist_address[0][2]),
        .bist_write_data (lattice_bist_write_data[0][2])
      );

      mbist_collar #(
        .ADDRESS_WIDTH (LATTICE_ADDRESS_WIDTH),
        .DATA_WIDTH    (LATTICE_WIDTH)
      ) u_collar_lat_r2 (
        .clk               (collar_clk),
        .rst_n             (core_rst_n),
        .bist_enable       (bist_enable),
        .bist_port         (bist_port),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_address      (bist_address),
        .bist_data         (bist_data),
        .a_read_data       (lattice_read_data[0][191:128]),
        .a_capture         (lattice_capture[0][191:128]),
        .b_read_data       ('0),
        .b_capture         ('0),
        .a_bist_enable     (lattice_bist_enable[0][2]),
        .a_bist_men        (lattice_bist_men[0][2]),
        .a_bist_wen        (lattice_bist_wen[0][2]),
        .a_bist_ren        (lattice_bist_ren[0][2]),
        .a_bist_address    (lattice_bist_address[0][2]),
        .a_bist_write_data (lattice_bist_write_data[0][2]),
        .b_bist_enable     (),
        .b_bist_men        (),
        .b_bist_wen        (),
        .b_bist_ren        (),
        .b_bist_address    (),
        .b_bist_write_data (),
        .fail              (collar_fail[5 + LATTICES * 0 + 2])
      );

      // Green lattice 2
      sram_1p_512x64 u_lat_g2 (
        .clk             (clk_core),
        .bist_clk        (clk_core),
        .enable          (lattice_enable[1]),
        .write           (lattice_write_enable[1]),
        .read            (lattice_read_enable[1]),
        .address         (lattice_address[1]),
        .write_data      (lattice_write_data[1][191:128]),
        .read_data       (lattice_read_data[1][191:128]),
        .bist_enable     (lattice_bist_enable[1][2]),
        .bist_men        (lattice_bist_men[1][2]),
        .bist_wen        (lattice_bist_wen[1][2]),
        .bist_ren        (lattice_bist_ren[1][2]),
        .bist_address    (lattice_bist_address[1][2]),
        .bist_write_data (lattice_bist_write_data[1][2])
      );

      mbist_collar #(
        .ADDRESS_WIDTH (LATTICE_ADDRESS_WIDTH),
        .DATA_WIDTH    (LATTICE_WIDTH)
      ) u_collar_lat_g2 (
        .clk               (collar_clk),
        .rst_n             (core_rst_n),
        .bist_enable       (bist_enable),
        .bist_port         (bist_port),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_address      (bist_address),
        .bist_data         (bist_data),
        .a_read_data       (lattice_read_data[1][191:128]),
        .a_capture         (lattice_capture[1][191:128]),
        .b_read_data       ('0),
        .b_capture         ('0),
        .a_bist_enable     (lattice_bist_enable[1][2]),
        .a_bist_men        (lattice_bist_men[1][2]),
        .a_bist_wen        (lattice_bist_wen[1][2]),
        .a_bist_ren        (lattice_bist_ren[1][2]),
        .a_bist_address    (lattice_bist_address[1][2]),
        .a_bist_write_data (lattice_bist_write_data[1][2]),
        .b_bist_enable     (),
        .b_bist_men        (),
        .b_bist_wen        (),
        .b_bist_ren        (),
        .b_bist_address    (),
        .b_bist_write_data (),
        .fail              (collar_fail[5 + LATTICES * 1 + 2])
      );

      // Blue lattice 2
      sram_1p_512x64 u_lat_b2 (
        .clk             (clk_core),
        .bist_clk        (clk_core),
        .enable          (lattice_enable[2]),
        .write           (lattice_write_enable[2]),
        .read            (lattice_read_enable[2]),
        .address         (lattice_address[2]),
        .write_data      (lattice_write_data[2][191:128]),
        .read_data       (lattice_read_data[2][191:128]),
        .bist_enable     (lattice_bist_enable[2][2]),
        .bist_men        (lattice_bist_men[2][2]),
        .bist_wen        (lattice_bist_wen[2][2]),
        .bist_ren        (lattice_bist_ren[2][2]),
        .bist_address    (lattice_bist_address[2][2]),
        .bist_write_data (lattice_bist_write_data[2][2])
      );

      mbist_collar #(
        .ADDRESS_WIDTH (LATTICE_ADDRESS_WIDTH),
        .DATA_WIDTH    (LATTICE_WIDTH)
      ) u_collar_lat_b2 (
        .clk               (collar_clk),
        .rst_n             (core_rst_n),
        .bist_enable       (bist_enable),
        .bist_port         (bist_port),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_address      (bist_address),
        .bist_data         (bist_data),
        .a_read_data       (lattice_read_data[2][191:128]),
        .a_capture         (lattice_capture[2][191:128]),
        .b_read_data       ('0),
        .b_capture         ('0),
        .a_bist_enable     (lattice_bist_enable[2][2]),
        .a_bist_men        (lattice_bist_men[2][2]),
        .a_bist_wen        (lattice_bist_wen[2][2]),
        .a_bist_ren        (lattice_bist_ren[2][2]),
        .a_bist_address    (lattice_bist_address[2][2]),
        .a_bist_write_data (lattice_bist_write_data[2][2]),
        .b_bist_enable     (),
        .b_bist_men        (),
        .b_bist_wen        (),
        .b_bist_ren        (),
        .b_bist_address    (),
        .b_bist_write_data (),
        .fail              (collar_fail[5 + LATTICES * 2 + 2])
      );

    end
  endgenerate

  // Error lines
  logic                            eline0_enable;
  logic                            eline0_write;
  logic                            eline0_read;
  logic [BUFFER_ADDRESS_WIDTH-1:0] eline0_address;
  logic [BUFFER_WIDTH-1:0]         eline0_write_data;
  logic [BUFFER_WIDTH-1:0]         eline0_read_data;
  logic [BUFFER_WIDTH-1:0]         eline0_capture;
  logic                            eline0_bist_enable;
  logic                            eline0_bist_men;
  logic                            eline0_bist_wen;
  logic                            eline0_bist_ren;
  logic [BUFFER_ADDRESS_WIDTH-1:0] eline0_bist_address;
  logic [BUFFER_WIDTH-1:0]         eline0_bist_write_data;
  logic                            eline1_enable;
  logic                            eline1_write;
  logic                            eline1_read;
  logic [BUFFER_ADDRESS_WIDTH-1:0] eline1_address;
  logic [BUFFER_WIDTH-1:0]         eline1_write_data;
  logic [BUFFER_WIDTH-1:0]         eline1_read_data;
  logic [BUFFER_WIDTH-1:0]         eline1_capture;
  logic                            eline1_bist_enable;
  logic                            eline1_bist_men;
  logic                            eline1_bist_wen;
  logic                            eline1_bist_ren;
  logic [BUFFER_ADDRESS_WIDTH-1:0] eline1_bist_address;
  logic [BUFFER_WIDTH-1:0]         eline1_bist_write_data;

  error_line u_error_line (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .read_valid        (context_valid),
    .read_column       (context_column),
    .read_first_line   (context_first_line),
    .write_valid       (choice_valid[0]),
    .write_last        (choice_last[0]),
    .write_red         (error_down[0]),
    .write_green       (error_down[1]),
    .write_blue        (error_down[2]),
    .error_up_red      (error_up[0]),
    .error_up_green    (error_up[1]),
    .error_up_blue     (error_up[2]),
    .eline0_enable     (eline0_enable),
    .eline0_write      (eline0_write),
    .eline0_read       (eline0_read),
    .eline0_address    (eline0_address),
    .eline0_write_data (eline0_write_data),
    .eline0_read_data  (eline0_read_data),
    .eline0_capture    (eline0_capture),
    .eline1_enable     (eline1_enable),
    .eline1_write      (eline1_write),
    .eline1_read       (eline1_read),
    .eline1_address    (eline1_address),
    .eline1_write_data (eline1_write_data),
    .eline1_read_data  (eline1_read_data),
    .eline1_capture    (eline1_capture)
  );

  sram_1p_1024x32 u_eline0 (
    .clk             (clk_core),
    .bist_clk        (clk_core),
    .enable          (eline0_enable),
    .write           (eline0_write),
    .read            (eline0_read),
    .address         (eline0_address),
    .write_data      (eline0_write_data),
    .read_data       (eline0_read_data),
    .bist_enable     (eline0_bist_enable),
    .bist_men        (eline0_bist_men),
    .bist_wen        (eline0_bist_wen),
    .bist_ren        (eline0_bist_ren),
    .bist_address    (eline0_bist_address),
    .bist_write_data (eline0_bist_write_data)
  );

  mbist_collar #(
    .ADDRESS_WIDTH (BUFFER_ADDRESS_WIDTH),
    .DATA_WIDTH    (BUFFER_WIDTH)
  ) u_collar_eline0 (
    .clk               (collar_clk),
    .rst_n             (core_rst_n),
    .bist_enable       (bist_enable),
    .bist_port         (bist_port),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .a_read_data       (eline0_read_data),
    .a_capture         (eline0_capture),
    .b_read_data       ('0),
    .b_capture         ('0),
    .a_bist_enable     (eline0_bist_enable),
    .a_bist_men        (eline0_bist_men),
    .a_bist_wen        (eline0_bist_wen),
    .a_bist_ren        (eline0_bist_ren),
    .a_bist_address    (eline0_bist_address),
    .a_bist_write_data (eline0_bist_write_data),
    .b_bist_enable     (),
    .b_bist_men        (),
    .b_bist_wen        (),
    .b_bist_ren        (),
    .b_bist_address    (),
    .b_bist_write_data (),
    .fail              (collar_fail[3])
  );

  sram_1p_1024x32 u_eline1 (
    .clk             (clk_core),
    .bist_clk        (clk_core),
    .enable          (eline1_enable),
    .write           (eline1_write),
    .read            (eline1_read),
    .address         (eline1_address),
    .write_data      (eline1_write_data),
    .read_data       (eline1_read_data),
    .bist_enable     (eline1_bist_enable),
    .bist_men        (eline1_bist_men),
    .bist_wen        (eline1_bist_wen),
    .bist_ren        (eline1_bist_ren),
    .bist_address    (eline1_bist_address),
    .bist_write_data (eline1_bist_write_data)
  );

  mbist_collar #(
    .ADDRESS_WIDTH (BUFFER_ADDRESS_WIDTH),
    .DATA_WIDTH    (BUFFER_WIDTH)
  ) u_collar_eline1 (
    .clk               (collar_clk),
    .rst_n             (core_rst_n),
    .bist_enable       (bist_enable),
    .bist_port         (bist_port),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .a_read_data       (eline1_read_data),
    .a_capture         (eline1_capture),
    .b_read_data       ('0),
    .b_capture         ('0),
    .a_bist_enable     (eline1_bist_enable),
    .a_bist_men        (eline1_bist_men),
    .a_bist_wen        (eline1_bist_wen),
    .a_bist_ren        (eline1_bist_ren),
    .a_bist_address    (eline1_bist_address),
    .a_bist_write_data (eline1_bist_write_data),
    .b_bist_enable     (),
    .b_bist_men        (),
    .b_bist_wen        (),
    .b_bist_ren        (),
    .b_bist_address    (),
    .b_bist_write_data (),
    .fail              (collar_fail[4])
  );

  // Output packing
  logic                            obuf_write_enable;
  logic                            obuf_write;
  logic [BUFFER_ADDRESS_WIDTH-1:0] obuf_write_address;
  logic [LINE_COUNT_WIDTH-1:0]     line_ready_gray;
  logic                            obuf_read_enable;
  logic                            obuf_read;
  logic [BUFFER_ADDRESS_WIDTH-1:0] obuf_read_address;
  logic [BUFFER_WIDTH-1:0]         obuf0_write_data;
  logic [BUFFER_WIDTH-1:0]         obuf0_packer_data;
  logic [BUFFER_WIDTH-1:0]         obuf0_read_data;
  logic                            obuf0_a_bist_enable;
  logic                            obuf0_a_bist_men;
  logic                            obuf0_a_bist_wen;
  logic                            obuf0_a_bist_ren;
  logic [BUFFER_ADDRESS_WIDTH-1:0] obuf0_a_bist_address;
  logic [BUFFER_WIDTH-1:0]         obuf0_a_bist_write_data;
  logic                            obuf0_b_bist_enable;
  logic                            obuf0_b_bist_men;
  logic                            obuf0_b_bist_wen;
  logic                            obuf0_b_bist_ren;
  logic [BUFFER_ADDRESS_WIDTH-1:0] obuf0_b_bist_address;
  logic [BUFFER_WIDTH-1:0]         obuf0_b_bist_write_data;
  logic [BUFFER_WIDTH-1:0]         obuf1_write_data;
  logic [BUFFER_WIDTH-1:0]         obuf1_packer_data;
  logic [BUFFER_WIDTH-1:0]         obuf1_read_data;
  logic                            obuf1_a_bist_enable;
  logic                            obuf1_a_bist_men;
  logic                            obuf1_a_bist_wen;
  logic                            obuf1_a_bist_ren;
  logic [BUFFER_ADDRESS_WIDTH-1:0] obuf1_a_bist_address;
  logic [BUFFER_WIDTH-1:0]         obuf1_a_bist_write_data;
  logic                            obuf1_b_bist_enable;
  logic                            obuf1_b_bist_men;
  logic                            obuf1_b_bist_wen;
  logic                            obuf1_b_bist_ren;
  logic [BUFFER_ADDRESS_WIDTH-1:0] obuf1_b_bist_address;
  logic [BUFFER_WIDTH-1:0]         obuf1_b_bist_write_data;

  output_packer u_output_packer (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .side             (side),
    .pack_valid       (choice_valid[0]),
    .red_high         (choice_high[0]),
    .red_low          (choice_low[0]),
    .green_high       (choice_high[1]),
    .green_low        (choice_low[1]),
    .blue_high        (choice_high[2]),
    .blue_low         (choice_low[2]),
    .obuf_enable      (obuf_write_enable),
    .obuf_write       (obuf_write),
    .obuf_address     (obuf_write_address),
    .obuf0_write_data (obuf0_write_data),
    .obuf1_write_data (obuf1_write_data),
    .line_ready_gray  (line_ready_gray)
  );

  // Output buffers
  // Port A is read only by memory BIST and port B is read on the pixel clock, so the collars
  // capture both ports themselves.
  sram_2p_1024x32 u_obuf0 (
    .a_clk             (clk_core),
    .a_enable          (obuf_write_enable),
    .a_write           (obuf_write),
    .a_read            (1'b0),
    .a_address         (obuf_write_address),
    .a_write_data      (obuf0_write_data),
    .a_read_data       (obuf0_packer_data),
    .a_bist_enable     (obuf0_a_bist_enable),
    .a_bist_men        (obuf0_a_bist_men),
    .a_bist_wen        (obuf0_a_bist_wen),
    .a_bist_ren        (obuf0_a_bist_ren),
    .a_bist_address    (obuf0_a_bist_address),
    .a_bist_write_data (obuf0_a_bist_write_data),
    .b_clk             (clk_pix),
    .b_enable          (obuf_read_enable),
    .b_write           (1'b0),
    .b_read            (obuf_read),
    .b_address         (obuf_read_address),
    .b_write_data      ('0),
    .b_read_data       (obuf0_read_data),
    .b_bist_enable     (obuf0_b_bist_enable),
    .b_bist_men        (obuf0_b_bist_men),
    .b_bist_wen        (obuf0_b_bist_wen),
    .b_bist_ren        (obuf0_b_bist_ren),
    .b_bist_address    (obuf0_b_bist_address),
    .b_bist_write_data (obuf0_b_bist_write_data),
    .bist_clk          (clk_core)
  );

  mbist_collar #(
    .ADDRESS_WIDTH (BUFFER_ADDRESS_WIDTH),
    .DATA_WIDTH    (BUFFER_WIDTH),
    .TWO_PORT      (1'b1),
    .OWN_CAPTURE_A (1'b1),
    .OWN_CAPTURE_B (1'b1)
  ) u_collar_obuf0 (
    .clk               (collar_clk),
    .rst_n             (core_rst_n),
    .bist_enable       (bist_enable),
    .bist_port         (bist_port),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .a_read_data       (obuf0_packer_data),
    .a_capture         ('0),
    .b_read_data       (obuf0_read_data),
    .b_capture         ('0),
    .a_bist_enable     (obuf0_a_bist_enable),
    .a_bist_men        (obuf0_a_bist_men),
    .a_bist_wen        (obuf0_a_bist_wen),
    .a_bist_ren        (obuf0_a_bist_ren),
    .a_bist_address    (obuf0_a_bist_address),
    .a_bist_write_data (obuf0_a_bist_write_data),
    .b_bist_enable     (obuf0_b_bist_enable),
    .b_bist_men        (obuf0_b_bist_men),
    .b_bist_wen        (obuf0_b_bist_wen),
    .b_bist_ren        (obuf0_b_bist_ren),
    .b_bist_address    (obuf0_b_bist_address),
    .b_bist_write_data (obuf0_b_bist_write_data),
    .fail              (collar_fail[1])
  );

  sram_2p_1024x32 u_obuf1 (
    .a_clk             (clk_core),
    .a_enable          (obuf_write_enable),
    .a_write           (obuf_write),
    .a_read            (1'b0),
    .a_address         (obuf_write_address),
    .a_write_data      (obuf1_write_data),
    .a_read_data       (obuf1_packer_data),
    .a_bist_enable     (obuf1_a_bist_enable),
    .a_bist_men        (obuf1_a_bist_men),
    .a_bist_wen        (obuf1_a_bist_wen),
    .a_bist_ren        (obuf1_a_bist_ren),
    .a_bist_address    (obuf1_a_bist_address),
    .a_bist_write_data (obuf1_a_bist_write_data),
    .b_clk             (clk_pix),
    .b_enable          (obuf_read_enable),
    .b_write           (1'b0),
    .b_read            (obuf_read),
    .b_address         (obuf_read_address),
    .b_write_data      ('0),
    .b_read_data       (obuf1_read_data),
    .b_bist_enable     (obuf1_b_bist_enable),
    .b_bist_men        (obuf1_b_bist_men),
    .b_bist_wen        (obuf1_b_bist_wen),
    .b_bist_ren        (obuf1_b_bist_ren),
    .b_bist_address    (obuf1_b_bist_address),
    .b_bist_write_data (obuf1_b_bist_write_data),
    .bist_clk          (clk_core)
  );

  mbist_collar #(
    .ADDRESS_WIDTH (BUFFER_ADDRESS_WIDTH),
    .DATA_WIDTH    (BUFFER_WIDTH),
    .TWO_PORT      (1'b1),
    .OWN_CAPTURE_A (1'b1),
    .OWN_CAPTURE_B (1'b1)
  ) u_collar_obuf1 (
    .clk               (collar_clk),
    .rst_n             (core_rst_n),
    .bist_enable       (bist_enable),
    .bist_port         (bist_port),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .a_read_data       (obuf1_packer_data),
    .a_capture         ('0),
    .b_read_data       (obuf1_read_data),
    .b_capture         ('0),
    .a_bist_enable     (obuf1_a_bist_enable),
    .a_bist_men        (obuf1_a_bist_men),
    .a_bist_wen        (obuf1_a_bist_wen),
    .a_bist_ren        (obuf1_a_bist_ren),
    .a_bist_address    (obuf1_a_bist_address),
    .a_bist_write_data (obuf1_a_bist_write_data),
    .b_bist_enable     (obuf1_b_bist_enable),
    .b_bist_men        (obuf1_b_bist_men),
    .b_bist_wen        (obuf1_b_bist_wen),
    .b_bist_ren        (obuf1_b_bist_ren),
    .b_bist_address    (obuf1_b_bist_address),
    .b_bist_write_data (obuf1_b_bist_write_data),
    .fail              (collar_fail[2])
  );

  // Pixel output
  pixel_tx u_pixel_tx (
    .clk             (clk_pix),
    .rst_n           (pixel_rst_n),
    .test_mode       (test_mode),
    .line_ready_gray (line_ready_gray),
    .obuf_enable     (obuf_read_enable),
    .obuf_read       (obuf_read),
    .obuf_address    (obuf_read_address),
    .obuf0_read_data (obuf0_read_data),
    .obuf1_read_data (obuf1_read_data),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .out_de          (out_de),
    .out_r_hi        (out_r_hi),
    .out_r_lo        (out_r_lo),
    .out_g_hi        (out_g_hi),
    .out_g_lo        (out_g_lo),
    .out_b_hi        (out_b_hi),
    .out_b_lo        (out_b_lo)
  );

endmodule
