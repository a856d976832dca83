# Hand-off views at one corner
source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count
set corner $::env(VIEWS_CORNER)
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
set final_dir $build_dir/final
set views_dir $build_dir/views
puts "views: $final_dir/$design_name.odb at $corner alone, $mode mode"

# Load the one corner alone
# A timing model written with several corners loaded takes the slow clock-to-output at the fast
# corner too, which would hide hold misses from the chip's user.
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $final_dir/$design_name.odb
set block [ord::get_db_block]

# Read sign-off's constraints of the mode with the tree built, less the board's drivers
# write_timing_model counts an input's driving cell into every arc from that input, and the
# chip's user sets the drivers again at the top, so the model is written without them. They are
# set again afterwards to time the model's checks as sign-off does.
set ::clock_tree_built 1
set file [open [file join $flow_dir constraints tailorbird_$mode.sdc]]
set constraints [read $file]
close $file
set driver_lines [regexp -all -inline -line {^set_driving_cell .*$} $constraints]
if {[llength $driver_lines] == 0} {
  error "no set_driving_cell line in tailorbird_$mode.sdc to leave out"
}
set undriven [regsub -all -line {^set_driving_cell .*$} $constraints ""]
set undriven_sdc $views_dir/${mode}_undriven_$corner.sdc
set file [open $undriven_sdc w]
puts -nonewline $file $undriven
close $file
read_sdc $undriven_sdc
file delete $undriven_sdc
set_propagated_clock [all_clocks]

# Add one row to the manifest
proc manifest_row {file view scope note} {
  set manifest [open $::views_dir/manifest.tsv a]
  puts $manifest [join [list $file $view $scope $note] "\t"]
  close $manifest
  puts "views: wrote $::views_dir/$file ($view, $scope)"
}

# Extract with the kit's rules, or read the corner's SPEF in the shift session
# The kit's rules are nominal, so capacitance is scaled by the spread of the kit's other rule sets
# (1.12 at slow, 0.88 at fast), as the ECO stage and sign-off read the same rules.
set spef ${design_name}_$corner.spef
if {$mode eq "func"} {
  set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  set nominal $views_dir/${design_name}_${corner}_nominal.spef
  write_spef $nominal

  # Scale the capacitance unit to the corner
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set file [open $nominal]
  set text [read $file]
  close $file
  file delete $nominal
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "no '*C_UNIT 1 PF' line in $nominal to scale"
  }
  set file [open $views_dir/$spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
  manifest_row $spef parasitics $corner "capacitance scaled by $scale"
} elseif {![file exists $views_dir/$spef]} {
  error "no $views_dir/$spef from the functional session of $corner"
}
read_spef $views_dir/$spef

# Drop the forwarded clock before writing the timing model
# A generated clock on an output port makes the model relate clk_out to itself. Without it, the
# model gives clk_out its arc from clk_pix, with the same delay through the tree and the pad.
delete_generated_clock [get_clocks clk_out]
set model_name [expr {$mode eq "func" ? "${design_name}_$corner" : "${design_name}_${corner}_$mode"}]
set model $model_name.lib
write_timing_model -library_name $model_name $views_dir/$model

# Index of the brace that closes the one at an index
proc block_end {text open} {
  set depth 0
  for {set i $open} {$i < [string length $text]} {incr i} {
    set character [string index $text $i]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $i
      }
    }
  }
  error "unbalanced braces from index $open"
}

# Start and end of the first group whose head matches a pattern, from an index
proc group_text {text pattern {start 0}} {
  if {![regexp -indices -start $start "$pattern *\\x7b" $text found]} {
    return ""
  }
  set open [expr {[lindex $found 1]}]
  return [list [lindex $found 0] [block_end $text $open]]
}

# Pass every pin group of a library through a command, which takes the pin's name and group
proc map_pins {library command} {
  set edited ""
  set position 0
  while {[regexp -indices -start $position {pin\("([^"]+)"\) *\{} $library found name_span]} {
    set pin_end [block_end $library [lindex $found 1]]
    append edited [string range $library $position [expr {[lindex $found 0] - 1}]]
    append edited [{*}$command [string range $library {*}$name_span] [string range $library [lindex $found 0] $pin_end]]
    set position [expr {$pin_end + 1}]
  }
  return "$edited[string range $library $position end]"
}

# Input pins on a port's net, less the bond pad
proc port_loads {port} {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    error "no net on port [get_full_name $port]"
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![string match bondpad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend loads $pin
    }
  }
  return $loads
}

