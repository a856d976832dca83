# Clock tree synthesis
source [file join [file dirname [info script]] open.tcl]
read_db $build_dir/place.odb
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

# Take off the pins that the tree builder must not see
# The tree builder puts macro clock pins on a tree of their own, clocked well ahead of the flops.
# Every SRAM clock pin and clk_out are taken off their clock nets and hung on the register trees
# afterwards, so that every clk_pix register and port shares one balanced tree, and the SRAMs on
# clk_core are balanced among themselves at the flops' insertion delay.
set trunks [dict create]
set held [dict create]
set clock_out_pad [$block findInst u_pad_clk_out]
foreach {clock pad} {clk_core u_pad_clk_core clk_pix u_pad_clk_pix} {
  set net [[[$block findInst $pad] findITerm p2c] getNet]
  dict set trunks $clock $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || $inst eq $clock_out_pad} {
      dict lappend held [list $clock [$inst getName]] $iterm
      $iterm disconnect
    }
  }
}
puts "cts: held the clock pins of [dict size $held] instances off their trees"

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
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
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
    set driver ""
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
    if {[term_distance $driver $pin] > $reach} break
    set tap [[[$driver getInst] findITerm A] getNet]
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

# Hang the SRAMs beside their nearest leaf and clk_out within reach of the trunk
set clock_out_reach 600
dict for {key pins} $held {
  lassign $key clock name
  hang_on_tree $pins [dict get $trunks $clock] [expr {$name eq [$clock_out_pad getName] ? $clock_out_reach : 0}]
}

# Legalize the tree
detailed_placement
check_placement -verbose
puts "cts: tree built and legalized"

# Read the constraints again with the tree built, so that port budgets follow it
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack slow max
report_corner_slack fast min

# Keep repair off the output bus
source $flow_dir/clock_reports.tcl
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

# Save the design with its tree
write_db $build_dir/cts.odb

# Report the result
report_clock_results cts
