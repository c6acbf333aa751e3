source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_stage 9_cts
read_scenes
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_layer_adjustments

set overflow [global_route_overflow -allow_congestion -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $layout_dir/congestion.rpt]
if {$overflow > 0} {
    stop_flow "global route overflows by $overflow; see $layout_dir/congestion.rpt"
}

# repair on the routes' parasitics
estimate_parasitics -global_routing
record_stage 10_global_route_before_repair [list overflow $overflow]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set overflow [global_route_overflow -end_incremental -congestion_report_file $layout_dir/congestion.rpt]

# antennas, with diodes placed and routed in
repair_antennas $diode_master -ratio_margin $antenna_margin
check_placement -verbose
set antennas [check_antennas -report_file $layout_dir/10_global_route_antennas.rpt]

global_connect
estimate_parasitics -global_routing
report_clock_skew
record_stage 10_global_route [list overflow $overflow antennas $antennas]
report_design_area

write_stage 10_global_route
