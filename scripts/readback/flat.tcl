set views $::env(READBACK_VIEWS)
set out $::env(READBACK_OUT)
set mode $::env(MODE)
set corner $::env(CORNER)
set design sucrose_cxe
source [file join [file dirname [info script]] common.tcl]

# LIBRARIES
# The cell libraries come first, so that the session works in their units (ps and fF).
read_corner_libraries $corner

# VIEWS
read_verilog $views/$design.v
link_design $design
# READBACK_SPEF can name other parasitics of the same layout, such as sign-off's own extraction.
set spef [expr {[info exists ::env(READBACK_SPEF)] ? $::env(READBACK_SPEF) : "$views/$design.spef"}]
read_spef $spef
set sdc $views/${design}_$mode.sdc
read_sdc $sdc

set result [open $out/flat_${mode}_$corner.tsv w]

# UNITS
# The written SDC carries no set_cmd_units, so its figures are taken in the session's units. Each
# clock period must match the source constraints, which state their own units.
set constraints [read_text $views/constraints/$mode.sdc]
set scale 1.0
if {[regexp -- {set_cmd_units[^\n]*-time\s+ns} $constraints]} { set scale 1000.0 }
foreach {line name period} [regexp -all -inline -- {create_clock -name (\w+) -period ([0-9.]+)} $constraints] {
    set held [expr {[[get_clocks $name] period] * 1e12}]
    set wanted [expr {$period * $scale}]
    set verdict [expr {abs($held - $wanted) < 0.01 ? "ok" : "MISMATCH"}]
    puts $result [join [list units $name [format %.2f $held] [format %.2f $wanted] $verdict] \t]
}

# DERATES
# The source constraints give 5% on cells and nets and 10% on the SRAM arcs. A derate on a library
# cell that the session does not hold is lost with only a warning, so each one is looked up.
set written [read_text $sdc]
foreach {pattern wanted} {
    {set_timing_derate -early 0\.95\d*\s*$} global_early
    {set_timing_derate -late 1\.05\d*\s*$} global_late
    {set_timing_derate -cell_delay -early 0\.90*\s+\[get_lib_cells \{fakeram_256x64/} ram_early
    {set_timing_derate -cell_delay -late 1\.10*\s+\[get_lib_cells \{fakeram_256x64/} ram_late
    {set_timing_derate -cell_delay -early 0\.90*\s+\[get_lib_cells \{fakeregfile_64x64/} regfile_early
    {set_timing_derate -cell_delay -late 1\.10*\s+\[get_lib_cells \{fakeregfile_64x64/} regfile_late
} {
    set found [regexp -line -- $pattern $written]
    puts $result [join [list derate $wanted [expr {$found ? "ok" : "MISSING"}]] \t]
}
foreach master {fakeram_256x64 fakeregfile_64x64} {
    set held [llength [get_lib_cells -quiet $master/$master]]
    puts $result [join [list derate_target $master [expr {$held ? "ok" : "MISSING"}]] \t]
}

# WORST SLACK
foreach delay {max min} {
    set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    puts $result [join [concat worst $delay [path_row $worst]] \t]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        puts $result [join [concat group $delay [group_name $path] [path_row $path]] \t]
    }
}

# REGISTER TO REGISTER
# The worst path of each group with a register at each end, apart from the port budgets and their
# reference pins.
foreach delay {max min} {
    set done {}
    foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 5000 -endpoint_path_count 1] {
        if {[[[[$path path] start_path] pin] is_top_level_port] || [$path is_output_delay]} continue
        set group [group_name $path]
        if {[dict exists $done $group]} continue
        dict set done $group 1
        puts $result [join [concat internal $delay $group [path_row $path]] \t]
    }
}

# REFERENCE PINS
# Each port budget is measured from the clock arrival at one register, which the written SDC names.
set seen {}
foreach {line clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\w+)\}\] -m\w+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
    if {[dict exists $seen $clock]} continue
    dict set seen $clock $pin
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    puts $result [join [list reference $clock $pin [ps $late] [ps $early]] \t]
}

# PORTS
if {$mode eq "func"} {
    foreach {group direction} $port_groups {
        foreach delay {max min} {
            puts $result [join [concat port $group $delay [port_row $group $direction $delay]] \t]
        }
    }
}

close $result
