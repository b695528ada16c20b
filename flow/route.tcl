source [file join [file dirname [info script]] config.tcl]
load_stage 1

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup

# The scan enable and test mode trees have gained loads since placement. The functional
# constraints hold both constant, which keeps repair off them, so they are freed for one more
# repair of slew and load.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# DETAILED ROUTE
# The router stops after 30 passes with whatever violations are left, so that the stage always
# ends with a database to look at; they are listed beside it.
global_route -allow_congestion
detailed_route -output_drc $::env(STAGE_OUT).drc -droute_end_iter 30 -verbose 1

report_clock_slack
report_worst_slack -min

save_stage
