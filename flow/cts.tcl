# Clock tree synthesis
source [file join [file dirname [info script]] open.tcl]
read_db $build_dir/output.odb
set block [ord::get_db_block]

# Read the constraints and the kit's parasitic estimates
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Keep clock wires on Metal4 and above, and estimate them there
set clock_min_layer Metal4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_min_layer

# Buffer high-fanout nets and fix slew and capacitance before legalizing
estimate_parasitics -placement
set repair_utilization 70
repair_design -max_utilization $repair_utilization

# Legalize the placement
detailed_placement
check_placement -verbose
puts "cts: placement legalized"

# Find the output registers behind the data pads, through a scan-out mux and the offset chains
source $flow_dir/clock_reports.tcl
set output_registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} continue
  if {![string match out_* [[[$inst findITerm pad] getNet] getName]]} continue
  set register [register_through [[$inst findITerm c2p] getNet] backward]
  if {$register eq ""} {
    error "no register found behind the pad [$inst getName]"
  }
  lappend output_registers [list $register $inst]
}
puts "cts: [llength $output_registers] output registers found behind their pads"

# Take off the pins that the tree builder must not see
# The tree builder puts macro clock pins on a tree of their own, clocked well ahead of the flops.
# Every SRAM clock pin is taken off its clock net and hung on the register trees afterwards, so
# that every clk_pix register and port shares one balanced tree, and the SRAMs on clk_core are
# balanced among themselves at the flops' insertion delay. The output registers and clk_out are
# taken off too and get a structure of their own below.
set trunks [dict create]
set held [dict create]
set clock_out_pad [$block findInst u_pad_clk_out]
set output_clock_pins {}
foreach {register pad} [concat {*}$output_registers] {
  lappend output_clock_pins [$register findITerm CLK]
}
foreach {clock pad} {clk_core u_pad_clk_core clk_pix u_pad_clk_pix} {
  set net [[[$block findInst $pad] findITerm p2c] getNet]
  dict set trunks $clock $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $clock_out_pad || [lsearch -exact $output_clock_pins $iterm] >= 0} {
      $iterm disconnect
    } elseif {[[$inst getMaster] isBlock]} {
      dict lappend held [list $clock [$inst getName]] $iterm
      $iterm disconnect
    }
  }
}
puts "cts: held the clock pins of [dict size $held] instances, [llength $output_clock_pins] output registers and clk_out off their trees"

# Build the trees
# The kit's Liberty limits every fanout to 8, clock nets included, so leaves hold at most 8 sinks.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 100
set clock_buffer_distance 150
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets

# Distance in microns between two terms' boxes, centre to centre
proc term_distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [ord::dbu_to_microns [expr {abs(([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2)
    + abs(([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2)}]]
}

# Driver of a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Whether a tree buffer reaches its clock pad through buffers alone, with no clock gate
proc on_trunk {inst trunk} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {$net eq $trunk} {
      return 1
    }
    set inst [net_driver $net]
    if {$inst eq "" || ![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

# Hang one instance's clock pins on a register tree by a buffer of their own
# The buffer's input joins the input of the nearest leaf buffer, or a net higher up the tree
# whose driver still stands within reach microns of the pin, so the pin sees the registers'
# insertion delay less the levels that it skips.
proc hang_on_tree {pins trunk reach} {
  set pin [lindex $pins 0]
  set leaf ""
  set nearest ""
  foreach inst [$::block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    set register_loads 0
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        incr register_loads
      }
    }
    if {$register_loads == 0 || ![on_trunk $inst $trunk]} continue
    set distance [term_distance [$inst findITerm X] $pin]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set leaf $inst
    }
  }
  if {$leaf eq ""} {
    error "no leaf found for [$pin getName]"
  }

  # Climb while the next driver up is within reach
  set tap [[$leaf findITerm A] getNet]
  while {1} {
    set driver [net_driver $tap]
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} break
    if {[term_distance [$driver findITerm X] $pin] > $reach} break
    set tap [[$driver findITerm A] getNet]
  }

  # Place the new buffer beside the pin
  set box [$pin getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [[$::block getCoreArea] xMin]), [[$::block getCoreArea] xMax] - 20000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [[$::block getCoreArea] yMin]), [[$::block getCoreArea] yMax] - 20000)}]
  set name clock_tap_[$trunk getName]_[regsub -all {[^A-Za-z0-9]+} [[$pin getInst] getName] _]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block net_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $net
  foreach each $pins {
    $each connect $net
  }
  [$buffer findITerm VDD] connect [$::block findNet VDD]
  [$buffer findITerm VSS] connect [$::block findNet VSS]
  puts "cts: [llength $pins] pins of [[$pin getInst] getName] hung on [$tap getName] by $name, nearest leaf [$leaf getName] at [format %.0f $nearest] um"
}

