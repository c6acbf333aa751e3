# Useful skew: the registers that the settings name take their clock through a buffer of their own
# on each leaf, later than the rest of the leaf and than the SRAM clock pin that feeds them. It runs
# once the tree is built and ahead of timing repair, which then gives the time back on the paths
# that those registers start.
set block [ord::get_db_block]
set skew_pins [dict create]
set skew_registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $useful_skew_registers $name]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        stop_flow "$name has no clock to skew"
    }
    dict lappend skew_pins [[$clock_pin getNet] getName] $clock_pin
    lappend skew_registers $inst
}
if {[llength $skew_registers] == 0} {
    stop_flow "no register matches $useful_skew_registers"
}

proc clock_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

estimate_parasitics -placement
set before [dict create]
foreach inst $skew_registers {
    dict set before [$inst getName] [clock_arrival [$inst getName]/CLK]
}

set number 0
dict for {net_name iterms} $skew_pins {
    set xs {}
    set ys {}
    set pins {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        lappend pins "[[$iterm getInst] getName]/CLK"
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    insert_buffer -buffer_cell $useful_skew_master -load_pins [get_pins $pins] \
        -location [list [dbu_to_micron $x] [dbu_to_micron $y]] \
        -buffer_name useful_skew_$number -net_name useful_skew_$number
    incr number
}
puts "useful skew: [llength $skew_registers] registers on $number leaves, each behind a $useful_skew_master"
detailed_placement

# clock arrivals at slow: each SRAM's clock pins, and its skewed registers before and after
estimate_parasitics -placement
set file [open $layout_dir/useful_skew.tsv w]
puts $file "# clock arrivals at slow_1p08V_125C with placement parasitics, ns; written by the clock tree stage"
puts $file [join {memory sram_clock_pin sram_arrival registers register_before_min register_before_max register_after_min register_after_max skew_min skew_max} \t]
foreach memory $useful_skew_memories {
    set memory_inst [$block findInst $memory]
    if {$memory_inst eq "NULL"} {
        stop_flow "no SRAM $memory"
    }
    set prefix [string map {\\ {}} [string range $memory 0 [string last . $memory]]]
    set sram_arrival [clock_arrival $memory/$useful_skew_sram_pin]
    set before_values {}
    set after_values {}
    foreach inst $skew_registers {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0} {
            continue
        }
        lappend before_values [dict get $before [$inst getName]]
        lappend after_values [clock_arrival [$inst getName]/CLK]
    }
    if {[llength $after_values] == 0} {
        stop_flow "no skewed register belongs to $memory"
    }
    set after_min [tcl::mathfunc::min {*}$after_values]
    set after_max [tcl::mathfunc::max {*}$after_values]
    puts $file [join [list [string map {\\ {}} $memory] $useful_skew_sram_pin [format %.3f $sram_arrival] [llength $after_values] \
        [format %.3f [tcl::mathfunc::min {*}$before_values]] [format %.3f [tcl::mathfunc::max {*}$before_values]] \
        [format %.3f $after_min] [format %.3f $after_max] \
        [format %.3f [expr {$after_min - $sram_arrival}]] [format %.3f [expr {$after_max - $sram_arrival}]]] \t]
}
close $file
puts [exec cat $layout_dir/useful_skew.tsv]

# The paths that the skew moves, before repair: into the registers and out of them at slow, hold
# into them at fast, and the SRAM inputs that the registers' own leaves clock.
set skewed [get_pins [lmap inst $skew_registers {expr {"[$inst getName]/CLK"}}]]
report_checks -path_delay max -scenes func_slow -to [get_pins [lmap inst $skew_registers {expr {"[$inst getName]/D"}}]] -format end -group_path_count 3
report_checks -path_delay max -scenes func_slow -from $skewed -format end -group_path_count 5
report_checks -path_delay min -scenes func_fast -to [get_pins [lmap inst $skew_registers {expr {"[$inst getName]/D"}}]] -format end -group_path_count 3
report_checks -path_delay max -scenes func_slow -to [get_pins [lmap memory $useful_skew_memories {expr {"$memory/A_*"}}]] -format end -group_path_count 3
