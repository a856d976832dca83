# Output interface trial

# Structures tried: clk_out tap, data and clk_out pad types, offset cells from register to pad
set structures [dict create \
  none       [list trunk sg13g2_IOPadOut16mA sg13g2_IOPadOut16mA {}] \
  delay3     [list trunk sg13g2_IOPadOut16mA sg13g2_IOPadOut16mA [lrepeat 3 sg13g2_dlygate4sd3_1]] \
  delay4     [list trunk sg13g2_IOPadOut16mA sg13g2_IOPadOut16mA [lrepeat 4 sg13g2_dlygate4sd3_1]] \
  leaf       [list leaf sg13g2_IOPadOut16mA sg13g2_IOPadOut16mA [lrepeat 16 sg13g2_buf_16]] \
  buffers    [list trunk sg13g2_IOPadOut30mA sg13g2_IOPadOut16mA [lrepeat 22 sg13g2_buf_16]] \
  buffers23  [list trunk sg13g2_IOPadOut30mA sg13g2_IOPadOut16mA [lrepeat 23 sg13g2_buf_16]] \
  asymmetric [list trunk sg13g2_IOPadOut30mA sg13g2_IOPadOut16mA [concat [lrepeat 16 sg13g2_buf_16] sg13g2_buf_4 sg13g2_nand4_1]]]

# Run settings
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set source_db [expr {[info exists ::env(TRIAL_DB)] ? $::env(TRIAL_DB) : "$root_dir/build/flow/place.odb"}]
set corner $::env(TRIAL_CORNER)
set structure $::env(TRIAL_STRUCTURE)
lassign [dict get $structures $structure] tap data_pad clock_pad offset_cells
set parasitics [expr {[info exists ::env(TRIAL_PARASITICS)] ? $::env(TRIAL_PARASITICS) : "extracted"}]
set out_dir $root_dir/build/constraints/output_trial
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(TRIAL_THREADS)] ? $::env(TRIAL_THREADS) : 4}]
puts "trial: $structure at $corner from $source_db, tap $tap, data $data_pad, clock $clock_pad, [llength $offset_cells] offset cells, $parasitics parasitics"

# Clock structure
set clock_buffer sg13g2_buf_16
set leaf_size 4
set repeater_pitch 400.0

# Timing views of the one corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C 1.12}
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C 1.0}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.88}
}
lassign [dict get $views $corner] cell_corner pad_corner sram_corner capacitance_scale
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform_dir/lib/sg13g2_io_$pad_corner.lib
foreach master {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_dir/${master}_$sram_corner.lib
}

# Copy of the placed design
read_db $source_db
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Helpers for the edits
proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}

proc add_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  $inst setLocation [expr {int($x / $::site_width) * $::site_width}] [expr {int($y / $::row_height) * $::row_height}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Nets take a name apart from their driver's, or the parasitics' internal nodes read as pins
proc add_net {name} {
  return [odb::dbNet_create $::block net_$name]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Pad pin position, held clear of the core's ends, since the ring runs past them
proc pad_point {pad} {
  lassign [pin_center [$pad findITerm c2p]] x y
  set margin [expr {40 * $::dbu}]
  set x [expr {min(max($x, [$::core xMin] + $margin), [$::core xMax] - $margin)}]
  set y [expr {min(max($y, [$::core yMin] + $margin), [$::core yMax] - $margin)}]
  return [list $x $y]
}

# Chain of clock buffers from one point to another, with a repeater every pitch
proc buffer_line {name input_net from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
  set count [expr {max(1, int(ceil($length / $::repeater_pitch)))}]
  set net $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / $count}]
    set inst [add_cell $::clock_buffer ${name}_$i [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    [$inst findITerm A] connect $net
    set net [add_net ${name}_$i]
    [$inst findITerm X] connect $net
  }
  return $net
}

# Find the output pads and their registers
set data_pads {}
set clock_out_pad ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} continue
  set port_net [[$inst findITerm pad] getNet]
  if {[$port_net getName] eq "clk_out"} {
    set clock_out_pad $inst
  } elseif {[string match out_* [$port_net getName]]} {
    lappend data_pads $inst
  }
}
puts "trial: [llength $data_pads] data pads and the clk_out pad [$clock_out_pad getName]"

