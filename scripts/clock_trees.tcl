if {[catch {

# KIT
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# LAYOUT AND CONSTRAINTS
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

if {$::env(PARASITICS) eq "estimate"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "TREE parasitics estimate"
} else {
    read_spef $::env(PARASITICS)
    puts "TREE parasitics spef"
}
sta::find_timing

# SINKS
# Flip-flop clock pins and the macro clock pins behind their gates both count. A macro's two
# clock pins can lie in two domains, so each pin is given to the clock that reaches it.
proc sink_latency {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { error "no clock arrival at [get_full_name $pin]" }
    set source [lindex [$path pins] end]
    set source_path [sta::vertex_worst_arrival_path_rf [lindex [$source vertices] 0] rise max]
    set edge [expr {$source_path eq "NULL" ? 0.0 : [$source_path arrival]}]
    list [get_full_name $source] [expr {([$path arrival] - $edge) * 1e12}]
}

set counts {}
foreach clock $::env(TREE_CLOCKS) {
    if {![llength [get_clocks -quiet $clock]]} { error "no clock $clock in the constraints" }
    dict set counts $clock 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        lassign [sink_latency $pin] source latency
        if {$source ne $clock} { error "the clock at [get_full_name $pin] comes from $source, not $clock" }
        puts [format "TREE sink %s %.2f flop %s" $clock $latency [regsub -all {\\} [get_full_name $pin] {}]]
        dict incr counts $clock
    }
}

foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ni {fakeram_256x64 fakeregfile_64x64}} continue
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} continue
        lassign [sink_latency $pin] source latency
        if {![dict exists $counts $source]} { error "the clock at [get_full_name $pin] comes from $source" }
        puts [format "TREE sink %s %.2f macro %s" $source $latency [regsub -all {\\} [get_full_name $pin] {}]]
        dict incr counts $source
    }
}
dict for {clock count} $counts {
    puts "TREE clock $clock $count"
}
puts "TREE done"

} message]} {
    puts "TREE error $message"
    exit 1
}
exit 0
