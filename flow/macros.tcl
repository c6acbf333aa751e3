source flow/settings.tcl
source flow/common.tcl

read_stage 2_pads

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [dbu_to_micron [$core xMin]]
set core_y [dbu_to_micron [$core yMin]]
set core_side [dbu_to_micron [$core dx]]
set core_top [expr {$core_y + $core_side}]
set scale [expr {$core_side / $plan_core_side}]

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# PLL in the north-west corner, pins east
set plls [instances_of $pll_master]
if {[llength $plls] != 1} {
    stop_flow "expected one $pll_master, found [llength $plls]"
}
set pll [lindex $plls 0]
set pll_width [dbu_to_micron [[$pll getMaster] getWidth]]
set pll_height [dbu_to_micron [[$pll getMaster] getHeight]]
set pll_x [snap [expr {$core_x + $pll_inset}] $track_pitch_x]
set pll_y [snap [expr {$core_top - $pll_inset - $pll_height}] $track_pitch_y]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0 -exact
set keepout [list \
    [expr {$pll_x - $pll_keepout}] [expr {$pll_y - $pll_keepout}] \
    [expr {$pll_x + $pll_width + $pll_keepout}] [expr {$pll_y + $pll_height + $pll_keepout}]]
puts [format "PLL %s at (%.2f %.2f), keep-out (%.2f %.2f) (%.2f %.2f)" [$pll getName] $pll_x $pll_y {*}$keepout]

# SRAMs by lane
set lanes [dict create]
foreach master [list $sram_flow_master $sram_gradient_master] kind {flow gradient} {
    foreach inst [instances_of $master] {
        if {![regexp {lane[^0-9.]*([0-9]+)} [$inst getName] -> lane]} {
            stop_flow "no lane number in the name of [$inst getName]"
        }
        if {[dict exists $lanes $lane $kind]} {
            stop_flow "lane $lane has two $kind srams"
        }
        dict set lanes $lane $kind $inst
    }
}
set planned_lanes [concat {*}[lmap row $lane_rows {lindex $row 1}]]
foreach lane $planned_lanes {
    foreach kind {flow gradient} {
        if {![dict exists $lanes $lane $kind]} {
            stop_flow "lane $lane has no $kind sram"
        }
    }
}
if {[dict size $lanes] != [llength $planned_lanes]} {
    stop_flow "srams of lanes [dict keys $lanes], planned [lsort $planned_lanes]"
}

# rotated 90 degrees, so width and height swap
set flow_master [[ord::get_db] findMaster $sram_flow_master]
set gradient_master [[ord::get_db] findMaster $sram_gradient_master]
set flow_width [dbu_to_micron [$flow_master getHeight]]
set flow_height [dbu_to_micron [$flow_master getWidth]]
set gradient_width [dbu_to_micron [$gradient_master getHeight]]
set gradient_height [dbu_to_micron [$gradient_master getWidth]]
set lane_width [expr {$flow_width + $lane_band + $gradient_width}]
set lane_height [expr {max($flow_height, $gradient_height)}]

set srams {}
if {$lane_count == 4} {
    set row_y [dict create \
        bottom [expr {$core_y + $south_band * $scale}] \
        top [expr {$core_top - $north_strip - $lane_height}]]
    set lane_start [expr {[lindex $keepout 2] + $clock_root_column}]
    set channel [expr {[dict get $row_y top] - [dict get $row_y bottom] - $lane_height}]
    if {$channel < $centre_channel_min} {
        stop_flow [format "the centre channel is %.2f um high, under %.0f um" $channel $centre_channel_min]
    }
    puts [format "centre channel %.2f um, lanes from x %.2f" $channel $lane_start]
} else {
    set row_y [dict create \
        bottom [expr {$core_y + $south_band * $scale}] \
        top [expr {[lindex $keepout 1] - $keepout_clearance - $lane_height}]]
    set lane_start [expr {$core_x + $lane_origin_x * $scale}]
}
if {[dict get $row_y top] < [dict get $row_y bottom] + $lane_height} {
    stop_flow "the lane rows overlap"
}
foreach row $lane_rows {
    lassign $row row_name row_lanes
    set y [dict get $row_y $row_name]
    set x $lane_start
    foreach lane $row_lanes {
        set flow [dict get $lanes $lane flow]
        set gradient [dict get $lanes $lane gradient]
        set flow_x [snap $x $track_pitch_x]
        set flow_y [snap [expr {$y + ($lane_height - $flow_height) / 2.0}] $track_pitch_y]
        set gradient_x [snap [expr {$x + $flow_width + $lane_band}] $track_pitch_x]
        set gradient_y [snap $y $track_pitch_y]
        place_macro -macro_name [$flow getName] -location [list $flow_x $flow_y] -orientation $sram_flow_orient -exact
        place_macro -macro_name [$gradient getName] -location [list $gradient_x $gradient_y] -orientation $sram_gradient_orient -exact
        lappend srams $flow $gradient
        puts [format "lane %s: flow at (%.2f %.2f) %s, gradient at (%.2f %.2f) %s" \
            $lane $flow_x $flow_y $sram_flow_orient $gradient_x $gradient_y $sram_gradient_orient]
        set x [expr {$x + $lane_width + $lane_gap}]
    }
    if {$x - $lane_gap > $core_x + $core_side} {
        stop_flow "lanes [join $row_lanes ,] end at [format %.2f [expr {$x - $lane_gap}]], beyond the core"
    }
}

foreach inst [concat $pll $srams] {
    $inst setPlacementStatus FIRM
}

# halos keep rows and cells clear; the SRAM pins lie on the lower edge of the master, halos are given
# in the master's frame, and the other sides take half the lane gap each, so no row is left between lanes
set keepout_dbu [micron $pll_keepout]
odb::dbBox_create $pll $keepout_dbu $keepout_dbu $keepout_dbu $keepout_dbu
set near [micron $sram_halo_pins]
set far [micron $sram_halo]
foreach inst $srams {
    odb::dbBox_create $inst $far $near $far $far
}
cut_rows

# rows between the keep-out and the core's north and west edges are too short to use
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [micron [lindex $keepout 2]] && [$box yMax] > [micron [lindex $keepout 1]]} {
        odb::dbRow_destroy $row
    }
}

create_blockage -region $keepout

write_stage 3_macros
