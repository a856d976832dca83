# Timing ECO on the routed design
source [file join [file dirname [info script]] open.tcl]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
read_db $build_dir/$eco_input.odb
set block [ord::get_db_block]
puts "eco: $eco_input.odb repaired into $eco_output.odb"

# Read the constraints with the tree built
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer Metal4
set_dont_use $dont_use_cells
source $flow_dir/clock_reports.tcl
source $flow_dir/route_procs.tcl

# Find the gates near their antenna limits on the routed wires, before any wire changes
set margin_pins [margin_antenna_pins $eco_output]

# Stop on any buffer that drives antenna diodes alone
# The route stage and this stage keep the diodes out of their repairs, so such a buffer means
# that a repair parted diodes from the pins that they guard.
stop_on_diode_only_buffers eco "in $eco_input.odb"

# Free the filler sites for new cells
remove_fillers

# Read the routed wires that the extraction session wrote
# Extraction in this session would drop the router's patches, so it runs in a session of its own.
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/${eco_input}_$corner.spef
}

# Set the routing layers and their derating as at global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Sorted pin names of a net
proc net_pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $names]
}

# Record every cell and connection, to find what the ECO changes
proc design_state {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  set connections [dict create]
  foreach net [$::block getNets] {
    dict set connections [$net getName] [net_pin_names $net]
  }
  return [list $cells $connections]
}
lassign [design_state] cells_before connections_before
global_route -start_incremental

# Set each output bit's offset from its own slack at every corner
source $flow_dir/output_trim.tcl

# Estimate wires from placement, then read the routed wires over them again
# The estimate gives the resizer a model for the nets that it changes, which would otherwise
# have no wires at all (EST-0027). Every net left as routed keeps its extracted parasitics. The
# trim comes first, because the resizer stops on nets changed outside it once the estimate is
# made (EST-0104). The SPEF's entries for the chain nets that the trim changed no longer match
# them, and their warnings are held back: no path that this session repairs runs through them.
proc read_parasitics {} {
  estimate_parasitics -placement
  foreach id {1648 1650 1651} {
    suppress_message STA $id
  }
  foreach corner $::corner_names {
    read_spef -corner $corner $::build_dir/${::eco_input}_$corner.spef
  }
  foreach id {1648 1650 1651} {
    unsuppress_message STA $id
  }
}
read_parasitics

# Keep the output ports out of the repairs
# The pin window is judged one corner a session, because clk_out's latency mixes the corners
# loaded here, so the repairs in this session drop every path to the output ports.
set_false_path -to [get_ports out_*]

# Keep the output nets, offset chains and registers as the trim left them
# The registers stay free during repair, since hold repair fails (RSZ-3009) on a net whose
# violating load is held. Any register that repair resizes gets its own size back afterwards.
set output_nets [output_data_nets]
set_dont_touch $output_nets
set output_cells {}
foreach inst [$block getInsts] {
  if {[string match output_offset_* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend output_cells $inst
  }
}
set output_registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} continue
  if {![string match out_* [[[$inst findITerm pad] getNet] getName]]} continue
  set register [register_through [[$inst findITerm c2p] getNet] backward]
  if {$register eq ""} {
    error "no register found behind the pad [$inst getName]"
  }
  lappend output_registers $register
}
set register_masters {}
foreach inst $output_registers {
  lappend register_masters [$inst getMaster]
}
puts "eco: [llength $output_nets] output nets, [llength $output_cells] offset cells\
  and [llength $output_registers] registers kept as they are"

# Report the worst slack and the limit misses of this session, keeping the misses by name
# The violation counts are taken after report_check_types, since the fanout count crashed
# (signal 11 in CheckFanouts) when it came first.
proc report_session {moment name} {
  set hold [tcl::mathfunc::min {*}[lmap corner $::corner_names {
    sta::worst_slack -corner $corner -min
  }]]
  set setup [sta::worst_slack -corner slow -max]
  puts [format "eco: %s, worst setup %.3f ns at slow, worst hold %.3f ns over %s, %s" \
    $moment $setup $hold $::corner_names "output ports left out"]
  set report $::build_dir/reports/${::eco_output}_${name}_limits.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set fanouts [sta::max_fanout_violation_count]
  puts "eco: $moment, $slews slew, $caps capacitance and $fanouts fanout misses,\
    output pads' board pins included"
}
report_session "before repair" before

