# Scan flop replacement
source [file join [file dirname [info script]] open.tcl]
read_db $build_dir/macros.odb
set block [ord::get_db_block]

# Find the core side of the scan enable pad
set scan_enable_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set scan_enable_net [[$inst findITerm p2c] getNet]
  }
}
if {$scan_enable_net eq "" || $scan_enable_net eq "NULL"} {
  error "scan_en reaches no core net"
}
puts "scan enable net [$scan_enable_net getName]"

# Tie every clock gate's test enable to scan_en
set tied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  set net [$test_pin getNet]
  if {$net ne "NULL" && $net eq $scan_enable_net} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable_net
  incr tied
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
puts "clock gates tied to scan_en $tied"

# Replace every flop by its scan equivalent
scan_replace

# Enable scan from scan_en and hold each scan input on its own output until the chains are stitched
set held 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set enable_pin [$inst findITerm SCE]
  set data_pin [$inst findITerm SCD]
  $enable_pin disconnect
  $enable_pin connect $scan_enable_net
  set output_net [[$inst findITerm Q] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block [$inst getName]_scan_out]
    [$inst findITerm Q] connect $output_net
  }
  $data_pin disconnect
  $data_pin connect $output_net
  incr held
}
puts "scan enables connected and scan inputs held on their outputs: $held"

# Count flops that stayed plain
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master]} {
    incr scan
  } elseif {[regexp {^sg13g2_(df|dl)} $master]} {
    incr plain
    puts "not scan-replaced: [$inst getName] ($master)"
  }
}
puts "scan flops $scan, plain flops and latches $plain"
if {$plain > 0} {
  error "$plain flops or latches were not replaced"
}

# Save the scan netlist
write_db $build_dir/scan.odb
