source flow/settings.tcl
source flow/common.tcl

read_stage 7_scan_stitch
read_libraries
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

# the net at the top of a chain of buffers and inverters
proc tree_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
            && ![string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc clock_gated {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match *gcp* [$master getName]]} {
        return 1
    }
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        return [clock_gated [[[$driver getInst] findITerm A] getNet]]
    }
    return 0
}

# A reset is live when no tie drives the top of its tree. The two stages of a synchronizer take the
# raw reset, and the test mode bypass gives every domain's reset synchronizer its own output.
proc live_reset {register} {
    set net [[$register findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of [tree_root $net]]
    return [expr {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc connect_pin {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# registers of the design and their clock domains, from the stitched chains
set chain_rows {}
set file [open $layout_dir/stitch_chains.tsv]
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

# the design's cells stay where global placement put them while the spares are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# cells of each cluster, laid out round its centre for the legalizer
set spares [dict create]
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
            stop_flow "$name exists in the design"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [micron [expr {$x + 6.0 * ($index % 4) - 9.0}]] [micron [expr {$y + 3.78 * ($index / 4) - 7.56}]]
        $inst setPlacementStatus PLACED
        dict set spares $name [list $cluster_name $kind $inst]
        incr index
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "spares placed: [dict size $spares]"

# Inputs are held low by the cluster's own ties, eight loads to a tie. Outputs stay open.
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

# Spare flip-flops: the clock net of the nearest ungated register of their domain where one lies
# within the cover radius, else of the nearest register; the reset of the nearest register of the
# domain with a live reset, in the lanes too; and the scan enable. The tree builder and the scan
# enable and repair steps that follow take them as any other register.
set flop_rows {}
set cover [micron $::env(SPARE_COVER_RADIUS)]
foreach cluster $spare_clusters {
    lassign $cluster cluster_name x y flop_domains
    set number 0
    foreach domain $flop_domains {
        incr number
        set name spare_${cluster_name}_flop_$number
        set inst [lindex [dict get $spares $name] 2]
        set center [inst_center $inst]

        set nearest_free NULL
        set nearest_any NULL
        set nearest_reset NULL
        foreach register [dict get $domain_registers $domain] {
            set gap [distance $center [inst_center $register]]
            set clock [[$register findITerm CLK] getNet]
            if {$nearest_any eq "NULL" || $gap < $any_gap} {
                set nearest_any $register
                set any_gap $gap
            }
            if {![clock_gated $clock] && ($nearest_free eq "NULL" || $gap < $free_gap)} {
                set nearest_free $register
                set free_gap $gap
            }
            if {[string match *.u_first [plain_name $register]] || [string match *.u_second [plain_name $register]]} {
                continue
            }
            if {[live_reset $register] && ($nearest_reset eq "NULL" || $gap < $reset_gap)} {
                set nearest_reset $register
                set reset_gap $gap
            }
        }
        if {$nearest_free ne "NULL" && $free_gap <= $cover} {
            set clock_register $nearest_free
            set clock_gap $free_gap
        } else {
            set clock_register $nearest_any
            set clock_gap $any_gap
        }
        if {$nearest_reset eq "NULL"} {
            stop_flow "no register of $domain has a live reset for $name"
        }
        set clock [[$clock_register findITerm CLK] getNet]
        connect_pin [$inst findITerm CLK] $clock
        set reset [[$nearest_reset findITerm RESET_B] getNet]
        connect_pin [$inst findITerm RESET_B] $reset
        set enable [[$nearest_any findITerm SCE] getNet]
        connect_pin [$inst findITerm SCE] $enable

        set clock_kind [expr {[clock_gated $clock] ? "gated" : "free"}]
        lappend flop_rows [list $name $domain $clock_kind [$clock getName] [dbu_to_micron $clock_gap] \
            [$reset getName] reset [$enable getName]]
        puts [format "%s: %s clock %s (%s, register %.0f um), reset %s (register %.0f um)" $name $domain \
            [$clock getName] $clock_kind [dbu_to_micron $clock_gap] [$reset getName] [dbu_to_micron $reset_gap]]
    }
}

# Scan: each spare flip-flop joins the link of its own domain nearest to it in a chain that is not
# yet full, and the second flip-flop of a cluster follows the first where both share a domain. A
# chain is full at its share of all flip-flops and latches, spares included, and two more.
set chain_lengths [dict create]
foreach row $chain_rows {
    dict incr chain_lengths [lindex $row 0]
}
set spare_flop_count 0
foreach cluster $spare_clusters {
    incr spare_flop_count [llength [lindex $cluster 3]]
}
set chain_full [expr {([llength $chain_rows] + $spare_flop_count + [dict size $chain_lengths] - 1)
    / [dict size $chain_lengths] + 2}]

proc nearest_link {domain center} {
    global chain_rows lockup_master chain_lengths chain_full
    set best -1
    set best_gap 0
    for {set index 0} {$index + 1 < [llength $chain_rows]} {incr index} {
        lassign [lindex $chain_rows $index] this_chain position before_name cell clock
        lassign [lindex $chain_rows [expr {$index + 1}]] next_chain next_position after_name next_cell next_clock
        if {[dict get $chain_lengths $this_chain] >= $chain_full} {
            continue
        }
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
        if {$previous ne "" && [lindex $previous 1] eq $domain
            && [dict get $chain_lengths [lindex $previous 2]] < $chain_full} {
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
        set chain_rows [linsert $chain_rows [expr {$best + 1}] [list $chain 0 $name [[$inst getMaster] getName] $domain]]
        dict incr chain_lengths $chain
        puts [format "scan: %s joins chain %s after %s, %.0f um longer" $name $chain [lindex $chain_rows $best 2] \
            [dbu_to_micron $best_gap]]
        set previous [list $name $domain $chain]
    }
}

set file [open $layout_dir/scan_chains.tsv w]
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

# The gates and ties are held against repair. The flip-flops stay free, because the scan enable
# tree and the tree builder stop at a held register, and repair may size them as any other.
dict for {name entry} $spares {
    if {[lindex $entry 1] ne "flop"} {
        [lindex $entry 2] setDoNotTouch 1
    }
}

# the spares as placed, for the records; the hand-off list is written from the final layout
set flop_table [dict create]
foreach row $flop_rows {
    dict set flop_table [lindex $row 0] [lrange $row 1 end]
}
set file [open $layout_dir/spares.tsv w]
puts $file "# spare cells before the clock tree; written by the spare cell stage"
puts $file [join {cluster instance cell domain x_um y_um clock_net clock_kind register_um reset reset_kind scan_enable} \t]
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
            lassign [dict get $flop_table $name] domain clock_kind clock_net gap reset reset_kind enable
            set leaf [list $clock_net $clock_kind [format %.1f $gap] $reset $reset_kind $enable]
        }
        puts $file [join [list $cluster_name $name [[$inst getMaster] getName] $domain \
            [format %.2f [dbu_to_micron $center_x]] [format %.2f [dbu_to_micron $center_y]] {*}$leaf] \t]
    }
}
close $file

global_connect
write_stage 7_spares
