// Lattice read and write for one colour

module lattice_read
  import tailorbird_pkg::*;
#(
  parameter logic [1:0] COLOUR = 2'd0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             read_valid,
  input  logic                             read_last,
  input  logic                             read_class,
  input  logic [CODE_WIDTH-1:0]            read_level,
  input  logic                             lattice_write,
  input  logic [1:0]                       lattice_colour,
  input  logic [LATTICE_ADDRESS_WIDTH-1:0] lattice_address,
  input  logic [ENTRY_WIDTH-1:0]           lattice_entry,
  output logic                             ram_enable,
  output logic                             ram_write,
  output logic                             ram_read,
  output logic [LATTICE_ADDRESS_WIDTH-1:0] ram_address,
  output logic [ENTRY_WIDTH-1:0]           ram_write_data,
  input  logic [ENTRY_WIDTH-1:0]           ram_read_data,
  output logic [ENTRY_WIDTH-1:0]           entry_capture,
  output logic                             entry_valid,
  output logic                             entry_last
);

  // Write request for this colour
  logic write_request;

  assign write_request = lattice_write && (lattice_colour == COLOUR);

  // Macro control and address
  // Writes come only from blanking lines and reads only from video lines, so the two never meet.
  // A write would win if they did.
  // The enables clear on a clk_core edge and the address holds through reset, because a pin that
  // changed between edges could make the macro write a mix of old and cleared bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_read <= 1'b0;
    end else begin
      ram_enable <= write_request || read_valid;
      ram_write <= write_request;
      ram_read <= read_valid && !write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      ram_address <= lattice_address;
    end else begin
      ram_address <= {read_class, read_level};
    end
  end

  // Write data register
  // Clock the entry register only when this colour is written, which keeps the three colours'
  // registers apart and saves their clock power on every other cycle.
  logic                        write_clock;
  logic [USED_ENTRY_WIDTH-1:0] write_entry;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  // Hold the entry through reset, as the address
  always_ff @(posedge write_clock) begin
    write_entry <= lattice_entry[USED_ENTRY_WIDTH-1:0];
  end

  // Write zeros above the used candidates
  generate
    if (ENTRY_WIDTH > USED_ENTRY_WIDTH) begin : g_unused_bits
      assign ram_write_data = {{(ENTRY_WIDTH - USED_ENTRY_WIDTH){1'b0}}, write_entry};
    end else begin : g_all_bits
      assign ram_write_data = write_entry;
    end
  endgenerate

  // Capture at the macro pins
  // This register loads on every cycle, because the collars compare it during memory BIST.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_capture <= '0;
    end else begin
      entry_capture <= ram_read_data;
    end
  end

  // Control beside the read
  logic [2:0] valid_delay;
  logic [2:0] last_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      last_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], read_valid};
      last_delay <= {last_delay[1:0], read_last};
    end
  end

  assign entry_valid = valid_delay[2];
  assign entry_last = last_delay[2];

endmodule
