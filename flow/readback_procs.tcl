# Procedures that the views read-back and the board read-back share
# Each script sets ::name, the label of its result line, before it calls them.

# Stop with one result line
proc fail {text} {
  puts "$::name: FAIL $text"
  exit 1
}

# Sign-off's name of one of config.tcl's corners
proc signoff_corner {corner} {
  foreach {corner_name cell_corner pad_corner sram_corner} $::corners {
    if {$corner_name eq $corner} {
      return $cell_corner
    }
  }
  fail "no corner $corner in config.tcl"
}

# Stop unless sign-off timed this build's final database
proc check_signoff_database {signoff_dir} {
  set odb $::build_dir/final/$::design_name.odb
  if {[catch {exec cmp -s $signoff_dir/layout/final.odb $odb}]} {
    fail "sign-off in $signoff_dir timed another database than $odb"
  }
}

# Sign-off's worst slack at each port, from a corner's sta.tsv
# Each row holds an endpoint's worst slack and the startpoint of that path. ports is a dict of
# the design's port names. Output rows are keyed by port and check, taking the worst of the
# port's clocks. Rows that start at an input port are keyed by path (startpoint, endpoint and
# check) when input_key is "path", or by port and check when it is "port", taking the worst of
# the port's rows. Returns a dict with the keys outputs and inputs.
proc signoff_port_slacks {facts ports input_key} {
  if {$input_key ni {path port}} {
    error "signoff_port_slacks: input_key is path or port, not $input_key"
  }
  set slacks [dict create outputs {} inputs {}]
  set file [open $facts]
  while {[gets $file line] >= 0} {
    if {![string match "slack\t*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    lassign $fields - check kind - slack endpoint startpoint
    if {[llength $fields] != 7 || $check ni {max min} || ![string is double -strict $slack]} {
      close $file
      fail "unparsed line in $facts: $line"
    }
    if {[string match "output *" $kind]} {
      if {![dict exists $ports $endpoint]} {
        close $file
        fail "sign-off's output row names $endpoint, which is not a port"
      }
      set store outputs
      set key [list $endpoint $check]
    } elseif {[dict exists $ports $startpoint]} {
      set store inputs
      if {$input_key eq "path"} {
        set key [list $startpoint $endpoint $check]
      } else {
        set key [list $startpoint $check]
      }
    } else {
      continue
    }
    if {![dict exists $slacks $store $key] || $slack < [dict get $slacks $store $key]} {
      dict set slacks $store $key $slack
    }
  }
  close $file
  return $slacks
}
