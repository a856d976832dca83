# Flow settings by stage

# Design
set design_name tailorbird
# Trial runs in a folder of their own may ask for fewer threads; released runs use 8
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set flow_dir [file dirname [file normalize [info script]]]

# Kit folders
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Find a macro view in the given kit folders, first match wins
proc kit_view {kind file folders} {
  foreach folder $folders {
    set folder $folder/$kind
    if {[file exists $folder/$file]} {
      return $folder/$file
    }
  }
  error "no $kind view $file in $folders"
}

# Macros
set sram_masters {
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# Physical views
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend cell_lefs [kit_view lef $master.lef [list $platform_dir $sram_dir]]
}

# Corners: name, cell corner, pad corner, SRAM corner. Pad timing is the kit's own, as sign-off
# reads it. SRAM timing comes from the SRAM library first, because the platform's 512x64 copies
# give max_capacitance as 6.4e-14 pF.
set corners {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  typ  typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
}
set pad_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set corner_names {}
foreach {corner cell_corner pad_corner sram_corner} $corners {
  lappend corner_names $corner
  set libs($corner) [list \
    $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib \
    $pad_lib_dir/sg13g2_io_$pad_corner.lib]
  foreach master $sram_masters {
    lappend libs($corner) [kit_view lib ${master}_$sram_corner.lib [list $sram_dir $platform_dir]]
  }
}

# Synthesis
set synth_corner slow
set abc_period_ps 9430
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_flops 4
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
# Tied pins within this distance of a tie cell share it, up to the kit's fanout limit of 8
set tie_share_distance 25
set tie_share_fanout 8
set dont_use_cells {
  sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
}

# Outline: the core is set at RTL freeze from utilization, the die follows
set core_outline_frozen 1
set target_utilization 0.52
set utilization_tolerance 2
set core_width 2487.84
set core_height 2173.5
set pad_limited_width 3184
set pad_limited_height 3020
set core_ring_gap 60
set pad_height 180
set pad_width 80
set bond_pad_size 70
set seal_ring_offset 70
set die_margin [expr {$core_ring_gap + $pad_height + $bond_pad_size + $seal_ring_offset}]
set site_width 0.48
set row_height 3.78
set manufacturing_grid 0.005

# Pad ring
set corner_cell sg13g2_Corner
set bond_pad_cell bondpad_70x70
set io_filler_cells {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Pad order along each side: west and east from the north, north and south from the west
set side_ports(west) {
  pix_data[23] pix_data[22] pix_data[21] pix_data[20] pix_data[19] pix_data[18]
  pix_data[17] pix_data[16] pix_data[15] pix_data[14] pix_data[13] pix_data[12]
  clk_pix
  pix_data[11] pix_data[10] pix_data[9] pix_data[8] pix_data[7] pix_data[6]
  pix_data[5] pix_data[4] pix_data[3] pix_data[2] pix_data[1] pix_data[0]
}
set side_ports(north) {test_mode rst_n clk_core scan_en}
set side_ports(east) {
  out_de
  out_r_hi[7] out_r_hi[6] out_r_hi[5] out_r_hi[4] out_r_hi[3] out_r_hi[2] out_r_hi[1] out_r_hi[0]
  out_r_lo[7] out_r_lo[6] out_r_lo[5] out_r_lo[4] out_r_lo[3] out_r_lo[2] out_r_lo[1] out_r_lo[0]
  out_g_hi[7] out_g_hi[6] out_g_hi[5] out_g_hi[4] out_g_hi[3] out_g_hi[2] out_g_hi[1] out_g_hi[0]
}
set side_ports(south) {
  out_g_lo[7] out_g_lo[6] out_g_lo[5] out_g_lo[4] out_g_lo[3] out_g_lo[2] out_g_lo[1] out_g_lo[0]
  out_b_hi[7] out_b_hi[6] out_b_hi[5] out_b_hi[4] out_b_hi[3] out_b_hi[2] out_b_hi[1] out_b_hi[0]
  out_b_lo[7] out_b_lo[6] out_b_lo[5] out_b_lo[4] out_b_lo[3] out_b_lo[2] out_b_lo[1] out_b_lo[0]
  clk_out
}

# Supply pads in order along each side, named by kind, side letter and index in the RTL
set side_supplies(west) {vdd iovdd iovss vss}
set side_supplies(north) {vdd vss iovdd iovss vdd vss}
set side_supplies(east) {vdd iovss iovdd vss}
set side_supplies(south) {vdd vss iovdd iovss vdd vss}
set supply_masters {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}

# Scan chains of each clock, from the south: scan-in port and scan-out port
set chain_ports {
  clk_core {
    {pix_data[0] out_r_hi[0]} {pix_data[1] out_r_hi[1]} {pix_data[2] out_r_hi[2]} {pix_data[3] out_r_hi[3]}
    {pix_data[4] out_r_hi[4]} {pix_data[5] out_r_hi[5]} {pix_data[6] out_r_hi[6]} {pix_data[7] out_r_hi[7]}
  }
  clk_pix {
    {pix_data[8] out_r_lo[0]} {pix_data[9] out_r_lo[1]}
  }
}
# Macro placement
set macro_halo 20
set west_column_width 730
set lattice_gap 10
set colour_band_height 320
set buffer_band_height 340
set output_strip_width 60
set eline_band_height 340
set allowed_macro_orients {R0 MX}

# Routing layers, tracks and global-route derating
set min_routing_layer Metal1
set max_routing_layer TopMetal2
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
# Metal1 holds the cells' pins and rails, so little of it is offered to the router
set layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}

# Power grid
set core_ring_width 20
set core_ring_spacing 5
set core_ring_offset 5
set strap_width 10
set strap_pitch 150
set sram_strap_width 4
set sram_strap_pitch 20
set sram_min_via4_cuts 27

# Constraints
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "flow/constraints/tailorbird_flow.sdc"}]

# Placement
set place_density 0.60
