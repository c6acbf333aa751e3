source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_stage 11_detail_route
read_scenes
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_thread_count $route_thread_count
set drc_report $layout_dir/12_eco_drc.rpt

# setup, hold, slew and load on extracted wires, then the changed nets routed again
if {[llength [info commands eco_routed_repair]] > 0} {
    # slew, load and fanout in a pass of their own, as the ECO stages do (tools/README.rst)
    read_extracted_parasitics $layout_dir/12_eco.spef
    global_route -start_incremental
    repair_design
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    set markers [eco_routed_repair $eco_rounds $hold_margin $drc_report]
} elseif {[llength [info commands routed_repair]] > 0} {
    set markers [routed_repair $eco_rounds $hold_margin $drc_report]
} else {
    read_extracted_parasitics $layout_dir/12_eco.spef
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    set markers [count_markers $drc_report]
}

# antennas that rerouted nets brought back
set antennas [check_antennas]
for {set round 0} {$antennas > 0 && $round < $antenna_rounds} {incr round} {
    repair_antennas $diode_master -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $drc_report -verbose 1
    set markers [count_markers $drc_report]
    set antennas [check_antennas]
}
set antennas [check_antennas -report_file $layout_dir/12_eco_antennas.rpt]
check_placement -verbose
global_connect

write_stage 12_eco
set seconds [expr {([clock milliseconds] - $::stage_start) / 1000}]
read_extracted_parasitics $layout_dir/12_eco.spef
record_stage 12_eco [list drc $markers antennas $antennas seconds $seconds]
