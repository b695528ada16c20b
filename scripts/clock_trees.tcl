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
# The SRAM clock pins are tapped early on purpose, so only flip-flops count as sinks.
foreach clock $::env(TREE_CLOCKS) {
    if {![llength [get_clocks -quiet $clock]]} { error "no clock $clock in the constraints" }
    set sinks 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue

        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} { error "no clock arrival at [get_full_name $pin]" }
        set source [lindex [$path pins] end]
        if {[get_full_name $source] ne $clock} {
            error "the clock at [get_full_name $pin] comes from [get_full_name $source], not $clock"
        }
        set source_path [sta::vertex_worst_arrival_path_rf [lindex [$source vertices] 0] rise max]
        set edge [expr {$source_path eq "NULL" ? 0.0 : [$source_path arrival]}]
        puts [format "TREE sink %s %.2f %s" $clock [expr {([$path arrival] - $edge) * 1e12}] \
            [regsub -all {\\} [get_full_name $pin] {}]]
        incr sinks
    }
    puts "TREE clock $clock $sinks"
}
puts "TREE done"

} message]} {
    puts "TREE error $message"
    exit 1
}
exit 0