# Slew and capacitance misses of a limits report, with the pins of each miss's net
# Pad pins, held nets and clock nets are left out.
proc limit_misses {report} {
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set section ""
  set misses [dict create]
  foreach line $lines {
    regexp {^max (slew|capacitance|fanout)$} $line -> section
    if {![string match *VIOLATED* $line] || $section eq "fanout"} continue
    if {![regexp {^(\S+)\s} $line -> name]} {
      error "unparsed line in $report: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no pin $name from $report"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} continue
    set net [$iterm getNet]
    if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    dict set misses $name [net_pin_names $net]
  }
  return $misses
}
set extracted_misses [limit_misses $build_dir/reports/${eco_output}_before_limits.txt]

# Set the margins of this round
# The first round, on the routed and balanced design, leaves slew and capacitance room for the
# antenna diodes that its own antenna repair may add. Its hold margin is the second round's: the
# second round mends what the first round's routing moves, so a larger first margin only adds
# delay cells.
# With 0.15 ns there, run release1.0's single round added 758 delay cells (12,378 um2) and left
# internal hold at +0.102 ns at fast. The second round mends only what the first left, and routes
# far fewer nets.
if {$eco_output eq "eco_first"} {
  set limit_margin 20
  set hold_margin 0.08
} else {
  set limit_margin 0
  set hold_margin 0.08
}
puts "eco: slew and capacitance margin $limit_margin%, hold margin $hold_margin ns"

# Repair slew and capacitance in the first round, with the diodes held off
# The second round mends what the first round's routing moved, and leaves repair_design out: in
# the second round of run rel11, before the diodes were held off, its buffers took setup at slow
# from +0.112 to -0.882 ns in this session and left -0.109 ns once routed and extracted. The
# buffering below takes the drivers and loads that are still over their limits.
# The resizer stops on nets changed outside it since the last estimate (EST-0104), so the
# parasitics are read again after the diodes come off and after they go back. The SPEF's entries
# for nets that the repair changed then no longer match them, and the second round extracts
# those nets afresh.
if {$eco_output eq "eco_first"} {
  set lifted [lift_diodes]
  read_parasitics
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin -max_utilization 70
  set restored [restore_diodes $lifted]
  read_parasitics
  puts "eco: $restored diodes held off the slew repair and put back beside their pins"
} else {
  puts "eco: second round, repair_design left out"
}
report_session "slew repaired" slew_repaired

# Buffer what the resizer's estimate misses
# The resizer judges the nets that it changes by estimated wires, which on some long nets beside
# the lattices hold a third of the extracted capacitance. So a miss stays when the resizer only
# resized a cell on its net, and a few new nets stay over their limits. Both are taken: the
# misses left in this session, and the extracted misses whose nets still join the same pins. A
# driver over its limit gets a buffer beside it, and a load over its limit one beside the load.
set residual_misses [limit_misses $build_dir/reports/${eco_output}_slew_repaired_limits.txt]
dict for {name pins} $extracted_misses {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq "" || [dict exists $residual_misses $name]} continue
  if {[net_pin_names [[sta::sta_to_db_pin $pin] getNet]] eq $pins} {
    dict set residual_misses $name $pins
  }
}
set drivers [dict create]
set loads [dict create]
foreach name [dict keys $residual_misses] {
  set pin [sta::find_pin $name]
  set iterm [sta::sta_to_db_pin $pin]
  set net_name [[$iterm getNet] getName]
  if {[$iterm isOutputSignal]} {
    dict set drivers $net_name $pin
  } else {
    dict lappend loads $net_name $pin
  }
}
dict for {net_name pin} $drivers {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -location $location \
    -buffer_name eco_drive_buffer -net_name eco_drive_net
}
dict for {net_name pins} $loads {
  if {[dict exists $drivers $net_name]} continue
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] \
    [ord::dbu_to_microns [expr {$sum_y / $count}]]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
    -buffer_name eco_load_buffer -net_name eco_load_net
}
puts "eco: [dict size $drivers] drivers and [dict size $loads] load groups\
  over their limits buffered"
report_session "residual misses buffered" residual_buffered

# Repair hold at every corner
set repair_utilization 70
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
report_session "hold repaired" hold_repaired

# Repair setup where the repairs above took it below zero
if {[sta::worst_slack -corner slow -max] < 0} {
  repair_timing -setup -setup_margin 0.05 -max_utilization $repair_utilization
  report_session "setup repaired" setup_repaired
}

# Give resized output registers their own size back
set restored 0
foreach inst $output_registers master $register_masters {
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
    incr restored
  }
}
puts "eco: $restored output registers given their size back"

