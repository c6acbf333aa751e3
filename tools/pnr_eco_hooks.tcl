# the release's steps of the router, and those that an ECO adds
source [file join [file dirname [info script]] pnr_hooks.tcl]

# The routed repair for an ECO. Its own slew and load pass stops with an internal error on a
# database that an earlier routed repair has changed, so the ECO stage runs repair_design ahead
# of it and this leaves that pass out.
proc eco_routed_repair {rounds hold_margin drc_report} {
    repair_routed_timing -rounds $rounds -setup_margin 0 -hold_margin $hold_margin -skip_design \
        -extract_args [list -ext_model_file $::rcx_rules] \
        -route_args [list -output_drc $drc_report]
    return [finish_route]
}
