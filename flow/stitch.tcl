# Scan chain stitching
source [file join [file dirname [info script]] open.tcl]
set stitch_input [expr {[info exists ::env(STITCH_INPUT)] ? $::env(STITCH_INPUT) : "place.odb"}]
read_db $build_dir/$stitch_input
set block [ord::get_db_block]

set scan_out_mux sg13g2_mux2_2
set column_width 60
source $flow_dir/scan_procs.tcl

# Centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Collect the scan flops by clock
# A synchronizer's second stage follows its first stage directly, so that the first stage
# feeds nothing but the second and never ends a chain.
set units [dict create clk_core {} clk_pix {}]
set unclocked {}
set second_stages [dict create]
proc stage_of {inst} {
  if {[regexp {_(sync|reset)\.stage([12])(\[\d+\])?\$} [string map {\\ ""} [$inst getName]] -> kind stage]} {
    return $stage
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[stage_of $inst] == 2} {
    dict set second_stages [regsub {\.stage2} [string map {\\ ""} [$inst getName]] {.stage1}] $inst
  }
}
set flop_count 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  if {[stage_of $inst] == 2} {
    continue
  }
  set clock [register_clock $inst]
  if {$clock eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  set members [list $inst]
  if {[stage_of $inst] == 1} {
    set key [string map {\\ ""} [$inst getName]]
    if {![dict exists $second_stages $key]} {
      error "no second stage for [$inst getName]"
    }
    set second [dict get $second_stages $key]
    if {[register_clock $second] ne $clock} {
      error "[$second getName] is not on $clock like its first stage"
    }
    lappend members $second
  }
  dict lappend units $clock [concat [centre $inst] [list $members]]
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] scan flops reach no clock pad: [lrange $unclocked 0 4]"
}
puts "stitch: $flop_count scan flops"

# Split each clock's flops into bands of equal length from the south, and order each band
# in columns from the west, up and down in turn, so that chains run from the west pads to
# the east pads
set chains {}
dict for {clock ports} $chain_ports {
  set clock_units [lsort -real -index 1 [dict get $units $clock]]
  set total 0
  foreach unit $clock_units {
    incr total [llength [lindex $unit 2]]
  }
  set count [llength $ports]
  set index 0
  set taken 0
  foreach port_pair $ports {
    set limit [expr {int(round(double($total) * ($index + 1) / $count))}]
    set band {}
    # Stop short of a synchronizer pair that would cross the band's end, so that the bands stay
    # within one flop of each other
    while {[llength $clock_units] > 0 && $taken + [llength [lindex $clock_units 0 2]] <= $limit} {
      set unit [lindex $clock_units 0]
      lappend band $unit
      incr taken [llength [lindex $unit 2]]
      set clock_units [lrange $clock_units 1 end]
    }
    foreach unit $band {
      lappend columns([expr {int([lindex $unit 0] / $column_width)}]) $unit
    }
    set order {}
    set upwards 1
    foreach column [lsort -integer [array names columns]] {
      set sorted [lsort -real -index 1 $columns($column)]
      if {!$upwards} {
        set sorted [lreverse $sorted]
      }
      set upwards [expr {!$upwards}]
      foreach unit $sorted {
        lappend order {*}[lindex $unit 2]
      }
    }
    array unset columns
    lappend chains [list [format "%s_%d" [string range $clock 4 end] $index] $clock {*}$port_pair $order]
    incr index
  }
  if {[llength $clock_units] > 0} {
    error "[llength $clock_units] $clock flops left outside the chains"
  }
}

# Stitch each chain from its scan-in pad, Q into the next SCD
set test_mode_net [core_net test_mode p2c]
set mux_master [[ord::get_db] findMaster $scan_out_mux]
set report [open $build_dir/reports/scan_chains.tsv w]
puts $report "chain\tclock\tscan_in\tscan_out\tposition\tinstance"
foreach chain $chains {
  lassign $chain name clock scan_in scan_out order
  set previous [core_net $scan_in p2c]
  set position 0
  foreach inst $order {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      error "[$inst getName] has no net on Q"
    }
    puts $report "$name\t$clock\t$scan_in\t$scan_out\t$position\t[string map {\\ ""} [$inst getName]]"
    incr position
  }

  # Select the chain's end onto its scan-out pad in test mode
  set pad [port_pad $scan_out]
  set pad_input [$pad findITerm c2p]
  set functional [$pad_input getNet]
  set mux [odb::dbInst_create $block $mux_master scan_out_mux_$name]
  set mux_net [odb::dbNet_create $block net_scan_out_mux_$name]
  $pad_input disconnect
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $test_mode_net
  [$mux findITerm X] connect $mux_net
  $pad_input connect $mux_net
  [$mux findITerm VDD] connect [$block findNet VDD]
  [$mux findITerm VSS] connect [$block findNet VSS]

  # Place the mux inside the core beside the pad's core pin
  set core [$block getCoreArea]
  set box [$pad_input getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  puts [format "stitch: chain %s on %s, %s to %s, %d flops" $name $clock $scan_in $scan_out $position]
}
close $report

# Check that every scan flop is in exactly one chain
set stitched 0
foreach chain $chains {
  incr stitched [llength [lindex $chain 4]]
}
if {$stitched != $flop_count} {
  error "$stitched of $flop_count scan flops stitched"
}
puts "stitch: $stitched scan flops in [llength $chains] chains, list in $build_dir/reports/scan_chains.tsv"

# Save the stitched design
write_db $build_dir/stitch.odb
