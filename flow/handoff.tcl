source flow/settings.tcl
source flow/common.tcl

# One corner a session, so that each timing view carries its own corner's
# delays and not the slow corner's clock-to-output.
set corner [setting_from_env HANDOFF_CORNER slow]
set handoff_dir [setting_from_env HANDOFF_DIR $layout_dir/handoff]
# The model is written from a copy of the func constraints without the board's
# driving cell, which the model writer would count into every port arc.
set model_sdc [setting_from_env HANDOFF_SDC $sdc_func]
# the flow's own extraction at nominal RC, or the sign-off's parasitics of the corner
set spef [setting_from_env HANDOFF_SPEF $layout_dir/final.spef]
file mkdir $handoff_dir

set ::clock_tree_built 1
read_stage final

# libraries of the corner
set kit_libs [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $kit_libs $corner] cell_lib pad_lib sram_corner
read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $kit_dir/sg13g2_io/lib/$pad_lib.lib
foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_liberty views/pll/wewak_pll_$corner.lib

# constraints and parasitics
read_constraints $model_sdc
read_spef $spef
set_propagated_clock [all_clocks]

write_timing_model -library_name wewak_chip_$corner $handoff_dir/wewak_chip_$corner.lib

# the abstract does not depend on the corner
if {$corner eq "slow"} {
    write_abstract_lef $handoff_dir/wewak_chip.lef
}
