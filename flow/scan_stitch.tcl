source flow/settings.tcl
source flow/common.tcl

read_stage [setting_from_env LAYOUT_STITCH_START 6_place]
read_libraries

set block [ord::get_db_block]
set core [$block getCoreArea]

proc pin_iterm {path} {
    set slash [string last / $path]
    set inst [[ord::get_db_block] findInst [string range $path 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        stop_flow "no instance for $path"
    }
    set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stop_flow "$path is on no net"
    }
    return $iterm
}

proc pin_net {path} {
    return [[pin_iterm $path] getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc master_matches {master patterns} {
    foreach {pattern pins} $patterns {
        if {[string match $pattern [$master getName]]} {
            return $pins
        }
    }
    return ""
}

# clock domains, traced back from each clock pin to a functional source; the test clock
# from ref_clk ends at its pad, which is no source
set source_of [dict create]
foreach {domain source} $clock_sources {
    dict set source_of $source $domain
}

proc net_domains {net} {
    global domain_of_net source_of clock_pass_pins
    set name [$net getName]
    if {[info exists domain_of_net($name)]} {
        return $domain_of_net($name)
    }
    set domain_of_net($name) {}
    set driver [net_driver $net]
    if {$driver eq ""} {
        if {[llength [$net getBTerms]] > 0} {
            return {}
        }
        stop_flow "clock net $name has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    foreach key [list [list [$inst getName] $pin] [list [$master getName] $pin]] {
        if {[dict exists $source_of $key]} {
            set domain_of_net($name) [list [dict get $source_of $key]]
            return $domain_of_net($name)
        }
    }
    if {[$master isPad] || [$master isBlock]} {
        return {}
    }
    set pass [master_matches $master $clock_pass_pins]
    if {$pass eq ""} {
        stop_flow "the clock on $name comes from [$inst getName] ([$master getName]), which the trace does not pass"
    }
    set domains {}
    foreach input $pass {
        set input_net [[$inst findITerm $input] getNet]
        if {$input_net ne "NULL"} {
            set domains [lsort -unique [concat $domains [net_domains $input_net]]]
        }
    }
    set domain_of_net($name) $domains
    return $domains
}

set scan_cells {}
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    set domains [net_domains [[$inst findITerm CLK] getNet]]
    if {[llength $domains] != 1} {
        stop_flow "[$inst getName] is clocked from [expr {[llength $domains] ? $domains : {no functional source}}]"
    }
    dict set domain_of $inst [lindex $domains 0]
    lappend scan_cells $inst
}

# first stages of synchronizers: by name, or by data from another domain, from a pad or the PLL, or from a tie cell
proc data_source {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return port
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[$master isPad] || [$master getName] eq $::pll_master} {
            return port
        }
        if {[string match sg13g2_tie* [$master getName]]} {
            return tie
        }
        return $inst
    }
}

set first_stages [dict create]
foreach inst $scan_cells {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        continue
    }
    set source [data_source $data]
    if {[string match $synchronizer_first_stage [string map {\\ {}} [$inst getName]]]
        || $source in {port tie}
        || ([dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst])} {
        dict set first_stages $inst 1
    }
}
puts "[llength $scan_cells] scan flops, [dict size $first_stages] first synchronizer stages"

# order within each domain: a serpentine over strips of the core
set strip [micron $scan_strip_height]
set domain_cells [dict create]
foreach {domain source} $clock_sources {
    set keyed {}
    foreach inst $scan_cells {
        if {[dict get $domain_of $inst] ne $domain} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {($y - [$core yMin]) / $strip}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    dict set domain_cells $domain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    puts "$domain: [llength $keyed] flops"
}

# every chain takes its share of each domain in the listed order, so that it starts in the domain of
# the scan inputs and ends in that of the scan outputs; the last domain evens out the lengths
set total [llength $scan_cells]
set domain_names [dict keys $domain_cells]
set chains [lrepeat $scan_chain_count {}]
set taken [dict create]
foreach domain $domain_names {
    set cells [dict get $domain_cells $domain]
    set count [llength $cells]
    set start 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        if {$domain eq [lindex $domain_names end]} {
            set target [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
            set length [expr {$target - [llength [lindex $chains $chain]]}]
        } else {
            set length [expr {$count / $scan_chain_count + ($chain < $count % $scan_chain_count ? 1 : 0)}]
        }
        if {$length < 1} {
            stop_flow "chain $chain gets no flop of $domain"
        }
        lset chains $chain [concat [lindex $chains $chain] [lrange $cells $start [expr {$start + $length - 1}]]]
        incr start $length
    }
    if {$start != $count} {
        stop_flow "$domain has $count flops, of which the chains took $start"
    }
}

# No first stage may end a chain or the run of its domain within one, where a lockup latch would
# follow it: such a stage swaps places with the nearest flop of its domain before it.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set cells [lindex $chains $chain]
    set last [expr {[llength $cells] - 1}]
    for {set end 0} {$end <= $last} {incr end} {
        set cell [lindex $cells $end]
        set domain [dict get $domain_of $cell]
        if {$end < $last && [dict get $domain_of [lindex $cells [expr {$end + 1}]]] eq $domain} {
            continue
        }
        if {![dict exists $first_stages $cell]} {
            continue
        }
        for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
            set candidate [lindex $cells $index]
            if {[dict get $domain_of $candidate] eq $domain && ![dict exists $first_stages $candidate]} {
                break
            }
        }
        if {$index < 0} {
            stop_flow "chain $chain can only end its $domain flops on a first synchronizer stage"
        }
        set cells [lreplace [lreplace $cells $index $index $cell] $end $end $candidate]
    }
    lset chains $chain $cells
}

