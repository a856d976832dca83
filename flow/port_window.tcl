# Output window at one corner
source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count
set corner $::env(WINDOW_CORNER)
set database $::env(WINDOW_DB)
puts "window: $database at $corner alone"

# Load the one corner, since a forwarded clock's latency mixes corners in a shared session
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Estimate the wires from placement, clock wires on Metal4
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# Report the window, the port registers and the clk_pix insertion
source $flow_dir/clock_reports.tcl
set window_session alone
set check [expr {$corner eq "fast" ? "min" : "max"}]
report_output_window [list $corner $check]
report_port_registers [list $corner $check]
lassign [arrival_summary [clock_sink_pins clk_pix] $check] count least most mean
puts [format "insertion alone %s clk_pix: %d sinks, %.3f to %.3f ns from the pad, mean %.3f ns" $corner $count $least $most $mean]
