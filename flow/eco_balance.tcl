# Output clock balance on the routed design
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/route_procs.tcl
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
read_db $build_dir/$eco_input.odb
set block [ord::get_db_block]
set db [ord::get_db]
puts "balance: $eco_input.odb balanced into $eco_output.odb"

# Read the sizes that flow/balance_choice.py chose from the report sessions' trials
set choice_file $build_dir/reports/${eco_output}_choice.txt
if {![file exists $choice_file]} {
  error "no choice $choice_file, which flow/balance_choice.py writes"
}
set file [open $choice_file]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
if {[lindex $lines 0] ne "buffer own master"} {
  error "unparsed header in $choice_file: [lindex $lines 0]"
}
set changes {}
foreach line [lrange $lines 1 end] {
  if {![regexp {^(output_clock_\S+) (sg13g2_buf_\d+) (sg13g2_buf_\d+)$} $line -> name own master]} {
    error "unparsed line in $choice_file: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no buffer $name from $choice_file"
  }
  if {[[$inst getMaster] getName] ne $own} {
    error "$name is [[$inst getMaster] getName] in $eco_input.odb, not $own as in $choice_file"
  }
  lappend changes $inst $master
}

# Keep the routes when nothing changes
set drc_report $build_dir/reports/${eco_output}_drc.rpt
if {[llength $changes] == 0} {
  file copy -force $build_dir/reports/${eco_input}_drc.rpt $drc_report
  write_db $build_dir/$eco_output.odb
  puts "balance: no buffer resized, routes kept"
  exit
}

# Set the routing layers and their derating as at global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Free the filler sites and record where every cell stands
remove_fillers
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# Resize the chosen buffers
foreach {inst master} $changes {
  $inst swapMaster [$db findMaster $master]
  puts "balance: [$inst getName] resized to $master"
}

# Legalize only the resized buffers
set held {}
set resized [lmap {inst master} $changes {set inst}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
legalize_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net of a resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]}]
  if {!$moved && [lsearch -exact $resized $inst] < 0} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "balance: [llength $resized] buffers resized, [dict size $touched] nets to route again"

# Route the changed nets
global_route -end_incremental
global_connect
set route_arguments [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_arguments

# Repair antennas as the ECO does, while the rows are still free
# What is left goes on to the ECO rounds, which repair antennas again after their own routing.
set antenna_report $build_dir/reports/${eco_output}_antennas.txt
set antenna_nets [check_antennas -report_file $antenna_report]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
  puts "balance: antenna round $round on $antenna_nets nets"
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

# Save the balanced design, then stop on what the router left
set violations [router_violations $drc_report]
puts "balance: $violations router violations, $antenna_nets antenna nets"
write_db $build_dir/$eco_output.odb
if {$violations > 0} {
  error "the balance left $violations router violations, see $drc_report"
}
