source [file join [file dirname [info script]] config.tcl]
load_stage

# GLOBAL ROUTE
# Signals stay on M2 to M7 (M1 holds the cells' pins and rails), clocks on M4 to M7; M8 and M9
# carry only the grid.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $::env(STAGE_OUT).congestion -allow_congestion -verbose

estimate_parasitics -global_routing
report_clock_slack

save_stage
