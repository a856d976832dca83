# Synthesis
yosys -import
source [file join [file dirname [info script]] config.tcl]

set reports $build_dir/reports
file mkdir $reports

# Read cell, pad and SRAM views as black boxes
foreach lib $libs($synth_corner) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set cell_lib [lindex $libs($synth_corner) 0]

# Read the RTL
set slang_args [list -D SYNTHESIS --top $design_name --compat=vcs --ignore-assertions]
foreach folder [split [string trim $::env(RTL_INCLUDES)]] {
  lappend slang_args -I$folder
}
read_slang {*}$slang_args {*}[split [string trim $::env(RTL_FILES)]]
setattr -unset init
hierarchy -check -top $design_name

# Keep every pad, supply pad and SRAM
setattr -set keep 1 t:sg13g2_IOPad*
foreach master $sram_masters {
  setattr -set keep 1 t:$master
}

# Elaborate and flatten
synth -top $design_name -flatten -run :fine
synth -top $design_name -run fine:check
renames -wire
opt -purge

# Map clock enables to gating cells, test enable tied low until scan
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops

# Map flops and logic
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# Map logic at the slow corner for the core period
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file
abc -script $flow_dir/abc.script -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $abc_period_ps

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Check and report
tee -o $reports/synth_check.txt check
check -assert -mapped
tee -o $reports/synth_stat.txt stat -liberty $cell_lib

# Count cells with and without buffers
set stat_text [read [open $reports/synth_stat.txt]]
regexp -line {^\s+(\d+)\s+\S+\s+cells$} $stat_text -> cell_count
set buffer_count 0
foreach {match count} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+sg13g2_buf_\d+\s*$} $stat_text] {
  incr buffer_count $count
}
puts "synth cells $cell_count buffers $buffer_count without buffers [expr {$cell_count - $buffer_count}]"

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
