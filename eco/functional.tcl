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

# New gates, nets and buffers are named after the release, as the new cones are.
set name_prefix $::env(ECO_PREFIX)

proc fail {message} {
    puts "eco: $message"
    exit 1
}

# START
# The old layout's database comes from its DEF, which carries no supply connection rules, so they
# are given again for the new cells and the fill that follows.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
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
set connections_before {}
dict for {name pins} $before {
    set connections {}
    foreach pin $pins { lappend connections [lrange $pin 0 1] }
    dict set connections_before $name [lsort $connections]
}
set status {}
foreach inst [$block getInsts] { dict set status [$inst getName] [$inst getPlacementStatus] }
global_route -start_incremental

source $::env(ECO_CONE)

# Cells held by an earlier ECO (spares and the revision's tie cells) are released for the change
# and held again afterwards.
set released {}
proc release {inst} {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::released [$inst getName]
    }
}

# REVISION
# The revision changes by its tie cells alone: a bit whose patched netlist reads the other cell of
# its pair takes that cell's output, with every load of the old one.
set tie_reads {}
foreach tie $eco_ties {
    lassign $tie name pin read
    dict set tie_reads $name [list $pin $read]
}
set tie_moves 0
dict for {name entry} $tie_reads {
    lassign $entry pin read
    if {!$read} continue
    regexp {^(.*)\.u_(high|low)$} $name -> bit kind
    set other $bit.u_[expr {$kind eq "high" ? "low" : "high"}]
    lassign [dict get $tie_reads $other] other_pin
    set inst [$block findInst $name]
    set other_inst [$block findInst $other]
    if {$inst eq "NULL" || $other_inst eq "NULL"} { fail "no tie pair for $bit" }
    set iterm [$inst findITerm $pin]
    set other_iterm [$other_inst findITerm $other_pin]
    set old_net [$other_iterm getNet]
    if {$old_net eq "NULL"} continue
    set loads {}
    foreach load [$old_net getITerms] {
        if {$load ne $other_iterm} { lappend loads $load }
    }
    if {![llength $loads]} continue
    release $inst
    release $other_inst
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$old_net getName]_eco]
        $iterm connect $net
    }
    foreach load $loads {
        release [$load getInst]
        $load disconnect
        $load connect $net
    }
    $other_iterm disconnect
    odb::dbNet_destroy $old_net
    puts "eco: revision $bit moved to [$inst getName]"
    incr tie_moves
}

# NEW CONES
# The cones of the changed endpoints, cut from the patched netlist: cells, pins, the nets at their
# edge, which the layout already has, and the roots.
set edge_nets {}
foreach edge $eco_edges {
    lassign $edge name kind object pin
    if {$kind eq "pin"} {
        set inst [$block findInst $object]
        if {$inst eq "NULL"} { fail "no instance $object at the cones' edge" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "no net on $object/$pin" }
        dict set edge_nets $name [$iterm getNet]
    } elseif {$kind eq "net"} {
        set net [$block findNet $object]
        if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $object]] }
        if {$net eq "NULL"} { fail "no net $object at the cones' edge" }
        dict set edge_nets $name $net
    } else {
        # An input port reaches the logic through its input buffer.
        set bterm [$block findBTerm $object]
        if {$bterm eq "NULL"} { fail "no port $object" }
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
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
    if {[$block findInst $name] ne "NULL"} { fail "$name is in the layout already" }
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

set removed 0
set replaced_drivers 0

# GATED NETS
# A net of the old layout that takes one more term keeps its loads and its driver; the driver's
# output moves to a new net, and a new gate that joins it with the added signal drives the loads.
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { fail "no net $name" }
    return $net
}