# Merge clk_out's two edge arcs into one combinational arc
# write_timing_model times clk_out as a register output and writes a rising_edge and a
# falling_edge arc from clk_pix. Each holds one real delay and one made up from the half period:
# the falling_edge arc's rise was -6.09 ns at slow, which put output setup at a top level 8 to
# 10 ns off. clk_out is the clk_pix edge through the tree and the pad, so one positive-unate
# combinational arc keeps the rising_edge arc's rise and the falling_edge arc's fall.
set file [open $views_dir/$model]
set library [read $file]
close $file
set pin_span [group_text $library {pin\("?clk_out"?\)}]
if {$pin_span eq ""} {
  error "no pin clk_out in $model"
}
lassign $pin_span pin_start pin_end
set pin [string range $library $pin_start $pin_end]
set arcs [dict create]
set start 0
while {[set span [group_text $pin {timing\(\)} $start]] ne ""} {
  lassign $span arc_start arc_end
  set arc [string range $pin $arc_start $arc_end]
  if {![regexp {related_pin : "clk_pix";} $arc] || ![regexp {timing_type : (\w+);} $arc -> type]} {
    error "clk_out in $model has an arc other than the two from clk_pix: $arc"
  }
  dict set arcs $type $arc
  if {![info exists first_arc]} {
    set first_arc $arc_start
  }
  set start [expr {$arc_end + 1}]
}
if {[lsort [dict keys $arcs]] ne {falling_edge rising_edge}} {
  error "clk_out in $model has the arcs [dict keys $arcs], not one rising_edge and one falling_edge"
}
set tables {}
foreach {type table} {rising_edge cell_rise rising_edge rise_transition falling_edge cell_fall
    falling_edge fall_transition} {
  set arc [dict get $arcs $type]
  set span [group_text $arc "$table\\(\[^)\]*\\)"]
  if {$span eq ""} {
    error "the $type arc of clk_out in $model has no $table"
  }
  append tables "        [string range $arc {*}$span]\n"
}
set merged "timing() {\n        related_pin : \"clk_pix\";\n        timing_sense : positive_unate;\n"
append merged "        timing_type : combinational;\n$tables      \}\n    \}"
set pin "[string range $pin 0 [expr {$first_arc - 1}]]$merged"
set library "[string range $library 0 [expr {$pin_start - 1}]]$pin[string range $library [expr {$pin_end + 1}] end]"
set file [open $views_dir/$model w]
puts -nonewline $file $library
close $file
puts "views: clk_out's edge arcs in $model merged into one combinational arc"
# Time each input's checks as sign-off does
# write_timing_model sets the derating factors aside while it builds the model, so its setup and
# hold values carry no 5% derate. Each value is timed again here with the derate and the board's
# drivers back in place: the data delay from the input's pad pin, less the clock latency from the
# clock's pad pin, plus the register's check, the worst over every register that the input
# reaches. Paths that a set_max_delay bounds from an input (rst_n, and pix_data[7:0] into the
# clk_core scan inputs) are left out of the model and listed, since they bound wires inside the
# chip and hold no relation to the user's clock edge.
foreach line $driver_lines {
  eval $line
}

# Find each clock's pad pin, from which the model's clock latencies count
set clock_pads {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach pin [port_loads $source] {
      dict set clock_pads [get_full_name $source] $pin
    }
  }
}

