# the router runs each layout stage script and exits
PNR_CMD ?= laypnr -threads $(or $(THREADS),4) -exit
# steps of the router's own that the layout scripts call where they exist
export PNR_HOOKS ?= tools/pnr_hooks.tcl
# with those that an ECO on a routed database adds
PNR_ECO_HOOKS ?= tools/pnr_eco_hooks.tcl
# with those of the route of an ECO's nets that holds every other wire
PNR_HOLD_ROUTE_HOOKS ?= tools/pnr_hold_route_hooks.tcl
