source [file join [file dirname [info script]] config.tcl]
load_stage

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]

# Port names matching the patterns, each pattern's bits lowest first, in the order given.
proc bits {args} {
    set names {}
    foreach pattern $args {
        set found {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            lappend found [list $index $name]
        }
        foreach entry [lsort -integer -index 0 $found] { lappend names [lindex $entry 1] }
    }
    return $names
}

# One pin after another along an edge, from a start in microns, at a fixed step.
proc line_up {names edge layer start step} {
    global die_width die_height
    set at $start
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $at] }
            east  { set location [list $die_width $at] }
            north { set location [list $at $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

# WEST EDGE
# Each lane island carries its transmit slice low and its lane group above it, with the lane
# clock in the middle of the lane's bits. The register files lie flush with this edge and block
# M1 to M4, so the west pins are on M6. The transmit handshake sits in the gap between the
# islands of lanes 1 and 2, beside the framer.
set west_step [expr {3 * 0.064}]
set transmit [bits "tx_data\[*\]"]
for {set lane 0} {$lane < 4} {incr lane} {
    set base [expr {$core_y + (3 - $lane) * 32.0}]
    line_up [lrange $transmit [expr {64 * $lane}] [expr {64 * $lane + 63}]] west M6 [expr {$base + 1.0}] $west_step
    set data [bits "rx_data$lane\[*\]"]
    line_up [concat [lrange $data 0 32] rx_clk$lane [lrange $data 33 end]] west M6 [expr {$base + 15.0}] $west_step
}
line_up {tx_valid tx_ready tx_first tx_last} west M6 [expr {$core_y + 2 * 32.0 - 3.0}] $west_step

# EAST EDGE
# Host read and write buses face the skid buffers in the east channel. Nothing blocks M4 here.
set host [bits dma_rd_valid dma_rd_ready dma_rd_last "dma_rd_data\[*\]" dma_wr_valid dma_wr_ready dma_wr_last "dma_wr_chunk\[*\]" "dma_wr_data\[*\]"]
line_up $host east M4 [expr {$core_y + 12.0}] [expr {5 * 0.048}]

# NORTH EDGE
# The register bus, its clock and the resets and test controls lie over the register file in the
# north strip of the west column; core_clk is at mid-width, over the upper channel that holds its
# root; the scan ports spread over the rest of the edge.
set bus [bits "ahb_haddr\[*\]" ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hready hclk hrst_n \
             ahb_hreadyout ahb_hresp "ahb_hwdata\[*\]" "ahb_hrdata\[*\]" irq]
line_up $bus north M5 [expr {$core_x + 2.0}] 0.48
line_up {rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n test_clk test_mode scan_en} north M5 [expr {$core_x + 59.0}] 0.96
line_up {core_rst_n core_clk} north M5 [expr {$core_x + $core_width / 2 - 0.96}] 0.96

set scan {}
foreach input [bits "scan_in\[*\]"] output [bits "scan_out\[*\]"] { lappend scan $input $output }
line_up $scan north M5 [expr {$core_x + 170.0}] 1.92

save_stage
