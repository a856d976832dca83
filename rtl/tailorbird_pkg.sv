// Tailorbird shared parameters

package tailorbird_pkg;

  // Candidate pairs per lattice entry, 3 to 6
  localparam int CANDIDATES = 4;

  // Lattice entry layout
  localparam int CANDIDATE_WIDTH = 32;
  localparam int LATTICES = (CANDIDATES > 4) ? 3 : 2;
  localparam int LATTICE_WIDTH = 64;
  localparam int LATTICE_DEPTH = 512;
  localparam int LATTICE_ADDRESS_WIDTH = 9;
  localparam int ENTRY_WIDTH = LATTICE_WIDTH * LATTICES;
  localparam int USED_ENTRY_WIDTH = CANDIDATE_WIDTH * CANDIDATES;

  // Configuration packets
  localparam int PAYLOAD_WIDTH = 21;
  localparam int PACKET_DATA_WORDS = (USED_ENTRY_WIDTH + PAYLOAD_WIDTH - 1) / PAYLOAD_WIDTH;
  localparam int PACKET_WORDS = PACKET_DATA_WORDS + 2;

  // Line geometry
  localparam int COLUMNS = 992;
  localparam int OUTPUT_COLUMNS = 960;
  localparam int OVERLAP_COLUMNS = 32;
  localparam int COLUMN_WIDTH = 10;
  localparam int BUFFER_ADDRESS_WIDTH = 10;
  localparam int BUFFER_WIDTH = 32;

  // Arithmetic widths
  localparam int CODE_WIDTH = 8;
  localparam int ERROR_WIDTH = 10;
  localparam int WEIGHT_WIDTH = 4;
  localparam int RESIDUAL_WIDTH = 11;
  localparam int OFFAXIS_COST_WIDTH = 10;
  localparam int BOUND_WIDTH = 11;
  localparam int WEIGHTED_WIDTH = 15;

  // Candidate pairs compared in the loop
  localparam int PAIRS = CANDIDATES * (CANDIDATES - 1) / 2;

  // Line-complete and line-ready counts
  localparam int LINE_COUNT_WIDTH = 3;

  // Candidate field positions
  localparam int HIGH_CODE_LSB = 24;
  localparam int LOW_CODE_LSB = 16;
  localparam int OFFSET_LSB = 8;
  localparam int OFFAXIS_LSB = 0;

  // Clamp a signed value to the error range
  function automatic logic signed [ERROR_WIDTH-1:0] saturate_error(input logic signed [15:0] value);
    if (value > 16'sd511) begin
      return 10'sd511;
    end else if (value < -16'sd512) begin
      return -10'sd512;
    end else begin
      return value[ERROR_WIDTH-1:0];
    end
  endfunction

  // Number a pair of candidates, first below second
  function automatic int pair_index(input int first, input int second);
    return first * CANDIDATES - (first * (first + 1)) / 2 + (second - first - 1);
  endfunction

endpackage
