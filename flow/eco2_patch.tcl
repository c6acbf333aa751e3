source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_db $::env(ECO_START_DB)
read_scenes
source $rc_script
set block [ord::get_db_block]

# eco_instances, eco_connections, eco_rewired and eco_clocks, from the resynthesized netlist
source $::env(ECO_PATCH_DATA)

proc odb_name {name} {
    return [string map [list \[ \\\[ \] \\\]] $name]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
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

proc live_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr count
        }
    }
    return $count
}

# a clock net is gated if a clock gate lies between it and its source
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

# spares by kind, with the clock domain of each spare flip-flop from the chain list
set domains [dict create]
set file [open $::env(ECO_START_CHAINS)]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] == 5 && [string is integer -strict [lindex $fields 0]]} {
        dict set domains [lindex $fields 2] [lindex $fields 4]
    }
}
close $file

set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}
if {[dict size $spares] == 0} {
    stop_flow "no spare cells"
}

# The new register goes on a spare flip-flop of its clock domain that runs on a free leaf and whose
# reset is one of the copies that the new netlist's reset matches. Its place sets the aim of the gates.
set rewired_center [list 0 0]
foreach entry $eco_rewired {
    set center [inst_center [find_inst [lindex $entry 0]]]
    set rewired_center [list [expr {[lindex $rewired_center 0] + [lindex $center 0] / [llength $eco_rewired]}] \
                             [expr {[lindex $rewired_center 1] + [lindex $center 1] / [llength $eco_rewired]}]]
}

set used [dict create]
set mapped [dict create]
set aim $rewired_center
foreach entry $eco_clocks {
    lassign $entry name domain
    set resets {}
    foreach connection $eco_connections {
        lassign $connection inst pin kind target
        if {$inst eq $name && $pin eq "RESET_B" && $kind eq "old"} {
            set resets $target
        }
    }
    set best NULL
    foreach spare [concat {*}[dict values $spares]] {
        if {![[$spare getMaster] isSequential] || [dict exists $used [$spare getName]]} {
            continue
        }
        if {![dict exists $domains [$spare getName]] || [dict get $domains [$spare getName]] ne $domain} {
            continue
        }
        if {[clock_gated [[$spare findITerm CLK] getNet]]} {
            continue
        }
        if {[lsearch -exact $resets [plain_name [[$spare findITerm RESET_B] getNet]]] < 0} {
            continue
        }
        set gap [distance $aim [inst_center $spare]]
        if {$best eq "NULL" || $gap < $best_gap} {
            set best $spare
            set best_gap $gap
        }
    }
    if {$best eq "NULL"} {
        stop_flow "no spare flip-flop of $domain on a free leaf with the reset of $name"
    }
    dict set used [$best getName] 1
    dict set mapped $name $best
    set aim [inst_center $best]
    puts [format "%s on %s, %.0f um from the changed registers" $name [$best getName] [dbu_to_micron $best_gap]]
}

# each gate on a spare of the same cell, the nearest to the new register that is left
foreach entry $eco_instances {
    lassign $entry name master_name
    if {[dict exists $mapped $name]} {
        continue
    }
    if {![dict exists $spares $master_name]} {
        stop_flow "no spare $master_name for $name"
    }
    set best NULL
    foreach spare [dict get $spares $master_name] {
        if {[dict exists $used [$spare getName]]} {
            continue
        }
        set gap [distance $aim [inst_center $spare]]
        if {$best eq "NULL" || $gap < $best_gap} {
            set best $spare
            set best_gap $gap
        }
    }
    if {$best eq "NULL"} {
        stop_flow "every spare $master_name is used"
    }
    dict set used [$best getName] 1
    dict set mapped $name $best
    puts [format "%s (%s) on %s, %.0f um from the new register" $name $master_name [$best getName] \
        [dbu_to_micron $best_gap]]
}

# the spares that the patch uses, and the spares' nets, are opened for the edit
dict for {name spare} $mapped {
    $spare setDoNotTouch 0
}
set held_nets {}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held_nets $net
    }
}

set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# The used spares leave their ties. A spare flip-flop keeps its clock, reset, scan enable and scan
# links, and its output net, which carries the scan chain, also carries the new register.
set new_nets [dict create]
dict for {name spare} $mapped {
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[[$spare getMaster] isSequential] && $pin ne "D"} {
            continue
        }
        touch $net
        $iterm disconnect
    }
    if {[[$spare getMaster] isSequential]} {
        foreach connection $eco_connections {
            lassign $connection inst pin kind target
            if {$inst eq $name && $pin eq "Q"} {
                dict set new_nets $target [[$spare findITerm Q] getNet]
            }
        }
    }
}

proc patch_net {name} {
    global new_nets block
    if {![dict exists $new_nets $name]} {
        set net_name eco2_[string map {\[ _ \] _ . _ $ _} [string trim $name _]]
        if {[$block findNet $net_name] ne "NULL"} {
            stop_flow "net $net_name exists"
        }
        dict set new_nets $name [odb::dbNet_create $block $net_name]
    }
    return [dict get $new_nets $name]
}

