source flow/settings.tcl
source flow/common.tcl

read_stage 4_pdn
read_libraries

set block [ord::get_db_block]
lassign [split $scan_enable_pin /] enable_inst enable_pin
set enable_iterm [[$block findInst $enable_inst] findITerm $enable_pin]
set scan_enable [$enable_iterm getNet]
if {$scan_enable eq "NULL"} {
    stop_flow "$scan_enable_pin drives no net"
}

# The flip-flops behind the PLL's DIV and EN pins stay plain and outside the chains. A scan flop
# would shift chain data onto DIV, while the plain ones hold their value in test mode.
proc drivers_behind {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            lappend found $inst
        } elseif {$depth > 0 && [$master isCore]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[drivers_behind [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set kept_plain [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pll_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![matches_any $pll_control_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach flop [drivers_behind [$iterm getNet] $pll_control_depth] {
            set name [string map {\\ {}} [$flop getName]]
            if {[matches_any $pll_control_scope $name]} {
                dict set kept_plain [$flop getName] [[$iterm getMTerm] getName]
            }
        }
    }
}
foreach pin_name {EN DIV} {
    if {[lsearch -glob [dict values $kept_plain] $pin_name*] < 0} {
        stop_flow "no flip-flop found behind the PLL's $pin_name pins"
    }
}
dict for {name pin} $kept_plain {
    puts "keeping $name plain, behind the PLL's $pin"
}

# every flip-flop becomes its scan twin under the same name, with the scan enable joined at once; the
# twin has two more pins, which swapMaster refuses, so the cell is made anew
set swapped [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name] || [dict exists $kept_plain [$inst getName]]} {
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twins $name]]
    set inst_name [$inst getName]
    $inst rename "${inst_name}_plain"
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set scan_iterm [$scan_inst findITerm $pin]
        if {$scan_iterm eq "NULL"} {
            stop_flow "[$twin getName] has no pin $pin of $name"
        }
        $scan_iterm connect $net
    }
    odb::dbInst_destroy $inst
    [$scan_inst findITerm SCE] connect $scan_enable

    # until the chains are stitched, each scan input reads its own flop, so that no scan pin floats
    set output [$scan_inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${inst_name}_scan_q"]
    }
    [$scan_inst findITerm SCD] connect [$output getNet]
    dict incr swapped $name
}
dict for {name count} $swapped {
    puts "$count $name to [dict get $scan_twins $name]"
}

# a plain flip-flop or latch that is left would break a chain
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master isSequential] && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"
        && ![dict exists $kept_plain [$inst getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain] > 0} {
    stop_flow "flip-flops without a scan twin: [lrange $plain 0 9]"
}

global_connect
write_stage 5_scan_swap
