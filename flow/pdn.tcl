# Power grid
source [file join [file dirname [info script]] open.tcl]
read_db $build_dir/scan.odb
set block [ord::get_db_block]

# Connect every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Stop on any supply pin left without a net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are unconnected"
}

# Core grid: ring joined to the pad ring's core supply at every pad, mesh down to the rails
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $core_ring_width -spacings $core_ring_spacing -core_offsets $core_ring_offset \
  -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2.0}] -starts_with GROUND -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2.0}] -extend_to_core_ring

# Find the centre column: from the lattices' west halo to the output buffers' west halo
set core [$block getCoreArea]
set column_left ""
set column_right ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set left [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
  if {[regexp {(?:^|\.)u_lat_[rgb][012](?:\.|$)} [$inst getName]]} {
    set column_left [expr {$column_left eq "" ? $left : min($column_left, $left)}]
  } elseif {[regexp {(?:^|\.)u_obuf[01](?:\.|$)} [$inst getName]]} {
    set column_right [expr {$column_right eq "" ? $left : min($column_right, $left)}]
  }
}
if {$column_left eq "" || $column_right eq ""} {
  error "no lattice or output buffer found to bound the centre column"
}

# Centre column: a second TopMetal1 strap of each net in every strap pitch
# The scorer registers between the lattices and the clock buffers beside them draw several times
# the core's mean power density, so rails with one via stack of each net every 150 um came near
# the Metal1 limit. Each added strap stands 12 um east of a strap of the other net, because
# pdngen drops one at 10 um as too close, so a rail in the column reaches a stack of its own net
# within 44 um instead of 75 um. The added straps are 4 um wide, so that their stacks block fewer
# Metal2 to Metal5 tracks, and stay inside the core, clear of the pad joints.
set column_strap_width 4
set column_strap_shift 12
set core_left [ord::dbu_to_microns [$core xMin]]
foreach {net beside} [list VDD [expr {$strap_pitch / 2.0}] VSS $strap_pitch] {
  set offset [expr {$beside + $column_strap_shift}]
  while {$core_left + $offset - $column_strap_width / 2.0 < $column_left} {
    set offset [expr {$offset + $strap_pitch}]
  }
  set count 0
  while {$core_left + $offset + $count * $strap_pitch + $column_strap_width / 2.0 <= $column_right} {
    incr count
  }

  # Stop on an empty column, since pdngen reads a count of 0 as straps across the whole core
  if {$count == 0} {
    error "no room for $net straps in the centre column from $column_left to $column_right um"
  }
  add_pdn_stripe -grid core_grid -layer TopMetal1 -width $column_strap_width -pitch $strap_pitch \
    -offset $offset -number_of_straps $count -nets $net
  puts [format "pdn: %d added %s straps in the centre column from x %.2f um" $count $net [expr {$core_left + $offset}]]
}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 across each macro's Metal4 supply pins, joined to TopMetal1 above
# Its halo is half the placement halo. With the full 20 um, the core grid dropped no via stacks
# onto the first row beside a lattice, which left that row's rail fed from its ends over 1 mm.
set sram_grid_halo [expr {$macro_halo / 2.0}]
define_pdn_grid -name sram_grid -macro -cells $sram_masters -orient $allowed_macro_orients \
  -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Build both grids
pdngen

# Join the ring to the north and south pads
# pdngen joins pads only where their top-metal pins run in a layer's preferred direction, which
# leaves every north and south pad unjoined. Each pad carries vdd on TopMetal1 from 140 to 158 um
# and vss on TopMetal1 from 160 to 178 um from its outer edge. VDD is the outer ring, so it reaches
# its bar on TopMetal2 and drops onto it with TopVia2 cuts. VSS passes under VDD on TopMetal1.
set tech [ord::get_db_tech]
set top_via [$tech findVia TopVia2EWNS]
set via_pitch 1960
set via_margin 1000
set joint_width 16000
set pad_length [expr {$pad_height * 1000}]
proc via_array {swire x0 y0 x1 y1} {
  set cuts 0
  for {set x [expr {min($x0, $x1) + $::via_margin}]} {$x <= max($x0, $x1) - $::via_margin} {incr x $::via_pitch} {
    for {set y [expr {min($y0, $y1) + $::via_margin}]} {$y <= max($y0, $y1) - $::via_margin} {incr y $::via_pitch} {
      odb::dbSBox_create $swire $::top_via $x $y STRIPE
      incr cuts
    }
  }
  return $cuts
}

