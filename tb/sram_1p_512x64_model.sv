// Single-port 512x64 SRAM model with stuck-at faults

`timescale 1ns / 1ps

// Resets that meet a lattice write
// The testbench triggers reset_fall at every falling rst_n, and each lattice model counts in
// writes_met a fall that finds its functional write on the pins.
package lattice_reset_watch;
  event reset_fall;
  int writes_met = 0;
endpackage

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  localparam int ADDRESS_WIDTH = 9;
  localparam int DEPTH = 512;
  localparam int WIDTH = 64;

  // Stuck bits by pin
  logic [WIDTH-1:0] a_write_mask;
  logic [WIDTH-1:0] a_read_mask;
  logic [WIDTH-1:0] stuck_value;
  logic [WIDTH-1:0] cell_mask;
  int cell_address;

  // Session that turns the fault on
  int fault_session;
  int bist_sessions = 0;
  logic fault_on;

  // Substring search
  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Take the fault that names this macro
  // +fault gives the wrapper instance (u_obuf0), which stays in the path on the RTL and inside
  // the escaped instance names of a flattened netlist. +fault_pin gives the port's write data
  // (DIN, after the kit's BIST multiplexer, so functional and BIST writes alike) or read data
  // (DOUT), +fault_bit the bit and +stuck_at its value. +fault_pin=CELL with +fault_address
  // makes one bit of one word stuck in the array instead, so write-through reads miss it.
  initial begin
    string target;
    string pin;
    int bit_index;
    int value;

    a_write_mask = '0;
    a_read_mask = '0;
    stuck_value = '0;
    cell_mask = '0;
    cell_address = -1;
    if (!$value$plusargs("fault_session=%d", fault_session)) fault_session = 0;
    fault_on = (fault_session == 0);
    if ($value$plusargs("fault=%s", target) && path_has($sformatf("%m"), {".", target, "."})) begin
      if (!$value$plusargs("fault_pin=%s", pin)) pin = "";
      if (!$value$plusargs("fault_bit=%d", bit_index)) bit_index = -1;
      if (!$value$plusargs("stuck_at=%d", value)) value = -1;
      if (bit_index < 0 || bit_index >= WIDTH || (value != 0 && value != 1)) begin
        $error("fault in %m needs +fault_bit below %0d and +stuck_at of 0 or 1", WIDTH);
      end else begin
        stuck_value = {WIDTH{value[0]}};
        case (pin)
          "A_DIN": a_write_mask[bit_index] = 1'b1;
          "A_DOUT": a_read_mask[bit_index] = 1'b1;
          "CELL": begin
            if ($value$plusargs("fault_address=%d", cell_address) && cell_address >= 0 && cell_address < DEPTH) begin
              cell_mask[bit_index] = 1'b1;
            end else begin
              $error("cell fault in %m needs +fault_address below %0d", DEPTH);
            end
          end
          default: $error("fault in %m on unknown pin %s", pin);
        endcase
        if (cell_mask != '0) $display("fault: %m %s word %0d bit %0d stuck at %0d", pin, cell_address, bit_index, value);
        else $display("fault: %m %s[%0d] stuck at %0d", pin, bit_index, value);
        if (fault_session > 0) $display("fault: %m from BIST session %0d", fault_session);
      end
    end
  end

  // Hold the fault back until the chosen BIST session
  // +fault_session=N turns the fault on when BIST_EN rises for the N-th time, so that one run can
  // test the good macro first. A rise at time 0, which a start of all ones can give, is not counted.
  always @(posedge A_BIST_EN) begin
    if ($time > 0) begin
      bist_sessions++;
      if (bist_sessions == fault_session) fault_on = 1'b1;
    end
  end

  // Follow the kit's BIST multiplexer
  wire                     a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire                     a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                     a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                     a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [WIDTH-1:0]         a_bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [ADDRESS_WIDTH-1:0] a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  // Mark each read that takes the stuck bit from the array
  // A write-through read takes a bit from the array only where its bit mask is 0.
  logic a_cell_read = 1'b0;

  always @(posedge a_clock) begin
    if (a_enable && a_read) a_cell_read <= (int'(a_address) == cell_address) && (!a_write || (a_bit_mask & cell_mask) == '0);
  end

  // Apply the stuck bits
  logic [WIDTH-1:0] a_write_live;
  logic [WIDTH-1:0] a_write_data;
  logic [WIDTH-1:0] a_bist_write_data;
  logic [WIDTH-1:0] a_read_data;
  logic [WIDTH-1:0] a_stuck_mask;

  assign a_write_live = fault_on ? a_write_mask : '0;
  assign a_write_data = (A_DIN & ~a_write_live) | (stuck_value & a_write_live);
  assign a_bist_write_data = (A_BIST_DIN & ~a_write_live) | (stuck_value & a_write_live);
  assign a_stuck_mask = fault_on ? (a_read_mask | (a_cell_read ? cell_mask : '0)) : '0;
  assign A_DOUT = (a_read_data & ~a_stuck_mask) | (stuck_value & a_stuck_mask);

  // Functional pins change only at a rising A_CLK
  // A change is held as pending until the time step ends, because a netlist's zero-delay clock
  // buffers may raise A_CLK after the register outputs within the same step. It is reported at
  // the next pin change or clock edge, or at the end.
  realtime clock_rise = -1.0;
  realtime unclocked_change = -1.0;

  function automatic void report_unclocked();
    if (unclocked_change >= 0.0 && unclocked_change != $realtime) begin
      $error("A_MEN, A_WEN, A_REN, A_ADDR or A_DIN changed at %.3f ns without a rising A_CLK", unclocked_change);
      unclocked_change = -1.0;
    end
  endfunction

  // Note a falling rst_n while a write waits on the pins
  // The write counts only at the next rising A_CLK in a later time step, because an edge in the
  // same step as the fall leaves their order to the simulator.
  import lattice_reset_watch::*;

  realtime reset_fall_time = -1.0;
  logic [ADDRESS_WIDTH-1:0] reset_fall_address;

  always @(reset_fall) begin
    if (A_BIST_EN === 1'b0 && A_MEN === 1'b1 && A_WEN === 1'b1 && clock_rise < $realtime) begin
      reset_fall_time = $realtime;
      reset_fall_address = A_ADDR;
    end
  end

  always @(posedge A_CLK) begin
    report_unclocked();
    if (reset_fall_time >= 0.0 && reset_fall_time != $realtime) begin
      writes_met++;
      $display("%m: rst_n fell at %.3f ns with a write to word %0d on the pins, %.3f ns after its rising A_CLK", reset_fall_time, reset_fall_address, reset_fall_time - clock_rise);
    end
    reset_fall_time = -1.0;
    clock_rise = $realtime;
    if (unclocked_change == $realtime) unclocked_change = -1.0;
  end

  always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN) begin
    report_unclocked();
    if ($realtime > 0.0 && A_BIST_EN === 1'b0 && clock_rise != $realtime) unclocked_change = $realtime;
  end

  final begin
    if (unclocked_change >= 0.0) $error("A_MEN, A_WEN, A_REN, A_ADDR or A_DIN changed at %.3f ns without a rising A_CLK", unclocked_change);
  end

  // Kit behavioral model
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK        (A_CLK),
    .A_MEN        (A_MEN),
    .A_WEN        (A_WEN),
    .A_REN        (A_REN),
    .A_ADDR       (A_ADDR),
    .A_DIN        (a_write_data),
    .A_DLY        (A_DLY),
    .A_DOUT       (a_read_data),
    .A_BM         (A_BM),
    .A_BIST_CLK   (A_BIST_CLK),
    .A_BIST_EN    (A_BIST_EN),
    .A_BIST_MEN   (A_BIST_MEN),
    .A_BIST_WEN   (A_BIST_WEN),
    .A_BIST_REN   (A_BIST_REN),
    .A_BIST_ADDR  (A_BIST_ADDR),
    .A_BIST_DIN   (a_bist_write_data),
    .A_BIST_BM    (A_BIST_BM)
  );

endmodule
