source [file join [file dirname [info script]] .. flow config.tcl]
load_stage 1
set block [ord::get_db_block]

# CHANGED NETS
set changed {}
set nets [open $::env(ECO_NETS)]
gets $nets
while {[gets $nets line] >= 0} { dict set changed [lindex [split $line \t] 0] 1 }
close $nets

# HELD WIRES
# The router redoes the wires of nets near the ones that it routes, so in this session every
# other net is made special, its wires and vias copied into special wiring, which the router takes
# as fixed. Only the changed nets' wires are written back into the layout.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
            set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wiring, [dict size $changed] to route"

# ROUTING
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
# The spare groups' pins sit close together in one row, so a further call may be needed to
# clear the last violations there; each goes on from the wires of the one before.
for {set call 1} {$call <= 4} {incr call} {
    detailed_route -output_drc $::env(STAGE_OUT).drc -droute_end_iter 30 -verbose 1
    set report [open $::env(STAGE_OUT).drc]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
    puts "eco: $violations router violations after call $call"
    if {$violations == 0} break
}
write_def $::env(STAGE_OUT).def
