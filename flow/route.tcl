source [file join [file dirname [info script]] config.tcl]
load_stage 1

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup

# BOTH MODES
# Hold is repaired in the functional and the shift mode at once, so that the delay cells that
# shift needs on the port paths are placed with the functional setup checks in view. The first
# mode name takes over the constraints read so far, so the functional ones are read again under
# it. Shift gets both corners before its constraints are read, because the port budgets refer to
# the mean test clock arrival that these corners give.
set_mode func
read_sdc $::env(STAGE_SDC)
set_mode shift
define_scene shift_slow -mode shift -liberty [liberty_files SS]
define_scene shift_fast -mode shift -liberty [liberty_files FF]
estimate_parasitics -global_routing
read_sdc [file join [file dirname [info script]] .. constraints shift.sdc]
set_mode func

# The SRAM inputs get 10 ps more hold margin than the rest, because the estimate here has come
# out up to 14 ps optimistic against extraction there, and the SRAM models are typical only.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input && is_clock"]
set_clock_uncertainty -hold 18 $sram_clocks
repair_timing -hold -hold_margin 10
unset_clock_uncertainty -hold $sram_clocks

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
