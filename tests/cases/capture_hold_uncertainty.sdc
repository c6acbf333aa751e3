source [file join [file dirname [info script]] .. .. constraints wewak_capture.sdc]

# a hold margin that no path between the trees meets
set_clock_uncertainty -hold 1.0 [get_clocks clk_scan]
