source flow/settings.tcl
source flow/common.tcl

read_stage 3_macros

set block [ord::get_db_block]
set pll [lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $pll_master ? $inst : [continue]}
}] 0]
set pll_name [$pll getName]

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^(VDD|VDDARRAY)!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDDA -inst_pattern [exact_pattern $pll_name] -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern [exact_pattern $pll_name] -pin_pattern {^VSSA$} -ground
foreach {net_name pad_name} $analog_pads {
    add_global_connection -net $net_name -inst_pattern "^(IO_BOND_)?$pad_name\$" -pin_pattern {^pad$} \
        [expr {$net_name eq "VDDA" ? "-power" : "-ground"}]
}
global_connect

# core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers $supply_layers -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $strap_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: their own TopMetal1 straps, which drop stacked vias onto the Metal4 supply pins, and a VDD strap
# over the short periphery stripes next to the pin edge; a macro grid takes the place of the core
# straps over the SRAM
foreach master [list $sram_flow_master $sram_gradient_master] orient [list $sram_flow_orient $sram_gradient_orient] {
    set master_object [[ord::get_db] findMaster $master]
    set periphery 0
    foreach mpin [[$master_object findMTerm VDD!] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape yMax] < [$master_object getHeight]} {
                set periphery [expr {max($periphery, [$shape yMax])}]
            }
        }
    }
    set depth [dbu_to_micron $periphery]
    set width [dbu_to_micron [$master_object getHeight]]

    # pins face east after R90 and west after R270
    if {$orient eq "R90"} {
        set region [list 0.0 [expr {$width - $depth}]]
        set middle [expr {$width - $depth / 2.0}]
    } else {
        set region [list $depth $width]
        set middle [expr {$depth / 2.0}]
    }
    set first [expr {[lindex $region 0] + $strap_pitch / 4.0}]
    set pairs [expr {int(([lindex $region 1] - $first - $strap_pitch / 2.0 - $strap_width) / $strap_pitch) + 1}]

    define_pdn_grid -name sram_$orient -macro -cells "^$master$" -orient $orient -grid_over_boundary -halo 1.0
    add_pdn_stripe -grid sram_$orient -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
        -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset [format %.2f $first] -number_of_straps $pairs \
        -starts_with POWER
    add_pdn_stripe -grid sram_$orient -layer TopMetal1 -width $strap_width -nets VDD \
        -offset [format %.2f [expr {$middle - $strap_width / 2.0}]] -pitch [format %.2f [expr {2.0 * $width}]] -number_of_straps 1
    add_pdn_connect -grid sram_$orient -layers {Metal4 TopMetal1}
    add_pdn_connect -grid sram_$orient -layers {TopMetal1 TopMetal2}
}

# the straps keep out of the PLL keep-out only for obstructions on their layers, which go again afterwards
set pll_box [$pll getBBox]
set keepout_dbu [micron $pll_keepout]
set keepout_obstructions {}
foreach layer $supply_layers {
    lappend keepout_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {[$pll_box xMin] - $keepout_dbu}] [expr {[$pll_box yMin] - $keepout_dbu}] \
        [expr {[$pll_box xMax] + $keepout_dbu}] [expr {[$pll_box yMax] + $keepout_dbu}]]
}

pdngen

foreach obstruction $keepout_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# PLL supply: from each analog pad down on Metal2 under the core ring, east on TopMetal2 along the north
# side of the keep-out, down on TopMetal1 along its east side and onto the PLL pin on TopMetal2
proc pin_boxes {inst pin_name} {
    set boxes {}
    foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] eq "NULL"} {
                continue
            }
            set box [odb::Rect]
            $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            [$inst getTransform] apply $box
            lappend boxes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc add_wire {swire layer_name x1 y1 x2 y2} {
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer_name] \
        [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] STRIPE
}

pdngen -reset
set half [expr {[micron $pll_supply_width] / 2}]
set pll_top [$pll_box yMax]
set pll_east [$pll_box xMax]

# the pad's Metal2 pin nearest to the PLL faces the core; the supplies are drawn from west to east
set drops {}
foreach {net_name pad_name} $analog_pads {
    set pad_inst [$block findInst $pad_name]
    if {$pad_inst eq "NULL"} {
        stop_flow "no analog pad $pad_name"
    }
    set nearest {}
    foreach box [pin_boxes $pad_inst pad] {
        if {[[lindex $box 0] getName] eq "Metal2"
            && ($nearest eq "" || abs([lindex $box 2] - $pll_top) < abs([lindex $nearest 2] - $pll_top))} {
            set nearest $box
        }
    }
    if {[lindex $nearest 2] < [[$block getCoreArea] yMax]} {
        stop_flow "$pad_name is not on the north side"
    }
    lappend drops [list [lindex $nearest 1] $net_name $pad_inst $nearest]
}

