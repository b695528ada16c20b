source [file join [file dirname [info script]] .. flow config.tcl]
load_stage 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set changes [open $::env(STAGE_OUT).changes.tsv w]
puts $changes "change\tinstance\tmaster\tx_um\ty_um"

proc record {change inst} {
    set location [$inst getLocation]
    puts $::changes [format "%s\t%s\t%s\t%.3f\t%.3f" $change [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
}

proc fail {message} {
    puts "eco: $message"
    exit 1
}

# START
# Fill comes out first and goes back in the fill stage, as in release 1.1.
remove_fillers

# Each net's pins with their cells' masters and places, to find the nets whose wires must be redone.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [net_signatures]
set status {}
foreach inst [$block getInsts] { dict set status [$inst getName] [$inst getPlacementStatus] }
global_route -start_incremental

# NEW CONES
# The cones of the changed read-data bits, cut from the patched netlist: cells, pins, the nets at
# their edge, which the layout already has, and the port roots.
source $::env(ECO_CONE)

set edge_nets {}
foreach edge $eco_edges {
    lassign $edge name kind object pin
    if {$kind eq "pin"} {
        set inst [$block findInst $object]
        if {$inst eq "NULL"} { fail "no instance $object at the cones' edge" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "no net on $object/$pin" }
        dict set edge_nets $name [$iterm getNet]
    } else {
        # An input port reaches the logic through its input buffer.
        set bterm [$block findBTerm $object]
        if {$bterm eq "NULL"} { fail "no port $object" }
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
            set net [[[lindex $loads 0] getInst] findITerm Y]
            set net [$net getNet]
        }
        dict set edge_nets $name $net
    }
}

foreach cell $eco_cells {
    lassign $cell name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { fail "no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { fail "could not create $name" }
}

set new_nets {}
foreach entry $eco_pins {
    lassign $entry name pin net_name
    if {[dict exists $edge_nets $net_name]} {
        set net [dict get $edge_nets $net_name]
    } elseif {[dict exists $new_nets $net_name]} {
        set net [dict get $new_nets $net_name]
    } else {
        set net [odb::dbNet_create $block $net_name]
        dict set new_nets $net_name $net
    }
    [[$block findInst $name] findITerm $pin] connect $net
}

# PORT ROOTS
# Each port keeps the buffers in front of it (its output buffer and the hold buffers of release
# 1.1); the first of them takes the new cone, and the old cone behind it is swept.
set swept {}
foreach root $eco_roots {
    lassign $root port net_name
    set net [[$block findBTerm $port] getNet]
    set chain_input ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { fail "no driver for $port" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} break
        set chain_input [$inst findITerm A]
        set net [$chain_input getNet]
    }
    if {$chain_input eq ""} { fail "no buffer in front of $port" }
    $chain_input disconnect
    $chain_input connect [dict get $new_nets $net_name]
    lappend swept [$net getName]
}

# DEAD LOGIC
# A cell of release 1.1 whose outputs no longer reach anything is removed, back to registers,
# macros and ports.
set removed 0
while {[llength $swept]} {
    set net [$block findNet [lindex $swept 0]]
    set swept [lrange $swept 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads} continue
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|fake|TIE)} $master]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
        }
        record removed $inst
        odb::dbInst_destroy $inst
        incr removed
        lappend swept {*}$inputs
    }
    odb::dbNet_destroy $net
}
puts "eco: $removed cells of release 1.1 removed"

# SPARES
# Each group holds one cell of every kind, inputs, data and clock tied low and the flop's set and
# reset tied high.
set spare_kinds {
    inv INVx1_ASAP7_75t_R {A}
    inv2 INVx1_ASAP7_75t_R {A}
    buf BUFx2_ASAP7_75t_R {A}
    nand2 NAND2xp5_ASAP7_75t_R {A B}
    nor2 NOR2xp33_ASAP7_75t_R {A B}
    aoi21 AOI21xp5_ASAP7_75t_R {A1 A2 B}
    oai21 OAI21xp5_ASAP7_75t_R {A1 A2 B}
    mux2 AO22x1_ASAP7_75t_R {A1 A2 B1 B2}
    dff DFFHQNx1_ASAP7_75t_R {D CLK}
    dffr DFFASRHQNx1_ASAP7_75t_R {D CLK}
}
set spares {}
set sites [open $::env(SPARE_SITES)]
while {[gets $sites line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line group x y
    set prefix [format "spare_%02d" $group]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set cells {}
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tielo]
    [$tie findITerm L] connect $low
    lappend cells $tie
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] ${prefix}_tiehi]
    [$tie findITerm H] connect $high
    lappend cells $tie
    foreach {kind master_name pins} $spare_kinds {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$kind]
        foreach pin $pins { [$inst findITerm $pin] connect $low }
        if {$kind eq "dffr"} {
            foreach pin {SETN RESETN} { [$inst findITerm $pin] connect $high }
        }
        lappend cells $inst
    }

    # The group starts in one row at its site, the cells side by side.
    set row_height [ord::microns_to_dbu 0.27]
    set left [expr {[ord::microns_to_dbu $x] - [ord::microns_to_dbu 3.0]}]
    set bottom [expr {[ord::microns_to_dbu $y] / $row_height * $row_height}]
    foreach inst $cells {
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        set left [expr {$left + [[$inst getMaster] getWidth]}]
        lappend spares $inst
    }
}
close $sites
puts "eco: [llength $spares] spare cells"

