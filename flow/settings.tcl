proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# inputs
set design wewak_chip
# speed grade: 115 for the 115.2 MHz releases 1.x, 134 for the 134.4 MHz release 2.0
set speed_grade [setting_from_env LAYOUT_GRADE 115]
# lanes: 6 in releases 1.x and 2.0, 4 in the derivative of release 3.0
set lane_count [setting_from_env LAYOUT_LANES 6]
# sign-off level, where a setting differs by level: lp for release 1.4, wewak for the others
set level [setting_from_env LAYOUT_LEVEL wewak]
set layout_dir [setting_from_env LAYOUT_DIR build/layout]
set netlist [setting_from_env LAYOUT_NETLIST build/synth/wewak_chip.v]
set sdc_func [setting_from_env LAYOUT_SDC_FUNC constraints/wewak_func.sdc]
set pll_lef [setting_from_env LAYOUT_PLL_LEF views/pll/wewak_pll.lef]
set pll_lib [setting_from_env LAYOUT_PLL_LIB views/pll/wewak_pll_slow.lib]
set kit_dir [setting_from_env KIT_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref]
set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
# The platform's views are the ones that sign-off reads, and its via rules
# differ in name from the kit's, so a DEF written with the kit's technology
# LEF does not load there.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $kit_dir/sg13g2_io/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
    set sram_lef $platform_dir/lef/$master.lef
    if {![file exists $sram_lef]} {
        set sram_lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
    lappend cell_lefs $sram_lef
}
set slow_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
    lappend slow_libs $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set fast_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
    lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set pll_lib_fast [setting_from_env LAYOUT_PLL_LIB_FAST views/pll/wewak_pll_fast.lib]
set sdc_shift [setting_from_env LAYOUT_SDC_SHIFT constraints/wewak_shift.sdc]
set scenes {func_slow func_fast shift_slow shift_fast}
set rc_script $platform_dir/setRC.tcl
set thread_count 4

# floorplan
set site CoreSite
set utilization 0.52
# clock tree, hold buffers and timing repair, over the scan-swapped cell area
set growth_allowance 0.15
# standard cells after synthesis and the scan swap, from which the outline was derived (r01, r23
# and, for release 1.4, r34)
set derived_cell_area [expr {$lane_count == 4 ? 564859.0 : ($level eq "lp" ? 699302.0 : 690967.0)}]
# side of the core in the plan, to which its coordinates refer
set plan_core_side [expr {$lane_count == 4 ? 1920.0 : 2250.0}]
# a whole number of sites and rows, and a die of whole microns for the pad fillers
set core_side_step 30.24
set seal_ring_width 70.0
set bond_pad_size 70.0
set pad_height 180.0
set core_ring_gap 55.0
set pad_grid 1.0
set signal_layers Metal1-Metal5
set supply_layers {TopMetal1 TopMetal2}
set track_pitch_x 0.48
set track_pitch_y 0.42

# pads
set corner_master sg13g2_Corner
set bond_pad_master bondpad_70x70
set bond_pad_offset {5.0 -70.0}
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
# west and east from south to north, south and north from west to east
set pads_west {
    pad_pix_data_0 pad_pix_data_1 pad_pix_data_2 pad_pix_data_3 pad_pix_data_4
    pad_pix_data_5 pad_pix_data_6 pad_pix_data_7 pad_pix_data_8 pad_pix_data_9
    pad_pix_lval pad_pix_fval pad_pix_clk
    pad_west_vdd0 pad_west_vss0 pad_west_iovdd0
}
set pads_east {
    pad_east_iovss0 pad_flow_sof pad_flow_valid
    pad_flow_data_0 pad_flow_data_1 pad_flow_data_2 pad_flow_data_3
    pad_east_vdd0 pad_east_vss0
    pad_flow_data_4 pad_flow_data_5 pad_flow_data_6 pad_flow_data_7
    pad_flow_clk pad_east_iovdd0 pad_east_iovss1
}
set pads_south {
    pad_south_vdd0 pad_south_vss0 pad_test_mode pad_scan_en
    pad_south_iovdd0 pad_rst_n pad_south_vdd1 pad_south_vss1
    pad_ring_clk pad_ring_en pad_ring_in pad_south_iovss0
    pad_ring_out pad_ring_irq pad_south_vdd2 pad_south_vss2
}
set pads_north {
    pad_north_iovdd0 pad_north_vdda pad_north_vssa pad_ref_clk
    pad_pll_lock pad_north_iovss0 pad_north_vdd0 pad_north_vss0
    pad_north_iovdd1 pad_north_iovss1 pad_north_vdd1 pad_north_vss1
    pad_north_iovdd2 pad_north_iovss2 pad_north_vdd2 pad_north_vss2
}

