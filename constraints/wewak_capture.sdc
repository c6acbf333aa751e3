source [file join [file dirname [info script]] wewak_common.sdc]

# clk_scan
# In a capture cycle one tester edge on ref_clk clocks the core, pixel and
# ring domains together through their test clock muxes. The three trees are
# not balanced with each other, so every path between the domains is timed
# as a path of this one clock.
create_clock -name clk_scan -period 52.08 [get_ports ref_clk]
set_clock_uncertainty -setup 1.5624 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

set_max_transition 1.0 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Capture mode: every test clock mux passes ref_clk and rst_n drives the
# flip-flop resets past their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is low for the capture edge, so each flip-flop takes its
# functional input and each clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# The timer keeps the scan input checks, which have no condition on SCE,
# although no flip-flop takes its scan input on the capture edge. They are
# cut here and timed in the shift mode, on the same clock and trees.
set_false_path -to [get_pins -hierarchical */SCD]

# tester
# The tester drives and strobes the same ports as in the shift, with the
# same budgets from clk_scan's edge at the ref_clk pin. rst_n reaches the
# flip-flop resets directly and is timed with recovery and removal.
set tester_inputs [get_ports {pix_clk pix_data[*] pix_fval pix_lval ring_clk ring_en ring_in rst_n}]
set_input_delay -clock clk_scan -max 20.832 $tester_inputs
set_input_delay -clock clk_scan -min 0.0 $tester_inputs
set_output_delay -clock clk_scan -max 20.832 [all_outputs]
set_output_delay -clock clk_scan -min 0.0 [all_outputs]

# PLL
# EN and DIV have no timing arcs, so a bound is their only check. test_mode
# holds EN low and the flip-flops behind DIV keep their value, so the net
# keeps its functional bound.
set_max_delay 20.0 -ignore_clock_latency -to [pll_pins {EN DIV*}]
