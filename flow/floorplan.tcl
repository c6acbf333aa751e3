source flow/settings.tcl
source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $pll_lef
read_libraries
read_verilog $netlist
link_design $design

# core size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        set name [$master getName]
        if {[dict exists $scan_twins $name]} {
            set twin [[ord::get_db] findMaster [dict get $scan_twins $name]]
            set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
            set scan_extra [expr {$scan_extra + $twin_area - $area}]
            incr flop_count
        }
    }
}
set expected_cells [expr {($cell_area + $scan_extra) * (1.0 + $growth_allowance)}]
set core_target [expr {($expected_cells + $macro_area) / $utilization}]
set core_side [expr {round(sqrt($core_target) / $core_side_step) * $core_side_step}]
set die_side [expr {ceil(($core_side + 2.0 * ($seal_ring_width + $bond_pad_size + $pad_height + $core_ring_gap)) / $pad_grid) * $pad_grid}]
foreach library [[ord::get_db] getLibs] {
    set site_object [$library findSite $site]
    if {$site_object ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set core_x [expr {floor(($die_side - $core_side) / 2.0 / $site_width) * $site_width}]
set core_y [expr {floor(($die_side - $core_side) / 2.0 / $row_height) * $row_height}]
puts [format "cells %.0f um2, scan swap %+.0f um2 (%d flops), growth %.0f%%, macros %.0f um2" \
    $cell_area $scan_extra $flop_count [expr {100.0 * $growth_allowance}] $macro_area]
puts [format "core %.2f um square for %.0f um2 at (%.2f %.2f), die %.2f um" $core_side $core_target $core_x $core_y $die_side]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
foreach layer $supply_layers {
    set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / $dbu}]
    make_tracks $layer -x_offset 0 -x_pitch $pitch -y_offset 0 -y_pitch $pitch
}
set_routing_layers -signal $signal_layers

report_design_area
write_stage 1_floorplan
