# Global placement
source [file join [file dirname [info script]] open.tcl]
read_db $build_dir/pdn.odb
set block [ord::get_db_block]

# Read the functional constraints and the kit's parasitic estimates
# Placement is timed with scan_en held at 0, because the scan enable is buffered only by the
# repair after placement and its unbuffered fanout would otherwise draw the timing weights.
set sdc_file flow/constraints/tailorbird_func.sdc
read_constraints
source $platform_dir/setRC.tcl
check_constraints

# Set the routing layers and their global-route derating
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# Hold the nets between synchronizer stages out of the placer's repair
# Timing-driven placement put buffer place7395 between the stages of u_pixel_tx.u_mbist_sync at
# commit 7064133, where the two stages had been placed far apart.
set first_stages {}
foreach inst [$block getInsts] {
  if {[regexp {_(sync|reset)\.stage1} [$inst getName]]} {
    lappend first_stages $inst
    [[$inst findITerm Q] getNet] setDoNotTouch 1
  }
}

# Place the cells, timing-driven, with a site of room on each side for legalization
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Move each second stage beside its first stage
# The long wire then follows the second stage, whose output has settled, and the first stage keeps
# its whole period to resolve. Legalization after the clock trees finds the nearest free sites.
set moved 0
foreach inst $first_stages {
  set net [[$inst findITerm Q] getNet]
  $net setDoNotTouch 0
  lassign [$inst getLocation] x y
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {\.stage2} [$load getName]]} continue
    $load setLocation $x $y
    incr moved
  }
}
puts "place: $moved synchronizer second stages moved beside their first stages"
estimate_parasitics -placement

# Report setup at the slow corner and hold at the fast one, clocks still ideal
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build_dir/reports/place_setup_slow.txt
report_corner_slack slow max
report_corner_slack fast min
report_design_area

# Connect the supply pins of the cells added here
global_connect

# Save the placed design
write_db $build_dir/place.odb