set margins [dict create]
set left_out {}
set ends {}
foreach port [all_inputs -no_clocks] {
  set port_name [get_full_name $port]
  foreach rf {rise fall} {
    foreach min_max {max min} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay $min_max -group_path_count 1000000 \
          -endpoint_path_count 1] {
        if {[$end is_path_delay]} {
          lappend left_out [list $port_name [get_full_name [$end pin]] $min_max]
          continue
        }
        if {[$end is_output_delay]} {
          error "$port_name reaches output [get_full_name [$end pin]], which the model gives as a delay arc"
        }
        set points [get_property $end points]
        if {[llength $points] < 2 || [get_full_name [[lindex $points 0] pin]] ne $port_name} {
          error "a path from $port_name does not start at its port"
        }
        set data_delay [expr {[[lindex $points end] arrival] - [[lindex $points 1] arrival]}]

        # Take the clock's latency from its pad pin
        set edge [$end target_clk_edge]
        set clock_rf [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
        set clock_port [get_full_name [lindex [[$end target_clk_path] pins] end]]
        set clock_pad_pin [dict get $clock_pads $clock_port]
        set type [expr {$min_max eq "max" ? "setup" : "hold"}]_[expr {$clock_rf eq "rise" ? "rising" : "falling"}]
        lappend ends [list [list $port_name $clock_port $type $rf] $min_max $data_delay \
          [$end target_clk_delay] [$end margin] $clock_pad_pin $clock_rf]
      }
    }
  }
}

# Take off the clock's arrival at its pad pin, and keep the worst value of each arc
# A pin's arrival query updates the timing and frees the path ends, so it comes after the search.
foreach item $ends {
  lassign $item key min_max data_delay clock_delay check clock_pad_pin clock_rf
  set early_late [expr {$min_max eq "max" ? "min" : "max"}]
  set latency [expr {$clock_delay - [get_property $clock_pad_pin arrival_${early_late}_$clock_rf] * 1e-9}]
  if {$min_max eq "max"} {
    set margin [expr {$data_delay - $latency + $check}]
  } else {
    set margin [expr {$latency - $data_delay + $check}]
  }
  if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
    dict set margins $key $margin
  }
}
set left_file $views_dir/${model_name}_left_out.tsv
set file [open $left_file w]
puts $file "startpoint\tendpoint\tcheck"
foreach row [lsort -unique $left_out] {
  puts $file [join $row "\t"]
}
close $file
puts "views: [dict size $margins] setup and hold values timed with the derate, [llength [lsort -unique $left_out]] bounded paths left out"
manifest_row [file tail $left_file] "paths left out of the timing model" $corner \
  "paths bounded by set_max_delay from an input, which sign-off times and the model leaves out"

# Find each input's load as a range of each edge
# The model gives an input one capacitance, the largest, while sign-off's early delays drive the
# pad pin's smallest (0.195 against 0.244 pF at slow). The chip's user then reads the clock and
# data drivers' delays up to 50 ps apart from sign-off's, so the model carries the pad pins' ranges.
set library_texts {}
foreach lib $libs($corner) {
  set file [open $lib]
  dict set library_texts $lib [read $file]
  close $file
}
proc capacitance_ranges {cell_name pin_name} {
  foreach text [dict values $::library_texts] {
    set cell_span [group_text $text "cell \\(\"?$cell_name\"?\\)"]
    if {$cell_span eq ""} {
      continue
    }
    set cell [string range $text {*}$cell_span]
    set pin_span [group_text $cell "pin \\(\"?[string map {[ \\[ ] \\]} $pin_name]\"?\\)"]
    if {$pin_span eq ""} {
      error "no pin $pin_name in the Liberty of $cell_name"
    }
    set pin [string range $cell {*}$pin_span]
    set ranges {}
    foreach rf {rise fall} {
      if {![regexp "${rf}_capacitance_range \\((\[0-9.e-\]+), (\[0-9.e-\]+)\\);" $pin -> low high]} {
        if {![regexp {[^_]capacitance : ([0-9.e-]+);} $pin -> low]} {
          error "no capacitance of $cell_name/$pin_name"
        }
        set high $low
      }
      dict set ranges $rf [list $low $high]
    }
    return $ranges
  }
  error "no Liberty of $cell_name at $::corner"
}
set input_ranges {}
foreach port [all_inputs] {
  set ranges [dict create rise {0 0} fall {0 0}]
  foreach pin [port_loads $port] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    set pin_ranges [capacitance_ranges $cell_name [get_property $pin lib_pin_name]]
    foreach rf {rise fall} {
      lassign [dict get $ranges $rf] low high
      lassign [dict get $pin_ranges $rf] pin_low pin_high
      dict set ranges $rf [list [expr {$low + $pin_low}] [expr {$high + $pin_high}]]
    }
  }
  dict set input_ranges [get_full_name $port] $ranges
}

