source flow/settings.tcl
source flow/common.tcl

# Where each unit of the core landed: cells, cell area, bounding box, the box of the middle 90% of
# its cells and the centroid, in microns from the core's lower-left corner. Registers and the cells
# that synthesis named carry their unit in their names. The unnamed logic, repair and hold buffers
# join the unit of the nearest register that they feed (a breadth-first search backwards from the
# registers' inputs), and what feeds no register joins the unit that drives it. Clock tree buffers
# form a unit of their own per clock, traced from the tree's root pin.
set stage [setting_from_env UNITS_STAGE final]
set output [setting_from_env UNITS_OUTPUT ""]
if {$output eq ""} {
    stop_flow "UNITS_OUTPUT is not set"
}
read_stage $stage
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

proc unit_of_name {name} {
    if {[regexp {^u_core\.u_solver\.lanes\\?\[(\d+)\\?\]\.} $name -> lane]} {
        return "lane $lane"
    }
    foreach {pattern unit} {
        {^u_core\.u_solver\.sequencer\.} sequencer
        {^u_core\.u_solver\.framer\.(flow_data|flow_valid|flow_sof)\\?[\[$]} {framer outputs}
        {^u_core\.u_solver\.framer\.divider\\?\[} {flow_clk divider}
        {^u_core\.u_solver\.framer\.} {framer read side}
        {^u_core\.u_capture\.} capture
        {^u_core\.u_fifo\.} fifo
        {^u_core\.u_ring\.} ring
        {^u_core\.u_status\.} status
        {^u_core\.u_clock_reset\.u_core_mux\.} {core clock mux}
        {^u_core\.u_clock_reset\.u_pll\.u_pll$} PLL
        {^u_core\.u_clock_reset\.} {clock muxes and reset synchronizers}
        {^u_core\.g_scan_out} {scan outputs}
        {^scan_lockup_} {scan lockups}
        {^scan_enable_} {scan enable tree}
        {^spare_} spares
    } {
        if {[regexp $pattern $name]} {
            return $unit
        }
    }
    return ""
}

proc skipped {inst} {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover] || [$master getType] eq "CORE_SPACER" \
            || [$master getType] eq "CORE_ANTENNACELL" || [$master getType] eq "CORE_WELLTAP" \
            || [$master isEndCap]} {
        return 1
    }
    return [regexp {^(FILLER|TAP|PHY|ANTENNA|IO_FILL|IO_BOND|IO_CORNER|DECAP)} [$inst getName]]
}

set unit [dict create]
set pending {}
foreach inst [$block getInsts] {
    if {[skipped $inst]} {
        continue
    }
    set name [$inst getName]
    set found [unit_of_name $name]
    if {$found ne ""} {
        dict set unit $name $found
    } elseif {![string match clkbuf_* $name]} {
        lappend pending $inst
    }
}

# the clock trees: every buffer reached from a clock pin's net through buffers
foreach {clock root} [list clk_core u_core.u_clock_reset.u_core_mux.u_cell clk_pix u_core.u_clock_reset.u_pix_mux.u_cell \
        clk_ring u_core.u_clock_reset.u_ring_mux.u_cell] {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
        stop_flow "no clock root $root"
    }
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [string match clkbuf_* [$load getName]] \
                        && ![dict exists $unit [$load getName]]} {
                    dict set unit [$load getName] "$clock tree"
                    lappend next [[$load findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
}

# the unnamed cells, backwards from the registers and named cells
set frontier {}
dict for {name found} $unit {
    lappend frontier $name
}
set unnamed [dict create]
foreach inst $pending {
    dict set unnamed [$inst getName] 1
}
while {[llength $frontier] > 0} {
    set next {}
    foreach name [lsort $frontier] {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach driver [$net getITerms] {
                set source [[$driver getInst] getName]
                if {[$driver isOutputSignal] && [dict exists $unnamed $source] && ![dict exists $unit $source]} {
                    dict set unit $source [dict get $unit $name]
                    lappend next $source
                }
            }
        }
    }
    set frontier $next
}
# what feeds no register, forwards from its driver
set changed 1
while {$changed} {
    set changed 0
    foreach inst $pending {
        set name [$inst getName]
        if {[dict exists $unit $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                set source [[$driver getInst] getName]
                if {[$driver isOutputSignal] && [dict exists $unit $source]} {
                    dict set unit $name [dict get $unit $source]
                    set changed 1
                    break
                }
            }
            if {[dict exists $unit $name]} {
                break
            }
        }
    }
}
foreach inst $pending {
    if {![dict exists $unit [$inst getName]]} {
        dict set unit [$inst getName] unattributed
    }
}

# figures by unit
set figures [dict create]
dict for {name found} $unit {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set master [$inst getMaster]
    set area [expr {[dbu_to_micron [$master getWidth]] * [dbu_to_micron [$master getHeight]]}]
    set x [expr {[dbu_to_micron [expr {[$box xMin] + [$box xMax] - 2 * $core_x}]] / 2.0}]
    set y [expr {[dbu_to_micron [expr {[$box yMin] + [$box yMax] - 2 * $core_y}]] / 2.0}]
    dict lappend figures $found [list $x $y $area [$master isBlock]]
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int(floor($fraction * ([llength $sorted] - 1)))}]]
}