set count 0
foreach entry $eco_gated {
    lassign $entry target signal operation
    set net [find_net $target]
    set source [find_net $signal]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { fail "no driver on $target" }
    release [$driver getInst]
    set location [[$driver getInst] getLocation]
    set before_gate [odb::dbNet_create $block ${name_prefix}gate_input_$count]
    $driver disconnect
    $driver connect $before_gate
    if {[string match *_not $operation]} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] ${name_prefix}gate_inverter_$count]
        set inverted [odb::dbNet_create $block ${name_prefix}gate_inverted_$count]
        [$inverter findITerm A] connect $source
        [$inverter findITerm Y] connect $inverted
        $inverter setLocation {*}$location
        $inverter setPlacementStatus PLACED
        set source $inverted
    }
    set master [expr {[string match and* $operation] ? "AND2x2_ASAP7_75t_R" : "OR2x2_ASAP7_75t_R"}]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name_prefix}gate_$count]
    [$gate findITerm A] connect $before_gate
    [$gate findITerm B] connect $source
    [$gate findITerm Y] connect $net
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    puts "eco: $target now $operation [$source getName] through [$gate getName]"
    incr count
}

# NET ROOTS
# A new net that takes the place of a net of the old layout gets its loads; the gate that drove it
# goes with the old cone behind it.
set swept {}
foreach root $eco_net_roots {
    lassign $root old_name net_name
    set net [$block findNet $old_name]
    if {$net eq "NULL"} { fail "no net $old_name to replace" }
    if {![dict exists $new_nets $net_name]} { fail "no new net $net_name" }
    set new [dict get $new_nets $net_name]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        release $inst
        $iterm disconnect
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend swept [[$input getNet] getName] }
        }
        record removed $inst
        odb::dbInst_destroy $inst
        incr removed
        incr replaced_drivers
    }
    foreach iterm [$new getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbNet_destroy $new
    dict set new_nets $net_name $net
    puts "eco: $old_name now driven by the new cone of $net_name"
}

proc root_net {net_name} {
    if {[dict exists $::new_nets $net_name]} { return [dict get $::new_nets $net_name] }
    if {[dict exists $::edge_nets $net_name]} { return [dict get $::edge_nets $net_name] }
    fail "no net $net_name for a root"
}

# ROOTS
# Each root keeps the buffers in front of it (output buffers and hold buffers) as long as they
# serve it alone; the first of them takes the new cone, and the old cone behind it is swept.
proc reconnect {iterm net_name} {
    set chain_input $iterm
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other } else { incr loads }
        }
        if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]]} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} break
        set chain_input [$inst findITerm A]
        set net [$chain_input getNet]
    }
    if {$net ne "NULL"} { lappend ::swept [$net getName] }
    release [$chain_input getInst]
    $chain_input disconnect
    $chain_input connect [root_net $net_name]
}

foreach root $eco_roots {
    lassign $root port net_name
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { fail "no port $port" }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { fail "no buffer in front of $port" }
    reconnect [[$driver getInst] findITerm A] $net_name
}
foreach root $eco_pin_roots {
    lassign $root name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name for a root" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "no pin $name/$pin" }
    reconnect $iterm $net_name
}

# REMOVED REGISTERS
# A register that the patched netlist no longer has goes, and its input nets join the sweep. Its
# output net goes with the last gate that read it.
set removed_flops {}
if {[info exists eco_removed]} {
    foreach name $eco_removed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { fail "no register $name to remove" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            lappend swept [$net getName]
            if {[$iterm isOutputSignal]} { lappend removed_flops [$net getName] }
        }
        release $inst
        record removed $inst
        odb::dbInst_destroy $inst
        incr removed
    }
}

# DEAD LOGIC
# A cell of the old layout whose outputs no longer reach anything is removed, back to registers,
# macros and ports. A spare that the old layout wired goes back to its group's ties instead.
set returned 0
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
        if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
            release $inst
            set low [$block findNet ${group}_low]
            if {$low eq "NULL"} { fail "no tie net for [$inst getName]" }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $low
                } elseif {[$iterm isOutputSignal]} {
                    $iterm disconnect
                }
            }
            record returned $inst
            incr returned
        } else {
            release $inst
            record removed $inst
            odb::dbInst_destroy $inst
            incr removed
        }
        lappend swept {*}$inputs
    }
    odb::dbNet_destroy $net
}
puts "eco: $removed cells of the old layout removed, $returned spares returned"
foreach name $removed_flops {
    if {[$block findNet $name] ne "NULL"} { fail "the output $name of a removed register still has loads" }
}

