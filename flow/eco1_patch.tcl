source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_db $::env(ECO_START_DB)
read_scenes
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_layer_adjustments
set block [ord::get_db_block]
set db [ord::get_db]

# eco_instances, eco_connections, eco_rewired and eco_clocks, from the resynthesized netlist
source $::env(ECO_PATCH_DATA)

proc odb_name {name} {
    return [string map [list \[ \\\[ \] \\\]] $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        stop_flow "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [odb_name $name]]
    if {$net eq "NULL"} {
        stop_flow "no net $name"
    }
    return $net
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# the fillers give way; the fill stage lays them again
set start_cells [llength [$block getInsts]]
remove_fillers
puts "fillers removed: [expr {$start_cells - [llength [$block getInsts]]}]"

# Every cell of the release keeps its place: cells that are placed stay locked through
# legalization and are placed again at the end of the stage.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental

# new cells; flip-flops as their scan twins
set added {}
foreach entry $eco_instances {
    lassign $entry name master_name origin
    if {[dict exists $scan_twins $master_name]} {
        set master_name [dict get $scan_twins $master_name]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        stop_flow "no master $master_name"
    }
    if {[$block findInst [odb_name $name]] ne "NULL"} {
        stop_flow "$name exists in the release"
    }
    dict set added $name [odb::dbInst_create $block $master [odb_name $name]]
}

# nets that the patch adds, named as in the new netlist unless the release uses the name
set new_nets [dict create]
proc patch_net {name} {
    global new_nets block
    if {![dict exists $new_nets $name]} {
        set net_name $name
        if {[$block findNet [odb_name $net_name]] ne "NULL"} {
            set net_name "eco1_$name"
        }
        dict set new_nets $name [odb::dbNet_create $block [odb_name $net_name]]
    }
    return [dict get $new_nets $name]
}

# Places come from the cells that a new cell joins: the drivers of the release's nets that it
# reads where they have four copies at most (no reset, clock or scan enable tree), the
# registers that it feeds, and for a new register the release's registers of the same bus.
set anchors [dict create]
foreach entry $eco_connections {
    lassign $entry name pin kind target
    if {$kind eq "old" && [llength $target] <= 4} {
        set driver [driver_of [find_net [lindex $target 0]]]
        if {$driver ne "NULL"} {
            dict lappend anchors $name [inst_center $driver]
        }
    }
}
proc feeding {name} {
    global eco_connections
    set nets {}
    foreach entry $eco_connections {
        lassign $entry inst pin kind target
        if {$inst eq $name && $kind eq "new" && [[[find_patch_inst $inst] getMaster] findMTerm $pin] ne "NULL"
            && [[[[find_patch_inst $inst] getMaster] findMTerm $pin] getIoType] eq "OUTPUT"} {
            lappend nets $target
        }
    }
    return $nets
}
proc find_patch_inst {name} {
    global added
    return [dict get $added $name]
}
foreach entry $eco_rewired {
    lassign $entry register pin kind target
    set center [inst_center [find_inst $register]]
    foreach patch_entry $eco_connections {
        lassign $patch_entry name patch_pin patch_kind patch_target
        if {$patch_kind eq "new" && $patch_target eq $target} {
            dict lappend anchors $name $center
        }
    }
}
foreach entry $eco_clocks {
    set name [lindex $entry 0]
    regexp {^(.*)\[[0-9]+\]\$[^.]*$} $name -> bus
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        if {[string match "${bus}\\\[*" $inst_name] && ![dict exists $added $inst_name]} {
            dict lappend anchors $name [inst_center $inst]
        }
    }
}

# cells with no anchor of their own sit among the new cells that share a net with them
set places [dict create]
dict for {name points} $anchors {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set members [dict create]
foreach entry $eco_connections {
    lassign $entry name pin kind target
    if {$kind eq "new"} {
        dict lappend members $target $name
    }
}
for {set round 0} {$round < 50 && [dict size $places] < [dict size $added]} {incr round} {
    foreach name [dict keys $added] {
        if {[dict exists $places $name]} {
            continue
        }
        set points {}
        dict for {net names} $members {
            if {[lsearch -exact $names $name] < 0} {
                continue
            }
            foreach other $names {
                if {[dict exists $places $other]} {
                    lappend points [dict get $places $other]
                }
            }
        }
        if {[llength $points] > 0} {
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}
dict for {name inst} $added {
    if {![dict exists $places $name]} {
        stop_flow "no place found for $name"
    }
    lassign [dict get $places $name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# legal places for the new cells alone
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        stop_flow "[$inst getName] lost its lock"
    }
}
set moved 0
dict for {name inst} $added {
    set moved [expr {max($moved, [distance [inst_center $inst] [dict get $places $name]])}]
}
puts [format "new cells placed, the farthest %.1f um from its aim" [dbu_to_micron $moved]]

# signal loads of a net, antenna diodes aside
proc live_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr count
        }
    }
    return $count
}

# Of the release's nets that carry a signal, each pin takes the copy nearest to it that is
# below the cells' fanout limit, or the nearest copy where all are at it.
set fanout_limit $cts_cluster_size
proc nearest_net {names inst} {
    set center [inst_center $inst]
    set best ""
    set best_distance 0
    set best_full 1
    foreach name $names {
        set net [find_net $name]
        set full [expr {[live_loads $net] >= $::fanout_limit}]
        if {$full && !$best_full} {
            continue
        }
        foreach iterm [$net getITerms] {
            set gap [distance $center [inst_center [$iterm getInst]]]
            if {$best eq "" || ($best_full && !$full) || $gap < $best_distance} {
                set best $net
                set best_distance $gap
                set best_full $full
            }
        }
    }
    return $best
}

set touched [dict create]
foreach entry $eco_connections {
    lassign $entry name pin kind target
    set inst [find_patch_inst $name]
    if {$kind eq "new"} {
        set net [patch_net $target]
    } else {
        set net [nearest_net $target $inst]
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
}

# clocks and scan enables of new registers from the nearest register of the release on the same clock
foreach entry $eco_clocks {
    lassign $entry name domain siblings
    set inst [find_patch_inst $name]
    set center [inst_center $inst]
    set best ""
    foreach sibling $siblings {
        set other [find_inst $sibling]
        set gap [distance $center [inst_center $other]]
        if {$best eq "" || $gap < $best_distance} {
            set best $other
            set best_distance $gap
        }
    }
    set clock [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock
    dict set touched [$clock getName] $clock
    set best ""
    foreach other [$block getInsts] {
        if {[$other findITerm SCE] eq "NULL" || [dict exists $added [string map {\\ {}} [$other getName]]]} {
            continue
        }
        set gap [distance $center [inst_center $other]]
        if {$best eq "" || $gap < $best_distance} {
            set best $other
            set best_distance $gap
        }
    }
    # the scan enable tree is held against repair, and is opened only for the connection
    set enable [[$best findITerm SCE] getNet]
    set held [$enable isDoNotTouch]
    $enable setDoNotTouch 0
    [$inst findITerm SCE] connect $enable
    $enable setDoNotTouch $held
    dict set touched [$enable getName] $enable
}

# changed registers take their new data
set dropped_nets {}
foreach entry $eco_rewired {
    lassign $entry register pin kind target
    set iterm [[find_inst $register] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {$kind eq "new"} {
        set net [patch_net $target]
    } else {
        set net [nearest_net $target [find_inst $register]]
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    lappend dropped_nets $old
}

# dead gates: cells whose outputs no longer reach a pin, back through their inputs
set removed {}
while {[llength $dropped_nets] > 0} {
    set net [lindex $dropped_nets 0]
    set dropped_nets [lrange $dropped_nets 1 end]
    if {[live_loads $net] > 0} {
        dict set touched [$net getName] $net
        continue
    }
    set driver [driver_of $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend removed [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        }
    }
    if {$driver ne "NULL" && ![[$driver getMaster] isSequential]} {
        set alive 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
                && [live_loads [$iterm getNet]] > 0} {
                set alive 1
            }
        }
        if {!$alive} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend dropped_nets [$iterm getNet]
                }
            }
            lappend removed [list [$driver getName] [[$driver getMaster] getName]]
            odb::dbInst_destroy $driver
        }
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "dead cells removed: [llength $removed]"

# Scan: the new registers are shared out so that the chains stay balanced within one flip-flop,
# and each joins, in the chain that it is given, the link of its own clock domain nearest to it.
set chain_rows {}
set file [open $::env(ECO_START_CHAINS)]
set header [gets $file]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string match "chain\t*" $line]} {
        continue
    }
    lappend chain_rows [split $line \t]
}
close $file

