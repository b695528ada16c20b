source [file join [file dirname [info script]] config.tcl]
load_stage

# REPAIR
# The functional constraints hold scan_en at 0, which would leave its ten thousand loads on the
# port; freed here, it gets a buffer tree like any other net.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# LEGAL PLACEMENT
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_slack
report_design_area

save_stage
