source flow/settings.tcl
source flow/common.tcl

set spliced_def [setting_from_env HOLD_ROUTE_SPLICED $layout_dir/hold_route_spliced.def]
set drc_report $layout_dir/hold_route_check_drc.rpt
set antenna_report $layout_dir/hold_route_check_antennas.rpt

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {$pll_lef ne "none"} {
    read_lef $pll_lef
}
read_def $spliced_def
set_routing_layers -signal $signal_layers
set_thread_count $route_thread_count

# the whole die as the spliced file has it, every net regular again
if {[llength [info commands check_routed_wiring]] > 0} {
    set faults [check_routed_wiring]
} else {
    puts "no check of opens: the router has none"
    set faults 0
}
set antennas [check_antennas -report_file $antenna_report]
if {[llength [info commands check_routed_drc]] > 0} {
    check_routed_drc $drc_report
} else {
    drt::check_drc -output_file $drc_report
}
set markers [count_markers $drc_report]
set seconds [expr {([clock milliseconds] - $::stage_start) / 1000}]
puts "hold route check: wiring faults $faults, antennas $antennas, drc $markers, $seconds s"

if {$faults > 0 || $antennas > 0 || $markers > 0} {
    stop_flow "$spliced_def is not clean: wiring faults $faults, antennas $antennas, drc $markers"
}
