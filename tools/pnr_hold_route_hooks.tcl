# the release's steps of the router, and those of the route that holds every other wire
source [file join [file dirname [info script]] pnr_hooks.tcl]

# The held nets have no parasitics, so the route runs without timing. No cell may be added, so
# the router cures antennas with metal bridges alone.
proc hold_detailed_route {drc_report} {
    detailed_route -no_timing -bridge_antennas -output_drc $drc_report -verbose 1
}

# the router's rule check on the wires as they stand, with no routing
proc check_routed_drc {drc_report} {
    detailed_route -check_only -output_drc $drc_report -verbose 1
}

# opens, dead ends and rings of wire, as a count
proc check_routed_wiring {} {
    return [check_wiring]
}
