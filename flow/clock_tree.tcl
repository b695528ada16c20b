source [file join [file dirname [info script]] config.tcl]
load_stage

# CLOCK TREE
# Clock wires are priced on M5, where the tree runs, in place of the kit's average, and the
# tree is held to the plan's 60 ps of skew, which the builder would otherwise spend on timing.
# The builder would also copy the root multiplexers, whose test clock inputs then hang on one
# unbalanced wire, so that a domain's registers lie up to 0.14 ns apart in shift.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 60 \
    -no_gate_clones

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
estimate_parasitics -placement

# REPORTS
report_clock_skew
report_clock_slack
report_worst_slack -min

save_stage
