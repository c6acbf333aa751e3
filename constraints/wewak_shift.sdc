source [file join [file dirname [info script]] wewak_common.sdc]

# clk_scan
# The tester's scan clock enters on ref_clk and reaches the core, pixel and
# ring domains through their test clock muxes.
create_clock -name clk_scan -period 52.08 [get_ports ref_clk]
set_clock_uncertainty -setup 1.5624 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Transition limit on the clock nets. Data nets keep the Liberty limits,
# because the nets from the output pads to the board carry the 10 pF load
# with the pads' own slew, which no limit of the core's nets fits.
set_max_transition 1.0 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Shift mode: every test clock mux passes ref_clk, the PLL's EN is held low
# and rst_n drives the flip-flop resets past their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# tester
# rst_n drives every flip-flop reset directly in this mode and is timed as a
# tester input, with recovery and removal against clk_scan.
set tester_inputs [get_ports {pix_clk pix_data[*] pix_fval pix_lval ring_clk ring_en ring_in rst_n}]
# The budgets count from clk_scan's edge at the ref_clk pin.
set_input_delay -clock clk_scan -max 20.832 $tester_inputs
set_input_delay -clock clk_scan -min 0.0 $tester_inputs
set_output_delay -clock clk_scan -max 20.832 [all_outputs]
set_output_delay -clock clk_scan -min 0.0 [all_outputs]

# PLL
# EN and DIV are static inputs without timing arcs, so they have no hold
# check. test_mode holds EN low, and the flip-flops behind DIV stay out of
# the scan chains and keep their value. The net keeps the functional bound.
set_max_delay 20.0 -ignore_clock_latency -to [pll_pins {EN DIV*}]
