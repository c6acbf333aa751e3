# release 1.4: release 1.3's function at 115.2 MHz with less power, on a layout of its own
include = "signoff/wewak.limits.toml"
name = "wewak-lp"
design = "build/lp/src/design.json"

[files]
synth = "build/lp/synth/wewak_chip.v"
def = "build/lp/layout/final.def"
gds = "build/lp/layout/final.gds"

[[mode]]
name = "func"
sdc = ["build/lp/src/constraints/wewak_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/lp/src/constraints/wewak_shift.sdc"]

# pads' own Liberty beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the platform's views, with the kit's pads and the bond pads that the layout holds
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "wewak_pll"
lef = "views/pll/wewak_pll.lef"
lib = { slow = "views/pll/wewak_pll_slow.lib", typical = "views/pll/wewak_pll_typ.lib", fast = "views/pll/wewak_pll_fast.lib" }
model = ["views/pll/wewak_pll_model.sv"]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

[[timing.macro_pin]]
name = ["pad_flow_clk/pad", "pad_flow_data_*/pad", "pad_flow_valid/pad", "pad_flow_sof/pad", "pad_ring_out/pad", "pad_ring_irq/pad", "pad_pll_lock/pad"]
reason = "the output pads' Liberty capacitance limits (0.66 and 2.10 pF at slow) lie below the 10 pF board load, while their tables reach it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow, with the chains on pix_data[3:0] and flow_data[3:0] behind test_mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan chain segments of different clock domains"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.u_pll.u_pll.LOCK"]
to = ["u_core.u_ring.u_lock_sync.*"]
reason = "the raw PLL lock flag into the ring's two-flop synchronizer for the status field"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.settings_request", "u_core.u_ring.settings_answer", "u_core.u_ring.status_request", "u_core.u_status.answer", "u_core.u_fifo.write_gray", "u_core.u_fifo.read_gray", "u_core.u_fifo.u_write_hold.cleared", "u_core.u_fifo.u_write_hold.halted", "u_core.u_fifo.u_read_hold.cleared", "u_core.u_fifo.u_read_hold.halted"]
reason = "request and answer toggles of the settings and status handshakes, the FIFO's Gray pointers and the two sides' hold flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_status.running"]
to = ["u_core.u_ring.u_status_sync.*"]
reason = "the core's running flag, a clk_core data flip-flop that the core's reset clears and that rises one clk_core edge after that reset ends, into its own flip-flops of the ring's two-bit status synchronizer beside the status answer toggle; in clk_ring its copy clears status, status_request and status_answer_seen and gates status_update, so it reconverges with the answer toggle: when a core reset clears both and the ring sees the answer fall one edge before the flag, the ring takes one status update first; that update is harmless because the clear has priority over the update in the ring, and the status hold register is on the chip reset alone, so the update reloads a snapshot taken before the core reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_core.u_clock_reset.u_pll.u_pll.LOCK", "u_core.u_ring.capture_reset", "u_core.u_ring.core_reset"]
reason = "the chip reset, loss of lock and the ring's reset bits enter only the domains' reset synchronizers, asserted at once and released on the domain's own clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_status.hold"]
reason = "the status hold register is stable from the core's answer toggle until the next request, and the ring loads it only on the synchronized answer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.settings_hold"]
reason = "the settings hold register is stable from the ring's answer toggle until the next request, and the pixel domain loads it only on the synchronized answer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.g_word[*].word"]
reason = "FIFO words, read only once the synchronized Gray write pointer shows them written"

# The model that the sign-off writes from the kit's Liberty gives the analog
# pad the function pad = pad, which becomes a loop once the layout joins the
# pad to the PLL supply net. The pad carries only that supply.
[sim]
models = ["views/sim/sg13g2_IOPadAnalog.v"]

# the PLL's Liberty views as their script writes them (make pll-libs)
[[rebuilt]]
committed = "views/pll/wewak_pll_*.lib"
built = "build/pll/wewak_pll_*.lib"

# the bench with the checks that bind into cells, macros and RTL modules and the
# checks of the clock gates of release 1.4, in every run of the main bench and in
# the run lock_lost, which drops the PLL's lock for single ring_clk periods from
# inside the PLL model
[[extra_bench]]
top = "wewak_tb"
files = ["build/lp/src/tb/wewak_tb_pkg.sv", "build/lp/src/tb/wewak_tb.sv", "build/lp/src/tb/wewak_checks.sv", "build/lp/src/tb/wewak_lock_drop.sv", "build/lp/src/tb/wewak_gate_checks.sv", "build/lp/src/tb/wewak_cell_checks.sv"]
plusargs = ["+test=workload +cases=build/lp/src/tests/cases", "+test=sizes +cases=build/lp/src/tests/cases", "+test=settings +cases=build/lp/src/tests/cases", "+test=restart +cases=build/lp/src/tests/cases", "+test=overrun +cases=build/lp/src/tests/cases", "+test=ring +cases=build/lp/src/tests/cases", "+test=reset_rst +cases=build/lp/src/tests/cases", "+test=reset_core +cases=build/lp/src/tests/cases", "+test=reset_lock +cases=build/lp/src/tests/cases", "+test=reset_capture +cases=build/lp/src/tests/cases", "+test=pll +cases=build/lp/src/tests/cases", "+test=dropped +cases=build/lp/src/tests/cases", "+test=lock_lost +cases=build/lp/src/tests/cases"]

# the runs carry the copy's cases folder in their names
[power]
workload = "test=workload,cases=cases"
# The PLL's 4 mA at 1.2 V on its own supply is counted once, as the
# cell_leakage_power (4.8 mW) of its Liberty views, which integration reads.

# Workload power at most 90% of release 1.3's, both with the PLL counted once: 1.3's level wewak-eco2
# gives 35.334 mW at typ_1p20V_25C (signoff run --only power,ir on the clean build of r36, run r37;
# 40.13 mW in r18 less the PLL's second 4.8 mW), and 0.9 x 35.334 = 31.80 mW.
[[goal]]
figure = "power_mw"
max = 31.8
