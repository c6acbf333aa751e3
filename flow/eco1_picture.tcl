source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $pll_lef
read_def $layout_dir/12_eco.def
set block [ord::get_db_block]

# the cells that the patch and its repair added
set names {}
foreach path [list $layout_dir/eco1_changes.tsv $layout_dir/eco1_repair_changes.tsv] {
    set file [open $path]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] change name
        if {$change eq "added"} {
            lappend names $name
        }
    }
    close $file
}

# The cells are a few microns wide on a die of three millimetres, so each one also gets a ring
# that the picture's scale can show, drawn from the pixel places written here.
set width 1000
set die [$block getDieArea]
set scale [expr {double($width) / [$die dx]}]
set height [expr {round([$die dy] * $scale)}]
set places [open $layout_dir/eco1_picture_places.txt w]
foreach name $names {
    set inst [$block findInst [string map [list \[ \\\[ \] \\\]] $name]]
    if {$inst eq "NULL"} {
        puts "FLOW-ERROR: no added cell $name"
        exit 1
    }
    set box [$inst getBBox]
    set x [expr {round((([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) * $scale)}]
    set y [expr {round(([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) * $scale)}]
    puts $places "$x $y"
}
close $places
puts "added cells marked: [llength $names]"

set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -width $width -area $area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $layout_dir/eco1_die_full.png
