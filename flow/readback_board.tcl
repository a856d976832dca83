# Timing model read back on a board
source [file join [file dirname [info script]] config.tcl]
set corner $::env(READBACK_CORNER)
set views_dir $build_dir/views
set board_dir $build_dir/board
set signoff_dir [expr {[info exists ::env(READBACK_SIGNOFF)] ? $::env(READBACK_SIGNOFF) : "build/signoff/tailorbird"}]
set tolerance 0.010
set name "board $corner"

source [file join $flow_dir readback_procs.tcl]

# Run a command and return its messages
proc messages_of {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} error]
  set messages [sta::redirect_string_end]
  if {$failed} {
    fail "[lindex $command 0] stopped: $error"
  }
  return [string trim $messages]
}

# Find sign-off's timing of this corner, and check that it timed this database
set signoff_corner ""
foreach {corner_name cell_corner pad_corner sram_corner} $corners {
  if {$corner_name eq $corner} {
    set signoff_corner $cell_corner
  }
}
if {$signoff_corner eq ""} {
  fail "no corner $corner in config.tcl"
}
set facts $signoff_dir/timing/func/$signoff_corner/sta.tsv
if {![file exists $facts]} {
  fail "no sign-off timing $facts"
}
if {[catch {exec cmp -s $signoff_dir/layout/final.odb $build_dir/final/$design_name.odb}]} {
  fail "sign-off in $signoff_dir timed another database than $build_dir/final/$design_name.odb"
}

# Load the kit at this corner and the chip's model
set model $views_dir/${design_name}_$corner.lib
if {![file exists $model] || [file size $model] == 0} {
  fail "no timing model $model"
}
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
puts "$name: reading $model"
read_liberty -corner $corner $model
set cell [get_lib_cells -quiet ${design_name}_$corner/$design_name]
if {$cell eq ""} {
  fail "$model holds no cell $design_name"
}

# Write a board netlist that holds the chip alone, each of its pins on a port of the same name
set port_names {}
set declarations {}
set connections {}
foreach pin [get_lib_pins -of_objects $cell] {
  set pin_name [get_name $pin]
  set range ""
  if {[$pin is_bus]} {
    if {![regexp {^(.+)(\[\d+:\d+\])$} [$pin bus_name] -> pin_name range]} {
      fail "bus [$pin bus_name] in $model has no range"
    }
  } elseif {[regexp {\[\d+\]$} $pin_name]} {
    continue
  }
  set direction [get_property $pin direction]
  if {$direction ni {input output bidirect}} {
    fail "pin $pin_name of $model is $direction"
  }
  lappend port_names $pin_name
  lappend declarations "  [string map {bidirect inout} $direction] $range $pin_name;"
  lappend connections ".$pin_name\($pin_name\)"
}
file mkdir $board_dir
set netlist $board_dir/${design_name}_board_$corner.v
set file [open $netlist w]
puts $file "module ${design_name}_board ([join $port_names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $design_name u_$design_name ([join $connections {, }]);"
puts $file "endmodule"
close $file

# Link the board and check that it holds exactly the chip
set messages [messages_of [list read_verilog $netlist]]
append messages [messages_of [list link_design ${design_name}_board]]
if {$messages ne ""} {
  fail "linking $netlist: [lindex [split $messages \n] 0]"
}
set instances [get_cells *]
if {[llength $instances] != 1 || [get_property $instances ref_name] ne $design_name} {
  fail "$netlist links to [llength $instances] instances, not the one $design_name"
}
set port_count [llength [get_ports *]]
set pin_count [llength [get_pins u_$design_name/*]]
if {$port_count != $pin_count} {
  fail "$netlist has $port_count ports for the $pin_count pins of $design_name"
}
puts "$name: $netlist linked, $port_count ports on the pins of one $design_name"

# Read the functional constraints at the board's ports
# The exceptions on the synchronizer first stages and the two-port buffers' pixel ports bound
# paths wholly inside the chip, which the model leaves out, so they find nothing here and are
# dropped with warnings 363, 471 and 473. Any other message stops the run.
set sdc [file join $flow_dir constraints tailorbird_func.sdc]
puts "$name: reading $sdc"
set messages [messages_of [list read_sdc $sdc]]
set dropped 0
foreach line [split $messages "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Warning 47[13]: .* no valid objects specified for -(from|to)\.$} $line]} {
    incr dropped
  } elseif {![regexp {^Warning 363: .* pin '\*_sync\.stage1\*/D' not found\.$} $line]} {
    fail "reading $sdc: $line"
  }
}
puts "$name: $dropped exceptions on objects inside the chip dropped"