# macros
set pll_master wewak_pll
# from the core's north-west corner to the PLL's
set pll_inset 60.0
set pll_keepout 40.0
set lane_origin_x 150.0
set lane_band 190.0
set lane_gap 20.0
# the bottom row stands on the south band, the top row just below the PLL keep-out
set south_band 140.0
set keepout_clearance 15.0
# lanes from west to east in each row
set lane_rows {
    {bottom {5 4 3}}
    {top {0 1 2}}
}
# cells placed by the floorplan after global placement (flow/guide_cells.tcl): none on six lanes
set cell_guides {}
# Four lanes stand in two rows of two east of the PLL, past a column for the clock root. The top row
# keeps a strip below the core's north edge for the north pads' nets, and the centre channel takes
# what the two rows and the south band leave.
if {$lane_count == 4} {
    set lane_band 210.0
    set lane_rows {
        {bottom {3 2}}
        {top {0 1}}
    }
    set clock_root_column 50.0
    set north_strip 35.0
    set centre_channel_min 120.0
    # The core clock mux stands in the clock-root column level with the PLL's output, and the tree's
    # root buffer follows it there. The flow_clk divider stands by its pad with its next-state gates,
    # its decode and the buffer to the pad, so that flow_clk leaves the core over a wire as short as
    # those of the flow outputs, whose registers the placer already puts by their pads. Left to the
    # placer, the mux lay 480 um below the PLL's pin and the divider 650 um from its pad (r28);
    # with its registers alone by the pad, the pad's buffer stayed between, and flow_clk still ran
    # 891 um (r29).
    set cell_guides {
        {u_core.u_clock_reset.u_core_mux.u_cell pll_pin CLK}
        {u_core.u_solver.framer.divider* pad pad_flow_clk data_logic}
    }
}
set sram_flow_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_gradient_master RM_IHPSG13_1P_512x64_c2_bm_bist
# pins face east on the west SRAM and west on the east SRAM
set sram_flow_orient R90
set sram_gradient_orient R270
set sram_halo_pins 8.0
set sram_halo [expr {$lane_gap / 2.0}]

# power grid
set rail_width 0.44
set strap_width 6.0
set strap_pitch 60.0
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 6.0
# The rail-to-strap stacks keep to four cuts across, about 1.5 um on Metal2 and Metal4, where a full-width
# stack under a 6 um strap closed the vertical tracks of its gcell column in the logic bands.
set strap_via_columns 4
# the PLL's supply nets and their analog pads
set analog_pads {VDDA pad_north_vdda VSSA pad_north_vssa}
set pll_supply_width 12.0
set pll_pin_window_margin 2.0

# placement
set place_density 0.60
# timing-driven placement works here, because the flops are swapped by script and not by scan_replace
set timing_driven 1

# scan
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# PLL control flip-flops left out of the chains: pins, the gates between, and where they may lie
set pll_control_pins {EN DIV*}
set pll_control_depth 2
set pll_control_scope {u_core.u_ring.* u_core.u_clock_reset.*}
set scan_chain_count 4
set scan_in_pins {pad_pix_data_0/p2c pad_pix_data_1/p2c pad_pix_data_2/p2c pad_pix_data_3/p2c}
set scan_out_pads {pad_flow_data_0/c2p pad_flow_data_1/c2p pad_flow_data_2/c2p pad_flow_data_3/c2p}
set scan_enable_pin pad_scan_en/p2c
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8
set test_mode_pin pad_test_mode/p2c
set lockup_master sg13g2_dllrq_1
set synchronizer_first_stage *.u_first
set scan_mux_master sg13g2_mux2_1
set tie_high_master sg13g2_tiehi
# functional clock sources as instance or master and pin, in the order that chains visit the domains:
# the scan inputs are pixel inputs, and the scan outputs leave with the core's flow output
set clock_sources {
    clk_pix {pad_pix_clk p2c}
    clk_ring {pad_ring_clk p2c}
    clk_core {wewak_pll CLK}
}
# pins through which a clock is traced back to its source
set clock_pass_pins {
    sg13g2_buf_* A
    sg13g2_dlygate4sd* A
    sg13g2_inv_* A
    sg13g2_mux2_* {A0 A1}
    sg13g2_slgcp_* CLK
    sg13g2_lgcp_* CLK
}
set scan_strip_height 40.0
set chain_file [setting_from_env LAYOUT_CHAIN_FILE scan_chains.tsv]

