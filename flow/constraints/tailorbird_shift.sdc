# Tailorbird scan shift mode

# Tester clocks
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_pix -period 50.0 [get_ports clk_pix]
set_clock_uncertainty -setup 1.5 [get_clocks {clk_core clk_pix}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_pix}]

# Forwarded pixel clock
# clk_out still carries clk_pix from its pad in shift, so the port stays a clock and not data.
create_generated_clock -name clk_out -source [get_ports clk_pix] -divide_by 1 [get_ports clk_out]
set_clock_uncertainty -setup 1.5 [get_clocks clk_out]
set_clock_uncertainty -hold 0.05 [get_clocks clk_out]

# Mode pins
# Hold test_mode and scan_en at 1, since this file times scan shift only.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# Tester inputs
# One tester edge starts both clocks, and a scan input may feed a chain of either clock, so
# every input is given against both.
set tester_inputs [get_ports {pix_data* rst_n}]
set_input_delay -clock clk_core -max 20.0 $tester_inputs
set_input_delay -clock clk_core -min 5.0 $tester_inputs
set_input_delay -clock clk_pix -max 20.0 -add_delay $tester_inputs
set_input_delay -clock clk_pix -min 5.0 -add_delay $tester_inputs

# Tester outputs
set tester_outputs [get_ports out_*]
set_output_delay -clock clk_core -max 20.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs
set_output_delay -clock clk_pix -max 20.0 -add_delay $tester_outputs
set_output_delay -clock clk_pix -min 0.0 -add_delay $tester_outputs

# Synchronizer first stages
set first_stages [get_pins -hierarchical *_sync.stage1*/D]

# Keep the functional bound on every bit into a first stage, because its data input is not
# selected while scan_en is 1 and the two trees are not balanced against each other.
set_max_delay 9.43 -ignore_clock_latency -from [get_clocks clk_core] -to $first_stages
set_false_path -hold -from [get_clocks clk_core] -to $first_stages
set_max_delay 9.43 -ignore_clock_latency -from [get_clocks clk_pix] -to $first_stages
set_false_path -hold -from [get_clocks clk_pix] -to $first_stages

# Two-port buffer ports on clk_pix
set pixel_ports {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist"] -filter "name =~ ?_CLK"] {
  if {[get_name [get_property $pin clocks]] eq "clk_pix"} {
    lappend pixel_ports $pin
  }
}

# Bound the clk_pix read data into the clk_core collars to one core period, as in the functional
# mode, because their Liberty arc starts from the functional clock that MBIST replaces.
set_max_delay 9.43 -ignore_clock_latency -from $pixel_ports -to [get_clocks clk_core]
set_false_path -hold -from $pixel_ports -to [get_clocks clk_core]
