# ECO timing at one corner
source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
puts "eco report: $stage.odb at $corner alone"

# Load the one corner, since a forwarded clock's latency mixes corners in a shared session
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Read sign-off's functional constraints with the tree built
set ::clock_tree_built 1
read_sdc [file join $flow_dir constraints tailorbird_func.sdc]
set_propagated_clock [all_clocks]

# Read the wires that the extraction session wrote, and stop on any entry that matches nothing
set spef $build_dir/${stage}_$corner.spef
tee -variable messages [list read_spef $spef]
set mismatches [regexp -all -line {^\[WARNING STA-16\d\d\]} $messages]
if {$mismatches > 0} {
  error "$mismatches entries of $spef do not match the database"
}

# Report slack by clock for setup and hold
source $flow_dir/clock_reports.tcl
set window_session alone
foreach check {max min} {
  puts [format "slack %s %s: worst %.3f ns, total negative %.3f ns" $corner $check \
    [sta::worst_slack -corner $corner -$check] [sta::total_negative_slack -corner $corner -$check]]
  report_group_slack $corner $check
}

# Report the output window, the port registers and the clk_pix insertion
set check [expr {$corner eq "fast" ? "min" : "max"}]
report_output_window [list $corner min $corner max]
report_port_registers [list $corner $check]
lassign [arrival_summary [output_register_clock_pins] $check] count least most mean
puts [format "output registers alone %s: %d registers, %.3f to %.3f ns, spread %.0f ps" \
  $corner $count $least $most [expr {($most - $least) * 1000}]]
lassign [arrival_summary [clock_sink_pins clk_pix] $check] count least most mean
puts [format "insertion alone %s clk_pix: %d sinks, %.3f to %.3f ns from the pad, mean %.3f ns" $corner $count $least $most $mean]

# Write each data port's hold and setup slack against the output delays
# The ECO reads these files to set each bit's offset. The slack is the margin inside the pin
# window, since the window's limits are the output delays less the uncertainties.
set port_file $build_dir/reports/eco_${stage}_${corner}_ports.txt
set file [open $port_file w]
puts $file "port hold_slack_ns setup_slack_ns"
set window_misses 0
set smallest ""
set ports [dict create]
foreach port_object [get_ports out_*] {
  dict set ports [get_full_name $port_object] $port_object
}
if {[dict size $ports] != 49} {
  error "found [dict size $ports] data ports, expected 49"
}
foreach port [lsort [dict keys $ports]] {
  set slacks {}
  foreach min_max {min max} {
    set path [find_timing_paths -to [dict get $ports $port] -path_delay $min_max -scenes $corner]
    if {[llength $path] != 1 || [get_name [get_property $path endpoint_clock]] ne "clk_out"} {
      error "$port has no $min_max output check against clk_out"
    }
    lappend slacks [get_property $path slack]
  }
  lassign $slacks hold setup
  puts $file [format "%s %.4f %.4f" $port $hold $setup]
  set margin [expr {min($hold, $setup)}]
  if {$smallest eq "" || $margin < [lindex $smallest 1]} {
    set smallest [list $port $margin]
  }
  if {$margin < 0} {
    incr window_misses
  }
}
close $file
puts [format "window margin %s: smallest %.3f ns at %s, %d of the data ports outside the window, slacks in %s" \
  $corner [lindex $smallest 1] [lindex $smallest 0] $window_misses $port_file]

# Keep the worst paths
report_checks -path_delay $check -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build_dir/reports/eco_${stage}_$corner.txt

# Count the slew, capacitance and fanout misses, apart from the output pads' board load
# The 10 pF board load lies beyond the output pads' own limits, which sign-off lists as a case
# of its own, so those pad pins are counted apart.
set limits_report $build_dir/reports/eco_${stage}_${corner}_limits.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits_report
set file [open $limits_report]
set section ""
set counts [dict create slew 0 capacitance 0 fanout 0]
set pad_counts [dict create slew 0 capacitance 0 fanout 0]
foreach line [split [read $file] "\n"] {
  if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} continue
  if {![string match *VIOLATED* $line]} continue
  if {![regexp {^(\S+)/(\S+)\s} $line -> instance pin] || $section eq ""} {
    error "unparsed line in $limits_report: $line"
  }
  set inst [$block findInst $instance]
  if {$inst ne "NULL" && [string match sg13g2_IOPad* [[$inst getMaster] getName]] && $pin eq "pad"} {
    dict incr pad_counts $section
  } else {
    dict incr counts $section
  }
}
close $file
foreach {section total} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count]] {
  if {[dict get $counts $section] + [dict get $pad_counts $section] != $total} {
    error "$limits_report lists [expr {[dict get $counts $section] + [dict get $pad_counts $section]}] $section misses, the timer counts $total"
  }
}
puts [format "eco report: %s at %s, %d slew, %d capacitance and %d fanout misses, besides %d slew and %d capacitance misses at the output pads' board pins" \
  $stage $corner [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout] \
  [dict get $pad_counts slew] [dict get $pad_counts capacitance]]

# Count fanout without the antenna diodes, which sign-off leaves out
set fanout_misses 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  if {$loads > 8} {
    incr fanout_misses
  }
}
puts "eco report: $stage at $corner, $fanout_misses nets over a fanout of 8 without the antenna diodes"

# Count what the router left
set drc_report $build_dir/reports/${stage}_drc.rpt
if {![file exists $drc_report]} {
  error "no router report $drc_report"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco report: $stage, $violations router violations in $drc_report"

# Time the output clock buffers at each size for the balance session
if {[info exists ::env(REPORT_TRIALS)] && $::env(REPORT_TRIALS) eq "1"} {
  source $flow_dir/balance_trials.tcl
}

# Stop on router violations or data ports outside the window after the ECO
if {$stage eq "eco" && $violations > 0} {
  error "the ECO left $violations router violations, see $drc_report"
}
if {$stage eq "eco" && $window_misses > 0} {
  error "the ECO left $window_misses data ports outside the pin window at $corner, see $port_file"
}
