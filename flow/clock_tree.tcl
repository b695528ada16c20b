source [file join [file dirname [info script]] config.tcl]
load_stage

# CLOCK GATES
# The wrappers instantiate RVT clock gates, and every register behind a gate waits for it, so the
# gates are taken to SLVT together with the tree's buffers.
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} { $inst swapMaster $gate_master }
}

# CLOCK TREE
# Clock wires are priced on M5, where the tree runs, in place of the kit's average. The tree is
# built of SLVT buffers, which take about a fifth less time a level than LVT ones at SS. Its
# skew limit is 30 ps, half the plan's. Below about 50 ps the builder leaves no skew on purpose
# and balances the branches closely, which the routed tree needs, because routing adds up to
# 60 ps to the long branches behind the clock gates and little to the rest. The builder would
# also copy the root multiplexers, whose test clock inputs then hang on one unbalanced wire, so
# that a domain's registers lie up to 0.14 ns apart in shift.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -max_skew 30 -no_gate_clones

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
estimate_parasitics -placement

# REPORTS
report_clock_skew
report_clock_slack
report_worst_slack -min

save_stage
