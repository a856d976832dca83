# Clock reconvergence credit of sign-off's output paths
source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count
set corner $::env(READBACK_CORNER)
set board_dir $build_dir/board
set signoff_dir [expr {[info exists ::env(READBACK_SIGNOFF)] ? $::env(READBACK_SIGNOFF) : "build/signoff/tailorbird"}]
set name "credit $corner"

source [file join $flow_dir readback_procs.tcl]

# Find sign-off's database, parasitics and port slacks of this corner
set signoff_corner [signoff_corner $corner]
set odb $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$signoff_corner.spef
set facts $signoff_dir/timing/func/$signoff_corner/sta.tsv
foreach file [list $odb $spef $facts] {
  if {![file exists $file]} {
    fail "no sign-off file $file"
  }
}
check_signoff_database $signoff_dir

# Time sign-off's database and parasitics with the functional constraints, one corner alone
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $odb
set ::clock_tree_built 1
read_sdc [file join $flow_dir constraints tailorbird_func.sdc]
set_propagated_clock [all_clocks]
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Read sign-off's slack at each output
set ports {}
foreach port [get_ports out_*] {
  dict set ports [get_name $port] output
}
set signoff [dict get [signoff_port_slacks $facts $ports port] outputs]
if {[dict size $signoff] != 2 * [dict size $ports]} {
  fail "sign-off gives [dict size $signoff] output slacks for [dict size $ports] data outputs"
}

# Take each output's credit from the report of its worst path
# The slack must equal sign-off's within 1 ps, so that the credit is that of sign-off's own path.
file mkdir $board_dir
set credit_file $board_dir/credit_$corner.tsv
set file [open $credit_file w]
puts $file "port\tcheck\tcredit\tslack"
set largest 0.0
foreach port [lsort -dictionary [dict keys $ports]] {
  foreach check {max min} {
    set report [sta::redirect_string_begin]
    report_checks -to [get_ports $port] -path_delay $check -format full_clock_expanded -digits 6
    set report [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism$} $report -> credit]} {
      fail "no clock reconvergence line in the $check report of $port"
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $report -> slack]} {
      fail "no slack line in the $check report of $port"
    }
    set signoff_slack [dict get $signoff [list $port $check]]
    if {abs($slack - $signoff_slack) > 0.001} {
      fail [format "%s %s slack %.4f ns here and %.4f ns at sign-off" $port $check $slack $signoff_slack]
    }
    puts $file [join [list $port $check [expr {abs($credit)}] $slack] "\t"]
    set largest [expr {max($largest, abs($credit))}]
  }
}
close $file
puts [format "%s: PASS %d output checks, each slack within 1 ps of sign-off, credit up to %.1f ps, in %s" \
  $name [expr {2 * [dict size $ports]}] [expr {$largest * 1000}] $credit_file]