# Hang the SRAMs beside their nearest leaf
dict for {key pins} $held {
  lassign $key clock name
  hang_on_tree $pins [dict get $trunks $clock] 0
}

# Output clock structure
# A trunk of repeaters runs from the clk_pix pad to a tap near the south-east corner. clk_out is
# driven from the trunk beside the tap, and the tap feeds one balanced tree along each output edge,
# so that the edge trees' delay counts towards the data's lag behind clk_out. Leaf wires of the
# general tree reached about 0.9 mm to the edge registers, which spread them by more than the window.
set output_clock_buffer sg13g2_buf_16
set output_leaf_size 4
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set row [ord::microns_to_dbu $row_height]
set site [ord::microns_to_dbu $site_width]

# Add one clock buffer at a point, driven from a net, and return its output net
proc add_clock_buffer {name x y input} {
  set core [$::block getCoreArea]
  set master [[ord::get_db] findMaster $::output_clock_buffer]
  set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - $::row)}]
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation [expr {[$core xMin] + ($x - [$core xMin]) / $::site * $::site}] \
    [expr {[$core yMin] + ($y - [$core yMin]) / $::row * $::row}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block net_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  [$buffer findITerm VDD] connect [$::block findNet VDD]
  [$buffer findITerm VSS] connect [$::block findNet VSS]
  return $net
}

