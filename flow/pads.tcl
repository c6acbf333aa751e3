source flow/settings.tcl
source flow/common.tcl

read_stage 1_floorplan

set block [ord::get_db_block]
set die_side [dbu_to_micron [[$block getDieArea] dx]]
set ring_offset [expr {$seal_ring_width + $bond_pad_size}]

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $ring_offset

# sixteen pads a side at an even pitch
set side_start [expr {$ring_offset + $pad_height}]
set side_length [expr {$die_side - 2.0 * $side_start}]
# the kit's supply pads break its rules where they abut another pad, so every pair needs a filler between
set smallest_filler [dbu_to_micron [[[ord::get_db] findMaster [lindex $pad_fillers end]] getWidth]]
foreach {row pads} [list IO_WEST $pads_west IO_EAST $pads_east IO_SOUTH $pads_south IO_NORTH $pads_north] {
    set pitch [expr {$side_length / [llength $pads]}]
    set index 0
    foreach name $pads {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            stop_flow "pad $name is not in the netlist"
        }
        set pad_width [dbu_to_micron [[$inst getMaster] getWidth]]
        if {$pitch - $pad_width < $smallest_filler + $pad_grid} {
            stop_flow "pads on $row stand $pitch um apart, too close for a filler between them"
        }
        set location [expr {$side_start + round((($index + 0.5) * $pitch - $pad_width / 2.0) / $pad_grid) * $pad_grid}]
        place_pad -row $row -location $location $name
        incr index
    }
}

set unplaced {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}
if {[llength $unplaced] > 0} {
    stop_flow "pads without a place: $unplaced"
}

# pad ring supplies, joined before abutment so that the ring keeps these names
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

place_corners $corner_master
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment
place_bondpad -bond $bond_pad_master -offset $bond_pad_offset {*}[concat $pads_west $pads_east $pads_south $pads_north]
remove_io_rows

# The bond pad's pin reaches from Metal2 to TopMetal2. The die's signal pins
# are drawn on Metal5 over it, since signals keep to Metal1 to Metal5.
set pin_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach rect $boxes {
            odb::dbBox_create $bpin $pin_layer {*}$rect
        }
        $bpin setPlacementStatus FIRM
    }
}

write_stage 2_pads