set registers {}
foreach pad $data_pads {
  set driver [driver_of [[$pad findITerm c2p] getNet]]
  while {![string match *df* [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  dict set registers [$pad getName] [$driver getInst]
}

# Keep only the pad ring and the output registers
set kept [dict values $registers]
set removed 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type] || [string match COVER* $type] || [string match ENDCAP* $type]} continue
  if {[lsearch -exact $kept $inst] >= 0} continue
  odb::dbInst_destroy $inst
  incr removed
}
puts "trial: removed $removed cells that the output interface does not use"

# Choose the pad types
foreach pad $data_pads {
  $pad swapMaster [master $data_pad]
}
$clock_out_pad swapMaster [master $clock_pad]

# Place each register beside its pad
set core_bottom [$core yMin]
set core_right [$core xMax]
set south {}
set east {}
foreach pad $data_pads {
  lassign [pad_point $pad] x y
  set register [dict get $registers [$pad getName]]
  if {[lindex [pin_center [$pad findITerm c2p]] 0] < $core_right} {
    $register setLocation [expr {int($x / $site_width) * $site_width}] [expr {$core_bottom + 2 * $row_height}]
    lappend south [list $x $register $pad]
  } else {
    $register setLocation [expr {$core_right - 40 * $site_width}] [expr {int($y / $row_height) * $row_height}]
    lappend east [list $y $register $pad]
  }
  $register setPlacementStatus PLACED
}
puts "trial: [llength $south] registers along the south edge and [llength $east] along the east edge"

# Insert the offset between each register and its pad
set tie_count 0
foreach pad $data_pads {
  set register [dict get $registers [$pad getName]]
  set pad_pin [$pad findITerm c2p]
  set net [[$register findITerm Q] getNet]
  $pad_pin disconnect
  lassign [pad_point $pad] x y
  set on_south [expr {[lindex [pin_center $pad_pin] 0] < $core_right}]
  set step 0
  foreach cell $offset_cells {
    incr step
    set name trial_offset_[$pad getName]_$step
    # Stack the chain four rows deep beside the register, towards the core
    set column [expr {($step - 1) / 4}]
    set row [expr {($step - 1) % 4}]
    if {$on_south} {
      set inst [add_cell $cell $name [expr {$x - 20 * $site_width + 25 * $column * $site_width}] [expr {$core_bottom + (8 + $row) * $row_height}]]
    } else {
      set inst [add_cell $cell $name [expr {$core_right - (80 + 25 * $column) * $site_width}] [expr {$y + ($row - 2) * $row_height}]]
    }
    [$inst findITerm A] connect $net

    # Tie the other inputs of a gate to their non-controlling value
    if {[regexp {^sg13g2_n(and|or)(\d)} $cell -> kind inputs] && $inputs > 1} {
      set tie [add_cell [expr {$kind eq "and" ? "sg13g2_tiehi" : "sg13g2_tielo"}] trial_tie_[incr tie_count] {*}[$inst getLocation]]
      set tie_net [add_net trial_tie_$tie_count]
      [$tie findITerm [expr {$kind eq "and" ? "L_HI" : "L_LO"}]] connect $tie_net
      foreach pin [lrange {A B C D} 1 [expr {$inputs - 1}]] {
        [$inst findITerm $pin] connect $tie_net
      }
    }
    set net [add_net $name]
    [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] connect $net
  }
  $pad_pin connect $net
}

# Take the pixel clock net apart
set clock_pad_pin [[$block findInst u_pad_clk_pix] findITerm p2c]
set pixel_clock_net [$clock_pad_pin getNet]
foreach iterm [$pixel_clock_net getITerms] {
  if {$iterm ne $clock_pad_pin} {
    $iterm disconnect
  }
}

