# UNITS
set_cmd_units -time ps -capacitance fF

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] crossings.tcl]

# CLOCKS
create_clock -name test_clk -period 10000 [get_ports test_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical corner only, so their arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]

# MODE
# Scan shift: every clock root passes test_clk and every reset synchronizer is held released.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS
# In shift the functional ports carry nothing, and every clocked port is timed against test_clk
# with the scan ports' 3 ns. The lanes keep the functional hold budget of 500 ps.
set test_outside [at_mean_arrival test_clk]
set_input_delay {*}$test_outside -max 3000 [get_ports rx_data*]
set_input_delay {*}$test_outside -min 500 [get_ports rx_data*]

set inputs [get_ports {tx_ready dma_rd_valid dma_rd_data* dma_rd_last dma_wr_ready ahb_* scan_in*} -filter "direction == input"]
set_input_delay {*}$test_outside -max 3000 $inputs
set_input_delay {*}$test_outside -min 0 $inputs
set_output_delay {*}$test_outside -max 3000 [all_outputs]
set_output_delay {*}$test_outside -min 0 [all_outputs]

# The tester moves scan_en at least 500 ps after the test clock edge. Its tree reaches some scan
# enables ahead of the mean arrival of test_clk, which would otherwise miss hold by up to 35 ps.
set_input_delay {*}$test_outside -max 3000 [get_ports scan_en]
set_input_delay {*}$test_outside -min 500 [get_ports scan_en]

# RESETS
set resets [get_ports {core_rst_n rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n hrst_n}]
# Resets are asynchronous and reach only the reset synchronizers' first two flops, so they get
# the crossing bound in place of a clocked budget and no removal check.
set_max_delay 600 -ignore_clock_latency -from $resets
# Removal is met by the synchronizer, which releases the domain's reset a clock later.
set_false_path -hold -from $resets

# DOMAINS
# The functional domains are found from the clock roots. Each root multiplexer is the first cell
# past the buffers that the tree builder may put on its functional clock port, and the registers
# that its outputs reach form the domain. The walk goes by single levels, because test_mode blocks
# the functional side of every multiplexer.
set groups {}
foreach root {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
    set cells {}
    set outputs [get_ports $root]
    while {[llength $outputs]} {
        set next {}
        foreach pin [get_fanout -from $outputs -flat -levels 1] {
            if {[$pin is_top_level_port] || ![$pin is_load]} continue
            set cell [$pin instance]
            set output [get_pins -of_objects $cell -filter "direction == output"]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend next {*}$output
                continue
            }
            foreach reached [get_fanout -from $output -flat -only_cells] {
                if {[get_property $reached is_buffer] || [get_property $reached is_inverter]} continue
                lappend cells $reached
            }
        }
        set outputs $next
    }
    lappend groups $root $cells
}

# CROSSINGS
foreach pair [crossing_pairs $groups] {
    lassign $pair launch capture starts ends
    # The trees of the functional clocks are balanced each on its own, so in shift their skew
    # against each other is unbounded. Paths between domains end at D pins that scan_en deselects
    # or at flops outside the chains, so their hold check is removed; scripts/check_layout.tcl
    # confirms both for every such capture.
    set_false_path -hold -from $starts -to $ends
}
