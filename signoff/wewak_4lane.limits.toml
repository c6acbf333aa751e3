# Wewak-OFP release 3.0, the four-lane derivative: the specification's limits for its die,
# level wewak-4lane

kind = "block"
kit = "ihp-sg13g2"
cells = 48000

[limits]
ir_drop_pct = 2

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.2604]

[[timing.clock]]
name = "clk_flow"
modes = ["func"]
period_ns = 34.72
uncertainty_ns = [0.05, 1.0416]

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 26.04
uncertainty_ns = [0.05, 0.7812]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 52.08
uncertainty_ns = [0.05, 1.5624]

# scan shift
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 52.08
uncertainty_ns = [0.05, 1.5624]

# sensor
[[timing.port]]
name = ["pix_data*", "pix_fval", "pix_lval"]
modes = ["func"]
input_ns = [2.0, 12.0]

# flow output, against the forwarded flow_clk
[[timing.port]]
name = ["flow_data*", "flow_valid", "flow_sof"]
modes = ["func"]
output_ns = [0.0, 15.0]

# register ring
[[timing.port]]
name = ["ring_in", "ring_en"]
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["ring_out", "ring_irq"]
modes = ["func"]
output_ns = [0.0, 45.0]

# tester during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# board
[[timing.port]]
name = ["*"]
load_ff = 10000

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# solve of 256 iterations over 36 rows in four lanes, from the workload's FIGURE solve_cycles
[[goal]]
figure = "bench_solve_cycles"
max = 110592

# last pixel of a frame to its last flow byte, from the workload's FIGURE latency_ns
[[goal]]
figure = "bench_latency_ns"
max = 1250000

# die outline: a 1,905.12 um square core at 52% utilization, with the core ring
# gap, pad ring, bond pads and seal ring, 2,656 um square
[[goal]]
figure = "die_area_um2"
max = 7054336
