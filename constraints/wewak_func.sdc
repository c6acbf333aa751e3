source [file join [file dirname [info script]] wewak_common.sdc]
source [file join [file dirname [info script]] wewak_grade.sdc]

# clk_core
# The core clock is created on the PLL's output pin, ahead of the core test
# clock mux, because its period follows DIV rather than a fixed ratio of REF.
create_clock -name clk_core -period $core_period [pll_pins CLK]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_flow
create_generated_clock -name clk_flow -source [pll_pins CLK] -master_clock clk_core -divide_by 4 [get_ports flow_clk]
set_clock_uncertainty -setup $flow_setup_uncertainty [get_clocks clk_flow]
set_clock_uncertainty -hold 0.05 [get_clocks clk_flow]

# clk_pix
create_clock -name clk_pix -period 26.04 [get_ports pix_clk]
set_clock_uncertainty -setup 0.7812 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# clk_ring
create_clock -name clk_ring -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 3.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# clk_ref
create_clock -name clk_ref -period 52.08 [get_ports ref_clk]
set_clock_uncertainty -setup 1.5624 [get_clocks clk_ref]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ref]

# Transition limit on the clock nets. Data nets keep the Liberty limits,
# because the nets from the output pads to the board carry the 10 pF load
# with the pads' own slew, which no limit of the core's nets fits.
set_max_transition 1.0 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Functional mode: every test clock mux passes its functional clock and the
# reset synchronizers drive the flip-flop resets.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so each clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# The timer's check for registers with several clocks does not follow case
# analysis, so the ref_clk arc of each test clock mux is disabled as well.
set_disable_timing -from A1 -to X [get_cells -hierarchical *_mux.u_cell]

# sensor
# Port budgets at the pads count from the clock's edge at its own pin, so the
# sensor and ring delays name the clock alone, with no reference pin inside.
set sensor [get_ports {pix_data[*] pix_fval pix_lval}]
set_input_delay -clock clk_pix -max 12.0 $sensor
set_input_delay -clock clk_pix -min 2.0 $sensor

# flow output
set flow_outputs [get_ports {flow_data[*] flow_valid flow_sof}]
set_output_delay {*}[at_mean_arrival clk_flow] -max 15.0 $flow_outputs
set_output_delay {*}[at_mean_arrival clk_flow] -min 0.0 $flow_outputs
# The framer changes flow_data, flow_valid and flow_sof only in the clk_core
# cycle after a rising flow_clk edge, and the receiver samples on the next
# rising edge. Setup therefore has three core cycles and hold one. The
# testbench asserts that the outputs change only in that cycle.
set_multicycle_path 3 -setup -start -from [get_clocks clk_core] -to $flow_outputs
set_multicycle_path 3 -hold -start -from [get_clocks clk_core] -to $flow_outputs

# The timer times no data into the source of a clock, so flow_clk gets a zero
# output delay against clk_core only to mark its pin as constrained.
set_output_delay 0.0 -clock clk_core [get_ports flow_clk]

# register ring
set ring_inputs [get_ports {ring_en ring_in}]
set_input_delay -clock clk_ring -max 40.0 $ring_inputs
set_input_delay -clock clk_ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out ring_irq}]
set_output_delay -clock clk_ring -max 45.0 $ring_outputs
set_output_delay -clock clk_ring -min 0.0 $ring_outputs

# chip reset
# rst_n is asynchronous and reaches only the reset synchronizers, which
# release each domain on its own clock. One core period bounds the net.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# PLL
# EN and DIV are static inputs without timing arcs, so they have no hold
# check to remove. The ring loads DIV one ring_clk period before EN rises and
# never while EN is high, so a fifth of that period keeps the order.
set_max_delay 20.0 -ignore_clock_latency -to [pll_pins {EN DIV*}]
# LOCK is asynchronous to the core and ring clocks. It clears the core reset
# synchronizer and enters the ring's lock synchronizer.
set_max_delay $core_period -ignore_clock_latency -through [pll_pins LOCK] -to [get_clocks {clk_core clk_ring}]
set_false_path -hold -through [pll_pins LOCK] -to [get_clocks {clk_core clk_ring}]
# pll_lock shows the raw LOCK flag to the board, which reads it as a level.
# The bound covers the 4 mA pad into the 10 pF board load (about 9 ns).
set_max_delay 20.0 -ignore_clock_latency -through [pll_pins LOCK] -to [get_ports pll_lock]
set_false_path -hold -through [pll_pins LOCK] -to [get_ports pll_lock]

# clock domain crossings
# The four functional clocks are asynchronous. Each crossing is bounded by the
# faster clock's period, so that a Gray pointer moves by one bit within a
# sampling window and held words settle before the toggle that qualifies them.
# FIFO write pointer, words and hold state into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]
# FIFO read pointer and hold state into the pixel domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]
# status request and core reset bit into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# status answer, status words and core reset state into the ring
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# settings answer, settings words and capture reset bit into the pixel domain
set_max_delay 26.04 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pix]
# settings request into the ring
set_max_delay 26.04 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ring]
