source flow/settings.tcl
source flow/common.tcl

# the router starts only from a global route without overflow whose timing is met or nearly so
lassign [read_stage_metrics 10_global_route] figures timing
if {![dict exists $figures overflow] || [dict get $figures overflow] > 0} {
    stop_flow "global route left overflow"
}
set misses {}
foreach entry $timing {
    lassign $entry check scene group wns
    if {$wns < [expr {$check eq "setup" ? $route_gate_setup : $route_gate_hold}]} {
        lappend misses "$check $scene $group $wns"
    }
}
if {[llength $misses] > 0} {
    stop_flow "timing at global route is too far off for detailed routing:\n[join $misses \n]"
}

set ::clock_tree_built 1
read_stage 10_global_route
read_scenes
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_thread_count $route_thread_count

detailed_route -output_drc $layout_dir/11_detail_route_drc.rpt -verbose 1
set markers [count_markers $layout_dir/11_detail_route_drc.rpt]
set antennas [check_antennas -report_file $layout_dir/11_detail_route_antennas.rpt]
global_connect

# extraction drops the router's patches, so the stage is saved before it
write_stage 11_detail_route
set seconds [expr {([clock milliseconds] - $::stage_start) / 1000}]
read_extracted_parasitics $layout_dir/11_detail_route.spef
report_clock_skew
record_stage 11_detail_route [list drc $markers antennas $antennas seconds $seconds]