set handle [open $output w]
puts $handle "# unit placement of stage $stage, microns from the core's lower-left corner"
puts $handle "# unit\tcells\tmacros\tcell_area_um2\tx_min\ty_min\tx_max\ty_max\tx_p05\ty_p05\tx_p95\ty_p95\tcentroid_x\tcentroid_y"
set total 0
foreach found [lsort [dict keys $figures]] {
    set cells 0
    set macros 0
    set area 0.0
    set xs {}
    set ys {}
    set sum_x 0.0
    set sum_y 0.0
    foreach item [dict get $figures $found] {
        lassign $item x y a is_macro
        if {$is_macro} {
            incr macros
        } else {
            incr cells
            set area [expr {$area + $a}]
        }
        lappend xs $x
        lappend ys $y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $xs]
    incr total $count
    puts $handle [format "%s\t%d\t%d\t%.0f\t%.0f\t%.0f\t%.0f\t%.0f\t%.0f\t%.0f\t%.0f\t%.0f\t%.0f\t%.0f" $found $cells $macros $area \
        [percentile $xs 0] [percentile $ys 0] [percentile $xs 1] [percentile $ys 1] \
        [percentile $xs 0.05] [percentile $ys 0.05] [percentile $xs 0.95] [percentile $ys 0.95] \
        [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# the cells that the floorplan places: the core clock mux, the loads of its output (the tree's root
# buffers), the flow_clk divider's registers and the PLL's clock pin
proc core_point {x y} {
    global core_x core_y
    return [format "%.0f\t%.0f" [dbu_to_micron [expr {$x - $core_x}]] [dbu_to_micron [expr {$y - $core_y}]]]
}
puts $handle "# cell\tmaster\tx\ty"
set mux [$block findInst u_core.u_clock_reset.u_core_mux.u_cell]
set pll [$block findInst u_core.u_clock_reset.u_pll.u_pll]
if {$mux eq "NULL" || $pll eq "NULL"} {
    stop_flow "no core clock mux or PLL"
}
lassign [[$pll findITerm CLK] getAvgXY] found x y
puts $handle "PLL/CLK\t[[$pll getMaster] getName]\t[core_point $x $y]"
set key [list $mux]
foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend key [$iterm getInst]
    }
}
foreach inst [$block getInsts] {
    if {[string match {u_core.u_solver.framer.divider*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend key $inst
    }
}
foreach inst $key {
    set box [$inst getBBox]
    puts $handle "[$inst getName]\t[[$inst getMaster] getName]\t[core_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

# the flow outputs: their registers, the pads they drive, the distance between, and the net into the
# pad from its driver, a register or a buffer: its pins and its routed wire, every branch (0 before
# routing)
puts $handle "# output\tregister_x\tregister_y\tpad_x\tpad_y\tmanhattan_um\tpad_net_pins\tpad_net_routed_um"
foreach port {flow_data[0] flow_data[1] flow_data[2] flow_data[3] flow_data[4] flow_data[5] flow_data[6] flow_data[7] \
        flow_valid flow_sof flow_clk} {
    regsub -all {[][]} $port {} bare
    regsub {(\d+)$} $bare {_\1} bare
    set pad [$block findInst "pad_$bare"]
    if {$pad eq "NULL"} {
        stop_flow "no pad for $port"
    }
    set iterm [$pad findITerm c2p]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
        stop_flow "no core net into the pad of $port"
    }
    # the routed wire into the pad, and back through buffers to the register or the divider's cell
    set wire [$net getWire]
    set routed [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set pins [llength [$net getITerms]]
    set driver ""
    set hops 0
    while {$hops < 20} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isSequential] || [regexp {^u_core\.} [$driver getName]]} {
            break
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            break
        }
        set net $input
        incr hops
    }
    if {$driver eq ""} {
        stop_flow "no driver found for $port"
    }
    set a [$driver getBBox]
    set b [$pad getBBox]
    set ax [expr {[dbu_to_micron [expr {[$a xMin] + [$a xMax] - 2 * $core_x}]] / 2.0}]
    set ay [expr {[dbu_to_micron [expr {[$a yMin] + [$a yMax] - 2 * $core_y}]] / 2.0}]
    set bx [expr {[dbu_to_micron [expr {[$b xMin] + [$b xMax] - 2 * $core_x}]] / 2.0}]
    set by [expr {[dbu_to_micron [expr {[$b yMin] + [$b yMax] - 2 * $core_y}]] / 2.0}]
    puts $handle [format "%s\t%.0f\t%.0f\t%.0f\t%.0f\t%.0f\t%d\t%.0f" $port $ax $ay $bx $by [expr {abs($ax - $bx) + abs($ay - $by)}] \
        $pins [dbu_to_micron $routed]]
}
close $handle
puts "unit placement: $total cells and macros in [dict size $figures] units, written to $output"
