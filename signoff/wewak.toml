include = "signoff/wewak.limits.toml"
design = "design.json"

[files]
synth = "build/synth/wewak_chip.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wewak_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wewak_shift.sdc"]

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
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"

[power]
workload = "test=workload"
