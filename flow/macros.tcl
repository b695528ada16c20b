source [file join [file dirname [info script]] config.tcl]
load_stage

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_y}]

# The numbers in an instance's name, in order: lane for the register files, bank and slice for
# the bank SRAMs.
proc name_indices {inst} {
    regexp -all -inline {\d+} [string map {. " " / " "} [$inst getName]]
}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return $found
}

# Both SRAMs have their pins on M4 at multiples of 0.048 um from their lower edge, so each is
# placed at a multiple of the M4 track step from the core origin.
proc on_track {value} {
    expr {round($value / 0.048) * 0.048}
}

# LANE ISLANDS
# The register files lie flush with the west edge, lane 0 at the top, each mirrored so that its
# pins face the lane logic to the east. An island is 32 um, so 4 um separate the files and the
# top one ends 27 um below the north edge.
set island [on_track 32.0]
foreach inst [macros_of fakeregfile_64x64] {
    set lane [lindex [name_indices $inst] 0]
    set x $core_x
    set y [expr {$core_y + (3 - $lane) * $island}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
}

# BANK ARRAY
# Three rows of eleven columns, flush with the south and north edges, with horizontal channels
# of 12.6 um between the rows. From the west the columns pair up as FN (pins east) and N (pins
# west) around 8 um channels, pairs meeting back to back; the eleventh column faces a 14 um east
# channel, which also holds the host skid buffers.
set ram_width 16.72
set ram_height 42.0
set channel 8.0
set east_channel 14.0
set row_y [list 0.0 [on_track [expr {($core_height - $ram_height) / 2}]] [expr {$core_height - $ram_height}]]
set column_x {}
set x [expr {$core_width - $east_channel - $ram_width}]
for {set column 10} {$column >= 0} {incr column -1} {
    set column_x [linsert $column_x 0 $x]
    if {$column % 2} {
        set x [expr {$x - $channel - $ram_width}]
    } else {
        set x [expr {$x - $ram_width}]
    }
}

# Sites are taken channel by channel from the west, south to north within a channel, then up the
# eleventh column. Each 64-bit slice takes eight sites in a row, so its write data, read capture
# and steering stay around one or two channels, and only the narrow address runs across.
set sites {}
for {set pair 0} {$pair < 5} {incr pair} {
    foreach row {0 1 2} {
        lappend sites [list $row [expr {2 * $pair}]] [list $row [expr {2 * $pair + 1}]]
    }
}
foreach row {0 1 2} { lappend sites [list $row 10] }

set ordered {}
foreach inst [macros_of fakeram_256x64] {
    lassign [name_indices $inst] bank slice
    lappend ordered [list $slice $bank $inst]
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

foreach entry $ordered site [lrange $sites 0 [expr {[llength $ordered] - 1}]] {
    set inst [lindex $entry 2]
    lassign $site row column
    set x [expr {$core_x + [lindex $column_x $column]}]
    set y [expr {$core_y + [lindex $row_y $row]}]
    set pins_east [expr {$column % 2 == 0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$pins_east ? "MY" : "R0"}] -exact
}

foreach inst [concat [macros_of fakeregfile_64x64] [macros_of fakeram_256x64]] {
    $inst setPlacementStatus FIRM
}

save_stage
