source [file join [file dirname [info script]] config.tcl]
load_stage 1

set block [ord::get_db_block]
set chain_limit 1000

proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_min_rise
}

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] getName] eq $::scan_master}
}

proc is_buffer {inst} {
    get_property [sta::db_inst_to_sta $inst] is_buffer
}

proc single_buffer_load {net} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} { return "" }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer $inst]} { return "" }
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# OLD CHAINS
# Each scan input is followed through the buffers that repair put on it to the net that feeds
# the first SI pin, and each scan output back through its own buffers to the terminal that takes
# the last flop's QN net. A chain's domain is that of its first flop, and stays with its ports.
set entries {}
set exits {}
set port_domain {}
set clock_of {}
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[is_scan_flop $inst]} { dict set clock_of [$inst getName] $clock }
    }
}

set chains [llength [get_ports scan_in*]]
for {set index 0} {$index < $chains} {incr index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    while {[set buffer [single_buffer_load $net]] ne ""} { set net [output_net $buffer] }
    dict set entries $index $net
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            dict set port_domain $index [dict get $clock_of [[$iterm getInst] getName]]
        }
    }
    if {![dict exists $port_domain $index]} { error "scan_in\[$index\] reaches no SI pin" }

    set terminal [$block findBTerm scan_out\[$index\]]
    while 1 {
        set net [$terminal getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![is_buffer [$driver getInst]]} break
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
        set terminal [[$driver getInst] findITerm A]
    }
    dict set exits $index $terminal
}

# TREE ORDER
# Each flop's clock is traced up through buffers, inverters and clock gates to the root that
# selects the functional or test clock. The domain's flops are then listed depth first, the
# children of every tree node by falling arrival, so that a chain steps only to a flop that its
# tree clocks no later, between close leaves.
set children {}
set arrival_of {}
dict for {name clock} $clock_of {
    set inst [$block findInst $name]
    set node $name
    set clock_pin [$inst findITerm CLK]
    dict set arrival_of $node [arrival $clock_pin]
    set net [$clock_pin getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        set parent_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
        if {$parent_inst eq "" || ![regexp {^(BUFx|INVx|ICG)} [[$parent_inst getMaster] getName]]} {
            set parent "root $clock"
            dict lappend children $parent $node
            break
        }
        set parent [$parent_inst getName]
        set known [dict exists $children $parent]
        dict lappend children $parent $node
        if {$known} break
        dict set arrival_of $parent [arrival $driver]
        set node $parent
        set input [expr {[string match ICG* [[$parent_inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$parent_inst findITerm $input] getNet]
    }
}

proc depth_first {root} {
    global children arrival_of
    set order {}
    set here {0 0}
    set stack [list $root]
    while {[llength $stack]} {
        set node [lindex $stack end]
        set stack [lrange $stack 0 end-1]

        # The flops of a leaf go nearest first, from wherever the chain stands.
        set flops {}
        set branches {}
        foreach child [dict get $children $node] {
            if {[dict exists $children $child]} {
                lappend branches [list $child [dict get $arrival_of $child]]
            } else {
                lappend flops [list $child {*}[location [[ord::get_db_block] findInst $child]]]
            }
        }
        while {[llength $flops]} {
            set nearest 0
            set distance 1e9
            for {set i 0} {$i < [llength $flops]} {incr i} {
                lassign [lindex $flops $i] name x y
                set d [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$d < $distance} {
                    set nearest $i
                    set distance $d
                }
            }
            lassign [lindex $flops $nearest] name x y
            lappend order $name
            set here [list $x $y]
            set flops [lreplace $flops $nearest $nearest]
        }

        foreach entry [lreverse [lsort -real -decreasing -index 1 $branches]] { lappend stack [lindex $entry 0] }
    }
    return $order
}

# NEW CHAINS
# A domain keeps its chain count and its ports. Its tree order is cut into equal chains, which
# take the domain's ports west to east by their mean x, as the ports lie along the north edge.
set built {}
foreach clock [lsort -unique [dict values $port_domain]] {
    set ports [lsort -integer [dict keys [dict filter $port_domain value $clock]]]
    set order [lmap name [depth_first "root $clock"] { $block findInst $name }]
    set total [llength $order]
    set count [llength $ports]
    if {$total > $count * $chain_limit} { error "scan: $total flops of $clock in $count chains" }
    set pieces {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lrange $order [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set centre [expr {[tcl::mathop::+ {*}[lmap inst $members { lindex [location $inst] 0 }]] / [llength $members]}]
        lappend pieces [list $centre $members]
    }
    foreach port $ports piece [lsort -real -index 0 $pieces] {
        lappend built [list $port $clock [lindex $piece 1]]
    }
}

# STITCH
# Buffers that fed only SI pins are left driving nothing once the pins let go, and are removed.
dict for {name clock} $clock_of {
    [[$block findInst $name] findITerm SI] disconnect
}
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set net [output_net $inst]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        if {$net ne "NULL" && [lsearch [dict values $entries] $net] >= 0} continue
        if {[[$inst getMaster] isBlock] || ![is_buffer $inst]} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set again 1
    }
}
puts "scan: $removed buffers that fed only SI pins removed"

set report [open $::env(STAGE_OUT).scan w]
foreach chain [lsort -integer -index 0 $built] {
    lassign $chain index clock members
    set previous [dict get $entries $index]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            $output connect $net
        }
        set previous [$output getNet]
    }
    set terminal [dict get $exits $index]
    $terminal disconnect
    $terminal connect $previous

    set inversions [expr {[llength $members] % 2 ? "odd" : "even"}]
    puts $report "chain $index $clock [llength $members] $inversions"
    foreach inst $members { puts $report "  [$inst getName]" }
}
close $report

# REPAIR
estimate_parasitics -placement
repair_timing -setup

# HOLD IN BOTH MODES
# Hold is repaired here, on the placement estimate, in the functional and the shift mode at once.
# Its clock arrivals lie within a few picoseconds of the extracted tree, where the global-route
# estimate puts them 15 to 25 ps late and so repairs hold that the routed layout does not miss.
# The first mode name takes over the constraints read so far, so the functional ones are read
# again under it. Shift gets both corners before its constraints are read, because the port
# budgets refer to the mean test clock arrival that these corners give.
set_mode func
read_sdc $::env(STAGE_SDC)
set_mode shift
define_scene shift_slow -mode shift -liberty [liberty_files SS]
define_scene shift_fast -mode shift -liberty [liberty_files FF]
estimate_parasitics -placement
read_sdc [file join [file dirname [info script]] .. constraints shift.sdc]
set_mode func

repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_slack
report_clock_skew
report_worst_slack -min
report_design_area

save_stage