# ISOLATION
# A net of the old layout that keeps old loads and gains new ones gets a buffer beside its driver,
# which alone takes the new loads, so that the old paths through it keep their load. Tie nets
# and nets whose old loads all went with the old cones need none.
set count 0
foreach name [lsort -unique [lmap {key net} $edge_nets { $net getName }]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver ""
    set old_loads 0
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[dict exists $status [[$iterm getInst] getName]]} {
            incr old_loads
        } else {
            lappend new_loads $iterm
        }
    }
    if {$driver eq "" || !$old_loads || ![llength $new_loads]} continue
    if {[string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name_prefix}isolation_$count]
    set output [odb::dbNet_create $block ${name_prefix}isolated_$count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr count
}
puts "eco: $count nets of the old layout read through isolation buffers"
foreach name $released {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}

# SPARES
# Groups of stronger cells from the sites file, inputs and data tied low, clocks too.
set spare_kinds {
    inv3 INVx3_ASAP7_75t_R {A}
    buf4 BUFx4f_ASAP7_75t_R {A}
    nand2x NAND2x1p5_ASAP7_75t_R {A B}
    nor2x NOR2x1p5_ASAP7_75t_R {A B}
    aoi22 AOI22x1_ASAP7_75t_R {A1 A2 B1 B2}
    oai22 OAI22x1_ASAP7_75t_R {A1 A2 B1 B2}
    dff2 DFFHQNx2_ASAP7_75t_R {D CLK}
}
set spares {}
set sites [open $::env(SPARE_SITES)]
while {[gets $sites line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line group x y
    set prefix [format "spare_%02d" $group]
    if {[$block findNet ${prefix}_low] ne "NULL"} { fail "spare group $group exists already" }
    set low [odb::dbNet_create $block ${prefix}_low]
    set cells {}
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tielo]
    [$tie findITerm L] connect $low
    lappend cells $tie
    foreach {kind master_name pins} $spare_kinds {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$kind]
        foreach pin $pins { [$inst findITerm $pin] connect $low }
        lappend cells $inst
    }

    # The group starts in one row at its site, the cells side by side.
    set row_height [ord::microns_to_dbu 0.27]
    set left [expr {[ord::microns_to_dbu $x] - [ord::microns_to_dbu 2.0]}]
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
# A new cell starts at the mean place of what it connects to, found by a few rounds of averaging
# from the cells of the old layout at the edge.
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
if {$anchors == 0} { fail "the cones touch no cell of the old layout" }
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
    if {![dict exists $neighbours [$inst getName]]} { fail "[$inst getName] connects to nothing" }
    $inst setPlacementStatus PLACED
}

