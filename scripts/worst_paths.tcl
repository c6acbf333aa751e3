source flow/settings.tcl

set netlist [setting_from_env PATHS_NETLIST $layout_dir/final.v]
set spef [setting_from_env PATHS_SPEF $layout_dir/final.spef]
set sdc [setting_from_env PATHS_SDC $sdc_func]
set path_count [setting_from_env PATHS_COUNT 10]
set lane_columns [expr {48 / $lane_count}]
set lane_scope u_core.u_solver.lanes

proc give_up {message} {
    puts "PATHS-ERROR: $message"
    exit 2
}

proc run_checked {what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} {
        give_up "$what: $message"
    }
    set faults [regexp -all -line -inline {^.*(?:not found|black box|Error).*$} $output]
    if {[llength $faults] > 0} {
        give_up "$what:\n[join $faults \n]"
    }
}

# The platform's copy of a cell or SRAM Liberty file where it has one, as sign-off reads it. The
# flow repairs against the kit's later revision, which reads up to 0.2 ns slower on a long path.
proc timing_view {lib} {
    set platform_lib $::platform_dir/lib/[file tail $lib]
    if {[regexp {^(sg13g2_stdcell|RM_)} [file tail $lib]] && [file exists $platform_lib]} {
        return $platform_lib
    }
    return $lib
}

# slow corner, extracted wires
foreach lib [concat [lmap lib $slow_libs {timing_view $lib}] [list $pll_lib]] {
    run_checked "reading $lib" [list read_liberty $lib]
}
run_checked "reading $netlist" [list read_verilog $netlist]
run_checked "linking $design" [list link_design $design]
set ::clock_tree_built 1
run_checked "reading $sdc" [list read_sdc $sdc]
set_operating_conditions -analysis_type on_chip_variation

# The bond pads are not in the netlist, so their nets in the parasitics only warn, and the board
# side of an input pad may have none. Every other driven net must be annotated.
if {[catch {read_spef $spef} message]} {
    give_up "reading $spef: $message"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    if {[get_ports -quiet $name] ne ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend missing $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    give_up "[llength $missing] driven nets have no parasitics: [lrange $missing 0 30]"
}

# group of a path by where it starts and ends
proc lane_of {name} {
    if {[regexp {lanes\[(\d+)\]\.lane_unit\.} $name -> lane]} {
        return $lane
    }
    return ""
}

proc path_group {start end} {
    set start_lane [lane_of $start]
    set end_lane [lane_of $end]
    if {[string match "*RM_IHPSG13*" $start]} {
        return "SRAM read"
    }
    if {$start_lane ne "" && $end_lane ne "" && $start_lane ne $end_lane} {
        return "ring link"
    }
    if {[regexp {lane_unit\.(stage\d+)_} $end -> stage]} {
        return "lane $stage"
    }
    return "other"
}

proc path_row {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_cell [get_cells -of_objects [get_pins $start]]
    set master [get_property $start_cell ref_name]
    return [list [get_property $path slack] [path_group "$start $master" $end] $start $end]
}

# worst endpoints of clk_core, then the worst of each group among the first thousands
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -path_group clk_core -sort_by_slack] {
    lappend rows [path_row $path]
}
if {[llength $rows] < $path_count} {
    give_up "only [llength $rows] clk_core paths found"
}
puts [format "%-8s %-14s %s" slack group "startpoint -> endpoint"]
foreach row [lrange $rows 0 [expr {$path_count - 1}]] {
    puts [format "%+8.3f %-14s %s -> %s" {*}$row]
}
puts ""
set seen {}
foreach row $rows {
    set group [lindex $row 1]
    if {$group ni $seen} {
        lappend seen $group
        puts [format "worst %-14s %+8.3f %s -> %s" $group [lindex $row 0] [lindex $row 2] [lindex $row 3]]
    }
}
puts ""

# worst ring link: a lane's end-of-line register into either neighbour. A path object lives only
# until the next search, so each one is kept by its figures. The delay line's last two taps are
# delay[COLS] and delay[COLS - 1], or own and delay_early where the line is a store of words (1.4).
set worst ""
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set unit "$lane_scope\\\[$lane\\\].lane_unit"
    set sources [get_cells "$unit.delay\\\[$lane_columns\\\]*"]
    set early [get_cells "$unit.delay\\\[[expr {$lane_columns - 1}]\\\]*"]
    if {[llength $sources] == 0 && [llength $early] == 0} {
        set sources [get_cells "$unit.own\\\[*"]
        set early [get_cells "$unit.delay_early\\\[*"]
        if {[llength $sources] == 0 || [llength $early] == 0} {
            set sources {}
        }
    }
    if {$lane == 0 && [llength $sources] > 0} {
        set sources [concat $sources $early]
    }
    if {[llength $sources] == 0} {
        give_up "no end-of-line registers in lane $lane"
    }
    foreach neighbour [list [expr {($lane + 1) % $lane_count}] [expr {($lane + $lane_count - 1) % $lane_count}]] {
        set sinks [get_cells "$lane_scope\\\[$neighbour\\\].lane_unit.*"]
        foreach path [find_timing_paths -path_delay max -from $sources -to $sinks -group_path_count 1] {
            set row [path_row $path]
            if {$worst eq "" || [lindex $row 0] < [lindex $worst 0]} {
                set worst $row
            }
        }
    }
}
if {$worst eq ""} {
    give_up "no ring link path found"
}
lassign $worst slack group start end
puts [format "ring link worst %+.3f ns: %s -> %s" $slack $start $end]
report_checks -path_delay max -from [get_cells -of_objects [get_pins $start]] -to [get_pins $end] \
    -format full_clock_expanded -digits 3
