source flow/settings.tcl

set kit_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries of one corner
switch -- $::env(POWER_CORNER) {
    slow {
        set corner slow_1p08V_125C
        set io_corner slow_1p08V_3p0V_125C
        set pll_view views/pll/wewak_pll_slow.lib
    }
    typ {
        set corner typ_1p20V_25C
        set io_corner typ_1p2V_3p3V_25C
        set pll_view views/pll/wewak_pll_typ.lib
    }
    default {
        puts "POWER ERROR: no corner named '$::env(POWER_CORNER)'"
        exit 1
    }
}
read_liberty $kit_libs/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit_libs/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach master $sram_masters {
    read_liberty $kit_libs/sg13g2_sram/lib/${master}_$corner.lib
}
read_liberty $pll_view
puts "POWER CORNER $corner"

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $pll_lef

# netlist and parasitics
if {$::env(POWER_SPEF) ne ""} {
    read_verilog $::env(POWER_NETLIST)
    link_design $design
    read_sdc $sdc_func
    read_spef $::env(POWER_SPEF)
    puts "POWER PARASITICS extracted"
} else {
    read_def $::env(POWER_DEF)
    read_sdc $sdc_func
    source $rc_script
    estimate_parasitics -placement
    puts "POWER PARASITICS estimated"
}

# activity of one window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power
puts "POWER DONE"
