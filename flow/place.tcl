source [file join [file dirname [info script]] config.tcl]
load_stage

# REPAIR
# The functional constraints hold scan_en and test_mode, which would leave the ten thousand loads
# of scan_en on the port and the clock multiplexers' selects unbuffered. Freed here, both get
# buffer trees like any other net. Every port that switches gets a buffer of its own.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# The test clock stays one wire from its port buffer to the root multiplexers. The functional
# constraints have no test clock, so repair would buffer it as data, and in shift that put the
# core's tree 0.36 ns behind the other domains.
set block [ord::get_db_block]
set port_net [[$block findBTerm test_clk] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
if {[llength [$port_net getITerms]] != 1 || ![get_property [sta::db_inst_to_sta $port_buffer] is_buffer]} {
    error "test_clk has no port buffer of its own"
}
set_dont_touch [get_nets [list [$port_net getName] [[[$port_buffer findITerm Y] getNet] getName]]]

repair_design

# LEGAL PLACEMENT
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_slack
report_design_area

save_stage
