source flow/settings.tcl

set netlist [setting_from_env CAPTURE_NETLIST $layout_dir/final.v]
set spef [setting_from_env CAPTURE_SPEF $layout_dir/final.spef]
set sdc_capture [setting_from_env CAPTURE_SDC constraints/wewak_capture.sdc]
set work_dir [setting_from_env CAPTURE_WORK build/checks/capture_timing]
set corners {slow fast}

# test clock mux of each functional domain
set domain_muxes {
    pix u_core.u_clock_reset.u_pix_mux.u_cell
    ring u_core.u_clock_reset.u_ring_mux.u_cell
    core u_core.u_clock_reset.u_core_mux.u_cell
}

proc give_up {message} {
    puts "CAPTURE-ERROR: $message"
    exit 2
}

# run a command, and fail on any warning of a name that matched nothing or a cell that is missing
proc run_checked {what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} {
        give_up "$what: $message"
    }
    set faults [regexp -all -line -inline {^.*(?:not found|black box|does nothing|no path can|Error).*$} $output]
    if {[llength $faults] > 0} {
        give_up "$what:\n[join $faults \n]"
    }
}

# one corner in a session of its own
proc time_corner {corner} {
    global slow_libs fast_libs pll_lib pll_lib_fast design netlist spef sdc_capture domain_muxes

    switch -- $corner {
        slow {set libs [concat $slow_libs [list $pll_lib]]}
        fast {set libs [concat $fast_libs [list $pll_lib_fast]]}
        default {give_up "no corner $corner"}
    }
    foreach lib $libs {
        run_checked "reading $lib" [list read_liberty $lib]
    }
    run_checked "reading $netlist" [list read_verilog $netlist]
    run_checked "linking $design" [list link_design $design]

    # The flow extracts a single RC corner, at the nominal rules, so both library corners read the same
    # file. The bond pads are not in the netlist, and their nets in it only warn, and the board side
    # of an input pad may have no parasitics.
    if {[catch {read_spef $spef} message]} {
        give_up "reading $spef: $message"
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set floating 0
    set missing {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        if {[get_ports -quiet $name] ne ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            lappend missing $name
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            incr floating
        } else {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        give_up "[llength $missing] driven nets have no parasitics, such as [lindex $missing 0]"
    }
    puts "parasitics: $floating unannotated drivers, none of which drives a load"

    set ::clock_tree_built 1
    run_checked "reading $sdc_capture" [list read_sdc $sdc_capture]
    sta::redirect_string_begin
    check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
    set gaps [sta::redirect_string_end]
    if {[string trim $gaps] ne ""} {
        give_up "the constraints leave gaps:\n$gaps"
    }

    set domains [trace_domains]

    set result [dict create corner $corner]
    dict set result all setup [lindex [worst_path max {}] 0]
    dict set result all hold [lindex [worst_path min {}] 0]
    foreach {domain mux} $domain_muxes {
        if {[worst_path min [list -to [dict get $domains $domain]]] eq ""} {
            give_up "no path of the $domain domain is timed"
        }
    }

    foreach {launch -} $domain_muxes {
        foreach {capture -} $domain_muxes {
            if {$launch eq $capture} {
                continue
            }
            set filter [list -from [dict get $domains $launch] -to [dict get $domains $capture]]
            set pair $launch>$capture
            dict set result pairs $pair setup [lindex [worst_path max $filter] 0]
            lassign [worst_path min $filter] hold start end
            dict set result pairs $pair hold $hold
            dict set result pairs $pair path "$start to $end"
            set ends [find_timing_paths -path_delay min {*}$filter -group_path_count 1000000 -endpoint_path_count 1]
            dict set result pairs $pair endpoints [llength $ends]
            set launches 0
            foreach end $ends {
                set starts [get_fanin -to [get_property $end endpoint] -flat -startpoints_only -trace_arcs timing]
                foreach start $starts {
                    set name [get_full_name [get_cells -of_objects $start]]
                    if {[dict exists $::domain_of $name] && [dict get $::domain_of $name] eq $launch} {
                        incr launches
                    }
                }
            }
            dict set result pairs $pair launches $launches
            puts "$corner $pair: [llength $ends] capture pins, $launches launch-capture pin pairs"
            if {[llength $ends] > 0} {
                report_checks -path_delay min {*}$filter -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
                report_checks -path_delay max {*}$filter -group_path_count 1 -endpoint_path_count 1 -digits 3
            }
        }
    }
    return $result
}

# slack, start and end of the worst path that the filter selects, or nothing where it selects none
proc worst_path {delay filter} {
    set worst {}
    foreach end [find_timing_paths -path_delay $delay {*}$filter -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

# Each register, latch, clock gate and SRAM takes the domain of the test clock mux that its clock
# pin traces back to. The trace runs forward from each mux output through the pins that
# flow/settings.tcl lists as passing a clock.
proc trace_domains {} {
    global domain_muxes clock_pass_pins
    set ::domain_of [dict create]
    set domains [dict create]
    foreach {domain mux} $domain_muxes {
        set cell [get_cells -quiet $mux]
        if {$cell eq ""} {
            give_up "no test clock mux $mux"
        }
        set nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        set seen [dict create]
        set members {}
        while {[llength $nets] > 0} {
            set next {}
            foreach net $nets {
                foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set inst [get_cells -of_objects $pin]
                    set name [get_full_name $inst]
                    if {[dict exists $seen $name]} {
                        continue
                    }
                    dict set seen $name 1
                    set master [get_property $inst ref_name]
                    set pass 0
                    foreach {pattern pins} $clock_pass_pins {
                        if {[string match $pattern $master]} {
                            set pass [expr {[get_property $pin lib_pin_name] in $pins}]
                            break
                        }
                    }
                    if {$pass} {
                        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                            set output_net [get_nets -quiet -of_objects $output]
                            if {$output_net ni {"" NULL}} {
                                lappend next $output_net
                            }
                        }
                    }
                    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                        || [string match sg13g2_dlygate4sd* $master]} {
                        continue
                    }
                    if {[dict exists $::domain_of $name] && [dict get $::domain_of $name] ne $domain} {
                        give_up "$name is clocked from both the [dict get $::domain_of $name] and the $domain mux"
                    }
                    dict set ::domain_of $name $domain
                    lappend members $inst
                }
            }
            set nets $next
        }
        if {[llength $members] == 0} {
            give_up "the $domain test clock mux clocks nothing"
        }
        puts "$domain: [llength $members] clocked cells"
        dict set domains $domain $members
    }
    # the PLL's reference comes from ref_clk ahead of the muxes
    foreach register [all_registers -cells] {
        if {[get_property $register ref_name] ne $::pll_master && ![dict exists $::domain_of [get_full_name $register]]} {
            give_up "[get_full_name $register] traces to no test clock mux"
        }
    }
    return $domains
}

proc format_slack {value} {
    if {$value eq ""} {
        return -
    }
    return [format %.3f $value]
}

# corner session: write the figures for the session that started it
if {[info exists ::env(CAPTURE_CORNER)]} {
    if {[catch {time_corner $::env(CAPTURE_CORNER)} result]} {
        give_up $result
    }
    set file [open $::env(CAPTURE_RESULT) w]
    puts $file $result
    close $file
    exit 0
}

# both corners, each in a session of its own
file mkdir $work_dir
set results {}
set runs {}
set broken 0
foreach corner $corners {
    set log $work_dir/$corner.log
    set result_file $work_dir/$corner.result
    file delete -force $result_file
    set ::env(CAPTURE_CORNER) $corner
    set ::env(CAPTURE_RESULT) $result_file
    set start [clock milliseconds]
    set failed [catch {
        exec [info nameofexecutable] -no_init -no_splash -threads $thread_count -exit [info script] > $log 2>@1
    } message]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    unset ::env(CAPTURE_CORNER)
    if {$failed || ![file exists $result_file]} {
        puts "CAPTURE-ERROR: the $corner corner did not finish, see $log"
        if {[catch {exec grep -h CAPTURE-ERROR -A5 $log} lines] == 0} {
            puts $lines
        }
        incr broken
        continue
    }
    set file [open $result_file]
    lappend results [read $file]
    close $file
    lappend runs $corner $seconds
}

if {[llength $results] > 0} {
    puts ""
    puts [format "%-6s %-12s %12s %12s %10s %10s" corner paths "setup (ns)" "hold (ns)" "end pins" pairs]
}
set negative 0
foreach result $results {
    set corner [dict get $result corner]
    set all_setup [dict get $result all setup]
    set all_hold [dict get $result all hold]
    puts [format "%-6s %-12s %12s %12s %10s %10s" $corner all [format_slack $all_setup] [format_slack $all_hold] - -]
    set cross_setup ""
    set cross_hold ""
    set cross_ends 0
    set cross_launches 0
    dict for {pair figures} [dict get $result pairs] {
        dict with figures {
            puts [format "%-6s %-12s %12s %12s %10d %10d" $corner $pair [format_slack $setup] [format_slack $hold] $endpoints $launches]
            if {$setup ne "" && ($cross_setup eq "" || $setup < $cross_setup)} {
                set cross_setup $setup
            }
            if {$hold ne "" && ($cross_hold eq "" || $hold < $cross_hold)} {
                set cross_hold $hold
            }
            incr cross_ends $endpoints
            incr cross_launches $launches
        }
    }
    puts [format "%-6s %-12s %12s %12s %10d %10d" $corner cross-domain [format_slack $cross_setup] [format_slack $cross_hold] $cross_ends $cross_launches]
    foreach value [list $all_setup $all_hold $cross_setup $cross_hold] {
        if {$value ne "" && $value < 0} {
            incr negative
        }
    }
    dict for {pair figures} [dict get $result pairs] {
        if {[dict get $figures hold] ne "" && [dict get $figures hold] < 0} {
            lappend failures [format "%-6s %-12s %s" $corner $pair [dict get $figures path]]
        }
    }
}
if {[info exists failures]} {
    puts ""
    puts "worst hold path of each failing crossing:"
    puts [join $failures \n]
}
dict for {corner seconds} $runs {
    puts [format "%s corner: %.0f s" $corner $seconds]
}

if {$broken > 0} {
    exit 2
}
if {$negative > 0} {
    puts "capture timing: FAIL, negative slack in capture mode"
    exit 1
}
puts "capture timing: PASS"
exit 0