# Run a line of repeaters from one point to another and return the last net
proc repeater_line {name input from to pitch} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
  set count [expr {max(1, int(ceil($length / $pitch)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / $count}]
    set net [add_clock_buffer ${name}_$i [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
  }
  return $net
}

# Build a tree along one edge by halving its registers, each half driven from its middle
proc edge_tree {name input members axis fixed} {
  set members [lsort -real -index 0 $members]
  set middle [expr {([lindex $members 0 0] + [lindex $members end 0]) / 2}]
  set point [expr {$axis eq "x" ? [list $middle $fixed] : [list $fixed $middle]}]
  set net [add_clock_buffer $name {*}$point $input]
  if {[llength $members] <= $::output_leaf_size} {
    foreach member $members {
      [[lindex $member 1] findITerm CLK] connect $net
    }
    return 1
  }
  set half [expr {[llength $members] / 2}]

  # Split at the widest gap that keeps both halves at the same depth, so that no branch spans
  # a macro and every register sees the same number of buffers
  set count [llength $members]
  set most $::output_leaf_size
  while {$most < ($count + 1) / 2} {
    set most [expr {$most * 2}]
  }
  set least [expr {$most == $::output_leaf_size ? 1 : $most / 2 + 1}]
  set widest -1
  for {set i $least} {$i <= $most} {incr i} {
    if {$count - $i < $least || $count - $i > $most} continue
    set gap [expr {[lindex $members $i 0] - [lindex $members [expr {$i - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set half $i
    }
  }
  return [expr {[edge_tree ${name}_0 $net [lrange $members 0 [expr {$half - 1}]] $axis $fixed]
    + [edge_tree ${name}_1 $net [lrange $members $half end] $axis $fixed]}]
}

# Sort the registers by edge
set south {}
set east {}
foreach pair $output_registers {
  lassign $pair register pad
  set box [$register getBBox]
  if {[[[$pad findITerm c2p] getBBox] xMin] >= [$core xMax]} {
    lappend east [list [expr {([$box yMin] + [$box yMax]) / 2.0}] $register]
  } else {
    lappend south [list [expr {([$box xMin] + [$box xMax]) / 2.0}] $register]
  }
}

# Put each edge root at the middle of its registers, clear of the offset chains
# The east chains are two offset cells wide against the core edge, and the tree runs in the
# column between them and the macro halos.
set south_y [expr {[$core yMin] + 6 * $row}]
set east_x [expr {[$core xMax] - 76 * $site}]
set south_sorted [lsort -real -index 0 $south]
set east_sorted [lsort -real -index 0 $east]
set south_root [list [expr {([lindex $south_sorted 0 0] + [lindex $south_sorted end 0]) / 2}] $south_y]
set east_root [list $east_x [expr {([lindex $east_sorted 0 0] + [lindex $east_sorted end 0]) / 2}]]

# Place the tap where both feeds have the same length
set tap_y [expr {[$core yMin] + 40 * $dbu}]
set tap_x [expr {([lindex $east_root 0] + [lindex $east_root 1] - $tap_y + [lindex $south_root 0] - abs($tap_y - $south_y)) / 2}]
set tap_point [list [expr {min($tap_x, [lindex $east_root 0])}] $tap_y]

# Run the trunk from the clk_pix pad east, then south to the tap
# The trunk is common to clk_out and the registers, so its repeaters are spaced wide to keep the
# output registers near the mean arrival of the other clk_pix registers.
set trunk_pitch 1200.0
set pixel_clock_net [dict get $trunks clk_pix]
set box [[[$block findInst u_pad_clk_pix] findITerm p2c] getBBox]
set pad_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
set corner_point [list [lindex $tap_point 0] [lindex $pad_point 1]]
set trunk_net [repeater_line output_clock_trunk_east $pixel_clock_net $pad_point $corner_point $trunk_pitch]
set trunk_net [repeater_line output_clock_trunk_south $trunk_net $corner_point $tap_point $trunk_pitch]

# Drive clk_out from the trunk beside the tap, next to its pad
set clock_out_pin [$clock_out_pad findITerm c2p]
set box [$clock_out_pin getBBox]
set clock_out_net [add_clock_buffer output_clock_out [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin] $trunk_net]
$clock_out_pin connect $clock_out_net

# Feed each edge tree from the tap
set feed_pitch 800.0
set tap_net [add_clock_buffer output_clock_tap {*}$tap_point $trunk_net]
set south_net [repeater_line output_clock_south_feed $tap_net $tap_point $south_root $feed_pitch]
set east_net [repeater_line output_clock_east_feed $tap_net $tap_point $east_root $feed_pitch]
set leaves [expr {[edge_tree output_clock_south $south_net $south x $south_y] + [edge_tree output_clock_east $east_net $east y $east_x]}]
puts "cts: output clock from the clk_pix pad, tap at [format "%.0f %.0f" {*}[lmap value $tap_point {expr {$value / $dbu}}]] um, [llength $south] south and [llength $east] east registers on $leaves leaves"

# Legalize the tree
detailed_placement
check_placement -verbose
puts "cts: tree built and legalized"

# Read the constraints again with the tree built, so that port budgets follow it
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Put each clock gate's far tree buffers beside it
# The kit has one gate size, sg13g2_slgcp_1, and the tree builder puts a gated tree's first
# buffer amid the tree's sinks. The MBIST collar tree's first buffer stood 650 um from its gate,
# which then drove 141 fF with a 0.89 ns transition at slow. A tree buffer more than 50 um from
# its gate, where the wire would outweigh the buffer's own input of 16 fF, is moved beside the
# gate and drives that wire itself.
proc gated_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $master]} {
      lappend sinks {*}[gated_sinks [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_slgcp* $master]} {
      lappend sinks {*}[gated_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}
proc report_gates {moves moment} {
  foreach {gate far} $moves {
    set output [get_pins [$gate getName]/GCLK]
    lassign [arrival_summary [gated_sinks [[$gate findITerm GCLK] getNet]] max] count least most
    puts [format "cts: gate %s %s, output transition %.3f ns, %d sinks %.3f to %.3f ns at slow" \
      [$gate getName] $moment [get_property $output slew_max] $count $least $most]
    foreach load $far {
      set sinks [gated_sinks [[$load findITerm X] getNet]]
      lassign [arrival_summary $sinks max] count least most
      puts [format "cts: tree of %s %s, %d sinks %.3f to %.3f ns at slow" \
        [$load getName] $moment $count $least $most]
    }
  }
}
set gate_reach [ord::microns_to_dbu 50]
set gate_moves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] gate_x gate_y
  set far {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || ![string match sg13g2_buf* [[$load getMaster] getName]]} continue
    lassign [$load getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_reach} {
      lappend far $load
    }
  }
  if {[llength $far] > 0} {
    lappend gate_moves $inst $far
  }
}
sta::worst_slack -corner slow -max
report_gates $gate_moves "before the move"
foreach {gate far} $gate_moves {
  lassign [$gate getLocation] gate_x gate_y
  foreach load $far {
    lassign [$load getLocation] x y
    puts [format "cts: %s moved %.0f um to its gate %s" [$load getName] \
      [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]] [$gate getName]]
    $load setLocation $gate_x $gate_y
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
sta::worst_slack -corner slow -max
report_gates $gate_moves "after the move"

# Give far registers of a clock leaf a buffer of their own
# The tree builder clusters sinks by number, and a few leaves reach registers 0.4 to 1.4 mm
# away, whose clock slew then exceeds the limit. Each group of far sinks gets a buffer beside it,
# fed from the leaf buffer's own input, so that it keeps the leaf's depth.
set sink_reach [ord::microns_to_dbu 150]
set split_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf* $master] || [string match output_clock_* [$inst getName]]} continue
  set leaf_net [[$inst findITerm X] getNet]
  set input_net [[$inst findITerm A] getNet]
  if {$leaf_net eq "NULL" || $input_net eq "NULL" || [$leaf_net getSigType] ne "CLOCK"} continue
  lassign [$inst getLocation] driver_x driver_y
  set far {}
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isInputSignal] || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $sink_reach} {
      lappend far [list $x $y $iterm]
    }
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $sink_reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_split_$split_buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block net_clock_split_$split_buffers]
    $net setSigType CLOCK
    # Feed it from the leaf net itself where the input net already has the fanout limit
    set input_loads [llength [lsearch -all -exact [lmap iterm [$input_net getITerms] {$iterm isInputSignal}] 1]]
    [$buffer findITerm A] connect [expr {$input_loads < $clock_cluster_size ? $input_net : $leaf_net}]
    [$buffer findITerm X] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    puts "cts: [llength $group] far sinks of [$leaf_net getName] on clock_split_$split_buffers"
    incr split_buffers
  }
}
puts "cts: $split_buffers buffers for far clock sinks"

