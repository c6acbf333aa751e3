source flow/settings.tcl
source flow/common.tcl

# The spliced layout of the ECO: the release's cells, fillers and wires, and the ECO's nets as the
# held route made them. Its markers are those of that route and of the check that read it back.
set ::clock_tree_built 1
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {$pll_lef ne "none"} {
    read_lef $pll_lef
}
read_def $layout_dir/hold_route_spliced.def
read_scenes
source $rc_script
set_routing_layers -signal $signal_layers

set markers [count_markers $layout_dir/hold_route_check_drc.rpt]
set antennas [check_antennas -report_file $layout_dir/12_eco_antennas.rpt]
global_connect
check_placement -verbose

write_stage 13_fill
read_extracted_parasitics $layout_dir/eco2.spef
record_stage 12_eco [list drc $markers antennas $antennas]
