# Routing stage queries

# Route globally and return the overflow from the congestion report
proc global_route_overflow {} {
  tee -variable messages {global_route -allow_congestion -verbose}
  set overflow ""
  foreach line [split $messages "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "no overflow total found in the global route report"
  }
  puts "overflow: $overflow on Metal1 to TopMetal2"
  return $overflow
}

# The kit's filler cells, which hold no decap
proc filler_masters {} {
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match sg13g2_fill_* [$master getName]]} {
        lappend masters [$master getName]
      }
    }
  }
  if {[llength $masters] == 0} {
    error "no sg13g2_fill_* cells in the libraries"
  }
  return $masters
}

# Count the violations in the detailed router's report
proc router_violations {report_file} {
  if {![file exists $report_file]} {
    error "the router wrote no report $report_file"
  }
  set report [open $report_file]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $violations
}

# Keep signal wires off the wide-metal spacing beside the supply's wide shapes
# The kit's rule TM2.bR asks 5.0 um of TopMetal2 spacing where one line is wider than 2.5 um and
# the parallel run is over 50 um. The technology LEF's spacing table has it for lines of 5 um and
# more, yet the detailed router left 4.64 um beside a 10 um strap over a 522 um run (run
# release1.0). Each supply shape wider than 2.5 um and at least 50 um long gets an obstruction of
# that spacing along both of its long sides, so that no signal wire can run there. The
# obstructions steer the routers only: remove_wide_metal_keepouts takes them out before the final
# views are written.
set ::wide_metal_keepout_layer TopMetal2
set ::wide_metal_width 2.5
set ::wide_metal_run 50.0
set ::wide_metal_space 5.0
proc add_wide_metal_keepouts {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::wide_metal_keepout_layer]
  if {$layer eq "NULL"} {
    error "no layer $::wide_metal_keepout_layer"
  }
  set die [$block getDieArea]
  set width [ord::microns_to_dbu $::wide_metal_width]
  set run [ord::microns_to_dbu $::wide_metal_run]
  set space [ord::microns_to_dbu $::wide_metal_space]
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set dx [$box getDX]
        set dy [$box getDY]
        if {min($dx, $dy) <= $width || max($dx, $dy) < $run} continue
        if {$dx >= $dy} {
          set sides [list [list [$box xMin] [expr {[$box yMin] - $space}] [$box xMax] [$box yMin]] \
            [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $space}]]]
        } else {
          set sides [list [list [expr {[$box xMin] - $space}] [$box yMin] [$box xMin] [$box yMax]] \
            [list [$box xMax] [$box yMin] [expr {[$box xMax] + $space}] [$box yMax]]]
        }
        foreach side $sides {
          lassign $side x0 y0 x1 y1
          set x0 [expr {max($x0, [$die xMin])}]
          set y0 [expr {max($y0, [$die yMin])}]
          set x1 [expr {min($x1, [$die xMax])}]
          set y1 [expr {min($y1, [$die yMax])}]
          if {$x1 <= $x0 || $y1 <= $y0} continue
          odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    error "no wide $::wide_metal_keepout_layer supply shape found for the spacing keep-outs"
  }
  puts "keepout: $count obstructions of $::wide_metal_space um beside the wide $::wide_metal_keepout_layer supply shapes"
  return $count
}

# Remove the keep-outs that add_wide_metal_keepouts made, and stop if any other obstruction is left
proc remove_wide_metal_keepouts {} {
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $::wide_metal_keepout_layer} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed == 0} {
    error "no $::wide_metal_keepout_layer keep-out found to remove"
  }
  if {[llength [$block getObstructions]] > 0} {
    error "[llength [$block getObstructions]] obstructions other than the keep-outs are left"
  }
  puts "keepout: removed $removed obstructions on $::wide_metal_keepout_layer"
  return $removed
}

# Legalize the cells that a repair or an ECO added or moved
# A buffer that the resizer puts on a net crossing the error lines can land over a macro or its
# halo (wire10084 of run rel18, in the top row over the halo of u_eline1), where the nearest
# free site is further than the placer's default window of 500 sites (240 um) across. The widest
# blocked span, u_eline0 and u_eline1 with their halos, is 893 um across, so a cell anywhere
# over it has a free site within 447 um to one side. The window is given in um: 1000 um across
# (2083 sites) and 200 um up and down (52 rows, less than the default 100).
proc legalize_placement {} {
  detailed_placement -max_displacement {1000 200}
}

