source [file join [file dirname [info script]] config.tcl]
load_stage 1

# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(STAGE_OUT).v

# TIMING
# Parasitics are extracted from the routed wires with the kit's rules and read back for timing.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
report_clock_slack
report_worst_slack -min
report_design_area
