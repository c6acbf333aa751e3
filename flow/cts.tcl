source flow/settings.tcl
source flow/common.tcl

read_stage 8_detail_place
read_scenes
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# The scan enable carries a constant in both modes, and repairs would rebuild its buffer tree into
# chains of inverters, so its nets are kept as they are from here on.
foreach net [scan_enable_nets] {
    $net setDoNotTouch 1
}

# the placed design in every scene, before the tree
estimate_parasitics -placement
record_stage 8_detail_place {seconds -}
set ::stage_start [clock milliseconds]

# clock trees
clock_tree_synthesis -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter {*}$cts_options

# The builder balances the PLL's reference against the scan clock's trees and strings buffers in front
# of REF for it. REF has no timing relation to anything, so the buffers that serve it alone go again.
set block [ord::get_db_block]
set pll [lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $pll_master ? $inst : [continue]}
}] 0]
set reference_buffers {}
set net [[$pll findITerm REF] getNet]
while {[llength [$net getITerms]] == 2} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
    }
    lappend reference_buffers [$driver getName]
    set net [[$driver findITerm A] getNet]
}
if {[llength $reference_buffers] > 0} {
    puts "removing [llength $reference_buffers] buffers in front of the PLL reference"
    remove_buffers {*}$reference_buffers
}

# port budgets count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_mode_constraints

if {[llength $useful_skew_registers] > 0} {
    source flow/useful_skew.tcl
}

estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# timing repair at both corners and in both modes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_clock_skew
record_stage 9_cts
report_design_area

write_stage 9_cts
