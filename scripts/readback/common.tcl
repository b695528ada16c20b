set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x64 fakeregfile_64x64}

# Sample of ports compared between the flat layout and the timing model
set port_groups {
    tx_data* output
    tx_valid output
    tx_ready input
    dma_rd_data* input
    dma_wr_data* output
    ahb_hrdata* output
    ahb_hwdata* input
    rx_data0* input
}

proc read_corner_libraries {corner} {
    global lib_dir macro_masters
    foreach vt {LVT SLVT RVT} {
        foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
            read_liberty $lib_dir/[string map [list % ${vt}_${corner}_nldm] asap7sc7p5t_$group]
        }
    }
    foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Times inside the timer are in seconds.
proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

proc group_name {path} {
    expr {[$path is_path_delay] ? "path_delay" : [get_name [$path target_clk]]}
}

# slack, arrival, required, check margin, capture clock arrival, start arrival, end, start
proc path_row {path} {
    set start [[$path path] start_path]
    list [ps [$path slack]] [ps [$path data_arrival_time]] [ps [$path data_required_time]] \
        [ps [$path margin]] [ps [$path target_clk_delay]] [ps [$start arrival]] \
        [get_full_name [$path pin]] [get_full_name [$start pin]]
}

proc port_row {pattern direction delay} {
    set ports [get_ports $pattern]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $ports -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths]} { return {none} }
    set path [lindex $paths 0]
    concat [group_name $path] [path_row $path]
}