# clock tree
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_IOPad*}
set cts_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
# the kit's fanout limit of 8 binds the tree as well as the data nets
set cts_cluster_size 8
set cts_cluster_diameter 50
# bound on the skew that a tree builder may spend on data paths, where it does so
set cts_max_skew 0.3
set cts_options {}
# In release 1.4 a leaf cluster may span 100 um. At 50 um the lanes' flip-flops lie too far apart
# for the fanout limit to bind, and r34's clk_core tree drove 3.6 sinks a leaf on the mean.
if {$level eq "lp"} {
    set cts_cluster_diameter 100
}
# Useful skew at 134.4 MHz: the flow SRAM's clock-to-output leaves its read into the data register
# about 20 ps short, so those registers take their clock one delay cell later than the SRAM.
set useful_skew_registers {}
if {$speed_grade == 134} {
    set useful_skew_registers {^u_core\.u_solver\.lanes\[[0-9]\]\.lane_unit\.flow_memory\.read_data\[}
    set useful_skew_master sg13g2_dlygate4sd1_1
    set useful_skew_sram_pin A_CLK
    set useful_skew_memories {}
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        lappend useful_skew_memories "u_core.u_solver.lanes\\\[$lane\\\].lane_unit.flow_memory.macro"
    }
}

# timing repair
# The forwarded clock's port has an output delay only to mark it constrained, and the flow's timer
# then times the clock itself there as data against clk_core. That is no path of the design, so the
# stage figures and the router's gate leave it out.
set timing_marker_ports {flow_clk}
set setup_margin 0.05
# The SRAM inputs need about 1 ns of hold at the slow corner. The margin covers the difference
# between the flow's parasitics and those that sign-off extracts.
set hold_margin 0.1

# global route
# Metal1 keeps most of its tracks for pin access. Metal2 at 0.55 and Metal3 at 0.45 left a few edges
# over capacity at the SRAM pin edges, where the router ends its rounds early.
set route_layer_adjustments {Metal1 0.8 Metal2 0.4 Metal3 0.35 Metal4 0.1 Metal5 0.1}
# In release 1.4 the tree's wider leaf clusters and the gates of the gradient SRAM's data registers
# left three edges at lane 0's gradient SRAM pins one Metal2 track over (r35), so Metal2 keeps less.
if {$level eq "lp"} {
    set route_layer_adjustments {Metal1 0.8 Metal2 0.35 Metal3 0.35 Metal4 0.1 Metal5 0.1}
}
set route_congestion_iterations 100
set diode_master sg13g2_antennanp
set antenna_margin 30
# worst slack at global route below which detailed routing does not start
set route_gate_setup -0.1
set route_gate_hold -0.05

# detailed route
set route_thread_count [setting_from_env ROUTE_THREADS 8]
set rcx_rules $platform_dir/rcx_patterns.rules
set extraction_options {}

# routed repair
set eco_rounds 3
set antenna_rounds 3

# filler cells; decap cells break the kit's rule M1.b
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# gds
set klayout_tech $platform_dir/sg13g2.lyt
set layer_map $platform_dir/sg13g2.map
set cell_gds [list \
    $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $kit_dir/sg13g2_io/gds/sg13g2_io.gds \
    $platform_dir/gds/bondpad_70x70.gds]
foreach master $sram_masters {
    lappend cell_gds $kit_dir/sg13g2_sram/gds/$master.gds
}