# Propagate the clocks
# The model holds no clk_out, since views.tcl deletes it before writing. The constraints define
# it again on the board's port, and propagation gives it the latency of the model's arc from clk_pix.
set_propagated_clock [all_clocks]

# Collect sign-off's slacks at the ports, each by port and check
# Inputs take the worst of their paths, since the model has no endpoint inside the chip.
set ports {}
foreach port [get_ports *] {
  dict set ports [get_name $port] [get_property $port direction]
}
set slacks [signoff_port_slacks $facts $ports port]
set signoff [dict merge [dict get $slacks outputs] [dict get $slacks inputs]]
puts "$name: [dict size $signoff] port slacks in $facts"

# Time every port on the board
set board {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set port_name [get_name $port]
  set direction [expr {[dict get $ports $port_name] eq "output" ? "-to" : "-from"}]
  foreach check {max min} {
    foreach path [find_timing_paths $direction $port -path_delay $check] {
      set slack [get_property $path slack]
      set key [list $port_name $check]
      if {![dict exists $board $key] || $slack < [dict get $board $key]} {
        dict set board $key $slack
      }
    }
  }
}

# Check that the pixel ports and every port that sign-off times are timed on both sides
set expected [dict keys $signoff]
foreach port [dict keys $ports] {
  if {[string match pix_data* $port] || [string match out_* $port]} {
    lappend expected [list $port max] [list $port min]
  }
}
set missing {}
foreach key [lsort -unique [concat $expected [dict keys $board]]] {
  if {![dict exists $signoff $key]} {
    lappend missing "[join $key] not in sign-off"
  } elseif {![dict exists $board $key]} {
    lappend missing "[join $key] not timed on the board"
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] port checks on one side only: [join [lrange $missing 0 9] {, }]"
}

# Compare each port's slack with sign-off's
set largest 0.0
set largest_at ""
set outside {}
dict for {key signoff_slack} $signoff {
  set slack [dict get $board $key]
  set difference [expr {abs($slack - $signoff_slack)}]
  if {$largest_at eq "" || $difference > $largest} {
    set largest $difference
    set largest_at [join $key]
  }
  if {$difference > $tolerance} {
    lappend outside [list [join $key] $slack $signoff_slack $difference]
  }
}
set outside [lsort -real -decreasing -index 3 $outside]

# Sum up the inputs and outputs by check
foreach group {{input max} {input min} {output max} {output min}} {
  lassign $group side check
  set count 0
  set beyond 0
  set group_largest 0.0
  set group_largest_at ""
  dict for {key signoff_slack} $signoff {
    lassign $key port key_check
    if {$key_check ne $check || ([dict get $ports $port] eq "output") != ($side eq "output")} {
      continue
    }
    incr count
    set difference [expr {abs([dict get $board $key] - $signoff_slack)}]
    if {$difference > $tolerance} {
      incr beyond
    }
    if {$group_largest_at eq "" || $difference > $group_largest} {
      set group_largest $difference
      set group_largest_at $port
    }
  }
  puts [format "%s: %ss %s, %d compared, %d beyond %.0f ps, largest difference %.1f ps (%s)" $name $side $check \
    $count $beyond [expr {$tolerance * 1000}] [expr {$group_largest * 1000}] $group_largest_at]
}

# Name the ports furthest apart
foreach item [lrange $outside 0 9] {
  lassign $item what slack signoff_slack difference
  puts [format "%s: %s slack %.4f ns, sign-off %.4f ns, %.1f ps apart" $name $what $slack $signoff_slack [expr {$difference * 1000}]]
}

# Report the paths of the largest difference for the log
if {$largest_at ne ""} {
  lassign $largest_at port check
  set direction [expr {[dict get $ports $port] eq "output" ? "-to" : "-from"}]
  report_checks $direction [get_ports $port] -path_delay $check -format full_clock_expanded
}

# Judge the model
set output_count 0
foreach key [dict keys $signoff] {
  if {[dict get $ports [lindex $key 0]] eq "output"} {
    incr output_count
  }
}
set summary [format "%d port slacks compared (%d of inputs, %d of outputs), largest difference %.2f ps (%s)" \
  [dict size $signoff] [expr {[dict size $signoff] - $output_count}] $output_count [expr {$largest * 1000}] $largest_at]
set limit "[format %.0f [expr {$tolerance * 1000}]] ps of sign-off"
if {[llength $outside] == 0} {
  puts "$name: PASS $summary, every one within $limit"
  exit 0
}
set named [lmap item [lrange $outside 0 9] {lindex $item 0}]
puts "$name: FAIL $summary, [llength $outside] beyond $limit: [join $named {, }]"
exit 1
