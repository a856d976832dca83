# Pad ring
source [file join [file dirname [info script]] open.tcl]
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# Join the pad ring supplies to their nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Make the pad rows inside the bond pads and the seal ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$bond_pad_size + $seal_ring_offset}]

# Find the pad behind each signal port
proc port_pad {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port $port is not in the netlist"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [[$iterm getInst] getName]
    }
  }
  error "port $port reaches no pad"
}

# Find the supply pads by master and name
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {kind supply_master} $supply_masters {
    if {$master ne $supply_master} {
      continue
    }
    if {![regexp "_${kind}_(\[nesw\])(\\d+)\$" [$inst getName] -> side_letter index]} {
      error "supply pad [$inst getName] names no side"
    }
    lappend supply_pads($side_letter,$kind) [list $index [$inst getName]]
  }
}

# Build each side in order, supplies spread between the signals
set placed_pads {}
foreach side {west north east south} {
  set signals {}
  foreach port $side_ports($side) {
    lappend signals [port_pad $port]
  }
  set letter [string index $side 0]
  set supplies {}
  foreach kind $side_supplies($side) {
    set candidates [lsort -integer -index 0 [expr {[info exists supply_pads($letter,$kind)] ? $supply_pads($letter,$kind) : {}}]]
    set used [llength [lsearch -all [lrange $side_supplies($side) 0 [llength $supplies]] $kind]]
    set entry [lindex $candidates [expr {$used - 1}]]
    if {$entry eq ""} {
      error "side $side lacks a $kind pad"
    }
    lappend supplies [lindex $entry 1]
  }
  set total [expr {[llength $signals] + [llength $supplies]}]
  set slots {}
  for {set k 0} {$k < [llength $supplies]} {incr k} {
    lappend slots [expr {int(floor(($k + 0.5) * $total / [llength $supplies]))}]
  }
  set order {}
  set signal_index 0
  set supply_index 0
  for {set slot 0} {$slot < $total} {incr slot} {
    if {[lsearch -exact $slots $slot] >= 0} {
      lappend order [lindex $supplies $supply_index]
      incr supply_index
    } else {
      lappend order [lindex $signals $signal_index]
      incr signal_index
    }
  }

  # Rows run from the south and from the west
  if {$side in {west east}} {
    set order [lreverse $order]
  }
  set row_name IO_[string toupper $side]
  foreach row [$block getRows] {
    if {[$row getName] eq $row_name} {
      set box [$row getBBox]
    }
  }
  if {$side in {west east}} {
    set start [ord::dbu_to_microns [$box yMin]]
    set length [ord::dbu_to_microns [$box dy]]
  } else {
    set start [ord::dbu_to_microns [$box xMin]]
    set length [ord::dbu_to_microns [$box dx]]
  }

  # Spread the pads evenly, on whole microns
  set count [llength $order]
  set gap [expr {($length - $count * $pad_width) / ($count + 1.0)}]
  puts [format "%s: %d pads, %.1f um apart" $side $count $gap]
  for {set i 0} {$i < $count} {incr i} {
    set location [expr {$start + round($gap * ($i + 1) + $pad_width * $i)}]
    place_pad -row $row_name -location $location [lindex $order $i]
    lappend placed_pads [lindex $order $i]
  }
  set side_order($side) $order
}

# Check that every pad was placed once
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type] && [lsearch -exact $placed_pads [$inst getName]] < 0} {
    error "pad [$inst getName] has no place in the ring"
  }
}

# Close the ring with corners and fillers
place_corners $corner_cell
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$io_filler_cells
}
connect_by_abutment

# Place a bond pad outside each pad
place_bondpad -bond $bond_pad_cell -offset [list 5.0 [expr {-1.0 * $bond_pad_size}]] $placed_pads
remove_io_rows

# Record the pad order
set file [open $build_dir/reports/pads.txt w]
foreach side {west north east south} {
  puts $file "$side $side_order($side)"
}
close $file

# Save the pad ring
write_db $build_dir/pads.odb