set lengths [dict create]
foreach row $chain_rows {
    lassign $row chain position name cell
    dict incr lengths $chain [expr {$cell ne $lockup_master}]
}

# how many each chain takes, then the nearest pairs of register and chain first
set takes [dict create]
set counts $lengths
foreach entry $eco_clocks {
    set shortest ""
    dict for {chain length} $counts {
        if {$shortest eq "" || $length < [dict get $counts $shortest]} {
            set shortest $chain
        }
    }
    dict incr counts $shortest
    dict incr takes $shortest
}
proc nearest_link {chain_rows chain domain center} {
    global lockup_master
    set best -1
    set best_gap 0
    for {set index 0} {$index + 1 < [llength $chain_rows]} {incr index} {
        lassign [lindex $chain_rows $index] this_chain position before_name cell clock
        lassign [lindex $chain_rows [expr {$index + 1}]] next_chain next_position after_name next_cell next_clock
        if {$this_chain ne $chain || $next_chain ne $chain || $clock ne $domain || $next_clock ne $domain
            || $cell eq $lockup_master || $next_cell eq $lockup_master} {
            continue
        }
        set gap [expr {[distance $center [inst_center [find_inst $before_name]]]
                       + [distance $center [inst_center [find_inst $after_name]]]}]
        if {$best < 0 || $gap < $best_gap} {
            set best $index
            set best_gap $gap
        }
    }
    return [list $best $best_gap]
}
set pairs {}
set cost [dict create]
foreach entry $eco_clocks {
    lassign $entry name domain
    set center [inst_center [find_patch_inst $name]]
    foreach chain [dict keys $takes] {
        lassign [nearest_link $chain_rows $chain $domain $center] index gap
        if {$index >= 0} {
            lappend pairs [list $gap $name $chain]
            dict set cost $name $chain $gap
        }
    }
}
set chain_of [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair gap name chain
    if {![dict exists $chain_of $name] && [dict get $takes $chain] > 0} {
        dict set chain_of $name $chain
        dict incr takes $chain -1
    }
}

