source [file join [file dirname [info script]] config.tcl]
load_stage

set block [ord::get_db_block]
set chain_limit 1000

proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# The net on a port, made if the port has none yet.
proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    return $net
}

# DOMAINS
# Scan flops by the functional clock that reaches them. A chain never leaves its domain.
set domains {}
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] eq $scan_master} { lappend flops $inst }
    }
    if {[llength $flops]} { lappend domains $clock $flops }
}

# CHAIN COUNTS
# Each domain gets the chains that its limit needs, and the rest go one at a time to the domain
# whose chains are longest, so chains are even within a domain and as short as the ports allow.
set chains [llength [get_ports scan_in*]]
set counts {}
dict for {clock flops} $domains {
    dict set counts $clock [expr {([llength $flops] + $chain_limit - 1) / $chain_limit}]
}
while {[tcl::mathop::+ {*}[dict values $counts]] < $chains} {
    set longest ""
    set length 0
    dict for {clock count} $counts {
        set each [expr {double([llength [dict get $domains $clock]]) / $count}]
        if {$each > $length} {
            set longest $clock
            set length $each
        }
    }
    dict incr counts $longest
}
if {[tcl::mathop::+ {*}[dict values $counts]] > $chains} {
    error "scan: [tcl::mathop::+ {*}[dict values $counts]] chains needed, [llength [get_ports scan_in*]] ports"
}

# ORDER
# A domain's flops are cut into vertical strips of equal count, one strip to a chain, and each
# chain runs up its strip.
set built {}
dict for {clock flops} $domains {
    set count [dict get $counts $clock]
    set by_x [lsort -real -index 1 [lmap inst $flops { list $inst [lindex [location $inst] 0] }]]
    set total [llength $by_x]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lmap entry [lrange $by_x $first $last] { list [lindex $entry 0] {*}[location [lindex $entry 0]] }]
        set strip [lsort -real -index 2 $strip]
        set members [lmap entry $strip { lindex $entry 0 }]
        set centre [expr {[tcl::mathop::+ {*}[lmap entry $strip { lindex $entry 1 }]] / [llength $strip]}]
        lappend built [list $centre $clock $members]
    }
}

# STITCH
# Chains take their ports west to east, as the ports lie along the north edge.
set report [open $::env(STAGE_OUT).scan w]
set index 0
foreach chain [lsort -real -index 0 $built] {
    lassign $chain centre clock members
    set previous [port_net scan_in\[$index\]]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The port's old driver is a tie, perhaps behind a buffer. A buffer takes the last flop's
    # output in place of the tie; a bare tie lets go of the port, which joins that output.
    set output [port_net scan_out\[$index\]]
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            $iterm disconnect
            [$block findBTerm scan_out\[$index\]] connect $previous
            odb::dbNet_destroy $output
        } else {
            foreach input [$driver getITerms] {
                if {![$input isInputSignal]} continue
                $input disconnect
                $input connect $previous
            }
        }
        break
    }

    set inversions [expr {[llength $members] % 2 ? "odd" : "even"}]
    puts $report "chain $index $clock [llength $members] $inversions"
    foreach inst $members { puts $report "  [$inst getName]" }
    incr index
}
close $report

# Ties that fed only the scan outputs go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}

save_stage
