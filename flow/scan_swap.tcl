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

# every flip-flop becomes its scan twin under the same name, with the scan enable joined at once; the
# twin has two more pins, which swapMaster refuses, so the cell is made anew
set swapped [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} {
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
    if {[$master isCore] && [$master isSequential] && [$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL"} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain] > 0} {
    stop_flow "flip-flops without a scan twin: [lrange $plain 0 9]"
}

global_connect
write_stage 5_scan_swap
