# Output window trim

# Read each data port's hold and setup slack at every corner from the report sessions
# The slack against the output delays is the margin inside the pin window.
set port_slack [dict create]
foreach corner $corner_names {
  set slack_file $build_dir/reports/eco_${eco_input}_${corner}_ports.txt
  if {![file exists $slack_file]} {
    error "no port slack file $slack_file, which the report session at $corner writes"
  }
  set file [open $slack_file]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  if {[lindex $lines 0] ne "port hold_slack_ns setup_slack_ns"} {
    error "unparsed header in $slack_file: [lindex $lines 0]"
  }
  foreach line [lrange $lines 1 end] {
    if {![regexp {^(out_\S+) (-?\d+\.\d+) (-?\d+\.\d+)$} $line -> port hold setup]} {
      error "unparsed line in $slack_file: $line"
    }
    dict set port_slack $port $corner [list $hold $setup]
  }
}
foreach port [dict keys $port_slack] {
  if {[dict size [dict get $port_slack $port]] != [llength $corner_names]} {
    error "$port lacks a slack at some of the corners $corner_names"
  }
}
puts "trim: slack of [dict size $port_slack] data ports read at $corner_names"

# List the checks that the trim judges, each a corner and a path delay
set trim_checks {}
foreach corner $corner_names {
  lappend trim_checks [list $corner min] [list $corner max]
}

# Find the arrival at given pins on the path to a port, for each check
# The data path's delays are right in this session with all corners loaded. Only clk_out's
# latency mixes corners, and it is the same for every change made here.
proc path_arrivals {port pins} {
  set arrivals [dict create]
  foreach check $::trim_checks {
    lassign $check corner min_max
    set path [find_timing_paths -to $port -path_delay $min_max -scenes $corner]
    if {[llength $path] != 1} {
      error "no $min_max path to [get_full_name $port] at $corner"
    }
    set points [dict create]
    foreach point [get_property $path points] {
      dict set points [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set values {}
    foreach pin $pins {
      if {![dict exists $points $pin]} {
        error "the $min_max path to [get_full_name $port] at $corner does not pass $pin"
      }
      lappend values [dict get $points $pin]
    }
    dict set arrivals $check $values
  }
  return $arrivals
}

# Find each data port's offset chain, from its register to its pad
# The chain's cells are named output_offset_* by the output stage. A scan-out mux, where there is
# one, stands second to last.
set db [ord::get_db]
set offset_master [$db findMaster sg13g2_buf_16]
set chains [dict create]
foreach pad [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]} continue
  set port [[[$pad findITerm pad] getNet] getName]
  if {![string match out_* $port]} continue
  set chain {}
  set net [[$pad findITerm c2p] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on [$net getName] in the offset chain of $port"
    }
    set master [[$driver getMaster] getName]
    if {[string match output_offset_* [$driver getName]] && [string match sg13g2_buf_* $master]} {
      set chain [linsert $chain 0 $driver]
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_mux2* $master]} {
      set net [[$driver findITerm A0] getNet]
    } elseif {[string match sg13g2_*df* $master]} {
      break
    } else {
      error "unexpected $master [$driver getName] in the offset chain of $port"
    }
  }
  if {[llength $chain] < 4} {
    error "the offset chain of $port has only [llength $chain] offset cells"
  }
  dict set chains $port $chain
}
if {[lsort [dict keys $chains]] ne [lsort [dict keys $port_slack]]} {
  error "the data pads' ports differ from the ports in the slack files"
}

# Measure each chain's own step sizes at every corner
# One offset stage is the delay of the first sg13g2_buf_16 after the second cell that drives
# another one. A finer step swaps the second cell or the cell before the pad for another buffer,
# and is measured by timing the chain with that cell swapped, then swapping it back. The list
# holds sg13g2_buf_16 too, so that a cell made smaller in the first round can get its size back.
set resize_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set port_objects [dict create]
foreach port_object [get_ports out_*] {
  dict set port_objects [get_full_name $port_object] $port_object
}
set steps [dict create]
dict for {port chain} $chains {
  set port_object [dict get $port_objects $port]
  set second [lindex $chain 1]
  set measured ""
  for {set index 2} {$index < [llength $chain] - 1 && $measured eq ""} {incr index} {
    if {[[[lindex $chain $index] getMaster] getName] eq "sg13g2_buf_16" &&
        [[[lindex $chain [expr {$index + 1}]] getMaster] getName] eq "sg13g2_buf_16"} {
      set measured $index
    }
  }
  if {$measured eq ""} {
    error "the offset chain of $port has no two sg13g2_buf_16 cells in a row after its second cell"
  }
  set pins [list $port [[lindex $chain [expr {$measured - 1}]] getName]/X [[lindex $chain $measured] getName]/X]
  set base [path_arrivals $port_object $pins]
  set stage {}
  foreach check $trim_checks {
    lassign [dict get $base $check] arrival before_arrival stage_arrival
    lappend stage [expr {$stage_arrival - $before_arrival}]
  }
  set options [list [list none {} [lrepeat [llength $trim_checks] 0.0]]]
  foreach {place cell} [list second $second last [lindex $chain end]] {
    set own_master [$cell getMaster]
    $cell setDoNotTouch 0
    foreach master $resize_masters {
      $cell swapMaster [$db findMaster $master]
      set trial [path_arrivals $port_object [list $port]]
      set delta {}
      foreach check $trim_checks {
        lappend delta [expr {[dict get $trial $check] - [lindex [dict get $base $check] 0]}]
      }
      lappend options [list $place $master $delta]
    }
    $cell swapMaster $own_master
    $cell setDoNotTouch 1
  }
  dict set steps $port [list $stage $options]
}

