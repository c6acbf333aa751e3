set_thread_count $thread_count

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    if {$::pll_lib ne "none"} {
        read_liberty $::pll_lib
    }
}

proc read_stage {name} {
    read_db $::layout_dir/$name.odb
}

proc write_stage {name} {
    write_db $::layout_dir/$name.odb
    write_def $::layout_dir/$name.def
}

proc micron {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_micron {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc stop_flow {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

proc exact_pattern {name} {
    return "^[regsub -all {[\[\]\\.*+?^$(){}|]} $name {\\\0}]\$"
}

# read the constraints, and stop on any that matches nothing
proc read_constraints {sdc} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {$failed} {
        stop_flow "$sdc: $message"
    }
    set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing|no path can).*$} $output]
    if {[llength $unmatched] > 0} {
        stop_flow "$sdc names what the design lacks:\n[join $unmatched \n]"
    }
}

proc check_constraints {} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {[string trim $output] ne ""} {
        stop_flow "check_setup found gaps in the constraints"
    }
}

# worst and total negative setup slack of each path group, which is a clock but for the asynchronous checks
proc report_clock_slacks {} {
    utl::redirectStringBegin
    report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end
    set report [utl::redirectStringEnd]
    set group ""
    set slacks [dict create]
    foreach line [split $report \n] {
        if {[regexp {group (\S+)} $line -> group]} {
            dict set slacks $group {}
        } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            dict lappend slacks $group $slack
        }
    }
    dict for {group values} $slacks {
        if {[llength $values] == 0} {
            continue
        }
        set total 0.0
        foreach value $values {
            set total [expr {$total + min($value, 0.0)}]
        }
        puts [format "setup %-14s wns %9.3f ns  tns %11.3f ns  endpoints %d" \
            $group [tcl::mathfunc::min {*}$values] $total [llength $values]]
    }
}
