# The router's own repair on extracted wires: each round is routed and extracted again and kept only
# if it gains. The markers that are left go through its mending pass, whose count is returned.
proc routed_repair {rounds hold_margin drc_report} {
    repair_routed_timing -rounds $rounds -setup_margin 0 -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::rcx_rules] \
        -route_args [list -output_drc $drc_report]
    return [finish_route]
}

# The PLL's supply nets join the analog pads' signal pins, which the extraction counts as a fault of
# the layout and then keeps no parasitics at all.
lappend ::extraction_options -allow_connection_faults

# The router's tree builder spends skew on data paths unless a bound is given.
lappend ::cts_options -max_skew $::cts_max_skew
