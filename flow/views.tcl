# Hand-off views at one corner
source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count
set corner $::env(VIEWS_CORNER)
set final_dir $build_dir/final
set views_dir $build_dir/views
puts "views: $final_dir/$design_name.odb at $corner alone"

# Load the one corner alone
# A timing model written with several corners loaded takes the slow clock-to-output at the fast
# corner too, which would hide hold misses from the chip's user.
define_corners $corner
foreach lib $libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $final_dir/$design_name.odb
set block [ord::get_db_block]

# Read sign-off's functional constraints with the tree built, less the board's drivers
# write_timing_model counts an input's driving cell into every arc from that input, and the
# chip's user sets the drivers again at the top, so the model is written without them.
set ::clock_tree_built 1
set file [open [file join $flow_dir constraints tailorbird_func.sdc]]
set constraints [read $file]
close $file
set undriven [regsub -all -line {^set_driving_cell .*$} $constraints ""]
if {$undriven eq $constraints} {
  error "no set_driving_cell line in tailorbird_func.sdc to leave out"
}
set undriven_sdc $views_dir/func_undriven_$corner.sdc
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

# Extract with the kit's rules
# The kit's rules are nominal, so capacitance is scaled by the spread of the kit's other rule sets
# (1.12 at slow, 0.88 at fast), as the ECO stage and sign-off read the same rules.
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
set spef ${design_name}_$corner.spef
set file [open $views_dir/$spef w]
puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
close $file
manifest_row $spef parasitics $corner "capacitance scaled by $scale"
read_spef $views_dir/$spef

# Drop the forwarded clock before writing the timing model
# A generated clock on an output port makes the model relate clk_out to itself. Without it, the
# model gives clk_out its arc from clk_pix, with the same delay through the tree and the pad.
delete_generated_clock [get_clocks clk_out]
set model ${design_name}_$corner.lib
write_timing_model -library_name ${design_name}_$corner $views_dir/$model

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
manifest_row $model "timing model" $corner \
  "functional constraints without the board's drivers, clk_out timed from clk_pix"
if {$corner ne "typ"} {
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
