# Clock and port reports

# Worst and total negative slack of each capture clock at one corner
proc report_group_slack {corner min_max} {
  set worst [dict create]
  set total [dict create]
  foreach path [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 100000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set group [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
    if {![dict exists $total $group]} {
      dict set total $group 0.0
    }
    if {$slack < 0} {
      dict set total $group [expr {[dict get $total $group] + $slack}]
    }
  }
  foreach group [lsort [dict keys $worst]] {
    puts [format "group %s %s %s: worst %.3f ns, total negative %.3f ns" $corner $min_max $group \
      [dict get $worst $group] [dict get $total $group]]
  }
}

# Clock arrival in ns at a register or macro clock pin
# The arrival is the latest (max) or earliest (min) over the loaded corners, which is the slow
# corner's or the fast corner's.
proc clock_arrival {pin min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# Smallest, largest and mean clock arrival over a list of pins
proc arrival_summary {pins min_max} {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $min_max]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no clock arrival found on [llength $pins] pins"
  }
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  return [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}

# Register reached from a net through buffers and delay cells, forwards or backwards
proc register_through {net direction} {
  for {set step 0} {$step < 40} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$iterm isOutputSignal]
      if {($direction eq "forward") == $output} continue
      if {[string match sg13g2_*df* $master]} {
        return $inst
      }
      if {[string match sg13g2_buf* $master] || [string match sg13g2_dly* $master]} {
        set next [[$inst findITerm [expr {$direction eq "forward" ? "X" : "A"}]] getNet]
      } elseif {$direction eq "backward" && [string match sg13g2_mux2* $master]} {
        # Step through a scan-out mux to its functional input
        set next [[$inst findITerm A0] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Clock pins of the registers on the pixel ports
proc port_register_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || [$inst findITerm pad] eq "NULL"} continue
    set port_net [[$inst findITerm pad] getNet]
    if {$port_net eq "NULL"} continue
    if {[string match pix_data* [$port_net getName]]} {
      set register [register_through [[$inst findITerm p2c] getNet] forward]
    } elseif {[string match out_* [$port_net getName]]} {
      set register [register_through [[$inst findITerm c2p] getNet] backward]
    } else {
      continue
    }
    if {$register eq ""} {
      error "no register found behind the pad [$inst getName]"
    }
    lappend pins [get_pins [$register getName]/CLK]
  }
  return $pins
}

# Clock pins of one clock's registers and of the macro ports on it
proc clock_sink_pins {clock} {
  set sinks {}
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq $clock} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Data change after clk_out at the output pins, from their slacks
# At the pins data must change no earlier than 1.0 + 0.05 ns after clk_out at fast (hold) and
# no later than 13.468 - 8.75 - 0.405 ns after it at slow (setup).
proc report_output_window {checks} {
  foreach {corner min_max} $checks {
    set worst ""
    set changes {}
    foreach port [get_ports out_*] {
      set slack [get_property [find_timing_paths -to $port -path_delay $min_max -scenes $corner] slack]
      set after [expr {$min_max eq "min" ? 1.05 + $slack : 13.468 - 8.75 - 0.405 - $slack}]
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list [get_full_name $port] $slack $after]
      }
      lappend changes $after
    }
    puts [format "window %s %s %s: data changes %.3f to %.3f ns after clk_out, worst %s slack %.3f ns" $::window_session $corner \
      [expr {$min_max eq "min" ? "hold" : "setup"}] [tcl::mathfunc::min {*}$changes] [tcl::mathfunc::max {*}$changes] \
      [lindex $worst 0] [lindex $worst 1]]
  }
}

# Clock pins of the registers behind the output data pads
proc output_register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} continue
    if {![string match out_* [[[$inst findITerm pad] getNet] getName]]} continue
    set register [register_through [[$inst findITerm c2p] getNet] backward]
    if {$register eq ""} {
      error "no register found behind the pad [$inst getName]"
    }
    lappend pins [get_pins [$register getName]/CLK]
  }
  return $pins
}