# Balanced tree along one edge by halving its registers
proc edge_tree {name input_net members axis fixed} {
  set members [lsort -real -index 0 $members]
  set first [lindex $members 0 0]
  set last [lindex $members end 0]
  set middle [expr {($first + $last) / 2}]
  set point [expr {$axis eq "x" ? [list $middle $fixed] : [list $fixed $middle]}]
  set inst [add_cell $::clock_buffer $name {*}$point]
  [$inst findITerm A] connect $input_net
  set net [add_net $name]
  [$inst findITerm X] connect $net
  if {[llength $members] <= $::leaf_size} {
    foreach member $members {
      [[lindex $member 1] findITerm CLK] connect $net
    }
    dict set ::leaves $name [list $input_net $point]
    return
  }
  set half [expr {[llength $members] / 2}]
  edge_tree ${name}_0 $net [lrange $members 0 [expr {$half - 1}]] $axis $fixed
  edge_tree ${name}_1 $net [lrange $members $half end] $axis $fixed
}

# Edge roots at the middle of each edge's registers
set leaves {}
set south_y [expr {$core_bottom + 6 * $row_height}]
set east_x [expr {$core_right - 60 * $site_width}]
set south_first [lindex [lsort -real -index 0 $south] 0 0]
set south_last [lindex [lsort -real -index 0 $south] end 0]
set east_first [lindex [lsort -real -index 0 $east] 0 0]
set east_last [lindex [lsort -real -index 0 $east] end 0]
set south_root [list [expr {($south_first + $south_last) / 2}] $south_y]
set east_root [list $east_x [expr {($east_first + $east_last) / 2}]]

# Place the tap where both feeds have the same length
set tap_y [expr {$core_bottom + 40 * $dbu}]
set tap_x [expr {([lindex $east_root 0] + [lindex $east_root 1] - $tap_y + [lindex $south_root 0] - abs($tap_y - $south_y)) / 2}]
set tap_point [list [expr {min($tap_x, [lindex $east_root 0])}] $tap_y]

# Trunk from the clk_pix pad to the tap
lassign [pin_center $clock_pad_pin] pad_x pad_y
set corner_point [list [lindex $tap_point 0] $pad_y]
set trunk_net [buffer_line trial_trunk_east $pixel_clock_net [list $pad_x $pad_y] $corner_point]
set trunk_net [buffer_line trial_trunk_south $trunk_net $corner_point $tap_point]

# Tap buffer
set tap_buffer [add_cell $clock_buffer trial_tap {*}$tap_point]
[$tap_buffer findITerm A] connect $trunk_net
set tap_net [add_net trial_tap]
[$tap_buffer findITerm X] connect $tap_net

# Feed each edge from the tap, with repeaters on the way to its middle
set south_net [buffer_line trial_south_feed $tap_net $tap_point $south_root]
set east_net [buffer_line trial_east_feed $tap_net $tap_point $east_root]
edge_tree trial_south $south_net $south x $south_y
edge_tree trial_east $east_net $east y $east_x
puts "trial: [dict size $leaves] leaf buffers"

# Connect the clk_out pad at the chosen tap
set clock_out_pin [$clock_out_pad findITerm c2p]
$clock_out_pin disconnect
lassign [pin_center $clock_out_pin] clock_x clock_y
if {$tap eq "trunk"} {
  # Drive clk_out beside the tap buffer, from the same trunk net
  set clock_driver [add_cell $clock_buffer trial_clock_out $clock_x [expr {$core_bottom + $row_height}]]
  [$clock_driver findITerm A] connect $trunk_net
} else {
  # Drive clk_out as a sibling of the leaf nearest to its pad
  set nearest ""
  set distance ""
  dict for {name leaf} $leaves {
    lassign $leaf input point
    set here [expr {abs([lindex $point 0] - $clock_x) + abs([lindex $point 1] - $clock_y)}]
    if {$distance eq "" || $here < $distance} {
      set nearest $input
      set distance $here
    }
  }
  set clock_driver [add_cell $clock_buffer trial_clock_out $clock_x [expr {$core_bottom + $row_height}]]
  [$clock_driver findITerm A] connect $nearest
}
set clock_out_net [add_net trial_clock_out]
[$clock_driver findITerm X] connect $clock_out_net
$clock_out_pin connect $clock_out_net

