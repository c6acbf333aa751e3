source flow/settings.tcl
source flow/common.tcl

read_stage 5_scan_swap
read_libraries
read_constraints $sdc_func
source $rc_script
set_routing_layers -signal $signal_layers
check_constraints

set block [ord::get_db_block]

# macros: inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "[$inst getName] is not placed for good"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend faults "[$inst getName] at ($x $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] reaches outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[string compare [$inst getName] [$other getName]] < 0
            && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
}
if {[llength $faults] > 0} {
    stop_flow "illegal macros:\n[join $faults \n]"
}

# supplies: every supply pin on a net, and every supply net joined up
global_connect
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose] > 0} {
    stop_flow "[llength $loose] supply pins on no net, such as [lrange $loose 0 4]"
}

# global placement; the scan enable keeps its one net here, because the repair inside timing-driven
# placement strings it into chains of buffers, and gets a tree after stitching
set scan_enable_net [[[$block findInst [lindex [split $scan_enable_pin /] 0]] findITerm [lindex [split $scan_enable_pin /] 1]] getNet]
set_dont_touch [get_nets [$scan_enable_net getName]]
set placement_options [list -density $place_density]
if {$timing_driven} {
    lappend placement_options -timing_driven
}
global_placement {*}$placement_options
unset_dont_touch [get_nets [$scan_enable_net getName]]

foreach net_name {VDD VSS VDDA VSSA} {
    check_power_grid -net $net_name -floorplanning
}

estimate_parasitics -placement
report_clock_slacks
report_design_area

write_stage 6_place