# scan outputs: the test-mode mux before each output pad, on the input that test mode selects and
# that synthesis tied low; where synthesis folded that mux into other gates, a new one goes in
# front of the pad
set test_mode_net [pin_net $test_mode_pin]
proc through_buffers {net} {
    set inverted 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [list $net $inverted ""]
        }
        set master [[$driver getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* [$master getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            return [list $net $inverted $driver]
        }
    }
}

set mux_master [[ord::get_db] findMaster $scan_mux_master]
set scan_outputs {}
foreach pad_pin $scan_out_pads {
    set pad_net [pin_net $pad_pin]
    lassign [through_buffers $pad_net] net inverted driver
    set scan_output ""
    if {!$inverted && $driver ne "" && [string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
        set mux [$driver getInst]
        lassign [through_buffers [[$mux findITerm S] getNet]] select select_inverted
        set test_input [$mux findITerm [expr {$select_inverted ? "A0" : "A1"}]]
        lassign [through_buffers [$test_input getNet]] tied tied_inverted tie_driver
        if {$select eq $test_mode_net && $tie_driver ne ""
            && [string match sg13g2_tielo [[[$tie_driver getInst] getMaster] getName]] != $tied_inverted} {
            set scan_output $test_input
        }
    }
    if {$scan_output eq ""} {
        set pad_iterm [pin_iterm $pad_pin]
        set name "scan_out_mux_[llength $scan_outputs]"
        set mux [odb::dbInst_create $block $mux_master $name]
        lassign [[$pad_iterm getInst] getLocation] x y
        $mux setLocation [expr {max([$core xMin], min([$core xMax], $x))}] [expr {max([$core yMin], min([$core yMax], $y))}]
        $mux setPlacementStatus PLACED
        set functional [odb::dbNet_create $block "${name}_functional"]
        $pad_iterm disconnect
        [$mux findITerm X] connect $pad_net
        foreach iterm [$pad_net getITerms] {
            if {$iterm ne [$mux findITerm X]} {
                $iterm disconnect
                $iterm connect $functional
            }
        }
        $pad_iterm connect $pad_net
        [$mux findITerm A0] connect $functional
        [$mux findITerm S] connect $test_mode_net
        set scan_output [$mux findITerm A1]
        puts "$name in front of $pad_pin"
    }
    lappend scan_outputs $scan_output
}

set scan_inputs [lmap path $scan_in_pins {pin_net $path}]

# stitching, with a lockup latch where the domain changes
set lockup [[ord::get_db] findMaster $lockup_master]
set tie_high [[ord::get_db] findMaster $tie_high_master]
set chain_lines {}
if {[llength $scan_inputs] != $scan_chain_count || [llength $scan_outputs] != $scan_chain_count} {
    stop_flow "$scan_chain_count chains need as many scan inputs and outputs"
}
set chain 0
foreach cells $chains input $scan_inputs output $scan_outputs {
    set previous_net $input
    set previous ""
    set position 0
    set latches 0
    foreach inst $cells {
        set domain [dict get $domain_of $inst]
        if {$previous ne "" && [dict get $domain_of $previous] ne $domain} {
            set name "scan_lockup_${chain}_$latches"
            set latch [odb::dbInst_create $block $lockup $name]
            set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
            lassign [$previous getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $tie setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $latch setPlacementStatus PLACED
            $tie setPlacementStatus PLACED
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set tie_net [odb::dbNet_create $block "${name}_reset"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            set previous_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $previous_net
            lappend chain_lines [join [list $chain $position $name $lockup_master [dict get $domain_of $previous]] \t]
            incr position
            incr latches
        }
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous_net
        lappend chain_lines [join [list $chain $position [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $domain] \t]
        incr position
        set previous $inst
        set previous_net [[$inst findITerm Q] getNet]
    }
    $output disconnect
    $output connect $previous_net
    puts [format "chain %d: %s to %s, %d flops, %d lockup latches" $chain [$input getName] \
        [[$output getInst] getName]/[[$output getMTerm] getName] [llength $cells] $latches]
    incr chain
}
global_connect

# tie cells that now drive nothing
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        puts "removing [$inst getName], which drives nothing now"
        odb::dbInst_destroy $inst
    }
}

set chain_file [open $layout_dir/$chain_file w]
puts $chain_file "# scan chains in shift order from the scan input; written by the layout flow"
puts $chain_file [join {chain position instance cell clock} \t]
puts $chain_file [join $chain_lines \n]
close $chain_file

write_stage 7_scan_stitch
