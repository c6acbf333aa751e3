source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_db $::env(SPARES_START_DB)
read_scenes
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_layer_adjustments
set block [ord::get_db_block]
set db [ord::get_db]

# spare_clusters: name, centre in um and the domains of its two flip-flops
source $::env(SPARES_PLAN)

proc odb_name {name} {
    return [string map [list \[ \\\[ \] \\\]] $name]
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        stop_flow "no instance $name"
    }
    return $inst
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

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

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The net at the top of a tree of buffers and inverters, with the count of inversions down to the
# start, and every net of such a tree that has the polarity of the start.
proc is_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc tree_root {net} {
    set inversions 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || !([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} {
            return [list $net $inversions]
        }
        if {[is_inverter [$driver getInst]]} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc tree_nets {root inversions} {
    set found {}
    set nets [list [list $root 0]]
    while {[llength $nets] > 0} {
        set next {}
        foreach entry $nets {
            lassign $entry net parity
            if {$parity == $inversions % 2} {
                lappend found $net
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [is_buffer $inst]} {
                    lappend next [list [[$inst findITerm X] getNet] $parity]
                } elseif {[$iterm isInputSignal] && [is_inverter $inst]} {
                    lappend next [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
                }
            }
        }
        set nets $next
    }
    return $found
}

# a clock net is gated if a clock gate lies between it and its source
set gated_cache [dict create]
proc clock_gated {net} {
    global gated_cache
    set key [$net getName]
    if {[dict exists $gated_cache $key]} {
        return [dict get $gated_cache $key]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set gated 0
    } else {
        set master [[$driver getInst] getMaster]
        if {[string match *gcp* [$master getName]]} {
            set gated 1
        } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
            set gated [clock_gated [[[$driver getInst] findITerm A] getNet]]
        } else {
            set gated 0
        }
    }
    dict set gated_cache $key $gated
    return $gated
}

# the nearest of some nets whose loads stay below the cells' fanout limit, measured to their pins
proc nearest_free_net {nets center} {
    set best NULL
    set best_gap 0
    foreach net $nets {
        if {[live_loads $net] >= $::cts_cluster_size} {
            continue
        }
        foreach iterm [$net getITerms] {
            set gap [distance $center [inst_center [$iterm getInst]]]
            if {$best eq "NULL" || $gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
    }
    return [list $best $best_gap]
}

# registers of the release and their clock domains, from the chain list
set chain_rows {}
set file [open $::env(SPARES_START_CHAINS)]
set header [gets $file]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string match "chain\t*" $line]} {
        continue
    }
    lappend chain_rows [split $line \t]
}
close $file
set domain_registers [dict create]
foreach row $chain_rows {
    lassign $row chain position name cell clock
    if {$cell ne $lockup_master} {
        dict lappend domain_registers $clock [find_inst $name]
    }
}

# the fillers give way; the fill stage lays them again
set start_cells [llength [$block getInsts]]
remove_fillers
puts "fillers removed: [expr {$start_cells - [llength [$block getInsts]]}]"

# every cell of the release stays where it is
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental

# cluster contents: kind, master, count
set spare_kinds {
    flop  sg13g2_sdfrbpq_1 2
    inv   sg13g2_inv_1     2
    nand2 sg13g2_nand2_1   2
    nor2  sg13g2_nor2_1    2
    mux2  sg13g2_mux2_1    1
    xnor2 sg13g2_xnor2_1   1
    a21oi sg13g2_a21oi_1   1
    o21ai sg13g2_o21ai_1   1
    buf   sg13g2_buf_8     1
}
set tie_master sg13g2_tielo
set tie_loads 8

# cells of each cluster, laid out round its centre for the legalizer
set spares [dict create]
set aims [dict create]
foreach cluster $spare_clusters {
    lassign $cluster cluster_name x y
    set members {}
    foreach {kind master_name count} $spare_kinds {
        for {set number 1} {$number <= $count} {incr number} {
            lappend members [list spare_${cluster_name}_${kind}_$number $master_name $kind]
        }
    }
    set inputs 0
    foreach member $members {
        lassign $member name master_name kind
        foreach mterm [[$db findMaster $master_name] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
                && ($kind ne "flop" || [$mterm getName] eq "D")} {
                incr inputs
            }
        }
    }
    for {set number 1} {$number <= ($inputs + $tie_loads - 1) / $tie_loads} {incr number} {
        lappend members [list spare_${cluster_name}_tie_$number $tie_master tie]
    }
    set index 0
    foreach member $members {
        lassign $member name master_name kind
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            stop_flow "no master $master_name"
        }
        if {[$block findInst $name] ne "NULL"} {
            stop_flow "$name exists in the release"
        }
        set inst [odb::dbInst_create $block $master $name]
        set aim [list [micron [expr {$x + 6.0 * ($index % 4) - 9.0}]] [micron [expr {$y + 3.78 * ($index / 4) - 7.56}]]]
        $inst setLocation {*}$aim
        $inst setPlacementStatus PLACED
        dict set spares $name [list $cluster_name $kind $inst]
        dict set aims $name $aim
        incr index
    }
}

detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        stop_flow "[$inst getName] lost its lock"
    }
}
set farthest 0
dict for {name entry} $spares {
    set farthest [expr {max($farthest, [distance [inst_center [lindex $entry 2]] [dict get $aims $name]])}]
}
puts [format "spares placed: %d, the farthest %.1f um from its aim" [dict size $spares] [dbu_to_micron $farthest]]
dict for {name entry} $spares {
    [lindex $entry 2] setPlacementStatus LOCKED
}

# Inputs are held low by the cluster's own ties, eight loads to a tie. Outputs stay open.
set touched [dict create]
foreach cluster $spare_clusters {
    set cluster_name [lindex $cluster 0]
    set ties {}
    set inputs {}
    dict for {name entry} $spares {
        lassign $entry owner kind inst
        if {$owner ne $cluster_name} {
            continue
        }
        if {$kind eq "tie"} {
            set net [odb::dbNet_create $block ${name}_lo]
            [$inst findITerm L_LO] connect $net
            lappend ties $net
            dict set touched ${name}_lo $net
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && ($kind ne "flop" || $pin eq "D")} {
                lappend inputs $iterm
            }
        }
    }
    set index 0
    foreach iterm $inputs {
        $iterm connect [lindex $ties [expr {$index / $tie_loads}]]
        incr index
    }
}

# Spare flip-flops: a leaf of their domain's clock tree with room for another sink, ungated where
# one lies within the cover radius, the reset of the nearest register of the domain, and a scan
# enable; each net is the nearest copy below the fanout limit.
set scan_enables [scan_enable_nets]
set flop_rows {}
set local_buffers [dict create]
set local_buffer_insts {}
set local_buffer_master sg13g2_buf_1
set local_reach 60