# The changed registers take their new data. The nets that the gates of their old data read are
# offered first to the patch.
set old_nets {}
set freed {}
foreach entry $eco_rewired {
    lassign $entry register pin kind target
    set iterm [[find_inst $register] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    touch $old
    set net [expr {$kind eq "new" ? [patch_net $target] : [find_net [lindex $target 0]]}]
    $iterm connect $net
    touch $net
    lappend old_nets $old
    set driver [driver_of $old]
    if {$driver ne "NULL" && [live_loads $old] == 0} {
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend freed [$input getNet]
            }
        }
    }
}

# new connections; a net of the release is, of the copies that match it, one that a dead gate
# read, or else the nearest below the fanout limit
proc nearest_copy {names inst} {
    global freed
    foreach name $names {
        set net [find_net $name]
        if {[lsearch -exact $freed $net] >= 0 && [live_loads $net] < $::cts_cluster_size} {
            return $net
        }
    }
    set center [inst_center $inst]
    set best NULL
    foreach name $names {
        set net [find_net $name]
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
    if {$best eq "NULL"} {
        stop_flow "no copy of [lindex $names 0] has room for [$inst getName]"
    }
    return $best
}

foreach connection $eco_connections {
    lassign $connection name pin kind target
    set spare [dict get $mapped $name]
    set iterm [$spare findITerm $pin]
    if {[[$spare getMaster] isSequential] && $pin ni {D Q}} {
        # clock, reset and scan pins stay as the spare stage made them; the reset was matched above
        continue
    }
    if {[$iterm getNet] ne "NULL"} {
        if {[$iterm getNet] ne [patch_net $target]} {
            stop_flow "[$spare getName]/$pin is on [[$iterm getNet] getName], not on the patch's $target"
        }
        continue
    }
    set net [expr {$kind eq "new" ? [patch_net $target] : [nearest_copy $target $spare]}]
    $iterm connect $net
    touch $net
}

# Gates left without a load keep their places and their output nets. Each has its inputs moved to
# a tie, and so on back through its inputs.
set dead {}
set pending $old_nets
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[live_loads $net] > 0} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
        continue
    }
    set gate [$driver getInst]
    lappend dead $gate
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input [$iterm getNet]
            $iterm disconnect
            touch $input
            lappend pending $input
        }
    }
}

# inputs of dead gates to the nearest spare tie with room
set ties {}
foreach net [$block getNets] {
    if {[regexp {^spare_c[0-9]+_tie_[0-9]+_lo$} [$net getName]]} {
        lappend ties $net
    }
}
foreach gate $dead {
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] ne "NULL"} {
            continue
        }
        set center [inst_center $gate]
        set best NULL
        foreach tie $ties {
            if {[live_loads $tie] >= $::cts_cluster_size} {
                continue
            }
            set gap [distance $center [inst_center [[driver_of $tie] getInst]]]
            if {$best eq "NULL" || $gap < $best_gap} {
                set best $tie
                set best_gap $gap
            }
        }
        if {$best eq "NULL"} {
            stop_flow "no spare tie has room for [plain_name $gate]"
        }
        $iterm connect $best
        touch $best
    }
    puts [format "%s (%s) has no load left and stays in place, its inputs tied" [plain_name $gate] \
        [[$gate getMaster] getName]]
}

# every spare that the patch leaves unused keeps its ties
dict for {master_name insts} $spares {
    foreach spare $insts {
        if {[dict exists $used [$spare getName]]} {
            continue
        }
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
                stop_flow "[$spare getName]/[[$iterm getMTerm] getName] lost its tie"
            }
        }
    }
}

# No input of a used spare may be left on a tie, or on a net whose driver the patch left without
# a load and tied: a net that a dead gate drove carries a constant.
set dead_outputs {}
foreach gate $dead {
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend dead_outputs [$iterm getNet]
        }
    }
}
dict for {name spare} $mapped {
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        if {[regexp {^spare_c[0-9]+_tie_[0-9]+_lo$} [$net getName]] || [lsearch -exact $dead_outputs $net] >= 0} {
            stop_flow "[$spare getName]/[[$iterm getMTerm] getName] is left on the constant net [$net getName]"
        }
    }
}

foreach net $held_nets {
    $net setDoNotTouch 1
}

# The changed nets lose their wires, to be routed again with every other wire held.
set file [open $layout_dir/eco2_nets.txt w]
puts $file "# nets that the ECO routes; written by the ECO's patch stage"
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $file $name
}
close $file
puts "nets to route: [dict size $touched]"

# the spares used and the gates left, for the records
set file [open $layout_dir/eco2_changes.tsv w]
puts $file [join {change instance cell for} \t]
dict for {name spare} $mapped {
    puts $file [join [list used [$spare getName] [[$spare getMaster] getName] $name] \t]
}
foreach gate $dead {
    puts $file [join [list unloaded [plain_name $gate] [[$gate getMaster] getName] -] \t]
}
close $file

write_def $layout_dir/eco2_patch.def
write_verilog -remove_cells [list $corner_master $bond_pad_master {*}$pad_fillers {*}$filler_masters] $layout_dir/eco2_patch.v
