source [file join [file dirname [info script]] config.tcl]
load_stage

# CLOCK TREE
# Clock wires are priced on M5, where the tree runs, in place of the kit's average, and the
# tree is held to the plan's 60 ps of skew, which the builder would otherwise spend on timing.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 60

# The port budgets count from the mean clock arrival once the tree stands, so the constraints are
# read again.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_slack
report_clock_skew
report_worst_slack -min
report_design_area

save_stage