# A reset or scan enable for the spare flip-flops of a cluster: the copy of the nearest register's
# net that lies within reach and has room. Otherwise a buffer of the cluster feeds the spares. It
# takes over that register's pin where the register lies within reach, so that no net gains a
# load, and else hangs on the nearest copy with room.
proc local_copy {cluster_name kind register pin candidates center} {
    global local_buffers local_buffer_insts local_buffer_master local_reach spares touched block db
    set source [[$register findITerm $pin] getNet]
    set key [list $cluster_name $kind [lindex [tree_root $source] 0]]
    if {[dict exists $local_buffers $key] && [live_loads [dict get $local_buffers $key]] < $::cts_cluster_size} {
        return [list [dict get $local_buffers $key] 0]
    }
    lassign [nearest_free_net $candidates $center] free free_gap
    if {$free ne "NULL" && $free_gap <= [micron $local_reach]} {
        dict set touched [$free getName] $free
        return [list $free $free_gap]
    }
    set number 1
    while {[dict exists $spares spare_${cluster_name}_${kind}_$number]} {
        incr number
    }
    set buffer_name spare_${cluster_name}_${kind}_$number
    set buffer [odb::dbInst_create $block [$db findMaster $local_buffer_master] $buffer_name]
    $buffer setLocation {*}$center
    $buffer setPlacementStatus PLACED
    lappend local_buffer_insts $buffer
    set net [odb::dbNet_create $block ${buffer_name}_x]
    [$buffer findITerm X] connect $net
    set register_gap [distance $center [inst_center $register]]
    if {$register_gap <= [micron $local_reach]} {
        set held [$source isDoNotTouch]
        $source setDoNotTouch 0
        [$register findITerm $pin] disconnect
        [$register findITerm $pin] connect $net
        $source setDoNotTouch $held
        $net setDoNotTouch $held
        set gap $register_gap
    } elseif {$free eq "NULL"} {
        stop_flow "no copy of [$source getName] has room for the $kind buffer of $cluster_name"
    } else {
        set source $free
        set gap $free_gap
    }
    set held [$source isDoNotTouch]
    $source setDoNotTouch 0
    [$buffer findITerm A] connect $source
    $source setDoNotTouch $held
    dict set touched [$source getName] $source
    dict set touched [$net getName] $net
    dict set spares $buffer_name [list $cluster_name $kind $buffer]
    dict set local_buffers $key $net
    return [list $net $gap]
}
foreach cluster $spare_clusters {
    lassign $cluster cluster_name x y flop_domains
    set number 0
    foreach domain $flop_domains {
        incr number
        set name spare_${cluster_name}_flop_$number
        set inst [lindex [dict get $spares $name] 2]
        set center [inst_center $inst]

        set leaves [dict create]
        foreach register [dict get $domain_registers $domain] {
            set net [[$register findITerm CLK] getNet]
            dict set leaves [$net getName] $net
        }
        set ungated {}
        set gated {}
        dict for {leaf_name net} $leaves {
            if {[clock_gated $net]} {
                lappend gated $net
            } else {
                lappend ungated $net
            }
        }
        lassign [nearest_free_net $ungated $center] clock gap
        if {$clock eq "NULL" || $gap > [micron $::env(SPARE_COVER_RADIUS)]} {
            lassign [nearest_free_net [concat $ungated $gated] $center] clock gap
        }
        if {$clock eq "NULL"} {
            stop_flow "no leaf of $domain has room for $name"
        }
        [$inst findITerm CLK] connect $clock
        dict set touched [$clock getName] $clock

        # Reset as the nearest register of the domain has it: where the registers around have
        # none, as in the lanes' datapath, the spare is held out of reset as they are. The stages
        # of synchronizers, whose resets are raw, are passed over.
        set nearest NULL
        foreach register [dict get $domain_registers $domain] {
            if {[string match *.u_first [plain_name $register]] || [string match *.u_second [plain_name $register]]} {
                continue
            }
            set register_gap [distance $center [inst_center $register]]
            if {$nearest eq "NULL" || $register_gap < $nearest_gap} {
                set nearest $register
                set nearest_gap $register_gap
            }
        }
        lassign [local_copy $cluster_name reset $nearest RESET_B \
            [tree_nets {*}[tree_root [[$nearest findITerm RESET_B] getNet]]] $center] reset reset_gap
        set held [$reset isDoNotTouch]
        $reset setDoNotTouch 0
        [$inst findITerm RESET_B] connect $reset
        $reset setDoNotTouch $held

        lassign [local_copy $cluster_name enable $nearest SCE $scan_enables $center] enable enable_gap
        set held [$enable isDoNotTouch]
        $enable setDoNotTouch 0
        [$inst findITerm SCE] connect $enable
        $enable setDoNotTouch $held

        set reset_driver [driver_of [lindex [tree_root $reset] 0]]
        set reset_kind [expr {$reset_driver ne "NULL" && [string match sg13g2_tie* [[[$reset_driver getInst] getMaster] getName]] ? "held" : "reset"}]
        lappend flop_rows [list $name $domain [expr {[clock_gated $clock] ? "gated" : "free"}] [$clock getName] \
            [dbu_to_micron $gap] [$reset getName] $reset_kind [$enable getName]]
        puts [format "%s: %s leaf %s (%s, %.0f um), reset %s (%.0f um), scan enable %s (%.0f um)" $name $domain \
            [$clock getName] [expr {[clock_gated $clock] ? "gated" : "free"}] [dbu_to_micron $gap] [$reset getName] \
            [dbu_to_micron $reset_gap] [$enable getName] [dbu_to_micron $enable_gap]]
    }
}

# the cluster's reset and scan enable buffers take free places beside it
if {[llength $local_buffer_insts] > 0} {
    detailed_placement
    foreach inst $local_buffer_insts {
        $inst setPlacementStatus LOCKED
    }
}
puts "reset and scan enable buffers: [llength $local_buffer_insts]"

