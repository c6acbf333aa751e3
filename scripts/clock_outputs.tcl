source flow/settings.tcl

# The core clock's insertion delay and skew, and the flow outputs' slack against flow_clk, on the
# routed netlist with a sign-off run's parasitics and constraints, at one corner
set corner [setting_from_env CLOCKS_CORNER slow]
set netlist [setting_from_env CLOCKS_NETLIST $layout_dir/final.v]
set spef [setting_from_env CLOCKS_SPEF ""]
set sdc [setting_from_env CLOCKS_SDC ""]

proc give_up {message} {
    puts "CLOCKS-ERROR: $message"
    exit 2
}

proc run_checked {what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} {
        give_up "$what: $message"
    }
    set faults [regexp -all -line -inline {^.*(?:not found|black box|Error).*$} $output]
    if {[llength $faults] > 0} {
        give_up "$what:\n[join $faults \n]"
    }
}

proc timing_view {lib} {
    set platform_lib $::platform_dir/lib/[file tail $lib]
    if {[regexp {^(sg13g2_stdcell|RM_)} [file tail $lib]] && [file exists $platform_lib]} {
        return $platform_lib
    }
    return $lib
}

if {$spef eq "" || $sdc eq ""} {
    give_up "CLOCKS_SPEF and CLOCKS_SDC name a sign-off run's parasitics and constraints"
}
switch $corner {
    slow { set libs [concat [lmap lib $slow_libs {timing_view $lib}] [list $pll_lib]] }
    fast { set libs [concat [lmap lib $fast_libs {timing_view $lib}] [list $pll_lib_fast]] }
    default { give_up "corner $corner is slow or fast" }
}
foreach lib $libs {
    run_checked "reading $lib" [list read_liberty $lib]
}
run_checked "reading $netlist" [list read_verilog $netlist]
run_checked "linking $design" [list link_design $design]
set ::clock_tree_built 1
run_checked "reading $sdc" [list read_sdc $sdc]
set_operating_conditions -analysis_type on_chip_variation
if {[catch {read_spef $spef} message]} {
    give_up "reading $spef: $message"
}

# clk_core at every register and macro clock pin that it reaches
set latest ""
set earliest ""
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "is_clock"] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || $late eq "INF" || $early eq "-INF"} {
        continue
    }
    incr count
    if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin]]
    }
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
        set earliest [list $early [get_full_name $pin]]
    }
}
if {$count == 0} {
    give_up "no clk_core clock pin has an arrival"
}
puts [format "clk_core %s: %d clock pins, insertion %.3f to %.3f ns, skew %.0f ps (earliest %s, latest %s)" \
    $corner $count [lindex $earliest 0] [lindex $latest 0] [expr {1000 * ([lindex $latest 0] - [lindex $earliest 0])}] \
    [lindex $earliest 1] [lindex $latest 1]]

# each flow output against flow_clk
set outputs {}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend outputs "flow_data\[$bit\]"
}
lappend outputs flow_valid flow_sof
foreach port $outputs {
    set row {}
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -to [get_ports $port] -group_path_count 1]
        if {[llength $paths] == 0} {
            give_up "no $delay path to $port"
        }
        lappend row [get_property [lindex $paths 0] slack]
    }
    puts [format "output %s %-13s setup %+8.3f ns  hold %+8.3f ns" $corner $port {*}$row]
}