# Find a free column for a joint on one layer
# The column must be clear of the other net's wires and of the joint net's own straps and ring
# sides, whose TopVia2 arrays would otherwise overlap the joint's cuts. Only a VDD joint, which
# runs on the ring's own TopMetal2, may cross its ring.
proc joint_column {pad layer net y0 y1} {
  set spacing 5000
  foreach offset {24000 56000 40000 12000 68000} {
    set x [expr {[$pad xMin] + $offset}]
    set clear 1
    foreach each {VDD VSS} {
      foreach swire [[$::block findNet $each] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
          if {$each eq $net && $layer eq "TopMetal2" && [$wire getWireShapeType] eq "RING"} continue
          if {[$wire xMax] > $x - $::joint_width / 2 - $spacing && [$wire xMin] < $x + $::joint_width / 2 + $spacing
              && [$wire yMax] > min($y0, $y1) - $spacing && [$wire yMin] < max($y0, $y1) + $spacing} {
            set clear 0
          }
        }
      }
    }
    if {$clear} {
      return $x
    }
  }
  return ""
}
# Whether a ring side on TopMetal1 runs across a pad's width, as at the corners
proc under_ring_side {pad} {
  foreach net {VDD VSS} {
    foreach swire [[$::block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getWireShapeType] ne "RING" || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
        if {[$wire xMax] > [$pad xMin] && [$wire xMin] < [$pad xMax]} {
          return 1
        }
      }
    }
  }
  return 0
}
set ring_wires [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] eq "RING" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        dict set ring_wires $net [expr {[$wire yMin] > [$core yMax] ? "north" : "south"}] $wire
      }
    }
  }
}
# Whether a pad's pin of a net on a layer overlaps the given box
proc pin_covers {inst net layer x0 y0 x1 y1} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne $layer} continue

        # Turn the pin's corners from the master's frame into the die's
        set xs {}
        set ys {}
        foreach x [list [$geometry xMin] [$geometry xMax]] y [list [$geometry yMin] [$geometry yMax]] {
          switch [$inst getOrient] {
            R0    { set point [list $x $y] }
            R90   { set point [list [expr {$height - $y}] $x] }
            R180  { set point [list [expr {$width - $x}] [expr {$height - $y}]] }
            R270  { set point [list $y [expr {$width - $x}]] }
            MX    { set point [list $x [expr {$height - $y}]] }
            MY    { set point [list [expr {$width - $x}] $y] }
            MXR90 { set point [list $y $x] }
            MYR90 { set point [list [expr {$height - $y}] [expr {$width - $x}]] }
          }
          lappend xs [expr {[$origin xMin] + [lindex $point 0]}]
          lappend ys [expr {[$origin yMin] + [lindex $point 1]}]
        }
        if {[tcl::mathfunc::max {*}$xs] > min($x0, $x1) && [tcl::mathfunc::min {*}$xs] < max($x0, $x1)
            && [tcl::mathfunc::max {*}$ys] > min($y0, $y1) && [tcl::mathfunc::min {*}$ys] < max($y0, $y1)} {
          return 1
        }
      }
    }
  }
  return 0
}

