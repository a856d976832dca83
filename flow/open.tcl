# Stage start
source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count
file mkdir $build_dir/reports

# Load timing views for every corner
define_corners {*}$corner_names
foreach corner $corner_names {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# Read the constraints and stop on any that match nothing
proc read_constraints {} {
  set sdc $::sdc_file
  if {![file exists $sdc]} {
    error "no constraints file $sdc"
  }
  puts "constraints: reading $sdc"
  tee -variable messages [list read_sdc $sdc]
  set misses [regexp -all -line {^\[WARNING STA-\d+\].*(not found|matches nothing|no valid objects|no .* match)} $messages]
  if {$misses > 0} {
    error "$misses constraints match nothing in $sdc"
  }
}

# Stop on any endpoint without a constraint. A forwarded clock's own port carries the clock
# itself, not data, so it is named and passed over.
proc check_constraints {} {
  tee -variable messages {check_setup -verbose -unconstrained_endpoints}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set unconstrained {}
  set named 0
  foreach line [split $messages "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
      continue
    }
    incr named
    if {[lsearch -exact $clock_ports $endpoint] >= 0} {
      puts "constraints: $endpoint is a clock's own port, not judged"
    } else {
      lappend unconstrained $endpoint
    }
  }
  if {[llength $unconstrained] > 0} {
    error "[llength $unconstrained] endpoints are unconstrained: [lrange $unconstrained 0 9]"
  }
  set reported 0
  regexp {There (?:is|are) (\d+) unconstrained} $messages -> reported
  if {$reported != $named} {
    error "check_setup reported $reported unconstrained endpoints and named $named"
  }
  puts "constraints: every endpoint is constrained"
}

# Report worst and total negative slack at one corner
proc report_corner_slack {corner min_max} {
  set worst [sta::worst_slack -corner $corner -$min_max]
  set total [sta::total_negative_slack -corner $corner -$min_max]
  puts [format "slack %s %s: worst %.3f ns, total negative %.3f ns" $corner $min_max $worst $total]
}
