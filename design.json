{
  "top": "tailorbird",
  "files": [
    "rtl/tailorbird_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sram_1p_1024x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_controller.sv",
    "rtl/pixel_rx.sv",
    "rtl/input_stage.sv",
    "rtl/context_unit.sv",
    "rtl/lattice_read.sv",
    "rtl/scorer.sv",
    "rtl/diffusion_loop.sv",
    "rtl/error_line.sv",
    "rtl/output_packer.sv",
    "rtl/pixel_tx.sv",
    "rtl/tailorbird_core.sv",
    "rtl/tailorbird.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 9.43, "target_ns": 9.43},
    {"port": "clk_pix", "period_ns": 13.468, "target_ns": 13.468}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tailorbird_tb",
    "files": ["tb/tailorbird_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=video",
      "+test=packets",
      "+test=reset_core_alone",
      "+test=reset_pix_alone",
      "+test=reset_both",
      "+test=mbist +fault_session=2 +fault=u_lat_g1 +fault_pin=CELL +fault_address=361 +fault_bit=37 +stuck_at=0",
      "+test=mbist +fault=u_obuf0 +fault_pin=B_DOUT +fault_bit=5 +stuck_at=0",
      "+test=mbist +fault=u_ibuf +fault_pin=A_DIN +fault_bit=10 +stuck_at=1",
      "+test=mbist +fault=u_ibuf +fault_pin=B_CELL +fault_address=204 +fault_bit=21 +stuck_at=0",
      "+test=mbist +fault=u_eline0 +fault_pin=CELL +fault_address=345 +fault_bit=7 +stuck_at=1",
      "+test=mbist +fault=u_eline1 +fault_pin=CELL +fault_address=678 +fault_bit=20 +stuck_at=0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tailorbird_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": ["flow/constraints/tailorbird_func.sdc"]
  },
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
