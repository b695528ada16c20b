set_cmd_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 740.7 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 1242.2 [get_ports rx_clk$lane]
}
set_propagated_clock [all_clocks]
