source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_stage spares_patch
read_scenes
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_thread_count $route_thread_count
set drc_report $layout_dir/12_eco_drc.rpt
set block [ord::get_db_block]

# the release's cells stay locked from the patch stage, so repair moves none of them
set places [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        dict set places [$inst getName] [$inst getLocation]
    }
}

set patched [dict create]
foreach inst [$block getInsts] {
    dict set patched [$inst getName] 1
}

# spares, and the ties that hold their inputs, stay as the spare stage left them
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend spares $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_* [$net getName]]} {
                $net setDoNotTouch 1
            }
        }
    }
}
if {[llength $spares] == 0} {
    stop_flow "no spare cells"
}

# The ties keep their loads: repair would split the ties of the SRAMs' unused pins, which the
# patch does not touch, once their routed wires count.
set ties {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend ties $inst
    }
}

# slew, load and fanout on extracted wires, then the changed nets routed
read_extracted_parasitics $layout_dir/spares_repair.spef
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1

# setup and hold on extracted wires, with each round routed again
if {[llength [info commands eco_routed_repair]] > 0} {
    set markers [eco_routed_repair $eco_rounds $hold_margin $drc_report]
} else {
    read_extracted_parasitics $layout_dir/spares_repair.spef
    global_route -start_incremental
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    set markers [count_markers $drc_report]
}

# antennas that rerouted nets brought back
set antennas [check_antennas]
for {set round 0} {$antennas > 0 && $round < $antenna_rounds} {incr round} {
    repair_antennas $diode_master -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $drc_report -verbose 1
    set markers [count_markers $drc_report]
    set antennas [check_antennas]
}
set antennas [check_antennas -report_file $layout_dir/12_eco_antennas.rpt]

foreach inst $ties {
    $inst setDoNotTouch 0
}

# every locked cell where it was, then placed again as the release had it
set moved {}
dict for {name location} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend moved "$name removed"
    } elseif {[$inst getLocation] ne $location} {
        lappend moved "$name moved"
    }
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst $spares {
    if {[$inst getPlacementStatus] ne "PLACED" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend moved "[$inst getName] unplaced"
    }
}
if {[llength $moved] > 0} {
    stop_flow "repair changed cells of the release:\n[join [lrange $moved 0 19] \n]"
}
check_placement -verbose
global_connect

# the cells that repair added, for the records
set file [open $layout_dir/spares_repair_changes.tsv w]
puts $file [join {change instance cell} \t]
foreach inst [$block getInsts] {
    if {![dict exists $patched [$inst getName]]} {
        puts $file [join [list added [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]] \t]
    }
}
close $file

write_stage 12_eco
set seconds [expr {([clock milliseconds] - $::stage_start) / 1000}]
read_extracted_parasitics $layout_dir/12_eco.spef
record_stage 12_eco [list drc $markers antennas $antennas seconds $seconds]
