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
  -offset [expr {$strap_pitch / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2.0}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 across each macro's Metal4 supply pins, joined to TopMetal1 above
define_pdn_grid -name sram_grid -macro -cells $sram_masters -orient $allowed_macro_orients \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Build both grids
pdngen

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
