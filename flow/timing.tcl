source [file join [file dirname [info script]] config.tcl]

# Each corner is timed in a session of its own, as sign-off times it. With both corners loaded,
# the port budgets' reference register came out up to 18 ps away from sign-off's at SS.
set corner $::env(CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
foreach file [liberty_files $corner] { read_liberty $file }

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(STAGE_SDC)
set_thread_count $::env(THREADS)

report_clock_slack
report_worst_slack -min

# SRAM CLOCK GATES
# The enable of each macro clock gate, setup and hold, with the worst path of each kind of gate.
# A gate is found from its macro clock pin, back through the tree's buffers.
proc driver_of {pin} {
    get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"
}

set gate_pins {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ni $macro_masters} continue
    foreach pin [get_pins -of_objects $inst] {
        if {![string match *clk [get_property $pin lib_pin_name]]} continue
        set driver [driver_of $pin]
        while {[llength $driver] == 1 && [get_property [$driver instance] is_buffer]} {
            set driver [driver_of [get_pins -of_objects [$driver instance] -filter "direction == input"]]
        }
        if {[llength $driver] != 1 || ![string match ICG* [get_property [$driver instance] ref_name]]} {
            error "no clock gate drives [get_full_name $pin]"
        }
        lappend gate_pins [get_pins -of_objects [$driver instance] -filter "lib_pin_name == ENA"]
    }
}
puts "SRAM clock gates: [llength $gate_pins]"
foreach {delay label} {max setup min hold} {
    foreach kind {g_bank u_read_gate u_write_gate} {
        set pins [lmap pin $gate_pins { expr {[string match *$kind* [get_full_name $pin]] ? $pin : [continue]} }]
        set path [lindex [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} { error "no $label path to the $kind gates" }
        puts [format "gate enable %s %-13s %7.1f ps  %s to %s" $label $kind [sta::time_sta_ui [$path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
    }
}
