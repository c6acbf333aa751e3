source flow/settings.tcl

set step $::env(CHECK_STEP)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set sdc $::env(CHECK_SDC)

proc give_up {message} {
    puts "CHECK-ERROR: $message"
    exit 2
}

# a command whose warnings of names that match nothing, or of missing cells, stop the check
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

# libraries of the corner, with the hand-off copy of the PLL's view
set kit_libs [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $kit_libs $corner] cell_lib pad_lib sram_corner
set libs [list $kit_dir/sg13g2_stdcell/lib/$cell_lib.lib $kit_dir/sg13g2_io/lib/$pad_lib.lib]
foreach master $sram_masters {
    lappend libs $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
}
lappend libs $views/pll/wewak_pll_$corner.lib
foreach lib $libs {
    run_checked "reading $lib" [list read_liberty $lib]
}

run_checked "reading the netlist" [list read_verilog $views/wewak_chip.v]
run_checked "linking $design" [list link_design $design]
set ::clock_tree_built 1

# a mode's constraints on the netlist alone
if {$step eq "constraints"} {
    run_checked "reading $sdc" [list read_sdc $sdc]
    puts "CHECK-CLOCKS [lsort [lmap clock [all_clocks] {get_name $clock}]]"
    puts "CHECK-DONE"
    exit 0
}

set work_dir $::env(CHECK_WORK)
set load $::env(CHECK_LOAD)
set model $::env(CHECK_MODEL)
set input_ports $::env(CHECK_INPUTS)
set output_ports $::env(CHECK_OUTPUTS)

# the die's own timing view must read as a library
run_checked "reading $model" [list read_liberty $model]

# parasitics of the routed netlist
sta::redirect_string_begin
set failed [catch {read_spef $::env(CHECK_SPEF)} message]
set output [sta::redirect_string_end]
if {$failed} {
    give_up "reading the SPEF: $message"
}
# the bond pads are left out of the netlist, and only their nets may be missing
foreach line [split $output \n] {
    if {[regexp {not found} $line] && ![regexp {IO_BOND_} $line]} {
        give_up "the SPEF names what the netlist lacks: $line"
    }
}
# a driver may lack parasitics only where its net has no load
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
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        incr floating
    } else {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    give_up "[llength $missing] driven nets have no parasitics, such as [lindex $missing 0]"
}
puts "CHECK-SPEF $floating unannotated drivers without a load"

run_checked "reading $sdc" [list read_sdc $sdc]
set_propagated_clock [all_clocks]

# The model carries no clock uncertainty, so the flat timing is read without it. The board
# load is moved onto a point of the model's load index, where no interpolation stands between.
set_clock_uncertainty 0 [all_clocks]
set_load $load [all_outputs]

foreach port $input_ports {
    foreach delay {max min} {
        report_checks -from [get_ports $port] -path_delay $delay -format full_clock_expanded -digits 5 \
            > $work_dir/$corner.$port.$delay.rpt
    }
}
# The model's output arcs leave out the constraints' derates, which its checks at the inputs keep.
unset_timing_derate
foreach port $output_ports {
    foreach delay {max min} {
        report_checks -to [get_ports $port] -path_delay $delay -format full_clock_expanded -digits 5 \
            > $work_dir/$corner.$port.$delay.rpt
    }
}
puts "CHECK-DONE"
