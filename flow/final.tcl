source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_stage 13_fill
read_scenes
source $rc_script
set_routing_layers -signal $signal_layers

# finished layout
check_placement -verbose
global_connect
foreach net_name {VDD VSS VDDA VSSA} {
    check_power_grid -net $net_name
}

# fillers change no wire, so the router's markers are those that the routed repair left
set markers [dict get [lindex [read_stage_metrics [setting_from_env LAYOUT_ROUTE_END 12_eco]] 0] drc]
set antennas [check_antennas -report_file $layout_dir/final_antennas.rpt]

# the scan enable reaches every scan flop and clock gate through buffers alone
set block [ord::get_db_block]
set reached 0
foreach net [scan_enable_nets] {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        if {[[$iterm getMTerm] getName] ne "SCE"} {
            stop_flow "the scan enable reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        incr reached
    }
}
set expected 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" || [string match sg13g2_slgcp_* [$master getName]]} {
        incr expected
    }
}
if {$reached != $expected} {
    stop_flow "the scan enable reaches $reached of $expected scan flops and clock gates"
}
puts "scan enable: $reached pins"

write_db $layout_dir/final.odb
write_def $layout_dir/final.def

# views and places that the gds merge needs
set pll [lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $pll_master ? $inst : [continue]}
}] 0]
set pll_box [$pll getBBox]
set views [open $layout_dir/final.views w]
puts $views "design $design"
puts $views "tech $klayout_tech"
puts $views "map $layer_map"
foreach lef [concat [list $tech_lef] $cell_lefs [list $pll_lef]] {
    puts $views "lef [file normalize $lef]"
}
foreach gds $cell_gds {
    puts $views "gds [file normalize $gds]"
}
puts $views "black_box $pll_master"
puts $views [format "keepout %.3f %.3f %.3f %.3f" \
    [expr {[dbu_to_micron [$pll_box xMin]] - $pll_keepout}] [expr {[dbu_to_micron [$pll_box yMin]] - $pll_keepout}] \
    [expr {[dbu_to_micron [$pll_box xMax]] + $pll_keepout}] [expr {[dbu_to_micron [$pll_box yMax]] + $pll_keepout}]]
set die_x [dbu_to_micron [[$block getDieArea] dx]]
set die_y [dbu_to_micron [[$block getDieArea] dy]]
puts $views [format "die %.3f %.3f" $die_x $die_y]
set pad_ring [expr {$seal_ring_width + $bond_pad_size + $pad_height}]
puts $views [format "fill_area %.3f %.3f %.3f %.3f" $pad_ring $pad_ring [expr {$die_x - $pad_ring}] [expr {$die_y - $pad_ring}]]
close $views
write_verilog -remove_cells [list $corner_master $bond_pad_master {*}$pad_fillers {*}$filler_masters] $layout_dir/final.v

set seconds [expr {([clock milliseconds] - $::stage_start) / 1000}]
read_extracted_parasitics $layout_dir/final.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
record_stage final [list drc $markers antennas $antennas seconds $seconds]
if {$markers > 0 || $antennas > 0} {
    puts "FLOW-WARNING: $markers router markers and $antennas antenna violations remain"
}
