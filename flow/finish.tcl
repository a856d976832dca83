# Final views
source [file join [file dirname [info script]] open.tcl]
read_db $build_dir/eco_third.odb
set block [ord::get_db_block]

# Read the constraints with the tree built
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Connect the supplies of every cell, fillers and diodes included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Stop on any supply pin left without a net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are unconnected"
}

# Take out the routers' keep-outs beside the wide TopMetal2 shapes, which are no layout
source $flow_dir/route_procs.tcl
remove_wide_metal_keepouts

# Stop on any SRAM pin or gate behind an SRAM left without its antenna diode
lassign [add_sram_diodes 0] bare_inputs bare_loads
puts "finish: $bare_inputs SRAM inputs and $bare_loads gates behind SRAMs without a diode"
if {$bare_inputs + $bare_loads > 0} {
  error "[expr {$bare_inputs + $bare_loads}] SRAM pins or gates behind SRAMs have no antenna diode"
}

# Report the gates left near their antenna limits
puts "finish: [llength [margin_antenna_pins final]] gate pins above [expr {round($antenna_margin_fraction * 100)}]% of an antenna limit"

# Write the database and the DEF before any extraction
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
puts "finish: wrote $final_dir/$design_name.odb and .def"

# Write the netlist with supply pins, leaving out cells that hold no devices
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical_only $final_dir/$design_name.v
write_sdc $final_dir/$design_name.sdc
puts "finish: wrote the netlist without [llength $physical_only] physical-only masters, and the constraints"

# List the views that the GDS is streamed from, all read in place from the kit
set views [open $final_dir/views.txt w]
puts $views "lef $tech_lef"
foreach lef $cell_lefs {
  puts $views "lef $lef"
}
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
puts $views "gds $kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
puts $views "gds $kit_ref/sg13g2_io/gds/sg13g2_io.gds"
puts $views "gds $platform_dir/gds/$bond_pad_cell.gds"
foreach master $sram_masters {
  puts $views "gds [kit_view gds $master.gds [list $platform_dir $sram_dir]]"
}
close $views
puts "finish: views listed in $final_dir/views.txt"

# Record the die size for the seal ring
set die [$block getDieArea]
set file [open $final_dir/die_size.txt w]
puts $file "[ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
close $file

# Report the final design
report_design_area
