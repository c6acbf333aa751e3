# the flow's settings with four planned rules broken, for the floorplan check
source flow/settings.tcl

set signal_layers Metal1-TopMetal1
set sram_flow_orient R270
set pads_north [lreplace $pads_north 3 3 pad_rst_n]
set pads_south [lreplace $pads_south 5 5 pad_ref_clk]
set scan_chain_count 5