# then two registers trade chains wherever that shortens their links together
proc link_cost {name chain} {
    global cost
    if {[dict exists $cost $name $chain]} {
        return [dict get $cost $name $chain]
    }
    return 1e12
}
for {set traded 1} {$traded} {} {
    set traded 0
    foreach first [dict keys $chain_of] {
        foreach second [dict keys $chain_of] {
            set first_chain [dict get $chain_of $first]
            set second_chain [dict get $chain_of $second]
            if {$first_chain eq $second_chain} {
                continue
            }
            set now [expr {[link_cost $first $first_chain] + [link_cost $second $second_chain]}]
            set traded_cost [expr {[link_cost $first $second_chain] + [link_cost $second $first_chain]}]
            if {$traded_cost < $now} {
                dict set chain_of $first $second_chain
                dict set chain_of $second $first_chain
                set traded 1
            }
        }
    }
}

foreach entry [lsort -index 0 $eco_clocks] {
    lassign $entry name domain
    if {![dict exists $chain_of $name]} {
        stop_flow "no chain with a $domain link takes $name"
    }
    set chain [dict get $chain_of $name]
    set inst [find_patch_inst $name]
    lassign [nearest_link $chain_rows $chain $domain [inst_center $inst]] best best_gap
    set after [find_inst [lindex $chain_rows [expr {$best + 1}] 2]]
    set scan_in [[$after findITerm SCD] getNet]
    [$after findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_in
    set scan_out [[$inst findITerm Q] getNet]
    [$after findITerm SCD] connect $scan_out
    dict set touched [$scan_in getName] $scan_in
    dict set touched [$scan_out getName] $scan_out
    set chain_rows [linsert $chain_rows [expr {$best + 1}] \
        [list $chain 0 $name [[$inst getMaster] getName] $domain]]
    puts [format "scan: %s joins chain %s after %s, %.0f um away" $name $chain \
        [lindex $chain_rows $best 2] [dbu_to_micron $best_gap]]
}

set file [open $layout_dir/$chain_file w]
puts $file $header
puts $file [join {chain position instance cell clock} \t]
set position 0
set chain ""
foreach row $chain_rows {
    if {[lindex $row 0] ne $chain} {
        set chain [lindex $row 0]
        set position 0
    }
    puts $file [join [lreplace $row 1 1 $position] \t]
    incr position
}
close $file

# the changes, for the records and the comparison with the release
set file [open $layout_dir/eco1_changes.tsv w]
puts $file [join {change instance cell} \t]
dict for {name inst} $added {
    puts $file [join [list added $name [[$inst getMaster] getName]] \t]
}
foreach entry $removed {
    puts $file [join [list removed [string map {\\ {}} [lindex $entry 0]] [lindex $entry 1]] \t]
}
close $file

# the changed nets are routed again: their old wires go, the rest keep theirs
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets to route: [dict size $touched]"
set overflow [global_route_overflow -end_incremental -congestion_report_file $layout_dir/eco1_congestion.rpt]
if {$overflow > 0} {
    stop_flow "the patch overflows the global route by $overflow"
}
set_thread_count $route_thread_count
detailed_route -output_drc $layout_dir/eco1_patch_drc.rpt -verbose 1
set markers [count_markers $layout_dir/eco1_patch_drc.rpt]
global_connect
check_placement -verbose

write_stage eco1_patch
set seconds [expr {([clock milliseconds] - $::stage_start) / 1000}]
read_extracted_parasitics $layout_dir/eco1_patch.spef
record_stage eco1_patch [list drc $markers added [dict size $added] removed [llength $removed] seconds $seconds]