# CLOCKS OF NEW FLOPS
# A new flop joins the clock net of the nearest flop of its own clock tree, whose leaf buffer
# then drives one more sink. The tree is known by its root, found up through the tree's buffers
# and inverters from a register of that clock in the patched netlist.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set flop_roots {}
set leaf_roots {}
foreach inst [$block getInsts] {
    if {![dict exists $status [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    if {![dict exists $leaf_roots [$clock getName]]} { dict set leaf_roots [$clock getName] [clock_root $clock] }
    dict lappend flop_roots [dict get $leaf_roots [$clock getName]] $inst
}
set new_flops {}
foreach entry $eco_clocks {
    lassign $entry name partner
    set inst [$block findInst $name]
    set other [$block findInst $partner]
    if {$inst eq "NULL" || $other eq "NULL"} { fail "no flop $name or $partner" }
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL"} { fail "$partner has no clock" }
    lappend new_flops [list $inst [dict get $leaf_roots [$clock getName]]]
}

proc connect_clocks {} {
    global new_flops flop_roots
    foreach entry $new_flops {
        lassign $entry inst root
        lassign [$inst getLocation] x y
        set best ""
        foreach other [dict get $flop_roots $root] {
            lassign [$other getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        set clock [[$best findITerm CLK] getNet]
        [$inst findITerm CLK] connect $clock
        puts "eco: [$inst getName] clocked from [$clock getName] with [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away, tree $root"
    }
}

# PLAN
# The counts that the sign-off goals are set from, before anything is placed or routed.
set changed_nets 0
dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { incr changed_nets }
}
puts "eco: plan [llength $eco_cells] cells added in cones, [llength $spares] spares added, $removed removed,\
    $returned spares returned, $tie_moves revision bits moved, [llength $new_flops] new flops, $changed_nets nets changed"
if {[info exists ::env(PLAN_ONLY)]} { exit 0 }

# Only new cells move: every cell of the old layout is locked while they are legalized, and gets its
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
connect_clocks

# The spares are fixed where they stand and held from repair, so that a later change of metal
# alone finds them there.
foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
check_placement
global_connect
route first

# REPAIR
# The carried cones come as synthesis mapped them, so they are repaired against the extracted
# wires. Every cell and net of the old layout, the spares and their ties are held meanwhile, so that
# only the new cones change.
# The constraints find crossings by the registers that they read, so they are read again now
# that the new flops stand in the layout.
read_sdc $::env(STAGE_SDC)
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
# The nets at the cones' edge stay free too: they gained loads, which repair may buffer apart.
set free_nets {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {![dict exists $status [[$iterm getInst] getName]]} {
            dict set free_nets [$net getName] 1
            break
        }
    }
}
foreach net [$block getNets] {
    if {[dict exists $new_nets [$net getName]] || [dict exists $free_nets [$net getName]] || [$net isSpecial] \
        || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
}

# Every cell of the old layout is locked as well, since the repair may move cells for shorter wires.
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 10

# Setup repair sees only the ends of the carried cones and aims at a margin above the layout's
# worst path, so that it does not stop at an older end that it may not change. The false paths
# stay to the end of this stage, so the final stage times the whole layout.
set ends {}
foreach root $eco_roots { lappend ends [get_ports [lindex $root 0]] }
foreach root $eco_pin_roots { lappend ends [get_pins [lindex $root 0]/[lindex $root 1]] }
foreach entry $new_flops { lappend ends [get_pins [[lindex $entry 0] getName]/D] }
foreach root $eco_net_roots {
    set net [$block findNet [lindex $root 0]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ends {*}[get_fanout -from [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] -endpoints_only -flat]
        }
    }
}
# The ends behind the nets that gained loads are repaired too, since the new loads slow them.
foreach name [dict keys $free_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $status [[$iterm getInst] getName]]} {
            lappend ends {*}[get_fanout -from [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] -endpoints_only -flat]
        }
    }
}
set end_names {}
foreach end $ends { dict set end_names [get_full_name $end] 1 }
puts "eco: [dict size $end_names] ends for setup repair"
set other_ends {}
foreach end [concat [all_registers -data_pins] [all_outputs]] {
    if {![dict exists $end_names [get_full_name $end]]} { lappend other_ends $end }
}
set_false_path -to $other_ends
# The tool's own settings for this repair, if any, come from a hook.
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
    source $::env(REPAIR_HOOK)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_placing_again
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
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

# Nets whose connections changed, for the record.
set connections_file [open $::env(STAGE_OUT).nets.tsv w]
puts $connections_file "net\tchange"
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set connections {}
    foreach iterm [$net getITerms] { lappend connections [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    foreach bterm [$net getBTerms] { lappend connections [list [$bterm getName]] }
    set connections [lsort $connections]
    if {![dict exists $connections_before [$net getName]]} {
        puts $connections_file "[$net getName]\tnew"
    } elseif {[dict get $connections_before [$net getName]] ne $connections} {
        puts $connections_file "[$net getName]\tchanged"
    }
}
foreach name [dict keys $connections_before] {
    if {[$block findNet $name] eq "NULL"} { puts $connections_file "$name\tremoved" }
}
close $connections_file

# Spares whose output drives a net, for the spare coverage of those still free.
set used_file [open $::env(STAGE_OUT).spares.tsv w]
puts $used_file "cell\tmaster"
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]
            && ![string match *TIE* [[$inst getMaster] getName]]} {
            puts $used_file "[$inst getName]\t[[$inst getMaster] getName]"
        }
    }
}
close $used_file
save_stage