# Share tie cells between nearby tied pins
# repair_tie_fanout gives every tied pin a tie cell of its own, 1,298 high ties in run release1.0
# (9,420 um2), almost all on the reset pins of registers without a reset. A tie cell's output is a
# constant with no timing, so the pins of one tie cell's neighbours within the given distance are
# moved onto it, up to the fanout limit, and the emptied tie cells are deleted. The distance is
# between cell origins and keeps every tie net short.
proc share_tie_cells {master_name port distance max_fanout} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $distance]
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend ties [list $inst $net $x $y]
  }
  set ties [lsort -integer -index 2 $ties]
  set count [llength $ties]
  set gone [dict create]
  set removed 0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $ties $i] keeper keeper_net x y
    if {[dict exists $gone $keeper]} continue
    set fanout [expr {[llength [$keeper_net getITerms]] - 1}]
    for {set j [expr {$i + 1}]} {$j < $count && $fanout < $max_fanout} {incr j} {
      lassign [lindex $ties $j] other other_net ox oy
      if {$ox - $x > $reach} break
      if {[dict exists $gone $other] || abs($oy - $y) + $ox - $x > $reach} continue
      set loads {}
      foreach iterm [$other_net getITerms] {
        if {[$iterm getInst] ne $other} {
          lappend loads $iterm
        }
      }
      if {$fanout + [llength $loads] > $max_fanout} continue
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $keeper_net
      }
      incr fanout [llength $loads]
      dict set gone $other 1
      odb::dbInst_destroy $other
      odb::dbNet_destroy $other_net
      incr removed
    }
  }
  puts "ties: $master_name, $removed of $count tie cells shared away within $distance um, fanout up to $max_fanout"
  return $removed
}

# Keep antenna diodes out of a repair
# The resizer counts every diode as fanout against the Liberty's default_max_fanout of 8, which no
# SDC limit lifts, so a repair with the diodes in place buffers nets that are over the limit only
# by their diodes, and such a buffer parts diodes from the pins that they guard (net12060 of runs
# rel11 and rel14). lift_diodes takes every diode off its net and returns each with the pin that
# it guards, the nearest other load of its net. restore_diodes puts each diode back on that pin's
# net, wherever the repair has moved the pin. The repair's slew and capacitance margins must
# cover the diodes' load, 1.1 fF each.
proc lift_diodes {} {
  set block [ord::get_db_block]
  set lifted {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    set diode [$inst findITerm A]
    set net [$diode getNet]
    if {$net eq "NULL"} continue
    lassign [$diode getAvgXY] found x y
    set guarded ""
    set nearest ""
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      set box [$load getBBox]
      set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
      set distance [expr {$dx + max(0, [$box yMin] - $y, $y - [$box yMax])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set guarded $load
      }
    }
    $diode disconnect
    lappend lifted $diode $guarded [$net getName]
  }
  return $lifted
}

# A diode whose net has no other load goes back on that net, for diode_only_buffers to find
proc restore_diodes {lifted} {
  set block [ord::get_db_block]
  foreach {diode guarded net_name} $lifted {
    if {$guarded eq ""} {
      set net [$block findNet $net_name]
    } else {
      set net [$guarded getNet]
    }
    if {$net eq "NULL"} {
      error "the net that diode [[$diode getInst] getName] guards is gone after the repair"
    }
    $diode connect $net
  }
  return [expr {[llength $lifted] / 3}]
}

# Nets that a buffer drives with antenna diodes alone
proc diode_only_buffers {} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
          incr diodes
        }
      }
    }
    if {$driver eq "" || $loads == 0 || $diodes != $loads} continue
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      lappend found [$net getName] [$driver getName]
    }
  }
  return $found
}

# Stop a stage on any buffer that drives antenna diodes alone, naming each net and buffer
proc stop_on_diode_only_buffers {stage where} {
  set parted [diode_only_buffers]
  puts "$stage: [expr {[llength $parted] / 2}] buffers drive antenna diodes alone $where"
  if {[llength $parted] > 0} {
    error "$stage: buffers drive antenna diodes alone $where (net, buffer): $parted"
  }
}