# Legalize only the new and resized cells
# A fixed offset cell that the trim resized grows in place and can overlap its neighbour, so it
# is free to move for this legalization and fixed again after it. Other fixed cells, the output
# clock buffers among them, stay where they are, since moving them moves the output registers'
# clock arrivals away from the balance.
set held {}
set resized_fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  set same [expr {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]}]
  if {[$inst getPlacementStatus] eq "FIRM" && !$same && [string match output_offset_* $name]} {
    $inst setPlacementStatus PLACED
    lappend resized_fixed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" && $same} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
legalize_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $resized_fixed {
  $inst setPlacementStatus FIRM
}
puts "eco: [llength $resized_fixed] resized offset cells legalized"
check_placement -verbose

# Give diodes to the gates that the repairs put behind an SRAM
lassign [add_sram_diodes] input_diodes load_diodes
puts "eco: $input_diodes diodes added at SRAM inputs, $load_diodes beside gates that SRAMs drive"

# Give diodes to the gates near their antenna limits
# Clock nets are left out: a diode makes this round route its net again, and a clock net routed
# again moves the output registers' clock arrivals away from the balance.
set data_pins {}
foreach pin $margin_pins {
  set inst [$block findInst [lindex $pin 0]]
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm [lindex $pin 1]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} continue
  }
  lappend data_pins $pin
}
puts "eco: [add_gate_diodes $data_pins] diodes beside the [llength $margin_pins] gate pins near their antenna limits,\
  [expr {[llength $margin_pins] - [llength $data_pins]}] clock pins left out"

# Legalize the diodes alone, around the cells placed above
# The diodes come after the repairs' cells, so that they take none of the free sites that a wide
# offset buffer of the output trim needs beside the output chains.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
legalize_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
lassign [design_state] cells_after connections_after
set changed_cells [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set changed_cells $name 1
  }
}
proc route_again {name} {
  if {[lsearch -exact $::touched_nets $name] < 0} {
    lappend ::touched_nets $name
  }
  set wire [[$::block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched_nets {}
dict for {name pins} $connections_after {
  set changed [expr {![dict exists $connections_before $name]
    || [dict get $connections_before $name] ne $pins}]
  foreach pin $pins {
    if {$changed} break
    set changed [dict exists $changed_cells [lindex [split $pin /] 0]]
  }
  if {$changed} {
    route_again $name
  }
}
puts "eco: [dict size $changed_cells] cells added, resized or moved,\
  [llength $touched_nets] nets to route again"

# Route again each net whose extracted wires leave some of its pins apart
# The router can write a net's wire in pieces that the extractor does not join, though the layout
# joins them, and sign-off's parasitics check fails on such a net (net12060 of run rel11).
# flow/spef_opens.py lists them from this round's input SPEF.
set opens_file $build_dir/reports/${eco_input}_spef_opens.txt
if {![file exists $opens_file]} {
  error "no list $opens_file, which flow/spef_opens.py writes after extraction"
}
set opens_channel [open $opens_file]
set open_names [split [string trim [read $opens_channel]] "\n"]
close $opens_channel
set rerouted 0
foreach name $open_names {
  set name [string map {\\ ""} $name]
  if {$name eq ""} continue
  if {[$block findNet $name] eq "NULL"} {
    error "no net $name from $opens_file"
  }
  route_again $name
  incr rerouted
}
puts "eco: $rerouted nets whose extracted wires leave pins apart to route again"

# Route the changed nets, or keep the routes when no net changed
global_route -end_incremental
global_connect
set drc_report $build_dir/reports/${eco_output}_drc.rpt
set route_arguments [list -output_drc $drc_report -verbose 1]
if {[llength $touched_nets] > 0} {
  detailed_route {*}$route_arguments
} else {
  file copy -force $build_dir/reports/${eco_input}_drc.rpt $drc_report
  puts "eco: no net changed, routes kept"
}

# Repair antennas as the route stage does, while the rows are still free
set antenna_report $build_dir/reports/${eco_output}_antennas.txt
set antenna_nets [check_antennas -report_file $antenna_report]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
  puts "eco: antenna round $round on $antenna_nets nets"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  check_placement -verbose
  detailed_route {*}$route_arguments
  set antenna_nets [check_antennas -report_file $antenna_report]
}

# Fill the rows again
filler_placement [filler_masters]
global_connect
check_placement -verbose

# Count the router's violations
set violations [router_violations $drc_report]
puts "eco: $violations router violations, $antenna_nets antenna nets"

# Stop on any buffer that the repairs left driving diodes alone
stop_on_diode_only_buffers eco "after the repairs"

# Save the repaired design
# The report sessions extract it again and stop on router violations.
write_db $build_dir/$eco_output.odb
if {$antenna_nets > 0} {
  error "the ECO left $antenna_nets antenna nets, see $antenna_report"
}