# Choose each bit's change for the largest of its smallest margins
# A stage adds its delay to the hold margin and takes it from the setup margin. Of two changes
# within half a picosecond, the one with fewer edits is taken, and a bit stays as it is unless a
# change gains 5 ps, so that a second round leaves a balanced bit alone.
set most_stages 8
set rows {}
dict for {port chain} $chains {
  lassign [dict get $steps $port] stage options
  set before {}
  foreach check $trim_checks {
    lassign $check corner min_max
    lappend before [lindex [dict get $port_slack $port $corner] [expr {$min_max eq "min" ? 0 : 1}]]
  }
  set most_removed [expr {min($most_stages, [llength $chain] - 3)}]
  set best ""
  for {set count [expr {-$most_removed}]} {$count <= $most_stages} {incr count} {
    foreach option $options {
      lassign $option place master delta
      set margins {}
      foreach check $trim_checks slack $before step $stage change $delta {
        set sign [expr {[lindex $check 1] eq "min" ? 1 : -1}]
        lappend margins [expr {$slack + $sign * ($count * $step + $change)}]
      }
      set worst [tcl::mathfunc::min {*}$margins]
      set edits [expr {abs($count) + ($place ne "none")}]
      if {$edits == 0} {
        set unchanged [list $worst $edits $count $place $master $margins]
      }
      if {$best eq "" || $worst > [lindex $best 0] + 0.0005 ||
          ($worst > [lindex $best 0] - 0.0005 && $edits < [lindex $best 1])} {
        set best [list $worst $edits $count $place $master $margins]
      }
    }
  }
  if {[lindex $best 0] < [lindex $unchanged 0] + 0.005} {
    set best $unchanged
  }
  lappend rows [list $port $before {*}$best]
}

# Remove, add and resize offset cells
# Cells come out after the second cell and go in before it, so that the register and the pad
# keep their neighbours. New cells are placed on the second cell for legalization to move.
set removed 0
set added 0
set resized 0
foreach row $rows {
  lassign $row port before worst edits count place master margins
  set chain [dict get $chains $port]
  set second [lindex $chain 1]
  set name [string trimright [regsub -all {[^A-Za-z0-9]+} $port _] _]
  for {set index 2} {$index < 2 - $count} {incr index} {
    set cell [lindex $chain $index]
    set input_net [[$cell findITerm A] getNet]
    set output_net [[$cell findITerm X] getNet]
    foreach object [list $cell $input_net $output_net] {
      $object setDoNotTouch 0
    }
    foreach iterm [$output_net getITerms] {
      set load [$iterm getInst]
      if {$load ne $cell} {
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input_net
        $load setDoNotTouch $held
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
    $input_net setDoNotTouch 1
    incr removed
  }
  for {set index 1} {$index <= $count} {incr index} {
    set input [$second findITerm A]
    set input_net [$input getNet]
    set cell [odb::dbInst_create $block $offset_master output_offset_${name}_added_$index]
    $cell setOrient [$second getOrient]
    $cell setLocation {*}[$second getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm VDD] connect [$block findNet VDD]
    [$cell findITerm VSS] connect [$block findNet VSS]
    set output_net [odb::dbNet_create $block net_output_offset_${name}_added_$index]
    foreach object [list $second $input_net] {
      $object setDoNotTouch 0
    }
    $input disconnect
    [$cell findITerm A] connect $input_net
    [$cell findITerm X] connect $output_net
    $input connect $output_net
    foreach object [list $second $input_net $cell $output_net] {
      $object setDoNotTouch 1
    }
    incr added
  }
  if {$place ne "none"} {
    set cell [expr {$place eq "second" ? $second : [lindex $chain end]}]
    $cell setDoNotTouch 0
    $cell swapMaster [$db findMaster $master]
    $cell setDoNotTouch 1
    incr resized
  }
}

# Print and keep the table of every bit
set labels {}
foreach check $trim_checks {
  lappend labels "[lindex $check 0] [expr {[lindex $check 1] eq "min" ? "hold" : "setup"}]"
}
set table_file $build_dir/reports/${eco_output}_output_trim.txt
set table [open $table_file w]
set header "port hold_fast_ns setup_slow_ns worst_ns stages resize hold_fast_predicted_ns setup_slow_predicted_ns worst_predicted_ns worst_check"
puts $table $header
puts "trim: $header"
set fast_min [lsearch -exact $trim_checks {fast min}]
set slow_max [lsearch -exact $trim_checks {slow max}]
set smallest ""
foreach row [lsort -index 0 $rows] {
  lassign $row port before worst edits count place master margins
  set resize [expr {$place eq "none" ? "none" : "$place:$master"}]
  set worst_before [tcl::mathfunc::min {*}$before]
  set worst_check ""
  foreach label $labels margin $margins {
    if {$worst_check eq "" && $margin == $worst} {
      set worst_check $label
    }
  }
  set line [format "%s %.3f %.3f %.3f %+d %s %.3f %.3f %.3f %s" $port [lindex $before $fast_min] [lindex $before $slow_max] \
    $worst_before $count $resize [lindex $margins $fast_min] [lindex $margins $slow_max] $worst [string map {" " _} $worst_check]]
  puts $table $line
  puts "trim: $line"
  if {$smallest eq "" || $worst < [lindex $smallest 1]} {
    set smallest [list $port $worst $worst_check]
  }
}
close $table
puts [format "trim: %d offset cells removed, %d added, %d resized, smallest predicted margin %.3f ns at %s (%s), table in %s" \
  $removed $added $resized [lindex $smallest 1] [lindex $smallest 0] [lindex $smallest 2] $table_file]
