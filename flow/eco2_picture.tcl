source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $pll_lef
read_def $layout_dir/final.def
set block [ord::get_db_block]

# Faults are raised as errors, since the GUI ends with status 0 after exit 1.

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# the spares that the ECO used and the gates that it left without a load
set used {}
set unloaded {}
set file [open $layout_dir/eco2_changes.tsv]
while {[gets $file line] >= 0} {
    lassign [split $line \t] change name
    if {$change eq "used" || $change eq "unloaded"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no cell $name"
        }
        lappend [expr {$change eq "used" ? "used" : "unloaded"}] $inst
    }
}
close $file
if {[llength $used] == 0} {
    error "the ECO used no spare"
}

# the ECO's nets, each with the cells on it
set nets {}
set file [open $layout_dir/eco2_nets.txt]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    set net [$block findNet $line]
    if {$net eq "NULL"} {
        error "no net $line"
    }
    lappend nets $net
}
close $file

# the area of the used spares, the unloaded gates and the registers that the ECO's nets reach
set corners {}
foreach inst [concat $used $unloaded] {
    lappend corners [inst_centre $inst]
}
foreach net $nets {
    if {[string match spare_*_tie_* [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            lappend corners [inst_centre [$iterm getInst]]
        }
    }
}
set margin [ord::microns_to_dbu 20]
set xs [lmap point $corners {lindex $point 0}]
set ys [lmap point $corners {lindex $point 1}]
set x_min [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set x_max [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set y_min [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set y_max [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
set side [expr {max($x_max - $x_min, $y_max - $y_min)}]
set x_min [expr {($x_min + $x_max - $side) / 2}]
set y_min [expr {($y_min + $y_max - $side) / 2}]
set area [lmap value [list $x_min $y_min [expr {$x_min + $side}] [expr {$y_min + $side}]] {
    ord::dbu_to_microns [expr {round($value)}]
}]

foreach net $nets {
    gui::highlight_net [$net getName] 0
}
foreach inst $used {
    gui::highlight_inst [$inst getName] 2
}
foreach inst $unloaded {
    gui::highlight_inst [$inst getName] 1
}

# rings round the used spares and the unloaded gates, which the highlight leaves small at this scale
set width 1000
set scale [expr {double($width) / $side}]
set marks [open $layout_dir/eco2_die_marks.mvg w]
puts $marks "fill none stroke-width 3"
foreach {colour insts} [list #00ffff $used #ffff00 $unloaded] {
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        set x [expr {round(($x - $x_min) * $scale)}]
        set y [expr {round(($y_min + $side - $y) * $scale)}]
        puts $marks "stroke '$colour' circle $x,$y [expr {$x + 14}],$y"
    }
}
puts $marks "stroke none fill '#000000c0' rectangle 8,8 330,84"
puts $marks "font 'DejaVu-Sans' font-size 22"
puts $marks "fill none stroke '#00ffff' circle 28,32 36,32"
puts $marks "stroke none fill '#00ffff' text 48,40 'spares used by ECO 2'"
puts $marks "fill none stroke '#ffff00' circle 28,64 36,64"
puts $marks "stroke none fill '#ffff00' text 48,72 'gate left without a load'"
close $marks

save_image -width $width -area $area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $layout_dir/eco2_die_full.png
puts "used spares: [llength $used], unloaded gates: [llength $unloaded], nets: [llength $nets]"
