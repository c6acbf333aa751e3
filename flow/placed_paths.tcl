source flow/settings.tcl
source flow/common.tcl

# worst paths of a placed stage with the placer's wire estimates: each path group at slow and fast,
# each hop of the lane ring, and the paths into the framer
set stage [setting_from_env PATHS_STAGE 8_detail_place]
read_stage $stage
read_scenes
source $rc_script
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

foreach {scene delay} {func_slow max func_slow min func_fast max func_fast min shift_slow max shift_fast min} {
    dict for {group values} [scene_slacks $scene $delay] {
        puts [format "%-10s %-5s %-14s wns %8.3f ns  tns %10.3f ns  endpoints %d" $scene $delay $group {*}$values]
    }
}

puts ""
foreach path [find_timing_paths -path_delay max -scenes func_slow -path_group clk_core -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack] {
    puts [format "worst clk_core %+8.3f ns  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc worst_between {from to} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -scenes func_slow -from $from -to $to -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

set lane_scope u_core.u_solver.lanes
puts ""
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set sources [get_cells "$lane_scope\\\[$lane\\\].lane_unit.*"]
    foreach neighbour [list [expr {($lane + 1) % $lane_count}] [expr {($lane + $lane_count - 1) % $lane_count}]] {
        set worst [worst_between $sources [get_cells "$lane_scope\\\[$neighbour\\\].lane_unit.*"]]
        if {$worst eq ""} {
            stop_flow "no path from lane $lane to lane $neighbour"
        }
        puts [format "ring %d -> %d  %+8.3f ns  %s -> %s" $lane $neighbour {*}$worst]
    }
}

set framer [get_cells u_core.u_solver.framer.*]
if {[llength $framer] == 0} {
    stop_flow "no framer cells"
}
set worst [worst_between [all_registers] $framer]
puts [format "into the framer  %+8.3f ns  %s -> %s" {*}$worst]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set worst [worst_between [get_cells "$lane_scope\\\[$lane\\\].lane_unit.*"] $framer]
    if {$worst ne ""} {
        puts [format "lane %d -> framer  %+8.3f ns  %s -> %s" $lane {*}$worst]
    }
}