# Time the clock tree again after an edit
# A query of one pin does not search again after an edit, so a full search runs first.
proc refresh_clock_timing {} {
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack -corner slow -max
}

# Earliest, latest and mean clock arrival of a group of registers at slow, earliest and latest
# at fast, and their largest clock slew
proc leaf_timing {iterms} {
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/CLK}]
  set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  lassign [arrival_summary $pins max] - least most mean
  lassign [arrival_summary $pins min] - fast_least fast_most
  return [list $least $most $mean $fast_least $fast_most $slew]
}

# Output leaves by net name, each with its driver, its registers' clock pins and their timing
proc output_leaves {} {
  set registers [dict create]
  foreach pair $::output_registers {
    set iterm [[lindex $pair 0] findITerm CLK]
    dict lappend registers [[$iterm getNet] getName] $iterm
  }
  set leaves [dict create]
  dict for {name iterms} $registers {
    set driver [net_driver [$::block findNet $name]]
    if {$driver eq ""} {
      error "clock net $name has no driver"
    }
    dict set leaves $name [list $driver $iterms {*}[leaf_timing $iterms]]
  }
  return $leaves
}

# Balance the output registers' leaves
# The edge trees differ in wire and load from leaf to leaf, and so do the two edges' feeds. A leaf
# that sees the clock more than a step before the latest one gets a buffer ahead of its
# registers, at most three rounds, so that the registers stay close to one offset per bit.
set output_register_pins {}
foreach pair $output_registers {
  lappend output_register_pins [get_pins [[lindex $pair 0] getName]/CLK]
}
set balance_step 0.06
set balance_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  refresh_clock_timing
  set leaves [output_leaves]
  set arrivals [dict map {name leaf} $leaves {lindex $leaf 4}]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  puts [format "cts: balance round %d, output leaves %.3f to %.3f ns at slow" $round $earliest $latest]
  set added 0
  dict for {name leaf} $leaves {
    lassign $leaf driver iterms - - arrival
    if {$latest - $arrival <= $balance_step} continue
    lassign [$driver getLocation] x y
    set net [add_clock_buffer output_clock_balance_$balance_buffers $x $y [$block findNet $name]]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    incr balance_buffers
    incr added
  }
  if {$added == 0} break
}
puts "cts: $balance_buffers balance buffers on the output leaves"

# Trim each output leaf by the size of its driver
# A buffer stage moves a leaf by 60 to 100 ps, so the rounds above can leave a leaf as far past
# the others as it was short of them. The last step is finer. Every leaf is timed at each size of
# its driver, all leaves at once, and a leaf with a balance buffer also without its last one,
# driven by the stage before. The leaves then take the sizes, and keep or lose that buffer, so
# that their registers' arrivals span the narrowest window at slow and at fast together. A size
# is offered only where the leaf's clock slew stays within 150 ps at slow, the limit that
# sign-off sets at typical.
set trim_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set trim_slew_limit 0.150

