source [file join [file dirname [info script]] .. flow config.tcl]

# Slack of the paths through each wired spare cell, each load that the ECO moved and the driver of
# each net that gained or lost loads, at one corner, on the extracted layout.
set corner $::env(CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
foreach file [liberty_files $corner] { read_liberty $file }
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc constraints/func.sdc
set_thread_count $::env(THREADS)

# The wired spares come from the patch stage's table, the moved loads from its net table.
set pins {}
set table [open $::env(ECO_SPARES)]
gets $table
while {[gets $table line] >= 0} {
    set cell [lindex [split $line \t] 0]
    lappend pins [list spare $cell/Y]
}
close $table
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
    if {[regexp {^move \{?([^ {}]+)\}? } $line -> pin]} { lappend pins [list load $pin] }
}
close $plan

# A net of the layout that gained or lost loads slows or speeds the paths through its driver.
set nets [open $::env(ECO_NETS)]
gets $nets
while {[gets $nets line] >= 0} {
    lassign [split $line \t] name change
    if {$change ne "connections" || [string match spare_* $name]} continue
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1} { error "net $name has no single driver" }
    # Tie cells, the revision's among them, drive constants.
    if {[string match spare_* [get_full_name $driver]] || [string match TIE* [get_property [$driver instance] ref_name]]} continue
    lappend pins [list net [get_full_name $driver]]
}
close $nets

set report [open $::env(REPORT) w]
puts $report "kind\tpin\tcorner\tsetup_ps\thold_ps\tendpoint"
# With BEFORE set, the same loads and drivers are timed on the layout before the ECO, which has
# no wired spare.
set before [expr {[info exists ::env(BEFORE)] && $::env(BEFORE)}]
foreach entry $pins {
    lassign $entry kind name
    if {$before && $kind eq "spare"} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "no pin $name" }
    set setup [lindex [find_timing_paths -through $pin -path_delay max] 0]
    set hold [lindex [find_timing_paths -through $pin -path_delay min] 0]
    if {$setup eq "" || $hold eq ""} { error "no timed path through $name" }
    puts $report [format "%s\t%s\t%s\t%.1f\t%.1f\t%s" $kind $name $corner [sta::time_sta_ui [$setup slack]] \
        [sta::time_sta_ui [$hold slack]] [get_full_name [$setup pin]]]
}
close $report
puts "eco paths: [llength $pins] pins at $corner"
