# KIT
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x64 fakeregfile_64x64}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set scan_master SDFHx1_ASAP7_75t_R

# Synthesis leaves these out, and so does repair: no scan twin, latches, and cells that only the
# scan and clock gate wrappers place.
set dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQNx1* *DHLx* *DLLx* *SDF* *ICG*}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# Slow corner for setup, fast corner for hold; both carry every Vt that synthesis may pick.
proc liberty_files {suffix} {
    global lib_dir macro_masters
    set files {}
    foreach vt {LVT SLVT RVT} {
        foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
            lappend files $lib_dir/[string map [list % ${vt}_${suffix}_nldm] asap7sc7p5t_$group]
        }
    }
    foreach macro $macro_masters { lappend files $lib_dir/$macro.lib }
    return $files
}

proc read_libraries {} {
    global platform macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }

    define_corners slow fast
    foreach {corner suffix} {slow SS fast FF} {
        foreach file [liberty_files $suffix] { read_liberty -corner $corner $file }
    }
}

# STAGES
# Every stage reads the database of the one before and writes its own, with a DEF beside it for
# the open tools and sign-off. Behind the clock tree the constraints propagate the clocks and
# time the ports from the mean clock arrival.
proc load_stage {{tree_built 0}} {
    global dont_use
    set ::clock_tree_built $tree_built
    read_libraries
    read_db $::env(STAGE_IN)
    read_sdc $::env(STAGE_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $dont_use
    set_thread_count $::env(THREADS)
}

proc save_stage {} {
    write_db $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
}

# REPORTS
# Worst setup slack and total negative slack of each capture clock, crossings apart.
proc slack_key {path} {
    expr {[$path is_path_delay] ? "crossings" : [get_name [$path target_clk]]}
}

proc report_clock_slack {} {
    set worst {}
    set total {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set key [slack_key $path]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
    }
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set key [slack_key $path]
        set sum [expr {[dict exists $total $key] ? [dict get $total $key] : 0.0}]
        dict set total $key [expr {$sum + [sta::time_sta_ui [$path slack]]}]
    }
    dict for {key slack} $worst {
        set tns [expr {[dict exists $total $key] ? [dict get $total $key] : 0.0}]
        puts [format "slack %-10s wns %8.1f ps  tns %11.1f ps" $key $slack $tns]
    }
}