# Write the derated values into the model, and drop the arcs that only bounded paths made
set file [open $views_dir/$model]
set library [read $file]
close $file
proc rewrite_checks {pin_name pin} {
  global input_ranges margins written model
  if {[dict exists $input_ranges $pin_name]} {
    if {![regexp -indices {\n( *)capacitance : [0-9.]+;} $pin line indent]} {
      error "no capacitance of input $pin_name in $model"
    }
    set indent [string range $pin {*}$indent]
    set text ""
    foreach rf {rise fall} {
      lassign [dict get $input_ranges $pin_name $rf] low high
      append text [format "\n%s%s_capacitance_range(%.5f, %.5f);" $indent $rf $low $high]
    }
    set pin "[string range $pin 0 [lindex $line 1]]$text[string range $pin [expr {[lindex $line 1] + 1}] end]"
  }
  set kept ""
  set start 0
  while {[set span [group_text $pin {timing\(\)} $start]] ne ""} {
    lassign $span arc_start arc_end
    set arc [string range $pin $arc_start $arc_end]
    append kept [string range $pin $start [expr {$arc_start - 1}]]
    set start [expr {$arc_end + 1}]
    if {![regexp {timing_type : ((setup|hold)_(rising|falling));} $arc -> type]} {
      append kept $arc
      continue
    }
    if {![regexp {related_pin : "([^"]+)";} $arc -> clock_port]} {
      error "the $type arc of $pin_name in $model has no related pin"
    }
    set values {}
    foreach rf {rise fall} {
      set key [list $pin_name $clock_port $type $rf]
      if {[dict exists $margins $key]} {
        dict set values $rf [dict get $margins $key]
        lappend written $key
      }
    }
    if {[dict size $values] == 0} {
      set kept [string trimright $kept]
      puts "views: $type arc of $pin_name from $clock_port dropped, bounded paths only"
      continue
    }
    foreach rf {rise fall} {
      set table_span [group_text $arc "${rf}_constraint\\(scalar\\)"]
      if {$table_span eq "" && [dict exists $values $rf]} {
        error "the $type arc of $pin_name in $model has no scalar ${rf}_constraint"
      }
      if {$table_span eq ""} {
        continue
      }
      set table [string range $arc {*}$table_span]
      if {[dict exists $values $rf]} {
        set value [format %.5f [expr {[dict get $values $rf] * 1e9}]]
        set table [regsub {values\("[^"]*"\)} $table "values(\"$value\")"]
      } else {
        set table ""
      }
      set arc "[string range $arc 0 [expr {[lindex $table_span 0] - 1}]]$table[string range $arc [expr {[lindex $table_span 1] + 1}] end]"
    }
    append kept $arc
  }
  return "$kept[string range $pin $start end]"
}
set written {}
set edited [map_pins $library rewrite_checks]
set missing {}
dict for {key margin} $margins {
  if {$key ni $written} {
    lappend missing [join $key]
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] timed checks have no arc in $model: [lrange $missing 0 4]"
}
set file [open $views_dir/$model w]
puts -nonewline $file $edited
close $file
puts "views: [llength $written] setup and hold values in $model rewritten with the derate"

# Time each output's arc again at the board's load
# The model's output tables hold the pads' loads of 2 to 30 pF, whose interpolation at the
# board's 10 pF read 19.5 ps fast at slow against sign-off, which times the pad and its wire at
# that load. Each table gets the board's load as a point of its own, and every point is timed
# with the load on the ports, without the derate, which the user's timer applies to the arcs.
if {![regexp -line {^set_load ([0-9.]+) \[all_outputs\]$} $constraints -> board_load]} {
  error "no set_load on all outputs in tailorbird_$mode.sdc"
}
unset_timing_derate
set file [open $views_dir/$model]
set library [read $file]
close $file
proc find_delay_arc {pin_name pin} {
  global clock_pads arc_pins index
  if {[regexp {related_pin : "([^"]+)";(\s*timing_sense : \w+;)?\s*timing_type : (rising_edge|combinational);} $pin -> clock_port]} {
    if {![dict exists $clock_pads $clock_port]} {
      error "the arc of $pin_name starts at $clock_port, which is no clock source with a pad"
    }
    dict set arc_pins $pin_name $clock_port
    regexp {index_1\("([^"]+)"\)} $pin -> index
  }
  return $pin
}
set arc_pins {}
map_pins $library find_delay_arc
set loads [lsort -real -unique [concat [split [string map {" " ""} $index] ","] $board_load]]
set tables {}
foreach load $loads {
  set_load $load [all_outputs]
  dict for {pin_name clock_port} $arc_pins {
    set clock_pad [dict get $clock_pads $clock_port]
    set port [sta::get_port_pin [get_ports $pin_name]]
    foreach early_late {max min} {
      set clock_arrival [get_property $clock_pad arrival_${early_late}_rise]
      foreach rf {rise fall} {
        set delay [expr {[get_property $port arrival_${early_late}_$rf] - $clock_arrival}]
        dict lappend tables [list $early_late $pin_name cell_$rf] [format %.5f $delay]
        dict lappend tables [list $early_late $pin_name ${rf}_transition] \
          [format %.5f [get_property $port slew_${early_late}_$rf]]
      }
    }
  }
}

# Write the late tables into the model, and the early ones into its copy for early delays
# One Liberty arc serves both the early and the late paths, so the early delays, which sign-off
# takes with the pads' smallest capacitance, go into a second library for read_liberty -min.
set index_text [join [lmap load $loads {format %.5f $load}] ", "]
proc write_tables {early_late pin_name pin} {
  global arc_pins tables index_text model
  if {![dict exists $arc_pins $pin_name]} {
    return $pin
  }
  foreach table {cell_rise rise_transition cell_fall fall_transition} {
    set span [group_text $pin "$table\\(\[^)\]*\\)"]
    if {$span eq ""} {
      error "the arc of $pin_name in $model has no $table"
    }
    set text [string range $pin {*}$span]
    set text [regsub {index_1\("[^"]*"\)} $text "index_1(\"$index_text\")"]
    set values [join [dict get $tables [list $early_late $pin_name $table]] ,]
    set text [regsub {values\("[^"]*"\)} $text "values(\"$values\")"]
    set pin "[string range $pin 0 [expr {[lindex $span 0] - 1}]]$text[string range $pin [expr {[lindex $span 1] + 1}] end]"
  }
  return $pin
}
foreach early_late {max min} {
  set edited [map_pins $library [list write_tables $early_late]]
  if {$early_late eq "max"} {
    set file [open $views_dir/$model w]
  } else {
    set edited [regsub "library *\\(\"?$model_name\"?\\)" $edited "library (${model_name}_early)"]
    set file [open $views_dir/${model_name}_early.lib w]
  }
  puts -nonewline $file $edited
  close $file
}
manifest_row ${model_name}_early.lib "timing model, early delays" "$corner, $mode" \
  "the model with its output arcs' early delays, for read_liberty -min beside the model"
puts "views: [dict size $arc_pins] output arcs in $model timed again at [llength $loads] loads, $board_load pF among them"

manifest_row $model "timing model" "$corner, $mode" \
  "$mode constraints with the derate, clk_out timed from clk_pix"
if {$corner ne "typ" || $mode ne "func"} {
  exit
}

# Write the abstract
set die [$block getDieArea]
write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
manifest_row $design_name.lef abstract "every corner" \
  "[ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um, [llength [$block getBTerms]] pins"

# Find the cells that hold no function
# Fillers, decaps, antenna diodes, pad fillers, corners and bond pads are kept for layout only.
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP PAD_SPACER COVER COVER_BUMP}
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in $physical_types || [string match ENDCAP* [$master getType]]} {
      lappend physical_masters [$master getName]
    }
  }
}
set physical_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_masters} {
    incr physical_count
  }
}
set inst_count [llength [$block getInsts]]

# Write the netlist for simulation, and the one for timing and layout versus schematic
# Timing needs the antenna diodes, which load their nets, so the SPEF matches the second one only.
write_verilog -remove_cells $physical_masters $views_dir/$design_name.v
manifest_row $design_name.v netlist "every corner" \
  "[expr {$inst_count - $physical_count}] instances, no physical cells, no supply pins, for simulation"
write_verilog -include_pwr_gnd $views_dir/${design_name}_physical.v
manifest_row ${design_name}_physical.v "netlist with physical cells" "every corner" \
  "$inst_count instances, supply pins included, for timing with the SPEF and for layout versus schematic"