# Whether a leaf ends in a balance buffer
proc bypassable {name} {
  return [string match output_clock_balance_* [[net_driver [$::block findNet $name]] getName]]
}

# Hang a leaf's registers on its own net, or past its balance buffer, and return their driver
proc leaf_connect {name bypass} {
  set net [$::block findNet $name]
  if {$bypass} {
    set net [[[net_driver $net] findITerm A] getNet]
  }
  foreach iterm [dict get $::leaf_registers $name] {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  return [net_driver $net]
}

# Put every leaf back on its own net at full size
proc leaves_reset {} {
  set master [[ord::get_db] findMaster $::output_clock_buffer]
  foreach name $::leaf_names {
    if {[bypassable $name]} {
      [leaf_connect $name 1] swapMaster $master
    }
    [leaf_connect $name 0] swapMaster $master
  }
}

# Time every leaf at each size, with and without its last balance buffer
# The leaves keep the registers found here while the trials move them between nets.
refresh_clock_timing
set leaves [output_leaves]
set leaf_names [dict keys $leaves]
set leaf_registers [dict map {name leaf} $leaves {lindex $leaf 1}]
set trim_start {}
set trim_start_fast {}
dict for {name leaf} $leaves {
  lassign $leaf - - least most - fast_least fast_most
  lappend trim_start $least $most
  lappend trim_start_fast $fast_least $fast_most
}
set options {}
foreach bypass {0 1} {
  foreach master $trim_masters {
    set tried {}
    foreach name $leaf_names {
      if {$bypass && ![bypassable $name]} continue
      [leaf_connect $name $bypass] swapMaster [[ord::get_db] findMaster $master]
      lappend tried $name
    }
    if {[llength $tried] == 0} continue
    refresh_clock_timing
    foreach name $tried {
      lassign [leaf_timing [dict get $leaf_registers $name]] least most - fast_least fast_most slew
      puts [format "cts: trim trial %s %s%s, %.3f to %.3f ns at slow, %.3f to %.3f ns at fast,\
        slew %.3f ns" $name $master [expr {$bypass ? " past its balance buffer" : ""}] \
        $least $most $fast_least $fast_most $slew]
      if {$master eq $output_clock_buffer || $slew <= $trim_slew_limit} {
        set rank [expr {-10 * $bypass + [lsearch -exact $trim_masters $master]}]
        lappend options [list $least $most $name $bypass $master $rank $fast_least $fast_most]
      }
    }
  }
  leaves_reset
}

# Find the narrowest windows that hold one option of every leaf
# Every pair of earliest registers, one at slow and one at fast, sets the windows' starts in
# turn, and each leaf takes the option at or after both that ends first, counting the later of
# its two ends, preferring fewer buffers and larger drivers.
set slow_starts [lsort -real -unique [lmap option $options {lindex $option 0}]]
set fast_starts [lsort -real -unique [lmap option $options {lindex $option 6}]]
set best_width ""
foreach start $slow_starts {
  foreach fast_start $fast_starts {
    set picks [dict create]
    set costs [dict create]
    foreach option $options {
      lassign $option least most name bypass master rank fast_least fast_most
      if {$least < $start || $fast_least < $fast_start} continue
      set cost [expr {max($most - $start, $fast_most - $fast_start)}]
      if {[dict exists $picks $name]} {
        lassign [dict get $costs $name] picked_cost picked_rank
        if {$cost > $picked_cost || ($cost == $picked_cost && $rank >= $picked_rank)} continue
      }
      dict set picks $name $option
      dict set costs $name [list $cost $rank]
    }
    if {[dict size $picks] < [llength $leaf_names]} continue
    set width [tcl::mathfunc::max {*}[lmap cost [dict values $costs] {lindex $cost 0}]]
    if {$best_width eq "" || $width < $best_width} {
      set best_width $width
      set chosen $picks
    }
  }
}
if {$best_width eq ""} {
  error "no option found for every output leaf"
}
set trimmed 0
set bypassed 0
dict for {name choice} $chosen {
  lassign $choice least most - bypass master - fast_least fast_most
  if {$bypass} {
    set buffer [net_driver [$block findNet $name]]
    set driver [leaf_connect $name 1]
    puts "cts: output leaf $name loses balance buffer [$buffer getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy [$block findNet $name]
    incr bypassed
  } else {
    set driver [leaf_connect $name 0]
  }
  $driver swapMaster [[ord::get_db] findMaster $master]
  if {$master ne $output_clock_buffer} {
    incr trimmed
  }
  puts [format "cts: output leaf %s driven by %s %s, %.3f to %.3f ns at slow and %.3f to %.3f ns\
    at fast on the trial" $name $master [$driver getName] $least $most $fast_least $fast_most]
}
refresh_clock_timing
set trim_end {}
set trim_end_fast {}
foreach pin $output_register_pins {
  lappend trim_end [clock_arrival $pin max]
  lappend trim_end_fast [clock_arrival $pin min]
}
proc spread {arrivals} {
  return [expr {([tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]) * 1000}]
}
puts [format "cts: %d output leaf drivers resized and %d balance buffers removed for windows of\
  %.0f ps on the trial" $trimmed $bypassed [expr {$best_width * 1000}]]
puts [format "cts: output registers spread %.0f ps at slow and %.0f ps at fast before the trim,\
  %.0f ps and %.0f ps after" [spread $trim_start] [spread $trim_start_fast] [spread $trim_end] \
  [spread $trim_end_fast]]

# Delay the general clk_pix tree towards the output registers
# The output registers hang on a long trunk of their own, which clk_out shares, and sign-off holds
# every port register within 0.5 ns of the clock's mean arrival. Buffers ahead of the general
# tree's root move every other clk_pix sink, the input capture registers among them, towards the
# output registers. Nothing in clk_pix times against a sink of the other part except the output
# registers' own inputs, which gain hold and have several ns of setup to spare. Input hold is
# met by repair on the input paths.
set general_pins {}
foreach pin [clock_sink_pins clk_pix] {
  if {[lsearch -exact $output_register_pins $pin] < 0} {
    lappend general_pins $pin
  }
}
set root_loads {}
foreach iterm [$pixel_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match output_clock_* [$inst getName]]} {
    lappend root_loads $iterm
  }
}
set root_delay_master [[ord::get_db] findMaster sg13g2_buf_4]
set root_point [[lindex $root_loads 0] getInst]
lassign [$root_point getLocation] root_x root_y
set target_lag 0.1
set root_buffers 0
while {1} {
  refresh_clock_timing
  set output_mean [lindex [arrival_summary $output_register_pins max] 3]
  set general_mean [lindex [arrival_summary $general_pins max] 3]
  set lag [expr {$output_mean - $general_mean}]
  puts [format "cts: output registers %.3f ns, other clk_pix sinks %.3f ns at slow, lag %.3f ns, %d root delay buffers" \
    $output_mean $general_mean $lag $root_buffers]
  if {$lag <= $target_lag || $root_buffers >= 10} break
  set buffer [odb::dbInst_create $block $root_delay_master clock_root_delay_$root_buffers]
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block net_clock_root_delay_$root_buffers]
  $net setSigType CLOCK
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $pixel_clock_net
  [$buffer findITerm X] connect $net
  set root_loads [list [$buffer findITerm A]]
  incr root_buffers
}
if {$lag > $target_lag + 0.1} {
  error [format "the general clk_pix tree still lags the output registers by %.3f ns" $lag]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack slow max
report_corner_slack fast min

# Keep repair off the output bus
set output_nets [output_data_nets]
set_dont_touch $output_nets
puts "cts: [llength $output_nets] output nets kept from repair"

# Repair setup, then hold, over every corner
set setup_margin 0.0
set hold_margin 0.05
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization

# Legalize the repair
unset_dont_touch $output_nets
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: timing repaired"

# Report output registers that repair resized
set resized 0
foreach pair $output_registers {
  set register [lindex $pair 0]
  if {[[$register getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    puts "cts: output register [$register getName] resized to [[$register getMaster] getName]"
    incr resized
  }
}
puts "cts: $resized output registers resized by repair"

# Report scan-out muxes that repair resized
foreach inst [$block getInsts] {
  if {[string match scan_out_mux_* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_mux2_2"} {
    puts "cts: scan-out mux [$inst getName] resized to [[$inst getMaster] getName]"
  }
}

# Connect the supply pins of the cells added here
global_connect

# Save the design with its tree
write_db $build_dir/cts.odb

# Report the result
report_clock_results cts
