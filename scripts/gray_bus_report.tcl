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
# The functional SDC propagates its clocks only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

if {$::env(PARASITICS) eq "estimate"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "GRAY parasitics estimate"
} else {
    read_spef $::env(PARASITICS)
    puts "GRAY parasitics spef"
}

sta::find_timing

# SYNCHRONIZERS
# Each bus is found from its first synchronizer stages, and the register that drives each of
# them must be the pointer bit of the same lane and index.
set first_stage {
    write {g_lane\[(\d+)\]\.u_read\.g_write_gray\[(\d+)\]\.u_sync\.u_first$}
    read  {g_lane\[(\d+)\]\.u_lane\.u_write\.g_read_gray\[(\d+)\]\.u_sync\.u_first$}
}
set launch_name {
    write {g_lane\[%d\]\.u_lane\.u_write\.write_gray\[%d\]([^0-9A-Za-z_.\[]|$)}
    read  {g_lane\[%d\]\.u_read\.read_gray\[%d\]([^0-9A-Za-z_.\[]|$)}
}

set found 0
foreach cell [get_cells *] {
    regsub -all {\\} [get_full_name $cell] {} name
    foreach {direction pattern} $first_stage {
        if {![regexp $pattern $name -> lane bit]} continue
        incr found

        set d_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        set starts [get_fanin -to $d_pin -flat -startpoints_only -only_cells]
        if {[llength $starts] != 1} {
            error "$name/D has [llength $starts] start points, not one launch register"
        }
        set launch [lindex $starts 0]
        regsub -all {\\} [get_full_name $launch] {} launch_full
        if {![regexp [format [dict get $launch_name $direction] $lane $bit] $launch_full]} {
            error "$name/D is driven by $launch_full, not by pointer bit $bit of lane $lane"
        }

        # The launch registers capture on the rising edge, so their clock pin is read on that
        # edge, and both arrivals count from the rising edge at the clock's source port.
        set clock_pin [get_pins -of_objects $launch -filter "is_register_clock == 1"]
        if {[llength $clock_pin] != 1} { error "$launch_full has no single clock pin" }
        set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
        set data_path [sta::vertex_worst_arrival_path [lindex [$d_pin vertices] 0] max]
        if {$clock_path eq "NULL" || $data_path eq "NULL"} {
            error "no arrival at $launch_full or at $name/D"
        }
        set source [lindex [$clock_path pins] end]
        set clock [get_full_name $source]
        if {[get_full_name [lindex [$data_path pins] end]] ne $clock} {
            error "the latest arrival at $name/D does not start at $clock"
        }
        set edge_path [sta::vertex_worst_arrival_path_rf [lindex [$source vertices] 0] rise max]
        set edge [expr {$edge_path eq "NULL" ? 0.0 : [$edge_path arrival]}]
        set clock_ps [expr {([$clock_path arrival] - $edge) * 1e12}]
        set data_ps [expr {([$data_path arrival] - $edge) * 1e12}]
        if {$data_ps <= $clock_ps} { error "$name/D is reached before the clock of $launch_full" }

        puts [format "GRAY bit %s %s %s %s %.2f %.2f %s %s" $direction $lane $bit $clock \
            $clock_ps $data_ps $launch_full $name]
    }
}
puts "GRAY done $found"

} message]} {
    puts "GRAY error $message"
    exit 1
}
exit 0
