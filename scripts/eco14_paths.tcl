source [file join [file dirname [info script]] .. flow config.tcl]

# One corner a session, as sign-off times it: setup at SS, hold at FF.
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
set block [ord::get_db_block]
source $::env(ECO_CONE)

# CHANGED ENDS
# The roots of the new cones, the ends behind each replaced net and the new flops, in groups. A
# group whose pins the layout lacks (the new flops before the ECO) is reported as absent.
proc ends_behind {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { return {} }
    set ends {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ends {*}[get_fanout -from [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] -endpoints_only -flat]
        }
    }
    return $ends
}

set groups {}
foreach root $eco_pin_roots {
    lassign $root name pin
    dict set groups "$name/$pin" [get_pins -quiet $name/$pin]
}
foreach root $eco_roots {
    dict set groups "port [lindex $root 0]" [get_ports -quiet [lindex $root 0]]
}
foreach root $eco_net_roots {
    dict set groups "behind [lindex $root 0]" [ends_behind [lindex $root 0]]
}
set flops {}
foreach entry $eco_clocks {
    set pin [get_pins -quiet [lindex $entry 0]/D]
    if {[llength $pin]} { lappend flops $pin }
}
dict set groups "new flops" $flops

set report [open $::env(REPORT) w]
puts $report "group\tends\tcorner\tcheck\tslack_ps\tendpoint"
set check [expr {$corner eq "SS" ? "max" : "min"}]
dict for {name pins} $groups {
    if {![llength $pins]} {
        puts $report "$name\t0\t$corner\t$check\t-\tabsent"
        continue
    }
    set path [lindex [find_timing_paths -to $pins -path_delay $check -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
        puts $report "$name\t[llength $pins]\t$corner\t$check\t-\tunconstrained"
        continue
    }
    puts $report [format "%s\t%d\t%s\t%s\t%.1f\t%s" $name [llength $pins] $corner $check \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
close $report
