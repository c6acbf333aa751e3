source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $pll_lef
read_def [setting_from_env SPARES_DEF $layout_dir/12_eco.def]
set block [ord::get_db_block]
set picture_dir [setting_from_env SPARES_PICTURE_DIR $layout_dir]

# Faults are raised as errors, since the GUI ends with status 0 after exit 1.

# spare list, by its column names
set file [open [setting_from_env SPARES_LIST $layout_dir/spares.tsv]]
set columns {}
set rows {}
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    if {$columns eq ""} {
        set columns [split $line \t]
        continue
    }
    lappend rows [split $line \t]
}
close $file
foreach column {cluster instance domain} {
    set index($column) [lsearch -exact $columns $column]
    if {$index($column) < 0} {
        error "the spare list has no $column column"
    }
}
if {[llength $rows] == 0} {
    error "the spare list is empty"
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# cluster centres from the cells as placed, and the domains of their flops
set clusters [dict create]
set flops [dict create]
foreach row $rows {
    set cluster [lindex $row $index(cluster)]
    set name [lindex $row $index(instance)]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no spare cell $name"
    }
    dict lappend clusters $cluster [inst_centre $inst]
    if {[string match spare_*_flop_* $name]} {
        dict lappend flops $cluster [list $inst [lindex $row $index(domain)]]
    }
}
set centres [dict create]
dict for {cluster points} $clusters {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set centres $cluster [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# whole die, with a ring in the colour of each flop domain round every cluster
set domain_colours {clk_core #ff4040 clk_pix #ffffff clk_ring #ffc000}
set width 1000
set die [$block getDieArea]
set scale [expr {double($width) / [$die dx]}]
set marks [open $picture_dir/spares_die_marks.mvg w]
puts $marks "fill none stroke-width 3"
dict for {cluster centre} $centres {
    set domains {}
    if {[dict exists $flops $cluster]} {
        foreach flop [dict get $flops $cluster] {
            lappend domains [lindex $flop 1]
        }
    }
    set x [expr {round(([lindex $centre 0] - [$die xMin]) * $scale)}]
    set y [expr {round(([$die yMax] - [lindex $centre 1]) * $scale)}]
    set radius 7
    foreach domain [lsort -unique $domains] {
        set colour [expr {[dict exists $domain_colours $domain] ? [dict get $domain_colours $domain] : "#ff00ff"}]
        puts $marks "stroke '$colour' circle $x,$y [expr {$x + $radius}],$y"
        incr radius 4
    }
}
puts $marks "stroke none fill '#000000c0' rectangle 8,8 230,[expr {24 + 34 * [dict size $domain_colours]}]"
puts $marks "font 'DejaVu-Sans' font-size 24"
set y 36
dict for {domain colour} $domain_colours {
    puts $marks "fill none stroke '$colour' stroke-width 3 circle 30,$y 38,$y"
    puts $marks "stroke none fill '$colour' text 52,[expr {$y + 8}] '$domain'"
    incr y 34
}
close $marks
puts "clusters marked: [dict size $centres]"

set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -width $width -area $area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $picture_dir/spares_die_full.png

# zoom on three clusters that lie close together, unless SPARES_ZOOM_CLUSTERS names them
proc gap {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}
set zoomed [setting_from_env SPARES_ZOOM_CLUSTERS ""]
if {$zoomed eq ""} {
    set best_spread -1
    dict for {cluster centre} $centres {
        set by_gap [lsort -real -index 1 [lmap {other place} $centres {list $other [gap $centre $place]}]]
        set group [lmap entry [lrange $by_gap 0 2] {lindex $entry 0}]
        set spread 0
        foreach a $group {
            foreach b $group {
                set spread [expr {max($spread, [gap [dict get $centres $a] [dict get $centres $b]])}]
            }
        }
        if {$best_spread < 0 || $spread < $best_spread} {
            set best_spread $spread
            set zoomed $group
        }
    }
}

# the leaf nets of the zoomed flops, their buffers and their other sinks set the area
set leaf_nets {}
set leaf_buffers {}
set zoom_flops {}
set corners {}
foreach cluster $zoomed {
    if {![dict exists $centres $cluster]} {
        error "no cluster $cluster"
    }
    foreach point [dict get $clusters $cluster] {
        lappend corners $point
    }
    if {![dict exists $flops $cluster]} {
        continue
    }
    foreach flop [dict get $flops $cluster] {
        set inst [lindex $flop 0]
        lappend zoom_flops $inst
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            error "[$inst getName] has no clock net"
        }
        lappend leaf_nets $net
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend corners [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMax]]
            if {[$iterm isOutputSignal]} {
                lappend leaf_buffers [$iterm getInst]
            }
        }
    }
}
set margin [ord::microns_to_dbu 15]
set xs [lmap point $corners {lindex $point 0}]
set ys [lmap point $corners {lindex $point 1}]
set x_min [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set x_max [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set y_min [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set y_max [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
# a square area, so that the picture keeps its shape
set side [expr {max($x_max - $x_min, $y_max - $y_min)}]
set x_min [expr {($x_min + $x_max - $side) / 2}]
set y_min [expr {($y_min + $y_max - $side) / 2}]
set zoom_area [lmap value [list $x_min $y_min [expr {$x_min + $side}] [expr {$y_min + $side}]] {
    ord::dbu_to_microns [expr {round($value)}]
}]

foreach net $leaf_nets {
    gui::highlight_net [$net getName] 0
}
foreach inst $leaf_buffers {
    gui::highlight_inst [$inst getName] 1
}
foreach inst $zoom_flops {
    gui::highlight_inst [$inst getName] 2
}

# cluster names, each leaf net drawn from its buffer to every sink, and rings round the
# buffers and the spare flops, which the highlight alone leaves too small at this scale
set zoom_scale [expr {double($width) / $side}]
proc pixel {point} {
    global x_min y_min side zoom_scale
    set x [expr {round(([lindex $point 0] - $x_min) * $zoom_scale)}]
    set y [expr {round(($y_min + $side - [lindex $point 1]) * $zoom_scale)}]
    return "$x,$y"
}
set marks [open $picture_dir/spares_zoom_marks.mvg w]
puts $marks "fill none stroke '#00ff00' stroke-width 2"
foreach net [lsort -unique $leaf_nets] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [inst_centre [$iterm getInst]]
        } else {
            lappend sinks [inst_centre [$iterm getInst]]
        }
    }
    foreach sink $sinks {
        puts $marks "line [pixel $driver] [pixel $sink]"
    }
}
puts $marks "stroke-width 3"
foreach {colour insts} [list #ffff00 $leaf_buffers #00ffff $zoom_flops] {
    foreach inst $insts {
        lassign [split [pixel [inst_centre $inst]] ,] x y
        puts $marks "stroke '$colour' circle $x,$y [expr {$x + 16}],$y"
    }
}
puts $marks "font 'DejaVu-Sans' font-size 26 stroke none fill '#ffffff'"
foreach cluster $zoomed {
    lassign [split [pixel [dict get $centres $cluster]] ,] x y
    puts $marks "text [expr {$x - 20}],[expr {$y + 50}] '$cluster'"
}
# legend in the colours of the highlight groups 0, 1 and 2
puts $marks "fill '#000000c0' rectangle 8,8 260,116"
set y 36
foreach {colour label} {#00ff00 {leaf net} #ffff00 {leaf buffer} #00ffff {spare flop}} {
    puts $marks "fill '$colour' rectangle 20,[expr {$y - 10}] 40,[expr {$y + 6}]"
    puts $marks "fill '#ffffff' text 52,[expr {$y + 6}] '$label'"
    incr y 32
}
close $marks
puts "zoomed clusters: $zoomed, leaf nets: [lsort -unique [lmap net $leaf_nets {$net getName}]]"
save_image -width $width -area $zoom_area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $picture_dir/spares_zoom_full.png
