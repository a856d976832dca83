# Tailorbird-VAC sign-off
include = "signoff/tailorbird.limits.toml"
design = "design.json"

# Kit SRAM macros
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Pad cell models at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Flow outputs
[files]
synth = "build/flow/synth.v"
odb = "build/flow/final/tailorbird.odb"
gds = "build/flow/final/tailorbird.gds"

# Power over the 16 noise line periods of the workload
[power]
workload = "test=workload"
from_ns = "noise_start_ns"
to_ns = "noise_end_ns"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/tailorbird_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tailorbird_shift.sdc"]

# Board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_clk_out/pad"]
reason = "the board's 10 pF load lies beyond the output pads' Liberty limits, inside their delay tables"
