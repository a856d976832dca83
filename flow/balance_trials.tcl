# Output clock trials

# Find the buffers of the output edge trees, from the feeds down to the leaves
# The trunk and the tap are left out, since they also drive clk_out and every other output leaf.
set trial_registers {}
set trial_buffers {}
foreach pin [output_register_clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend trial_registers [[$iterm getInst] getName]
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      error "no buffer drives the output clock net [$net getName]"
    }
    if {[$driver getName] eq "output_clock_tap"} break
    if {[lsearch -exact $trial_buffers $driver] < 0} {
      lappend trial_buffers $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Time every register's clock with the timer brought up to date
proc trial_arrivals {} {
  sta::worst_slack -$::check
  set arrivals {}
  foreach name $::trial_registers {
    lappend arrivals [format %.4f [clock_arrival [get_pins $name/CLK] $::check]]
  }
  return $arrivals
}

# Largest clock slew on a buffer's loads and on the output registers
proc trial_slew {buffer} {
  set slew 0.0
  set pins [lmap name $::trial_registers {get_pins $name/CLK}]
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [format %.4f $slew]
}

# Time each buffer at every size, one buffer at a time, and put it back
# Each line gives every register's arrival with that one change, so the balance session can add
# the changes of several buffers. A buffer's input load moves its siblings too, which the line
# shows. The routed wires stay, since a size changes no connection.
set trial_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set trial_file $build_dir/reports/eco_${stage}_${corner}_clock_trials.txt
set file [open $trial_file w]
puts $file "buffer master own slew_ns [join $trial_registers " "]"
puts $file "base none none [format %.4f [tcl::mathfunc::max {*}[lmap buffer $trial_buffers {trial_slew $buffer}]]] [trial_arrivals]"
set db [ord::get_db]
foreach buffer $trial_buffers {
  set own [$buffer getMaster]
  foreach master $trial_masters {
    $buffer swapMaster [$db findMaster $master]
    puts $file "[$buffer getName] $master [$own getName] [trial_slew $buffer] [trial_arrivals]"
  }
  $buffer swapMaster $own
}
close $file
puts "balance trials $corner: [llength $trial_buffers] output clock buffers at [llength $trial_masters] sizes,\
  [llength $trial_registers] registers, in $trial_file"
