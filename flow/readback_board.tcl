# Timing model read back on a board
source [file join [file dirname [info script]] config.tcl]
set corner $::env(READBACK_CORNER)
set mode [expr {[info exists ::env(READBACK_MODE)] ? $::env(READBACK_MODE) : "func"}]
set views_dir $build_dir/views
set board_dir $build_dir/board
set signoff_dir [expr {[info exists ::env(READBACK_SIGNOFF)] ? $::env(READBACK_SIGNOFF) : "build/signoff/tailorbird"}]
set tolerance 0.010
set name "board $corner $mode"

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
set facts $signoff_dir/timing/$mode/[signoff_corner $corner]/sta.tsv
if {![file exists $facts]} {
  fail "no sign-off timing $facts"
}
check_signoff_database $signoff_dir

# Load the kit at this corner and the chip's model
set model_name [expr {$mode eq "func" ? "${design_name}_$corner" : "${design_name}_${corner}_$mode"}]
set model $views_dir/$model_name.lib
if {![file exists $model] || [file size $model] == 0} {
  fail "no timing model $model"
}
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
set early_model $views_dir/${model_name}_early.lib
if {![file exists $early_model] || [file size $early_model] == 0} {
  fail "no early timing model $early_model"
}
puts "$name: reading $model, and $early_model for early delays"
read_liberty -corner $corner -max $model
read_liberty -corner $corner -min $early_model
set cell [get_lib_cells -quiet $model_name/$design_name]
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
set netlist $board_dir/${design_name}_board_${corner}_$mode.v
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

# Read the mode's constraints at the board's ports
# The exceptions on the synchronizer first stages and the two-port buffers' pixel ports bound
# paths wholly inside the chip, which the model leaves out, so they find nothing here and are
# dropped with warnings 363, 471 and 473. Any other message stops the run.
set sdc [file join $flow_dir constraints tailorbird_$mode.sdc]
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
# Sign-off's rows of the paths that the model leaves out, bounded by set_max_delay from an input
# inside the chip, are dropped, and each of them must be one of sign-off's rows.
set slacks [signoff_port_slacks $facts $ports path]
set left_file $views_dir/${model_name}_left_out.tsv
if {![file exists $left_file]} {
  fail "no list of the paths left out of the model, $left_file"
}
set file [open $left_file]
set header [gets $file]
if {$header ne "startpoint\tendpoint\tcheck"} {
  close $file
  fail "unparsed header in $left_file: $header"
}
set inputs [dict get $slacks inputs]
set left_count 0
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 3} {
    close $file
    fail "unparsed line in $left_file: $line"
  }
  if {![dict exists $inputs $fields]} {
    close $file
    fail "the path left out [join $fields] is not among sign-off's rows"
  }
  dict unset inputs $fields
  incr left_count
}
close $file
set signoff [dict get $slacks outputs]
dict for {key slack} $inputs {
  lassign $key startpoint endpoint check
  set port_key [list $startpoint $check]
  if {![dict exists $signoff $port_key] || $slack < [dict get $signoff $port_key]} {
    dict set signoff $port_key $slack
  }
}
puts "$name: [dict size $signoff] port slacks in $facts, $left_count bounded paths left out as $left_file lists"

# Read the credit that sign-off takes for the shared clk_pix trunk on each output path
# A model holds each output's launch and the forwarded clock as separate arcs, so it cannot take
# that credit, and its output slacks may read worse by at most the credit of sign-off's own path.
set credits {}
if {$mode eq "func"} {
  set credit_file $board_dir/credit_$corner.tsv
  if {![file exists $credit_file]} {
    fail "no output credits $credit_file, written by flow/readback_credit.tcl"
  }
  set file [open $credit_file]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] port check credit
    if {![string is double -strict $credit]} {
      close $file
      fail "unparsed line in $credit_file: $line"
    }
    dict set credits [list $port $check] $credit
  }
  close $file
}

