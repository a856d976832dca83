# Global route
source [file join [file dirname [info script]] open.tcl]
read_db $build_dir/cts.odb
set block [ord::get_db_block]

# Read the constraints with the tree built
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer Metal4
set_dont_use $dont_use_cells

# Set the routing layers and their derating
# Metal1 to Metal3 are derated most, because they carry the cells' pins and their access.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep signal wires clear of the wide-metal spacing beside the TopMetal2 straps and ring
source $flow_dir/route_procs.tcl
add_wide_metal_keepouts

# Route
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
source $flow_dir/clock_reports.tcl
report_corner_slack slow max
report_corner_slack fast min

# Repair slew, capacitance and hold on the routed wires, off the output bus
# The margins leave room for the antenna diodes that the route stage puts at every SRAM input.
# Repair inside an incremental route made no progress in three minutes, so the changes are
# legalized and the whole design is routed again, which takes under half a minute here.
set output_nets [output_data_nets]
set_dont_touch $output_nets
repair_design -slew_margin 20 -cap_margin 20 -max_utilization 70
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05 -max_utilization 70
unset_dont_touch $output_nets
legalize_placement
check_placement -verbose

# Route again, keeping the overflow of the congestion report
set overflow [global_route_overflow]

# Report timing on wires estimated from the routes
estimate_parasitics -global_routing
report_clock_results groute

# Connect the supply pins of the cells added here
global_connect

# Save the routed design, then stop on any overflow
write_db $build_dir/groute.odb
if {$overflow > 0} {
  file delete $build_dir/groute.odb
  error "global route left $overflow overflow"
}