set vdd_joints [odb::dbSWire_create [$block findNet VDD] ROUTED]
set vss_joints [odb::dbSWire_create [$block findNet VSS] ROUTED]
set joined 0
set joint_cuts 0
set pin_joints 0
foreach inst [$block getInsts] {
  set pad [$inst getBBox]
  if {[[$inst getMaster] getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD}} continue
  if {[$pad getDX] > [$pad getDY]} {
    continue
  } elseif {[$pad yMin] > [$core yMax]} {
    set side north
    set edge [$pad yMin]
    set inward 1
  } elseif {[$pad yMax] < [$core yMin]} {
    set side south
    set edge [$pad yMax]
    set inward -1
  } else {
    continue
  }

  # Bars in die coordinates, from the pad's core edge
  set vdd_near [expr {$edge + $inward * ($pad_length - 158000)}]
  set vdd_far [expr {$edge + $inward * ($pad_length - 140000)}]
  set vss_near [expr {$edge + $inward * ($pad_length - 178000)}]
  set vss_far [expr {$edge + $inward * ($pad_length - 160000)}]

  # VDD on TopMetal2 from its ring to the bar, cut down onto the bar
  # A corner pad whose width the ring's side covers is left to its neighbours. A pad with a
  # TopMetal2 vdd pin over the bar (sg13g2_IOPadVdd) has its own TopVia2 array under that pin, on
  # which cuts of the joint would overlap or crowd (TV2.a, TV2.b), so its joint ends on the pin.
  set ring [dict get $ring_wires VDD $side]
  set ring_near [expr {$inward > 0 ? [$ring yMin] : [$ring yMax]}]
  set x [joint_column $pad TopMetal2 VDD $ring_near $vdd_far]
  if {$x ne ""} {
    odb::dbSBox_create $vdd_joints [$tech findLayer TopMetal2] [expr {$x - $joint_width / 2}] \
      [expr {min($ring_near, $vdd_far)}] [expr {$x + $joint_width / 2}] [expr {max($ring_near, $vdd_far)}] STRIPE
    if {[pin_covers $inst VDD TopMetal2 [expr {$x - $joint_width / 2}] $vdd_near [expr {$x + $joint_width / 2}] $vdd_far]} {
      incr pin_joints
    } else {
      incr joint_cuts [via_array $vdd_joints [expr {$x - $joint_width / 2}] $vdd_near [expr {$x + $joint_width / 2}] $vdd_far]
    }
    incr joined
  } elseif {[under_ring_side $pad]} {
    puts "pdn: no free column to join VDD to [$inst getName] beside the ring's side"
  } else {
    error "no free column to join VDD to [$inst getName]"
  }

  # VSS on TopMetal1 from under its ring to the bar, cut up into the ring
  set ring [dict get $ring_wires VSS $side]
  set ring_near [expr {$inward > 0 ? [$ring yMin] : [$ring yMax]}]
  set ring_far [expr {$inward > 0 ? [$ring yMax] : [$ring yMin]}]
  set x [joint_column $pad TopMetal1 VSS $ring_near $vss_far]
  if {$x ne ""} {
    odb::dbSBox_create $vss_joints [$tech findLayer TopMetal1] [expr {$x - $joint_width / 2}] \
      [expr {min($ring_near, $vss_far)}] [expr {$x + $joint_width / 2}] [expr {max($ring_near, $vss_far)}] STRIPE
    incr joint_cuts [via_array $vss_joints [expr {$x - $joint_width / 2}] $ring_near [expr {$x + $joint_width / 2}] $ring_far]
    incr joined
  } elseif {[under_ring_side $pad]} {
    puts "pdn: no free column to join VSS to [$inst getName] beside the ring's side"
  } else {
    error "no free column to join VSS to [$inst getName]"
  }
}
puts "pdn: $joined joints to the north and south pads with $joint_cuts TopVia2 cuts, $pin_joints of them on a pad's own TopMetal2 pin"

# Check that both core nets form one connected grid
check_power_grid -net VDD
check_power_grid -net VSS

# Count the Via4 cuts on each SRAM's supply pins
set srams {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
    lappend srams $inst
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} {
        continue
      }
      set params [[$wire getBlockVia] getViaParams]
      if {[[$params getBottomLayer] getName] ne "Metal4"} {
        continue
      }
      foreach inst $srams {
        set box [$inst getBBox]
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          dict incr cuts "[$inst getName] $net" [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
          break
        }
      }
    }
  }
}
set report [open $build_dir/reports/sram_cuts.txt w]
set fewest ""
foreach inst $srams {
  foreach net {VDD VSS} {
    set count [expr {[dict exists $cuts "[$inst getName] $net"] ? [dict get $cuts "[$inst getName] $net"] : 0}]
    puts $report "[$inst getName] $net $count"
    if {$fewest eq "" || $count < $fewest} {
      set fewest $count
    }
  }
}
close $report

# Stop on an SRAM supply with too few Via4 cuts
puts "fewest Via4 cuts on one SRAM net: $fewest (at least $sram_min_via4_cuts)"
if {$fewest < $sram_min_via4_cuts} {
  error "an SRAM supply has fewer than $sram_min_via4_cuts Via4 cuts"
}

# Save the grid
write_db $build_dir/pdn.odb
