source [file join [file dirname [info script]] .. flow config.tcl]
read_libraries
read_def $::env(STAGE_DEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

# The spliced layout is written again as the stage's database, DEF and netlist.
check_placement
save_stage
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(STAGE_OUT).v

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
report_clock_slack
report_worst_slack -min
report_design_area
