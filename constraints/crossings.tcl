# CROSSING SEARCH
# Registers are grouped by the clock root that reaches them, and every data pin of one group that
# logic from another group reaches is a crossing. Macros belong to no group, because the elastic
# buffer's two-clock register file is timed on each side by its own Liberty arcs.

# Each group is {name cells}. The result holds {launch capture starts ends} for every pair of
# groups that logic joins, with the launching registers and the capturing pins. The timers don't
# all mark the SRAMs as macros, so they are known by their masters.
proc crossing_pairs {groups {macros {fakeram_256x64 fakeregfile_64x64}}} {
    set group_of {}
    set kept {}
    foreach {name cells} $groups {
        set registers {}
        foreach cell $cells {
            if {[get_property $cell ref_name] in $macros} continue
            dict set group_of [get_full_name $cell] $name
            lappend registers $cell
        }
        lappend kept $name $registers
    }

    set pairs {}
    foreach {launch cells} $kept {
        set outputs {}
        set launch_names {}
        foreach cell $cells {
            dict set launch_names [get_full_name $cell] 1
            lappend outputs {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
        }
        if {![llength $outputs]} continue

        set ends {}
        foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
            set owner [get_full_name [$pin instance]]
            if {![dict exists $group_of $owner]} continue
            set capture [dict get $group_of $owner]
            if {$capture ne $launch} { dict lappend ends $capture $pin }
        }

        dict for {capture pins} $ends {
            set starts {}
            foreach cell [get_fanin -to $pins -flat -only_cells -startpoints_only] {
                if {[dict exists $launch_names [get_full_name $cell]]} { lappend starts $cell }
            }
            if {[llength $starts]} { lappend pairs [list $launch $capture $starts $pins] }
        }
    }
    return $pairs
}
