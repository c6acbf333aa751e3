source /opt/signoff/sdc.tcl

proc pll_pins {names} {
    set pll [get_full_name [get_cells -hierarchical -filter "ref_name == wewak_pll"]]
    set patterns {}
    foreach name $names {
        lappend patterns $pll/$name
    }
    get_pins $patterns
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The analog pad's timing is the same placeholder at every corner, so it is
# derated as a cell with a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]

# kit fanout limit
set_max_fanout 8 [current_design]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