# PLACEMENT
# A new cell of the cones starts at the mean place of what it connects to, found by a few rounds
# of averaging from the cells of release 1.1 at the edge. The revision's open tie cell starts at
# its partner.
set neighbours {}
foreach entry $eco_pins {
    lassign $entry name pin net_name
    dict lappend net_cells $net_name $name
}
foreach entry $eco_pins {
    lassign $entry name pin net_name
    if {[dict exists $edge_nets $net_name]} {
        set net [dict get $edge_nets $net_name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict lappend neighbours $name [$iterm getInst] }
        }
    } else {
        foreach other [dict get $net_cells $net_name] {
            if {$other ne $name} { dict lappend neighbours $name [$block findInst $other] }
        }
        foreach iterm [[dict get $new_nets $net_name] getITerms] {
            set inst [$iterm getInst]
            if {[lsearch -exact [dict get $net_cells $net_name] [$inst getName]] < 0} { dict lappend neighbours $name $inst }
        }
    }
}

set new_cells {}
foreach cell $eco_cells { lappend new_cells [$block findInst [lindex $cell 0]] }
set anchor_x 0
set anchor_y 0
set anchors 0
foreach inst $new_cells {
    if {![dict exists $neighbours [$inst getName]]} continue
    foreach other [dict get $neighbours [$inst getName]] {
        if {[dict exists $status [$other getName]]} {
            lassign [$other getLocation] x y
            set anchor_x [expr {$anchor_x + $x}]
            set anchor_y [expr {$anchor_y + $y}]
            incr anchors
        }
    }
}
if {$anchors == 0} { fail "the cones touch no cell of release 1.1" }
foreach inst $new_cells { $inst setLocation [expr {$anchor_x / $anchors}] [expr {$anchor_y / $anchors}] }

for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        if {![dict exists $neighbours [$inst getName]]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [dict get $neighbours [$inst getName]] {
            lassign [$other getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
}
foreach inst $new_cells {
    if {[dict exists $neighbours [$inst getName]]} continue
    if {![regexp {^(.*)\.u_(high|low)$} [$inst getName] -> bit kind]} { fail "[$inst getName] connects to nothing" }
    set partner [$block findInst $bit.u_[expr {$kind eq "high" ? "low" : "high"}]]
    $inst setLocation {*}[$partner getLocation]
}
foreach inst $new_cells { $inst setPlacementStatus PLACED }

# Only new cells move: every cell of release 1.1 is locked while they are legalized, and gets its
# own status back afterwards.
proc legalize {} {
    global block status
    foreach inst [$block getInsts] {
        if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
    }
}

# Only the nets whose pins changed, or whose cells moved, are routed again.
proc route {stage} {
    global block before
    set after [net_signatures]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    puts "eco: $touched nets routed again in the $stage round"
    global_route -end_incremental
    detailed_route -output_drc $::env(STAGE_OUT).drc -droute_end_iter 30 -verbose 1
    set before $after
}

legalize

# The spares and the revision's tie cells are fixed where they stand and held from repair, so that
# a later change of metal alone finds them there.
set held_cells $spares
foreach inst $new_cells {
    if {[string match u_ahb_regs.u_revision.* [$inst getName]]} { lappend held_cells $inst }
}
foreach inst $held_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
check_placement
global_connect
route first

# REPAIR
# The carried cones come as synthesis mapped them, with the smallest cells and no buffers, so
# they are repaired against the extracted wires. Every cell and net of release 1.1, the spares and
# their ties are held meanwhile, so that only the new cones change.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUT).first.spef
read_spef $::env(STAGE_OUT).first.spef
report_clock_slack

set held {}
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {[dict exists $new_nets [$net getName]] || [$net isSpecial] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
}

global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 10

# Setup repair sees only the ends of the carried cones, the read-data ports, and aims at the
# margin that those paths had in release 1.1 (above 150 ps at SS). It would else stop at an older
# end that it may not change. The false paths stay to the end of this stage, so the final stage
# times the whole layout.
set other_ends [concat [all_registers -data_pins] [get_ports -filter "direction == output && name !~ ahb_hrdata*"]]
set_false_path -to $other_ends
repair_timing -setup -setup_margin 150 -skip_pin_swap
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
foreach object $held { $object setDoNotTouch 0 }
legalize
check_placement
global_connect
route second

# RECORD
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] || [string match spare_* $name]} continue
    record added $inst
}
foreach inst $spares { record spare $inst }
close $changes
save_stage
