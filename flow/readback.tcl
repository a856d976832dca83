# Timing views read back at one corner and mode
source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set views_dir $build_dir/views
set signoff_dir [expr {[info exists ::env(READBACK_SIGNOFF)] ? $::env(READBACK_SIGNOFF) : "build/signoff/tailorbird"}]
set tolerance 0.010
set name "readback $corner $mode"

source [file join $flow_dir readback_procs.tcl]

# Find a view and its row in the manifest
proc view_note {file} {
  if {![file exists $::views_dir/$file] || [file size $::views_dir/$file] == 0} {
    fail "no view $::views_dir/$file"
  }
  set manifest [open $::views_dir/manifest.tsv]
  set rows [split [read $manifest] "\n"]
  close $manifest
  foreach row $rows {
    set fields [split $row "\t"]
    if {[lindex $fields 0] eq $file} {
      return [lindex $fields 3]
    }
  }
  fail "$file is not in $::views_dir/manifest.tsv"
}

# Load the one corner alone, since a forwarded clock's latency mixes corners when several are loaded
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# Read the netlist with physical cells, whose antenna diodes load the nets as they do in sign-off
# The kit's filler and antenna cells have no supply pins in their Liberty, so each of their VDD
# and VSS connections draws warning STA-0201 and is dropped. The warning is not shown.
set netlist ${design_name}_physical.v
set note [view_note $netlist]
puts "$name: reading $netlist"
suppress_message STA 201
read_verilog $views_dir/$netlist
link_design $design_name
set block [ord::get_db_block]
set inst_count [llength [$block getInsts]]
if {![regexp {^(\d+) instances} $note -> written_count] || $inst_count != $written_count} {
  fail "$netlist reads back $inst_count instances, the manifest gives '$note'"
}
puts "$name: $netlist linked, $inst_count instances as written"

# Read the mode's constraints and stop on any object they miss
set sdc ${design_name}_$mode.sdc
view_note $sdc
puts "$name: reading $sdc"
tee -variable messages [list read_sdc $views_dir/$sdc]
set misses [regexp -all -line {^\[WARNING STA-\d+\].*(not found|matches nothing|no valid objects|no .* match)} $messages]
if {$misses > 0} {
  fail "$misses constraints in $sdc match nothing in the netlist"
}

# Read the corner's parasitics and stop on any net or pin the netlist lacks
set spef ${design_name}_$corner.spef
view_note $spef
puts "$name: reading $spef"
tee -variable messages [list read_spef $views_dir/$spef]
set misses [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-\d+\].*} $messages]
if {$misses > 0} {
  fail "$misses warnings reading $spef, the first: [lindex [split [string trim $messages] \n] 0]"
}

# Find sign-off's timing of this corner and mode, and check that it timed this database
set facts $signoff_dir/timing/$mode/[signoff_corner $corner]/sta.tsv
if {![file exists $facts]} {
  fail "no sign-off timing $facts"
}
check_signoff_database $signoff_dir
puts "$name: comparing with $facts"

# Collect sign-off's slacks at the ports: outputs by port and check, inputs by path
set ports {}
foreach port [get_ports *] {
  dict set ports [get_name $port] [get_property $port direction]
}
set slacks [signoff_port_slacks $facts $ports path]
set outputs [dict get $slacks outputs]
set inputs [dict get $slacks inputs]
if {[dict size $outputs] == 0} {
  fail "no output port slacks in $facts"
}

# Compare one slack with sign-off's, naming the first ten beyond the tolerance
set compared 0
set outside 0
set largest 0.0
set largest_at ""
proc compare {what signoff_slack slack} {
  incr ::compared
  set difference [expr {abs($slack - $signoff_slack)}]
  if {$difference > $::largest} {
    set ::largest $difference
    set ::largest_at $what
  }
  if {$difference <= $::tolerance} {
    return
  }
  incr ::outside
  if {$::outside <= 10} {
    puts [format "%s: %s slack %.4f ns, sign-off %.4f ns, %.1f ps apart" $::name $what $slack $signoff_slack [expr {$difference * 1000}]]
  }
}

# Compare the output ports, then the paths from the input ports
dict for {key signoff_slack} $outputs {
  lassign $key port check
  compare "$port $check" $signoff_slack [get_property [get_ports $port] slack_$check]
}
dict for {key signoff_slack} $inputs {
  lassign $key port endpoint check
  set path [find_timing_paths -from [get_ports $port] -to [get_pins $endpoint] -path_delay $check]
  if {$path eq ""} {
    fail "no $check path from $port to $endpoint, which sign-off times"
  }
  compare "$port to $endpoint $check" $signoff_slack [get_property $path slack]
}

# Judge the timing
set summary [format "%d output port slacks and %d slacks of paths from input ports, largest difference %.2f ps (%s)" \
  [dict size $outputs] [dict size $inputs] [expr {$largest * 1000}] $largest_at]
if {$outside == 0} {
  puts "$name: PASS $summary, every one within [format %.0f [expr {$tolerance * 1000}]] ps of sign-off"
} else {
  puts "$name: FAIL $summary, $outside of $compared beyond [format %.0f [expr {$tolerance * 1000}]] ps of sign-off"
}

# End the shift runs here, since the timing models are written with the functional constraints
if {$mode ne "func"} {
  exit [expr {$outside > 0}]
}

# Read the corner's timing model with the netlist
set name "readback $corner liberty"
set model ${design_name}_$corner.lib
view_note $model
puts "$name: reading $model"
read_liberty $views_dir/$model
set cell [get_lib_cells -quiet ${design_name}_$corner/$design_name]
if {$cell eq ""} {
  fail "$model holds no cell $design_name"
}

# Compare the model's pins with the netlist's ports
# The model writes the supply ports, the netlist's only inout ports, as inputs, so they are
# checked by name alone.
set pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {![$pin is_bus]} {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
}
if {[lsort [dict keys $pins]] ne [lsort [dict keys $ports]]} {
  fail "pins of $model differ from the ports of the netlist"
}
dict for {port direction} $ports {
  if {$direction ne "bidirect" && [dict get $pins $port] ne $direction} {
    fail "pin $port is [dict get $pins $port] in $model and $direction in the netlist"
  }
}

# Check that every pixel port has its arcs from clk_pix
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  if {$from ne "NULL"} {
    lappend arcs [list [$from name] [[$arc_set to] name] [$arc_set role]]
  }
}
set pixel_arcs 0
foreach port [dict keys $ports] {
  if {[string match out_* $port]} {
    set roles {{Reg Clk to Q}}
  } elseif {$port eq "clk_out"} {
    set roles {combinational}
  } elseif {[string match pix_data* $port]} {
    set roles {setup hold}
  } else {
    continue
  }
  foreach role $roles {
    if {[lsearch -exact $arcs [list clk_pix $port $role]] < 0} {
      fail "$model has no $role arc from clk_pix to $port"
    }
    incr pixel_arcs
  }
}
puts "$name: PASS [dict size $pins] pins as the netlist's ports, [llength $arcs] arcs, $pixel_arcs of them the pixel ports' arcs from clk_pix"
exit [expr {$outside > 0}]
