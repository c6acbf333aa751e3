lassign $argv out_dir lanes
if {$out_dir eq ""} { set out_dir build/synth }
if {$lanes eq ""} { set lanes 6 }
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# libraries, slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The analog pad's pad-to-pad arc of 1000 ns lies outside every table that
# mapping reads, so synthesis takes a run-time copy of the pad library without it.
set file [open $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set text [read $file]
close $file
set start [string first "timing ()" $text [string first "cell (sg13g2_IOPadAnalog)" $text]]
set depth 0
for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
    set char [string index $text $end]
    if {$char eq "\{"} { incr depth }
    if {$char eq "\}" && [incr depth -1] == 0} break
}
set file [open $out_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib w]
puts -nonewline $file [string replace $text $start $end]
close $file
read_liberty $out_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib

foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_liberty views/pll/wewak_pll_slow.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads only by instance, scan flops and lockup latches from the scan step, and
# clock gates only where the RTL places them.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}

# registers as written, for the register-by-register checks after layout
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A copy of the sources keeps the netlist and its reference on one version.
file delete -force $out_dir/rtl
file mkdir $out_dir/rtl
foreach source [glob rtl/*.sv] {
    file copy $source $out_dir/rtl
}
set sources [lsort [glob $out_dir/rtl/*.sv]]

# LANES belongs to wewak_core, so a trial size reaches it through a configuration.
if {$lanes == 6} {
    read_rtl -top wewak_chip $sources
} else {
    set config [open $out_dir/wewak_lanes.sv w]
    puts $config "config wewak_lanes;"
    puts $config "    design work.wewak_chip;"
    puts $config "    default liblist work;"
    puts $config "    instance wewak_chip.u_core use #(.LANES($lanes));"
    puts $config "endconfig"
    close $config
    read_rtl -config wewak_lanes $sources $out_dir/wewak_lanes.sv
}

read_sdc -read_dir /opt/signoff constraints/wewak_func.sdc

# An always-enabled clock gate would be dropped as a plain wire.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 4 > $out_dir/synth_paths.txt
file delete $out_dir/synth_clocks.txt
foreach clock {clk_core clk_flow clk_pix clk_ring} {
    report_checks -to [get_clocks $clock] -format end >> $out_dir/synth_clocks.txt
}
report_self_check > $out_dir/synth_self_check.txt
write_register_record -flat $out_dir/synth_registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
write_netlist -flat $out_dir/wewak_chip.v
