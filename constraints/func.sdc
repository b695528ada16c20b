# UNITS
set_cmd_units -time ps -capacitance fF

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] crossings.tcl]

# CLOCKS
create_clock -name core_clk -period 740.7 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 1242.2 [get_ports rx_clk$lane]
}
create_clock -name hclk -period 2500 [get_ports hclk]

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
# Functional mode: every clock root passes its own clock, not test_clk.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# LANES
foreach lane {0 1 2 3} {
    set_input_delay -max 500 -clock rx_clk$lane [get_ports rx_data$lane*]
    set_input_delay -min 500 -clock rx_clk$lane [get_ports rx_data$lane*]
}

# TRANSMIT
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 335 [get_ports tx_ready]
set_input_delay {*}$core_outside -min 0 [get_ports tx_ready]
set_output_delay {*}$core_outside -max 335 [get_ports {tx_valid tx_data* tx_first tx_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {tx_valid tx_data* tx_first tx_last}]

# HOST DMA
set_input_delay {*}$core_outside -max 405 [get_ports {dma_rd_valid dma_rd_data* dma_rd_last dma_wr_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {dma_rd_valid dma_rd_data* dma_rd_last dma_wr_ready}]
set_output_delay {*}$core_outside -max 405 [get_ports {dma_rd_ready dma_wr_valid dma_wr_data* dma_wr_last dma_wr_chunk*}]
set_output_delay {*}$core_outside -min 0 [get_ports {dma_rd_ready dma_wr_valid dma_wr_data* dma_wr_last dma_wr_chunk*}]

# REGISTER BUS AND INTERRUPT
set bus_outside [at_mean_arrival hclk]
set_input_delay {*}$bus_outside -max 1250 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$bus_outside -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$bus_outside -max 1250 [get_ports {ahb_* irq} -filter "direction == output"]
set_output_delay {*}$bus_outside -min 0 [get_ports {ahb_* irq} -filter "direction == output"]

# DOMAINS
set groups {}
set clock_of {}
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
    set registers [all_registers -clock $clock -cells]
    lappend groups $clock $registers
    foreach cell $registers { dict set clock_of [get_full_name $cell] $clock }
}

# SCAN PORTS
# Once the chains are stitched, each scan port meets one chain, which lies in one domain, and the
# port is timed against that domain's clock with a nominal 100 ps outside. Before stitching the
# ports drive and read nothing.
set chain_outside [dict create core_clk $core_outside hclk $bus_outside]
foreach port [get_ports scan_in*] {
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
        set owner [get_full_name [$pin instance]]
        if {![dict exists $clock_of $owner]} continue
        set clock [dict get $clock_of $owner]
        if {![dict exists $chain_outside $clock]} { dict set chain_outside $clock [at_mean_arrival $clock] }
        set_input_delay {*}[dict get $chain_outside $clock] -max 100 $port
        set_input_delay {*}[dict get $chain_outside $clock] -min 0 $port
        break
    }
}
foreach port [get_ports scan_out*] {
    foreach cell [get_fanin -to $port -flat -only_cells -startpoints_only] {
        set owner [get_full_name $cell]
        if {![dict exists $clock_of $owner]} continue
        set clock [dict get $clock_of $owner]
        if {![dict exists $chain_outside $clock]} { dict set chain_outside $clock [at_mean_arrival $clock] }
        set_output_delay {*}[dict get $chain_outside $clock] -max 100 $port
        set_output_delay {*}[dict get $chain_outside $clock] -min 0 $port
        break
    }
}

# RESETS
set resets [get_ports {core_rst_n rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n hrst_n}]
# Resets are asynchronous and reach only the reset synchronizers' first two flops, so they get
# the crossing bound in place of a clocked budget and no removal check.
set_max_delay 600 -ignore_clock_latency -from $resets
# Removal is met by the synchronizer, which releases the domain's reset a clock later.
set_false_path -hold -from $resets

# CROSSINGS
foreach pair [crossing_pairs $groups] {
    lassign $pair launch capture starts ends
    # Asynchronous clocks: the capture side is the first stage of a synchronizer, or it holds data
    # that a synchronized handshake or Gray pointer qualifies. The 600 ps bound is the Gray bus
    # limit from launch flop to first synchronizer, and hold has no meaning between the two clocks.
    set_max_delay 600 -ignore_clock_latency -from $starts -to $ends
    # Hold between asynchronous clocks has no meaning (see the bound above).
    set_false_path -hold -from $starts -to $ends
}
