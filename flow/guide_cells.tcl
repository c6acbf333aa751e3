source flow/settings.tcl
source flow/common.tcl

# Cells that the floorplan gives a place of its own, moved there after global placement and before
# the scan chains are stitched, and legalized: a target is the PLL's pin (just east of the keep-out,
# level with the pin) or a pad (just inside the core edge that faces it, level with its centre).
read_stage 6_place
read_libraries

set block [ord::get_db_block]
set core [$block getCoreArea]
if {[llength $cell_guides] == 0} {
    stop_flow "no cell guides are set for this floorplan"
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc target_of {kind name} {
    global block core pll_master pll_keepout
    switch $kind {
        pll_pin {
            set pll ""
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] eq $pll_master} {
                    set pll $inst
                }
            }
            if {$pll eq ""} {
                stop_flow "no $pll_master"
            }
            set iterm [$pll findITerm $name]
            if {$iterm eq "NULL"} {
                stop_flow "$pll_master has no pin $name"
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                stop_flow "$pll_master pin $name has no shape"
            }
            set box [$pll getBBox]
            if {$x < [$box xMax] - [micron 1.0]} {
                stop_flow "$pll_master pin $name is not on its east edge"
            }
            return [list [expr {[$box xMax] + [micron [expr {$pll_keepout + 5.0}]]}] $y]
        }
        pad {
            set pad [$block findInst $name]
            if {$pad eq "NULL"} {
                stop_flow "no pad $name"
            }
            lassign [centre [$pad getBBox]] x y
            set inset [micron 5.0]
            if {$x >= [$core xMax]} {
                return [list [expr {[$core xMax] - $inset}] $y]
            } elseif {$x <= [$core xMin]} {
                return [list [expr {[$core xMin] + $inset}] $y]
            } elseif {$y >= [$core yMax]} {
                return [list $x [expr {[$core yMax] - $inset}]]
            } elseif {$y <= [$core yMin]} {
                return [list $x [expr {[$core yMin] + $inset}]]
            }
            stop_flow "pad $name lies inside the core"
        }
        default {
            stop_flow "cell guide target $kind is pll_pin or pad"
        }
    }
}

# The gates and buffers on a guided register's data input and output (its next state, the decode of
# its output and the buffer to a pad), so that they and their wires move with it; nets of more than
# eight pins are left out.
proc data_logic {registers} {
    set found {}
    foreach register $registers {
        foreach iterm [$register getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getName] ni {D Q} || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                    || [llength [$net getITerms]] > 8} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                set master [$inst getMaster]
                if {$inst in $registers || $inst in $found || [$master isSequential] || [$master isBlock]
                        || [$master isPad]} {
                    continue
                }
                lappend found $inst
            }
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set moved {}
foreach guide $cell_guides {
    lassign $guide pattern kind name with
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [$block getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]]
    if {[llength $insts] == 0} {
        stop_flow "no cell matches $pattern"
    }
    if {$with eq "data_logic"} {
        set insts [concat $insts [data_logic $insts]]
    } elseif {$with ne ""} {
        stop_flow "cell guide option $with is data_logic or nothing"
    }
    lassign [target_of $kind $name] x y
    # side by side from the target, each cell's lower-left corner placed so that the row starts at it
    set offset 0
    foreach inst $insts {
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        lassign [centre [$inst getBBox]] old_x old_y
        set new_x [expr {$x >= [$core xMax] - [micron 6.0] ? $x - $offset - $width : $x + $offset}]
        set new_y [expr {$y - $height / 2}]
        $inst setLocation $new_x $new_y
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + $width}]
        lappend moved [list $inst $old_x $old_y]
    }
}

detailed_placement
check_placement -verbose

foreach item $moved {
    lassign $item inst old_x old_y
    lassign [centre [$inst getBBox]] x y
    puts [format "guided %-50s from (%8.2f, %8.2f) to (%8.2f, %8.2f) um, core coordinates" [$inst getName] \
        [dbu_to_micron [expr {$old_x - [$core xMin]}]] [dbu_to_micron [expr {$old_y - [$core yMin]}]] \
        [dbu_to_micron [expr {$x - [$core xMin]}]] [dbu_to_micron [expr {$y - [$core yMin]}]]]
}

write_stage 6_guides
