# Detailed route
source [file join [file dirname [info script]] open.tcl]
read_db $build_dir/groute.odb
set block [ord::get_db_block]

# Read the constraints with the tree built
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Set the routing layers and their derating as at global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Supply rules for the cells added here
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Give every tied pin a tie cell beside it, then share each tie cell with its neighbours
source $flow_dir/route_procs.tcl
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
  share_tie_cells $cell $port $tie_share_distance $tie_share_fanout
}

# Buffer the test nets, off the output bus
# The functional constraints hold scan_en and test_mode constant, so earlier repairs leave their
# nets unbuffered. The antenna checker does not finish on a net of thousands of pins, and the
# shift mode drives them, so the case analysis is lifted for this repair.
unset_case_analysis [get_ports {test_mode scan_en}]
source $flow_dir/clock_reports.tcl
set output_nets [output_data_nets]
set_dont_touch $output_nets
estimate_parasitics -placement
repair_design -max_utilization 70
unset_dont_touch $output_nets

# Protect the SRAM pins with diodes
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
lassign [add_sram_diodes] input_diodes load_diodes
puts "route: $input_diodes diodes at SRAM inputs, $load_diodes beside the gates that SRAMs drive"

# Legalize the diodes and connect their supplies
legalize_placement
check_placement -verbose
global_connect

# Route again with the diodes in place
set overflow [global_route_overflow]
if {$overflow > 0} {
  error "global route left $overflow overflow"
}

# Repair slew and capacitance on the global routes with the diodes held off
# The nets are routed again once the diodes are off. The resizer stops on nets changed outside
# it (EST-0104) until a placement estimate clears them, which the global-route estimate does
# not, so one is made first. The 10% margins cover the diodes' pins and their short wires.
set lifted [lift_diodes]
set overflow [global_route_overflow]
if {$overflow > 0} {
  error "global route left $overflow overflow with the diodes held off"
}
estimate_parasitics -placement
estimate_parasitics -global_routing
set_dont_touch $output_nets
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 70
unset_dont_touch $output_nets
puts "route: [restore_diodes $lifted] diodes held off the slew repair and put back beside their pins"

# Give diodes to the gates that the repair put behind an SRAM
lassign [add_sram_diodes] input_diodes load_diodes
puts "route: $input_diodes diodes added at SRAM inputs, $load_diodes beside gates that SRAMs drive after the slew repair"

# Stop on any buffer left driving diodes alone
stop_on_diode_only_buffers route "after the slew repair"

# Legalize the repair and route it again
legalize_placement
check_placement -verbose
global_connect
set overflow [global_route_overflow]
if {$overflow > 0} {
  error "global route left $overflow overflow after the slew repair"
}

# Repair antennas on the global routes
set diode_cell [$diode_master getName]
repair_antennas $diode_cell -iterations 5 -ratio_margin 20
check_placement -verbose

# Find the kit's filler cells, which hold no decap
set filler_masters [filler_masters]
puts "route: filler cells $filler_masters"

# Fill the rows before routing
filler_placement $filler_masters
global_connect
check_placement -verbose

# Route every net on all seven metals
set drc_report $build_dir/reports/route_drc.rpt
set route_arguments [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_arguments

# Repair what the routed wires break, then route the changes
# Diodes need free sites, so the fillers come out around each repair.
set antenna_report $build_dir/reports/route_antennas.txt
set antenna_nets [check_antennas -report_file $antenna_report]
for {set round 1} {$antenna_nets > 0 && $round <= 5} {incr round} {
  puts "route: antenna round $round on $antenna_nets nets"
  remove_fillers
  repair_antennas $diode_cell -iterations 1 -ratio_margin 20
  filler_placement $filler_masters
  global_connect
  check_placement -verbose
  detailed_route {*}$route_arguments
  set antenna_nets [check_antennas -report_file $antenna_report]
}

# Count the router's violations
set violations [router_violations $drc_report]
puts "route: $violations router violations, $antenna_nets antenna nets"
report_design_area

# Save the routed design, then stop on what the router left
# Antenna nets that five rounds leave go on to the ECO stage, which repairs antennas again after
# its own routing, and sign-off's antenna check judges the final layout.
write_db $build_dir/route.odb
if {$violations > 0} {
  error "routing left $violations violations, see $drc_report"
}
if {$antenna_nets > 0} {
  puts "route: $antenna_nets antenna nets left for the ECO stage, see $antenna_report"
}