# Protect the SRAM pins with antenna diodes
# The router sees the macros' gate areas only as the LEF states them, and the stricter reading of
# the kit's antenna deck counts a driver only where it joins below the gate. Every SRAM input
# therefore needs a diode just outside the macro's halo at its pin, and every gate that an SRAM
# drives one beside it. A repair that puts a cell between an SRAM and its gates leaves the new
# gate bare, so each ECO round calls this again. Each guarded pin is matched to the nearest
# diode of its net within reach that guards no other pin, and a diode is added only where none
# is left. The added diodes are placed for legalization to move. With add at 0 the pins left
# without a diode are only counted.
set ::diode_input_reach 150.0
set ::diode_load_reach 60.0
proc add_sram_diodes {{add 1}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set halo [ord::microns_to_dbu $::macro_halo]
  set row [ord::microns_to_dbu $::row_height]
  set core [$block getCoreArea]

  # Gather the pins to guard, each with the place of its diode
  set guarded [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue

      # Place an input's diode outside the macro edge nearest to the pin
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set edges [list \
          [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $halo - $row}]] \
          [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $halo}]] \
          [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $halo - [$master getWidth]}] $y] \
          [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $halo}] $y]]
        set nearest ""
        foreach {distance place} $edges {
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set location $place
          }
        }
        dict lappend guarded [$net getName] [list input $x $y {*}$location]
        continue
      }

      # Place a diode beside each gate that an output drives
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {![$load isInputSignal] || [[$load_inst getMaster] isBlock] || [[$load_inst getMaster] getType] ne "CORE"} continue
          lassign [$load_inst getLocation] x y
          dict lappend guarded [$net getName] [list load $x $y $x $y]
        }
      }
    }
  }

  # Match each pin to a free diode of its net, and add one where none is within reach
  set added [dict create input 0 load 0]
  set index 0
  dict for {net_name pins} $guarded {
    set net [$block findNet $net_name]
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [$iterm getInst]
      }
    }
    foreach pin $pins {
      lassign $pin kind x y place_x place_y
      set reach [ord::microns_to_dbu [expr {$kind eq "input" ? $::diode_input_reach : $::diode_load_reach}]]
      set nearest ""
      foreach diode $diodes {
        lassign [$diode getLocation] diode_x diode_y
        set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
        if {$distance <= $reach && ($nearest eq "" || $distance < $nearest)} {
          set nearest $distance
          set match $diode
        }
      }
      if {$nearest ne ""} {
        set diodes [lsearch -all -inline -not -exact $diodes $match]
        continue
      }
      dict incr added $kind
      if {!$add} continue
      while {[$block findInst sram_antenna_$index] ne "NULL"} {
        incr index
      }
      set diode [odb::dbInst_create $block $master sram_antenna_$index]
      set place_x [expr {min(max($place_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set place_y [expr {min(max($place_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $diode setLocation $place_x $place_y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
  }
  return [list [dict get $added input] [dict get $added load]]
}

# Gate pins within a margin of an antenna limit
# The router and repair_antennas stop at the LEF's limits and leave many gates just under them,
# and a reading of the GDS that counts a driver only from the metal that joins it puts some of
# those gates above the limits. Every gate pin above this share of a limit therefore gets a diode
# beside it. Returns the flagged pins, each as instance and pin name.
set ::antenna_margin_fraction 0.75
proc margin_antenna_pins {name} {
  set report $::build_dir/reports/${name}_antenna_ratios.txt
  set flagged $::build_dir/reports/${name}_antenna_margin.txt
  check_antennas -verbose -report_file $report
  puts [exec python3 $::flow_dir/antenna_margin.py --report $report --fraction $::antenna_margin_fraction --out $flagged]
  file delete $report
  set pins {}
  set file [open $flagged]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    set pin [lindex [split $line "\t"] 0]
    set slash [string last / $pin]
    lappend pins [list [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
  }
  close $file
  return $pins
}

# Add a diode beside each given gate pin, placed for legalization to move
proc add_gate_diodes {pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set index 0
  set added 0
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    while {[$block findInst margin_antenna_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master margin_antenna_$index]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr added
  }
  return $added
}