# Scan: each spare flip-flop joins the link of its own domain nearest to it, and the second
# flip-flop of a cluster follows the first where both share a domain.
proc nearest_link {domain center} {
    global chain_rows lockup_master
    set best -1
    set best_gap 0
    for {set index 0} {$index + 1 < [llength $chain_rows]} {incr index} {
        lassign [lindex $chain_rows $index] this_chain position before_name cell clock
        lassign [lindex $chain_rows [expr {$index + 1}]] next_chain next_position after_name next_cell next_clock
        if {$this_chain ne $next_chain || $clock ne $domain || $next_clock ne $domain
            || $cell eq $lockup_master || $next_cell eq $lockup_master || [string match *.u_first $before_name]} {
            continue
        }
        set before [inst_center [find_inst $before_name]]
        set after [inst_center [find_inst $after_name]]
        set gap [expr {[distance $center $before] + [distance $center $after] - [distance $before $after]}]
        if {$best < 0 || $gap < $best_gap} {
            set best $index
            set best_gap $gap
        }
    }
    return [list $best $best_gap]
}

foreach cluster $spare_clusters {
    lassign $cluster cluster_name x y flop_domains
    set previous ""
    set number 0
    foreach domain $flop_domains {
        incr number
        set name spare_${cluster_name}_flop_$number
        set inst [lindex [dict get $spares $name] 2]
        if {$previous ne "" && [lindex $previous 1] eq $domain} {
            set best [lsearch -exact -index 2 $chain_rows [lindex $previous 0]]
            set best_gap 0
        } else {
            lassign [nearest_link $domain [inst_center $inst]] best best_gap
        }
        if {$best < 0} {
            stop_flow "no $domain link for $name"
        }
        set chain [lindex $chain_rows $best 0]
        set after [find_inst [lindex $chain_rows [expr {$best + 1}] 2]]
        set scan_in [[$after findITerm SCD] getNet]
        [$after findITerm SCD] disconnect
        [$inst findITerm SCD] connect $scan_in
        set scan_out [odb::dbNet_create $block ${name}_q]
        [$inst findITerm Q] connect $scan_out
        [$after findITerm SCD] connect $scan_out
        dict set touched [$scan_in getName] $scan_in
        dict set touched [$scan_out getName] $scan_out
        set chain_rows [linsert $chain_rows [expr {$best + 1}] [list $chain 0 $name [[$inst getMaster] getName] $domain]]
        puts [format "scan: %s joins chain %s after %s, %.0f um longer" $name $chain [lindex $chain_rows $best 2] \
            [dbu_to_micron $best_gap]]
        set previous [list $name $domain]
    }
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

# spares are held against repair; the stages after this one set the flag again by name
dict for {name entry} $spares {
    [lindex $entry 2] setDoNotTouch 1
}

# the spares, for the records and the hand-off
set flop_table [dict create]
foreach row $flop_rows {
    dict set flop_table [lindex $row 0] [lrange $row 1 end]
}
set file [open $layout_dir/spares.tsv w]
puts $file "# spare cells; written by the spare cell stage"
puts $file [join {cluster instance cell domain x_um y_um clock_leaf clock_kind leaf_um reset reset_kind scan_enable} \t]
foreach cluster $spare_clusters {
    lassign $cluster cluster_name x y flop_domains
    dict for {name entry} $spares {
        lassign $entry owner kind inst
        if {$owner ne $cluster_name} {
            continue
        }
        lassign [inst_center $inst] center_x center_y
        set domain [lindex $flop_domains 0]
        set leaf [list - - - - - -]
        if {[dict exists $flop_table $name]} {
            lassign [dict get $flop_table $name] domain leaf_kind leaf_net leaf_gap reset reset_kind enable
            set leaf [list $leaf_net $leaf_kind [format %.1f $leaf_gap] $reset $reset_kind $enable]
        }
        puts $file [join [list $cluster_name $name [[$inst getMaster] getName] $domain \
            [format %.2f [dbu_to_micron $center_x]] [format %.2f [dbu_to_micron $center_y]] {*}$leaf] \t]
    }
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
global_connect
set overflow [global_route_overflow -end_incremental -congestion_report_file $layout_dir/spares_congestion.rpt]
if {$overflow > 0} {
    stop_flow "the spares overflow the global route by $overflow"
}
set_thread_count $route_thread_count
detailed_route -output_drc $layout_dir/spares_patch_drc.rpt -verbose 1
set markers [count_markers $layout_dir/spares_patch_drc.rpt]
check_placement -verbose

write_stage spares_patch
set seconds [expr {([clock milliseconds] - $::stage_start) / 1000}]
read_extracted_parasitics $layout_dir/spares_patch.spef
record_stage spares_patch [list drc $markers added [dict size $spares] seconds $seconds]