# Time every port on the board
# The set_max_delay bounds from inputs end at the model's pins here, and are left out as above.
set board {}
set bounded 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set port_name [get_name $port]
  set direction [expr {[dict get $ports $port_name] eq "output" ? "-to" : "-from"}]
  foreach check {max min} {
    foreach path [find_timing_paths $direction $port -path_delay $check] {
      if {[$path is_path_delay]} {
        incr bounded
        continue
      }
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
# A board slack may read at most 10 ps better than sign-off's, and worse only by the credit of
# sign-off's own path and 10 ps. excess is how far a port lies outside that band.
puts "$name: $bounded bounded paths on the board left out"
set rows {}
dict for {key signoff_slack} $signoff {
  set slack [dict get $board $key]
  set difference [expr {$slack - $signoff_slack}]
  set credit [expr {[dict exists $credits $key] ? [dict get $credits $key] : 0.0}]
  if {$difference > 0} {
    set excess [expr {$difference - $tolerance}]
  } else {
    set excess [expr {-$difference - $credit - $tolerance}]
  }
  lappend rows [list $key $slack $signoff_slack $difference $credit $excess]
}
set rows [lsort -real -decreasing -index 5 $rows]
set rows_file $board_dir/board_${corner}_$mode.tsv
set file [open $rows_file w]
puts $file "port\tcheck\tboard\tsignoff\tdifference\tcredit\texcess"
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row key slack signoff_slack difference credit excess
  puts $file [join [concat $key [lmap value [list $slack $signoff_slack $difference $credit $excess] {format %.4f $value}]] "\t"]
}
close $file
puts "$name: every port's slacks in $rows_file"
set outside [lmap row $rows {expr {[lindex $row 5] > 0 ? $row : [continue]}}]

# Sum up the inputs and outputs by check
foreach group {{input max} {input min} {output max} {output min}} {
  lassign $group side check
  set count 0
  set beyond 0
  set better 0.0
  set worse 0.0
  set credit_used 0.0
  foreach row $rows {
    lassign $row key slack signoff_slack difference credit excess
    lassign $key port key_check
    if {$key_check ne $check || ([dict get $ports $port] eq "output") != ($side eq "output")} {
      continue
    }
    incr count
    if {$excess > 0} {
      incr beyond
    }
    set better [expr {max($better, $difference)}]
    set worse [expr {max($worse, -$difference)}]
    set credit_used [expr {max($credit_used, $credit)}]
  }
  puts [format "%s: %ss %s, %d compared, %d outside, up to %.1f ps better and %.1f ps worse than sign-off, credit up to %.1f ps" \
    $name $side $check $count $beyond [expr {$better * 1000}] [expr {$worse * 1000}] [expr {$credit_used * 1000}]]
}

# Name the ports furthest outside
foreach row [lrange $rows 0 9] {
  lassign $row key slack signoff_slack difference credit excess
  puts [format "%s: %s slack %.4f ns, sign-off %.4f ns, %+.1f ps, credit %.1f ps, %.1f ps %s the band" $name [join $key] \
    $slack $signoff_slack [expr {$difference * 1000}] [expr {$credit * 1000}] [expr {abs($excess) * 1000}] \
    [expr {$excess > 0 ? "outside" : "inside"}]]
}

# Report the path furthest outside for the log
if {[llength $rows] > 0} {
  lassign [lindex $rows 0 0] port check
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
set worst [lindex $rows 0]
set summary [format "%d port slacks compared (%d of inputs, %d of outputs), nearest the band's edge %s at %.1f ps %s" \
  [dict size $signoff] [expr {[dict size $signoff] - $output_count}] $output_count [join [lindex $worst 0]] \
  [expr {abs([lindex $worst 5]) * 1000}] [expr {[lindex $worst 5] > 0 ? "outside" : "inside"}]]
set limit "[format %.0f [expr {$tolerance * 1000}]] ps better and the credit and [format %.0f [expr {$tolerance * 1000}]] ps worse than sign-off"
if {[llength $outside] == 0} {
  puts "$name: PASS $summary, every one within $limit"
  exit 0
}
set named [lmap row [lrange $outside 0 9] {join [lindex $row 0]}]
puts "$name: FAIL $summary, [llength $outside] beyond $limit: [join $named {, }]"
exit 1