# Legalize the new cells
detailed_placement
check_placement -verbose

# Constraints as sign-off reads them
set ::clock_tree_built 1
read_sdc $root_dir/flow/constraints/tailorbird_func.sdc

# Route with the clock on upper metal
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -allow_congestion

if {$parasitics eq "extracted"} {
  # Route in detail and extract as sign-off does, with the corner's capacitance scale
  detailed_route -droute_end_iter 8 -verbose 0
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set spef $out_dir/${structure}_$corner.spef
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  set file [open $spef w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $capacitance_scale PF"] $text]
  close $file
  read_spef $spef
} else {
  # Estimate the wires from the global routes, with the corner's capacitance
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set rc [dict get {Metal2 {2.53519E-03 1.69121E-04} Metal3 {1.54329E-03 1.82832E-04} Metal4 {6.31424E-04 1.66454E-04} Metal5 {6.84051E-04 8.57431E-05}} $layer]
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [expr {[lindex $rc 1] * $capacitance_scale}]
  }
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]

# Receiver window at the pins: earliest change by hold, latest by setup, after clk_out
set earliest_change [expr {1.0 + 0.05}]
set latest_change [expr {13.468 - 8.75 - 0.405}]

# Data change after clk_out at the pins
set report [open $out_dir/${structure}_$corner.txt w]
puts $report "structure $structure corner $corner tap $tap offset {$offset_cells} data $data_pad clock $clock_pad parasitics $parasitics"
set worst ""
set clock_arrivals {}
foreach pad $data_pads {
  set port [get_ports [[[$pad findITerm pad] getNet] getName]]
  if {$corner eq "fast"} {
    set path [find_timing_paths -to $port -path_delay min]
    set slack [get_property $path slack]
    set after [expr {$earliest_change + $slack}]
  } else {
    set path [find_timing_paths -to $port -path_delay max]
    set slack [get_property $path slack]
    set after [expr {$latest_change - $slack}]
  }
  set clock_pin [get_pins "[[dict get $registers [$pad getName]] getName]/CLK"]
  set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise [expr {$corner eq "fast" ? "min" : "max"}]]
  set clock_arrival [expr {[$clock_path arrival] * 1e9}]
  lappend clock_arrivals $clock_arrival
  puts $report [format "%-14s slack %7.3f  change after clk_out %6.3f  register clock %6.3f" [get_full_name $port] $slack $after $clock_arrival]
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list [get_full_name $port] $slack $after]
  }
}
puts $report [format "worst %s slack %.3f change after clk_out %.3f" {*}$worst]
set spread [expr {[tcl::mathfunc::max {*}$clock_arrivals] - [tcl::mathfunc::min {*}$clock_arrivals]}]
puts $report [format "register clock spread %.3f" $spread]
close $report
puts [format "trial: %s %s worst %s slack %.3f ns, data changes %.3f ns after clk_out, register clock spread %.3f ns" $structure $corner {*}$worst $spread]

# The other check at this corner
set other [expr {$corner eq "fast" ? "max" : "min"}]
set other_worst ""
foreach port [get_ports out_*] {
  set slack [get_property [find_timing_paths -to $port -path_delay $other] slack]
  if {$other_worst eq "" || $slack < $other_worst} {
    set other_worst $slack
  }
}
puts [format "trial: %s %s worst %s slack of the outputs %.3f ns" $structure $corner [expr {$other eq "min" ? "hold" : "setup"}] $other_worst]
set verdict [expr {min([lindex $worst 1], $other_worst) >= 0 ? "meets" : "misses"}]
puts "trial: $structure $corner $verdict the receiver window"

# Keep the trial's database and worst path
write_db $out_dir/${structure}_$corner.odb
set check [expr {$corner eq "fast" ? "min" : "max"}]
report_checks -path_delay $check -to [get_ports [lindex $worst 0]] -format full_clock_expanded -fields {slew cap} -digits 3 \
  > $out_dir/${structure}_${corner}_path.txt
