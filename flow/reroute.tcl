source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_stage 12_eco
read_scenes
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_layer_adjustments
set ::stage_start [clock milliseconds]

# The sign-off's extraction leaves out the router's patches, and a net that the router joined through
# a patch alone then reads as split there, though its wires join. Such nets are routed again.
set block [ord::get_db_block]
global_route -start_incremental
set nets [setting_from_env LAYOUT_REROUTE_NETS ""]
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        stop_flow "no net $name to route again"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets to route again: [llength $nets]"
set overflow [global_route_overflow -end_incremental -congestion_report_file $layout_dir/reroute_congestion.rpt]
if {$overflow > 0} {
    stop_flow "the nets routed again overflow the global route by $overflow"
}
set_thread_count $route_thread_count
detailed_route -output_drc $layout_dir/12_reroute_drc.rpt -verbose 1
set markers [count_markers $layout_dir/12_reroute_drc.rpt]
set antennas [check_antennas -report_file $layout_dir/12_reroute_antennas.rpt]
check_placement -verbose
global_connect

write_stage 12_reroute
set seconds [expr {([clock milliseconds] - $::stage_start) / 1000}]
read_extracted_parasitics $layout_dir/12_reroute.spef
record_stage 12_reroute [list drc $markers antennas $antennas seconds $seconds]
