set_thread_count $thread_count

set stage_start [clock milliseconds]

# steps that the router brings beyond OpenROAD's commands
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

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
proc read_constraints {sdc {mode ""}} {
    utl::redirectStringBegin
    if {$mode eq ""} {
        set failed [catch {read_sdc $sdc} message]
    } else {
        set failed [catch {read_sdc -mode $mode $sdc} message]
    }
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
        } elseif {$group ne "" && [lindex [split [string trim $line]] 0] in $::timing_marker_ports} {
            continue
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

# both modes at the slow and fast corners, a scene each; the SRAMs' fast view is at -55 C
proc read_scenes {} {
    set slow $::slow_libs
    set fast $::fast_libs
    if {$::pll_lib ne "none"} {
        lappend slow $::pll_lib
        lappend fast $::pll_lib_fast
    }
    foreach lib [concat $slow $fast] {
        read_liberty $lib
    }
    read_mode_constraints
    foreach scene $::scenes {
        lassign [split $scene _] mode corner
        define_scene $scene -mode $mode -liberty [set $corner]
    }
    set_mode func
}

proc read_mode_constraints {} {
    read_constraints $::sdc_func func
    read_constraints $::sdc_shift shift
}

# worst and total negative slack of each path group in one scene, with the count of endpoints
proc scene_slacks {scene delay} {
    utl::redirectStringBegin
    report_checks -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -format end
    set report [utl::redirectStringEnd]
    set group ""
    set slacks [dict create]
    foreach line [split $report \n] {
        if {[regexp {group (\S+)} $line -> group]} {
            dict set slacks $group {}
        } elseif {$group ne "" && [lindex [split [string trim $line]] 0] in $::timing_marker_ports} {
            continue
        } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            dict lappend slacks $group $slack
        }
    }
    if {[dict size $slacks] == 0} {
        stop_flow "no $delay paths reported in scene $scene"
    }
    set result [dict create]
    dict for {group values} $slacks {
        set total 0.0
        foreach value $values {
            set total [expr {$total + min($value, 0.0)}]
        }
        dict set result $group [list [tcl::mathfunc::min {*}$values] $total [llength $values]]
    }
    return $result
}

# standard cells and macros over the core, fillers left out
proc design_utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isPad] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
            continue
        }
        set box [$inst getBBox]
        if {[$master isBlock] || [$master isCore]} {
            set area [expr {$area + double([$box dx]) * [$box dy]}]
        }
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}

# a stage's timing in every scene and its other figures, kept beside its database; the table of
# all stages run so far is written anew each time
proc record_stage {stage {figures {}}} {
    set lines {}
    foreach scene $::scenes {
        foreach {check delay} {setup max hold min} {
            dict for {group values} [scene_slacks $scene $delay] {
                lappend lines [list timing $stage $scene $check $group {*}$values]
                puts [format "%-6s %-11s %-13s wns %9.3f ns  tns %11.3f ns  endpoints %d" $check $scene $group {*}$values]
            }
        }
    }
    dict set figures utilization [format %.1f [design_utilization]]
    if {![dict exists $figures seconds]} {
        dict set figures seconds [expr {([clock milliseconds] - $::stage_start) / 1000}]
    }
    lappend lines [list stage $stage {*}$figures]
    set file [open $::layout_dir/$stage.metrics w]
    puts $file [join $lines \n]
    close $file
    write_stage_table
}

proc write_stage_table {} {
    set stage_rows {}
    set timing [dict create]
    set groups {}
    set paths [glob -nocomplain $::layout_dir/*.metrics]
    foreach path [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $paths] {
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {[lindex $line 0] eq "stage"} {
                lappend stage_rows [lrange $line 1 end]
            } elseif {[lindex $line 0] eq "timing"} {
                lassign $line - stage scene check group wns tns
                dict set timing [list $stage $scene $check] $group [format "%.3f/%.2f" $wns $tns]
                if {$group ni $groups} {
                    lappend groups $group
                }
            }
        }
        close $file
    }
    set columns {seconds utilization overflow drc antennas}
    set table [open $::layout_dir/stages.txt w]
    puts $table "# written by the layout flow from its stages' .metrics files"
    puts $table [format "%-30s %8s %12s %9s %7s %9s" stage {*}$columns]
    foreach row $stage_rows {
        set values [lmap column $columns {expr {[dict exists [lrange $row 1 end] $column] ? [dict get [lrange $row 1 end] $column] : "-"}}]
        puts $table [format "%-30s %8s %12s %9s %7s %9s" [lindex $row 0] {*}$values]
    }
    puts $table ""
    puts $table "worst/total negative slack in ns"
    set header [format "%-30s %-11s %-6s" stage scene check]
    foreach group $groups {
        append header [format " %16s" $group]
    }
    puts $table $header
    dict for {key values} $timing {
        set line [format "%-30s %-11s %-6s" {*}$key]
        foreach group $groups {
            append line [format " %16s" [expr {[dict exists $values $group] ? [dict get $values $group] : "-"}]]
        }
        puts $table $line
    }
    close $table
}

# global route, printed as usual, with the total overflow of the final congestion report returned
proc global_route_overflow {args} {
    utl::redirectStringBegin
    set failed [catch {global_route -verbose {*}$args} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {$failed} {
        stop_flow "global_route: $message"
    }
    set overflow ""
    foreach line [split $output \n] {
        if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
            set overflow $total
        }
    }
    if {$overflow eq ""} {
        stop_flow "global_route printed no congestion report"
    }
    return $overflow
}

proc set_layer_adjustments {} {
    foreach {layer adjustment} $::route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# markers in a report of the router's checker
proc count_markers {report} {
    if {![file exists $report]} {
        stop_flow "no report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# figures of a stage recorded earlier, as a dict, and its timing as a list of {check scene group wns tns}
proc read_stage_metrics {stage} {
    set path $::layout_dir/$stage.metrics
    if {![file exists $path]} {
        stop_flow "no figures of stage $stage"
    }
    set figures {}
    set timing {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        switch -- [lindex $line 0] {
            stage {
                set figures [lrange $line 2 end]
            }
            timing {
                lassign $line - - scene check group wns tns
                lappend timing [list $check $scene $group $wns $tns]
            }
        }
    }
    close $file
    return [list $figures $timing]
}

# nets of the scan enable's buffer tree, from its pad through the buffers that the detailed placement put in
proc scan_enable_nets {} {
    set block [ord::get_db_block]
    lassign [split $::scan_enable_pin /] inst_name pin_name
    set nets [list [[[$block findInst $inst_name] findITerm $pin_name] getNet]]
    set found {}
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            lappend found $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

# parasitics of the routed wires for the timer, by way of a SPEF file
proc read_extracted_parasitics {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules {*}$::extraction_options
    write_spef $spef
    read_spef $spef
}