# Port registers against their mean arrival
proc report_port_registers {checks} {
  set port_pins [port_register_pins]
  foreach {corner min_max} $checks {
    lassign [arrival_summary $port_pins $min_max] count least most mean
    puts [format "port registers %s %s: %d registers, %.3f to %.3f ns, spread %.3f ns, farthest %.3f ns from the mean %.3f ns" \
      $::window_session $corner $count $least $most [expr {$most - $least}] [expr {max($most - $mean, $mean - $least)}] $mean]
  }
}

# Nets from the output registers into the data pads
# With several corners in one session the forwarded clock's latency mixes them, so the output
# ports read misses that a session of one corner does not. Repair is kept off these nets, since
# the output interface trial sets their structure, and the window is judged by corner.
proc output_data_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} continue
    set port_net [[$inst findITerm pad] getNet]
    if {![string match out_* [$port_net getName]]} continue
    lappend nets [get_nets [[[$inst findITerm c2p] getNet] getName]]
  }
  return $nets
}

# Every report of a stage, with all corners in one session
set window_session shared
proc report_clock_results {stage} {
  set reports $::build_dir/reports

  # Slack by clock at both corners
  foreach corner {slow fast} {
    report_corner_slack $corner max
    report_corner_slack $corner min
    report_group_slack $corner max
    report_group_slack $corner min
  }

  # Worst paths
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup_slow.txt
  report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/${stage}_hold_fast.txt

  # Skew and latency by clock
  report_clock_skew -setup -scenes slow -digits 3 > $reports/${stage}_skew_slow.txt
  report_clock_skew -hold -scenes fast -digits 3 > $reports/${stage}_skew_fast.txt
  report_clock_latency -scenes slow -digits 3 > $reports/${stage}_latency_slow.txt
  report_clock_latency -scenes fast -digits 3 > $reports/${stage}_latency_fast.txt

  # Insertion from each clock's pad to its sinks
  foreach clock {clk_core clk_pix} {
    foreach {corner min_max} {slow max fast min} {
      lassign [arrival_summary [clock_sink_pins $clock] $min_max] count least most mean
      puts [format "insertion %s %s: %d sinks, %.3f to %.3f ns from the pad, mean %.3f ns" $clock $corner $count $least $most $mean]
    }
  }

  # Port registers against their mean arrival
  report_port_registers {slow max fast min}

  # Output registers among themselves
  foreach {corner min_max} {slow max fast min} {
    lassign [arrival_summary [output_register_clock_pins] $min_max] count least most
    puts [format "output registers %s: %d registers, %.3f to %.3f ns, spread %.0f ps" \
      $corner $count $least $most [expr {($most - $least) * 1000}]]
  }

  # SRAM clock pins on clk_core against its flops
  set macro_pins {}
  set flop_pins {}
  foreach pin [clock_sink_pins clk_core] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macro_pins $pin
    } else {
      lappend flop_pins $pin
    }
  }
  foreach {corner min_max} {slow max fast min} {
    lassign [arrival_summary $macro_pins $min_max] count least most macro_mean
    lassign [arrival_summary $flop_pins $min_max] flops flop_least flop_most flop_mean
    puts [format "sram clocks %s: %d pins, %.3f to %.3f ns, lead %.3f to %.3f ns on the flops' mean %.3f ns" \
      $corner $count $least $most [expr {$flop_mean - $most}] [expr {$flop_mean - $least}] $flop_mean]
  }

  # Largest fanout on a clock net, against the kit's limit of 8
  set largest 0
  set widest ""
  foreach net [$::block getNets] {
    if {![string match clknet* [$net getName]] && ![string match net_clock_tap* [$net getName]]} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $largest} {
      set largest $loads
      set widest [$net getName]
    }
  }
  puts "clock fanout: largest $largest on $widest"

  # Output window at the pins
  # Several corners share this session, so clk_out's latency may mix them. The figures are
  # checked against single-corner sessions before they are quoted.
  report_output_window {fast min slow max}
  report_design_area
}