set track 0
foreach drop [lsort -integer -index 0 $drops] {
    lassign $drop pad_x net_name pad_inst pad_pin
    lassign $pad_pin pad_layer pad_x1 pad_y1 pad_x2 pad_y2
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set drop_x [expr {($pad_x1 + $pad_x2) / 2}]
    set strip_y [expr {$pll_top + [micron [expr {$pll_keepout * (1 + 2 * $track) / 4.0}]]}]
    set strip_x [expr {$pll_east + [micron [expr {$pll_keepout * (1 + 2 * $track) / 4.0}]]}]
    set pll_pin {}
    foreach box [pin_boxes $pll $net_name] {
        if {$pll_pin eq "" || [[lindex $box 0] getRoutingLevel] > [[lindex $pll_pin 0] getRoutingLevel]} {
            set pll_pin $box
        }
    }
    lassign $pll_pin pll_layer pll_x1 pll_y1 pll_x2 pll_y2
    set pin_y [expr {($pll_y1 + $pll_y2) / 2}]

    add_wire $swire Metal2 [expr {$drop_x - $half}] [expr {$strip_y - $half}] [expr {$drop_x + $half}] $pad_y2
    add_wire $swire TopMetal2 [expr {$drop_x - $half}] [expr {$strip_y - $half}] [expr {$strip_x + $half}] [expr {$strip_y + $half}]
    add_wire $swire TopMetal1 [expr {$strip_x - $half}] [expr {$strip_y + $half}] [expr {$strip_x + $half}] [expr {$pin_y - $half}]
    add_wire $swire TopMetal2 $pll_x1 [expr {$pin_y - $half}] [expr {$strip_x + $half}] [expr {$pin_y + $half}]
    if {[$pll_layer getName] ne "TopMetal2"} {
        add_wire $swire [$pll_layer getName] $pll_x1 $pll_y1 $pll_x2 $pll_y2
    }

    puts [format "%s from %s at x %.2f, along y %.2f and x %.2f to the PLL pin on %s" $net_name [$pad_inst getName] \
        [dbu_to_micron $drop_x] [dbu_to_micron $strip_y] [dbu_to_micron $strip_x] [$pll_layer getName]]
    incr track
}

# vias where the PLL supply wires meet
set_voltage_domain -name CORE -power VDDA -ground VSSA
define_pdn_grid -existing -name pll_supply
add_pdn_connect -grid pll_supply -layers {Metal2 TopMetal2}
add_pdn_connect -grid pll_supply -layers {TopMetal1 TopMetal2}
pdngen

# The via step also joins the bond pads' own TopMetal1 and TopMetal2 pin
# shapes, which puts TopVia2 cuts under the pad opening, where the kit
# forbids them. The bond pad needs none, so they are taken out again.
foreach {net_name pad_name} $analog_pads {
    set net [$block findNet $net_name]
    set bonds {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $bond_pad_master} {
            lappend bonds [[$iterm getInst] getBBox]
        }
    }
    set removed 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            foreach bond $bonds {
                if {[$sbox xMin] < [$bond xMax] && [$sbox xMax] > [$bond xMin]
                    && [$sbox yMin] < [$bond yMax] && [$sbox yMax] > [$bond yMin]} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
    puts "$net_name: $removed vias taken out under its bond pad"
}

# A pin on each analog bond pad, as the other supplies have, drawn after
# the via step for the same reason.
foreach {net_name pad_name} $analog_pads {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $bond_pad_master && [$block findBTerm $net_name] eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $net_name]
            $bterm setIoType INOUT
            $bterm setSigType [$net getSigType]
            set bpin [odb::dbBPin_create $bterm]
            set bond [$inst getBBox]
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer TopMetal2] [$bond xMin] [$bond yMin] [$bond xMax] [$bond yMax]
            $bpin setPlacementStatus FIRM
        }
    }
}

foreach net_name {VDD VSS VDDA VSSA} {
    check_power_grid -net $net_name -floorplanning
}

# signal routes stay out of the keep-out but for a window in front of the PLL's signal pins; supply
# wires may pass, since the PLL supply runs there
set window_low [$pll_box yMax]
set window_high [$pll_box yMin]
foreach iterm [$pll getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set box [odb::Rect]
            $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            [$pll getTransform] apply $box
            set window_low [expr {min($window_low, [$box yMin] - [micron $pll_pin_window_margin])}]
            set window_high [expr {max($window_high, [$box yMax] + [micron $pll_pin_window_margin])}]
        }
    }
}
set outer [list [expr {[$pll_box xMin] - $keepout_dbu}] [expr {[$pll_box yMin] - $keepout_dbu}] \
    [expr {[$pll_box xMax] + $keepout_dbu}] [expr {[$pll_box yMax] + $keepout_dbu}]]
lassign $outer outer_x1 outer_y1 outer_x2 outer_y2
set keepout_strips [list \
    [list $outer_x1 $outer_y1 [$pll_box xMin] $outer_y2] \
    [list [$pll_box xMin] [$pll_box yMax] $outer_x2 $outer_y2] \
    [list [$pll_box xMin] $outer_y1 $outer_x2 [$pll_box yMin]] \
    [list [$pll_box xMax] [$pll_box yMin] $outer_x2 $window_low] \
    [list [$pll_box xMax] $window_high $outer_x2 [$pll_box yMax]]]
foreach layer [list Metal1 Metal2 Metal3 Metal4 Metal5] {
    foreach strip $keepout_strips {
        set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$strip]
        $obstruction setExceptPGNetsObstruction
    }
}
puts [format "PLL pin window from y %.2f to %.2f" [dbu_to_micron $window_low] [dbu_to_micron $window_high]]

write_stage 4_pdn
