source flow/settings.tcl
source flow/common.tcl

set scratch_def [setting_from_env HOLD_ROUTE_SCRATCH $layout_dir/hold_route_scratch.def]
set routed_def [setting_from_env HOLD_ROUTE_ROUTED $layout_dir/hold_route_routed.def]
set drc_report $layout_dir/hold_route_drc.rpt
set antenna_report $layout_dir/hold_route_antennas.rpt

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {$pll_lef ne "none"} {
    read_lef $pll_lef
}
read_def $scratch_def
set block [ord::get_db_block]

# Every net that keeps its wires is a special net in the scratch design, so the router sees
# them as fixed shapes. What is left as a regular net with two pins or more is routed.
set nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        if {[$net getWire] ne "NULL"} {
            stop_flow "[$net getName] is to be routed but has wires already"
        }
        lappend nets $net
    }
}
if {[llength $nets] == 0} {
    stop_flow "$scratch_def has no net to route"
}
puts "nets to route: [llength $nets]"
set cell_count [llength [$block getInsts]]

set_routing_layers -signal $signal_layers
set_layer_adjustments
set_thread_count $route_thread_count

set overflow [global_route_overflow -congestion_report_file $layout_dir/hold_route_congestion.rpt]
if {$overflow > 0} {
    stop_flow "the global route overflows by $overflow"
}

# No cell may be added, so antennas are mended by bridges to a higher metal alone.
proc route_held {drc_report} {
    if {[llength [info commands hold_detailed_route]] > 0} {
        hold_detailed_route $drc_report
    } else {
        detailed_route -output_drc $drc_report -verbose 1
    }
}

route_held $drc_report
set antennas [check_antennas -report_file $antenna_report]
for {set round 1} {$antennas > 0 && $round <= $antenna_rounds} {incr round} {
    puts "antenna round $round: $antennas violations"
    repair_antennas $diode_master -jumper_only -ratio_margin $antenna_margin
    route_held $drc_report
    set antennas [check_antennas -report_file $antenna_report]
}

set markers [count_markers $drc_report]
set unrouted {}
foreach net $nets {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set seconds [expr {([clock milliseconds] - $::stage_start) / 1000}]
puts "hold route: [llength $nets] nets, drc $markers, antennas $antennas, unrouted [llength $unrouted], $seconds s"

if {[llength [$block getInsts]] != $cell_count} {
    stop_flow "the route changed the count of cells from $cell_count to [llength [$block getInsts]]"
}
if {[llength $unrouted] > 0} {
    stop_flow "nets left without wires: [join $unrouted]"
}
if {$markers > 0} {
    stop_flow "$markers markers left; see $drc_report"
}
if {$antennas > 0} {
    stop_flow "$antennas antenna violations left; see $antenna_report"
}

write_def $routed_def
