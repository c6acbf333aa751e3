source flow/settings.tcl
source flow/common.tcl

read_stage [setting_from_env LAYOUT_DETAIL_PLACE_START 7_scan_stitch]
read_libraries
read_constraints $sdc_func
source $rc_script
set_routing_layers -signal $signal_layers
check_constraints

# scan enable tree: groups of pins split by place, a buffer for each group, level by level up to the pad;
# the repair would string this net into chains dozens of buffers deep
proc split_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_groups [lrange $sorted $half end] $size]]
}

set block [ord::get_db_block]
set scan_enable_net [[[$block findInst [lindex [split $scan_enable_pin /] 0]] findITerm [lindex [split $scan_enable_pin /] 1]] getNet]
set loads {}
foreach iterm [$scan_enable_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
}
set level 0
set scan_enable_buffers {}
while {[llength $loads] > $scan_enable_fanout} {
    set next {}
    foreach group [split_groups $loads $scan_enable_fanout] {
        set x [expr {([tcl::mathfunc::min {*}[lmap item $group {lindex $item 0}]] + [tcl::mathfunc::max {*}[lmap item $group {lindex $item 0}]]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}[lmap item $group {lindex $item 1}]] + [tcl::mathfunc::max {*}[lmap item $group {lindex $item 1}]]) / 2}]
        set pins [get_pins [lmap item $group {lindex $item 2}]]
        set buffer [insert_buffer -buffer_cell $scan_enable_buffer -load_pins $pins \
            -location [list [dbu_to_micron $x] [dbu_to_micron $y]] -buffer_name scan_enable_$level -net_name scan_enable_$level]
        lappend next [list $x $y "[get_full_name $buffer]/A"]
        lappend scan_enable_buffers $buffer
    }
    puts "scan enable level $level: [llength $next] buffers for [llength $loads] loads"
    set loads $next
    incr level
}

# Repair would size the tree's buffers down to the weakest cell, which then
# misses the slew limit on the die-wide upper levels once routed, so the tree
# stays as built.
foreach buffer $scan_enable_buffers {
    set_dont_touch $buffer
}
foreach net [scan_enable_nets] {
    $net setDoNotTouch 1
}

# slew, load and fanout
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

global_connect
foreach net_name {VDD VSS VDDA VSSA} {
    check_power_grid -net $net_name
}

estimate_parasitics -placement
report_clock_slacks
report_worst_slack -max
report_tns -max
report_design_area

write_stage 8_detail_place

# the netlist for the equivalence check, without the pad ring's fillers, corners and bond pads
write_verilog -remove_cells [list $corner_master $bond_pad_master {*}$pad_fillers] $layout_dir/8_detail_place.v
