source flow/settings.tcl

set views $::env(CHECK_VIEWS)
set step $::env(CHECK_STEP)

proc give_up {message} {
    puts "CHECK-ERROR: $message"
    exit 2
}

# abstract of the die, read against the technology alone
proc read_abstract {} {
    global tech_lef views
    read_lef $tech_lef
    read_lef $views/wewak_chip.lef
    set master [[ord::get_db] findMaster wewak_chip]
    if {$master eq "NULL"} {
        give_up "the abstract holds no macro wewak_chip"
    }
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts [format "CHECK-MACRO %s %s %.3f %.3f" [$master getName] [$master getType] \
        [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
    foreach mterm [$master getMTerms] {
        set shapes 0
        foreach mpin [$mterm getMPins] {
            incr shapes [llength [$mpin getGeometry]]
        }
        puts "CHECK-PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType] $shapes"
    }
}

# instance by the name that the chain list gives, as the netlist reader escapes it
proc chain_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]
}

# the pin that drives an input pin past buffers, inverters and delay cells, with the number of inversions
proc source_of {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list open $inversions]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return [list "port [[lindex [$net getBTerms] 0] getName]" $inversions]
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
        }
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            incr inversions
        }
        set iterm [$inst findITerm A]
    }
    return [list "a chain of 64 repeaters" $inversions]
}

# the driver that an input pin sees, and whether it arrives inverted
proc driver_of {iterm} {
    lassign [source_of $iterm] pin inversions
    return [list [plain $pin] [expr {$inversions % 2}]]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# each cell of a chain takes its scan input from the cell before it, the first from its scan-in pad,
# and the scan-out pad takes the last cell's output, through the scan-out mux
proc trace_chains {} {
    global views
    set block [ord::get_db_block]
    set handle [open $views/wewak_scan_chains.txt]
    set chains [dict create]
    set ends [dict create]
    foreach line [split [read $handle] \n] {
        if {[regexp {^# chain (\d+): .* in \S+ at (\S+), out \S+ at (\S+)$} $line -> chain in_pin out_pin]} {
            dict set ends $chain [list $in_pin $out_pin]
        } elseif {[regexp {^(\d+)\t(\d+)\t(\S+)\t(\S+)\t} $line -> chain position name cell]} {
            dict lappend chains $chain [list $name $cell]
        }
    }
    close $handle
    if {[dict size $chains] == 0 || [dict size $chains] != [dict size $ends]} {
        give_up "the chain list has [dict size $chains] chains and [dict size $ends] chain summaries"
    }
    dict for {chain cells} $chains {
        lassign [dict get $ends $chain] in_pin out_pin
        set expected [plain $in_pin]
        set faults {}
        foreach entry $cells {
            lassign $entry name cell
            set inst [chain_inst $block $name]
            if {$inst eq "NULL"} {
                lappend faults "$name is not in the netlist"
                set expected ""
                continue
            }
            if {[[$inst getMaster] getName] ne $cell} {
                lappend faults "$name is [[$inst getMaster] getName], the list says $cell"
            }
            set scan_in [$inst findITerm SCD]
            if {$scan_in eq "NULL"} {
                set scan_in [$inst findITerm D]
            }
            lassign [driver_of $scan_in] found inverted
            if {$expected ne "" && $found ne $expected} {
                lappend faults "$name takes its scan input from $found, not $expected"
            } elseif {$inverted} {
                lappend faults "$name takes its scan input inverted"
            }
            set expected "[plain [$inst getName]]/Q"
        }
        lassign [split $out_pin /] pad_name pad_pin
        set pad [$block findInst $pad_name]
        if {$pad eq "NULL"} {
            lappend faults "no pad $pad_name"
        } else {
            lassign [driver_of [$pad findITerm $pad_pin]] found inverted
            set reached [expr {$found eq $expected && !$inverted}]
            lassign [split $found /] mux_name
            set mux [chain_inst $block $mux_name]
            if {!$reached && $mux ne "NULL" && [string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
                foreach input {A0 A1} {
                    if {[driver_of [$mux findITerm $input]] eq [list $expected $inverted]} {
                        set reached 1
                    }
                }
            }
            if {!$reached} {
                lappend faults "$out_pin is not reached from $expected"
            }
        }
        puts "CHECK-CHAIN $chain [llength $cells] [llength $faults] [lindex $faults 0]"
    }
}

switch -- $step {
    abstract {
        read_abstract
    }
    netlist {
        read_lef $tech_lef
        foreach lef $cell_lefs {
            read_lef $lef
        }
        read_lef $views/pll/wewak_pll.lef
        foreach lib $slow_libs {
            read_liberty $lib
        }
        read_liberty $views/pll/wewak_pll_slow.lib
        if {[catch {read_verilog $views/wewak_chip.v} message]} {
            give_up "reading the netlist: $message"
        }
        if {[catch {link_design $design} message]} {
            give_up "linking the netlist: $message"
        }
        set block [ord::get_db_block]
        puts "CHECK-LINK [llength [$block getInsts]] instances [llength [$block getBTerms]] ports"
        foreach bterm [$block getBTerms] {
            puts "CHECK-PORT [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
        }
        trace_chains
    }
    default {
        give_up "no step $step"
    }
}
puts "CHECK-DONE"
