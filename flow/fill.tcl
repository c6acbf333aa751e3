source flow/settings.tcl
source flow/common.tcl

read_stage [setting_from_env LAYOUT_ROUTE_END 12_eco]
filler_placement $filler_masters
check_placement -verbose
global_connect

write_stage 13_fill
