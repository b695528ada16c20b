source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. constraints crossings.tcl]

read_libraries
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set failures 0

proc verdict {ok name detail} {
    global failures
    puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc microns {value} { ord::dbu_to_microns $value }

proc rect {shape} {
    lmap side {xMin yMin xMax yMax} { microns [$shape $side] }
}

proc box {object} {
    rect [$object getBBox]
}

lassign [rect [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
lassign [rect [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend macros $inst
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend cells $inst
    }
}

# OUTLINE
set ratio [expr {$core_width / $core_height}]
verdict [expr {abs($ratio - 2.0) < 0.02}] outline [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $ratio]

# KEEP-OUTS
# A keep-out is the strip between a macro and the rows beside, above or below it. On the sides,
# where the pins are, it may be 1 um at most, and no row may run under a macro.
set rows [lmap row [$block getRows] { box $row }]
set halo_area 0.0
set wide {}
set covered {}
foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$ry1 <= $y0 + 0.001 || $ry0 >= $y1 - 0.001} continue
        if {$rx0 < $x1 - 0.001 && $rx1 > $x0 + 0.001} { lappend covered [$inst getName] }
        if {$rx1 <= $x0 + 0.001 && $x0 - $rx1 < 3.0} {
            set gap [expr {$x0 - $rx1}]
            set halo_area [expr {$halo_area + $gap * ($ry1 - $ry0)}]
            if {$gap > 1.06} { lappend wide "[$inst getName] west [format %.2f $gap]" }
        }
        if {$rx0 >= $x1 - 0.001 && $rx0 - $x1 < 3.0} {
            set gap [expr {$rx0 - $x1}]
            set halo_area [expr {$halo_area + $gap * ($ry1 - $ry0)}]
            if {$gap > 1.06} { lappend wide "[$inst getName] east [format %.2f $gap]" }
        }
    }
    foreach side {below above} {
        set gap 3.0
        foreach row $rows {
            lassign $row rx0 ry0 rx1 ry1
            if {$rx1 <= $x0 + 0.001 || $rx0 >= $x1 - 0.001} continue
            set distance [expr {$side eq "below" ? $y0 - $ry1 : $ry0 - $y1}]
            if {$distance > -0.001} { set gap [expr {min($gap, $distance)}] }
        }
        if {$gap < 3.0} { set halo_area [expr {$halo_area + $gap * ($x1 - $x0)}] }
    }
}
verdict [expr {![llength $covered]}] rows_under_macros "[llength [lsort -unique $covered]] macros with rows under them [lrange [lsort -unique $covered] 0 2]"
verdict [expr {![llength $wide]}] keep_outs "[llength $wide] sides over 1 um [lrange $wide 0 2]"

# UTILIZATION
# The plan's figure: standard cells, without fill, decap and taps, over the core less the macros
# and their keep-outs.
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set free [expr {$core_width * $core_height - $macro_area - $halo_area}]
set utilization [expr {100.0 * $cell_area / $free}]
verdict [expr {$utilization >= 66.0}] utilization [format "%.1f%% (cells %.0f um2 over %.0f um2: core %.0f, macros %.0f, keep-outs %.0f)" \
    $utilization $cell_area $free [expr {$core_width * $core_height}] $macro_area $halo_area]

# MACRO PLACES
# Flush with a core edge or at least 14 um from it, since shorter rows beside a macro get no tap.
set near {}
foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    foreach {side distance} [list west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]] {
        if {$distance > 0.001 && $distance < 14.0} { lappend near "[$inst getName] $side [format %.2f $distance]" }
    }
}
verdict [expr {![llength $near]}] macro_edges "[llength $near] macros between 0 and 14 um from an edge [lrange $near 0 2]"

# MACRO ORIENTATION
# Bank SRAMs stand upright as N (pins west) or FN (pins east), their pins facing a channel of at
# least 6 um; the register files are FN, flush with the west edge, pins facing the lane logic.
set turned {}
set blocked {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    lassign [box $inst] x0 y0 x1 y1
    if {$master eq "fakeregfile_64x64" && ($orient ne "MY" || abs($x0 - $core_x0) > 0.001)} {
        lappend turned "[$inst getName] $orient"
    }
    if {$master eq "fakeram_256x64" && $orient ni {R0 MY}} { lappend turned "[$inst getName] $orient" }
    if {$orient ni {R0 MY}} continue
    set face [expr {$orient eq "R0" ? [list [expr {$x0 - 6.0}] $x0] : [list $x1 [expr {$x1 + 6.0}]]}]
    lassign $face fx0 fx1
    if {$fx0 < $core_x0 - 0.001 || $fx1 > $core_x1 + 0.001} { lappend blocked "[$inst getName] core edge" }
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box $other] ox0 oy0 ox1 oy1
        if {$ox0 < $fx1 - 0.001 && $ox1 > $fx0 + 0.001 && $oy0 < $y1 - 0.001 && $oy1 > $y0 + 0.001} {
            lappend blocked "[$inst getName] [$other getName]"
        }
    }
}
verdict [expr {![llength $turned]}] macro_orientation "[llength $turned] macros turned or misplaced [lrange $turned 0 2]"
verdict [expr {![llength $blocked]}] macro_pin_faces "[llength $blocked] pin edges blocked [lrange $blocked 0 2]"

# SRAM CLOCK GATES
# Each macro clock pin is reached from a clock gate, through the tree's buffers at most, and the
# gate stands within 10 um of the pin.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set ungated {}
set far {}
set gated 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]]} continue
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
        while {$driver ne "" && [regexp {^(BUFx|CKINV|INVx)} [[[$driver getInst] getMaster] getName]]} {
            set input [lindex [lmap other [[$driver getInst] getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }] 0]
            set driver [expr {[$input getNet] eq "NULL" ? "" : [net_driver [$input getNet]]}]
        }
        if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            lappend ungated $pin_name
            continue
        }
        lassign [box [$driver getInst]] gx0 gy0 gx1 gy1
        lassign [rect [$iterm getBBox]] px0 py0 px1 py1
        set distance [expr {abs(($gx0 + $gx1 - $px0 - $px1) / 2) + abs(($gy0 + $gy1 - $py0 - $py1) / 2)}]
        if {$distance > 10.0} { lappend far "$pin_name [format %.1f $distance]" }
        incr gated
    }
}
verdict [expr {![llength $ungated]}] sram_clock_gates "$gated macro clock pins gated, [llength $ungated] not [lrange $ungated 0 2]"
verdict [expr {![llength $far]}] sram_gate_places "[llength $far] gates over 10 um from their pins [lrange $far 0 2]"

# PIN SIDES
set sides {
    {rx_data* rx_clk* tx_*} west
    {dma_*} east
    {ahb_* irq hclk core_clk core_rst_n rx_rst*_n hrst_n test_clk test_mode scan_en scan_in* scan_out*} north
}
set wrong {}
set pin_at {}
set flush_files {}
foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && abs($x0 - $core_x0) < 0.001} { lappend flush_files [list $y0 $y1] }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
    }
    lassign [box $bterm] x0 y0 x1 y1
    if {abs($x0 - $die_x0) < 0.01} {
        set side west
    } elseif {abs($x1 - $die_x1) < 0.01} {
        set side east
    } elseif {abs($y1 - $die_y1) < 0.01} {
        set side north
    } elseif {abs($y0 - $die_y0) < 0.01} {
        set side south
    } else {
        set side inside
    }
    dict set pin_at $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set expected none
    foreach {patterns edge} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected $edge }
        }
    }
    if {$side ne $expected} { lappend wrong "$name $side" }
    foreach span $flush_files {
        if {$side eq "west" && $y1 > [lindex $span 0] && $y0 < [lindex $span 1] && [lsort -unique $layers] ne "M6"} {
            lappend wrong "$name [lsort -unique $layers] over a register file"
        }
    }
}
verdict [expr {![llength $wrong]}] pin_sides "[llength $wrong] pins off their side [lrange $wrong 0 2]"

set off {}
for {set lane 0} {$lane < 4} {incr lane} {
    set ys {}
    dict for {name at} $pin_at {
        if {[string match "rx_data$lane\\\[*" $name]} { lappend ys [lindex $at 1] }
    }
    if {![llength $ys] || ![dict exists $pin_at rx_clk$lane]} {
        lappend off "lane $lane missing"
        continue
    }
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set clock [lindex [dict get $pin_at rx_clk$lane] 1]
    if {abs($clock - ($low + $high) / 2) > 0.1 * ($high - $low)} { lappend off "rx_clk$lane at [format %.1f $clock], bits [format %.1f-%.1f $low $high]" }
}
if {[dict exists $pin_at core_clk]} {
    set centre [lindex [dict get $pin_at core_clk] 0]
    if {abs($centre - ($die_x0 + $die_x1) / 2) > 0.02 * ($die_x1 - $die_x0)} { lappend off "core_clk at [format %.1f $centre]" }
} else {
    lappend off "core_clk missing"
}
verdict [expr {![llength $off]}] clock_pins "[llength $off] clock pins away from their place [lrange $off 0 2]"

# ROUTING LAYERS
# Signals and clocks route on M1 to M7 by the flow's settings, and no signal wire or
# pin of the layout lies above M7. Supply wires are special nets, outside the DEF's NETS.
set allowed {M1 M2 M3 M4 M5 M6 M7}
set setting_ok 1
foreach range [list $signal_layers $clock_layers] {
    foreach layer [split $range -] {
        if {$layer ni $allowed} { set setting_ok 0 }
    }
}
set high {}
set channel [open $::env(LAYOUT_DEF)]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
if {$start >= 0} {
    foreach {match net} [regexp -all -inline {\n    - (\S+)[^;]*?\m(?:M8|M9)\M[^;]*;} [string range $text $start [string first "\nEND NETS" $text $start]]] {
        lappend high $net
    }
}
unset text
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ni $allowed && [[$bterm getNet] getSigType] ni {POWER GROUND}} { lappend high [$bterm getName] }
        }
    }
}
verdict [expr {$setting_ok && ![llength $high]}] routing_layers "signals $signal_layers, clocks $clock_layers; [llength $high] signal nets or pins above M7 [lrange $high 0 2]"

# DOMAINS
# Ideal functional clocks with test_mode low give each register its domain.
set functional {core_clk 740.7 rx_clk0 1242.2 rx_clk1 1242.2 rx_clk2 1242.2 rx_clk3 1242.2 hclk 2500}
foreach {clock period} $functional {
    if {[llength [get_ports -quiet $clock]]} { create_clock -name $clock -period $period [get_ports $clock] }
}
if {[llength [get_ports -quiet test_mode]]} { set_case_analysis 0 [get_ports test_mode] }
set domain_of {}
set groups {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set registers [all_registers -clock $clock -cells]
    foreach cell $registers { dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock }
    lappend groups $clock $registers
}

# SYNCHRONIZER FLOPS
# A first stage takes a crossing and feeds one flop alone, its second stage, perhaps through
# buffers. Reset synchronizer flops are those with an asynchronous set or clear, and the flops
# that they feed directly.
proc flop_loads {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return {} }
    set loads {}
    set queue [list [$iterm getNet]]
    set seen {}
    while {[llength $queue] && [dict size $seen] < 64} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            set outputs [lmap term [$cell getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
            set inputs [lmap term [$cell getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
            if {[llength $outputs] == 1 && [llength $inputs] == 1} {
                lappend queue [[lindex $outputs 0] getNet]
            } else {
                lappend loads $load
            }
        }
    }
    return $loads
}

set synchronizers {}
foreach pair [crossing_pairs $groups] {
    foreach pin [lindex $pair 3] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set loads [flop_loads $inst QN]
        if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
            dict set synchronizers [$inst getName] 1
            dict set synchronizers [[[lindex $loads 0] getInst] getName] 1
        }
    }
}
# Spare flops have a set and a clear too, but no clock reaches them, so they are counted apart.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SETN] eq "NULL" && [$inst findITerm RESETN] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} {
        dict set spare_flops [$inst getName] 1
        continue
    }
    dict set synchronizers [$inst getName] 1
    foreach load [flop_loads $inst QN] {
        if {[[$load getMTerm] getName] eq "D"} { dict set synchronizers [[$load getInst] getName] 1 }
    }
}

# CHAINS
# Each chain is traced in the netlist from its scan input through the SI pins, past buffers and
# inverters, to its scan output.
proc next_flop {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] && [dict size $seen] < 256} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
            set inst [$iterm getInst]
            set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
            set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
            if {[llength $outputs] == 1 && [llength $inputs] == 1} { lappend queue [[lindex $outputs 0] getNet] }
        }
    }
    return {none {}}
}

set scan_ports [lsort -dictionary [lmap bterm [$block getBTerms] { expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]} }]]
set traced {}
set broken {}
foreach port $scan_ports {
    set index [string range $port [string first \[ $port] end]
    set members {}
    lassign [next_flop [[$block findBTerm $port] getNet]] kind found
    while {$kind eq "flop"} {
        lappend members $found
        if {[llength $members] > 100000} break
        lassign [next_flop [[$found findITerm QN] getNet]] kind found
    }
    if {$kind ne "port" || $found ne "scan_out$index"} { lappend broken "$port ends at $kind $found" }
    lappend traced $port $members
}
verdict [expr {![llength $broken]}] chains_connected "[llength $scan_ports] chains; [llength $broken] broken [lrange $broken 0 1]"

set long {}
set mixed {}
set holding {}
set lengths {}
set placed {}
dict for {port members} $traced {
    if {[llength $members] > 1000} { lappend long "$port [llength $members]" }
    set clocks [lsort -unique [lmap inst $members { expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "none"} }]]
    if {[llength $clocks] != 1 || $clocks eq "none"} { lappend mixed "$port $clocks" }
    foreach inst $members {
        if {[dict exists $synchronizers [$inst getName]] || [dict exists $spare_flops [$inst getName]]} {
            lappend holding "$port [$inst getName]"
        }
        dict incr placed [$inst getName]
    }
    dict lappend lengths [lindex $clocks 0] [llength $members]
}
set uneven {}
dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} { lappend uneven "$clock [lsort -integer $counts]" }
}
set missing 0
set doubled 0
foreach inst $cells {
    if {[[$inst getMaster] getName] ne $scan_master} continue
    if {![dict exists $placed [$inst getName]]} { incr missing }
}
dict for {name count} $placed {
    if {$count > 1} { incr doubled }
}
verdict [expr {![llength $long]}] chain_length "[llength $long] chains over 1,000 flops [lrange $long 0 2]"
verdict [expr {![llength $mixed]}] chain_domains "[llength $mixed] chains that leave one domain [lrange $mixed 0 2]"
verdict [expr {![llength $holding]}] chain_synchronizers "[dict size $synchronizers] synchronizer flops, [dict size $spare_flops] spare flops with set and clear; [llength $holding] in chains [lrange $holding 0 2]"
verdict [expr {![llength $uneven]}] chain_balance "[llength $uneven] domains with uneven chains [lrange $uneven 0 2]"
verdict [expr {!$missing && !$doubled}] chain_membership "$missing scan flops in no chain, $doubled in more than one"

# Flops that are neither scan flops, synchronizers nor spares must be on the list of unscanned
# flops that a release names (UNSCANNED, one instance name a line), and every listed one present.
set listed {}
if {[info exists ::env(UNSCANNED)]} {
    set list_file [open $::env(UNSCANNED)]
    foreach line [split [read $list_file] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} { dict set listed $line 1 }
    }
    close $list_file
}
# Later stages of the synchronizers count with them: a flop whose D a synchronizer flop drives
# directly.
set stages $synchronizers
for {set pass 0} {$pass < 4} {incr pass} {
    foreach name [dict keys $stages] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach load [flop_loads $inst QN] {
            if {[[$load getMTerm] getName] eq "D"} { dict set stages [[$load getInst] getName] 1 }
        }
    }
}
set unlisted {}
set found_listed 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master] || $master eq $scan_master} continue
    set name [$inst getName]
    if {[dict exists $stages $name] || [dict exists $spare_flops $name] || [string match spare_* $name]} continue
    if {[dict exists $listed $name]} { incr found_listed } else { lappend unlisted $name }
}
verdict [expr {![llength $unlisted] && $found_listed == [dict size $listed]}] unscanned_flops \
    "[llength $unlisted] flops outside the chains and off the list [lrange $unlisted 0 2]; $found_listed of [dict size $listed] listed flops present"

# SCAN REPORT
# The build's report lists each chain's members in order, as the netlist has them.
set reported {}
set current ""
set channel [open $::env(SCAN_REPORT)]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> index]} {
        set current scan_in\[$index\]
        dict set reported $current {}
    } elseif {$current ne "" && [string trim $line] ne ""} {
        dict lappend reported $current [string trim $line]
    }
}
close $channel
set differ {}
dict for {port members} $traced {
    set names [lmap inst $members { $inst getName }]
    if {![dict exists $reported $port] || [dict get $reported $port] ne $names} { lappend differ $port }
}
verdict [expr {![llength $differ] && [dict size $reported] == [llength $scan_ports]}] scan_report "[dict size $reported] chains reported; [llength $differ] differ from the netlist [lrange $differ 0 2]"

# SHIFT EXCEPTIONS
# In shift the hold check is removed between domains. That holds only where the capture is a
# scan flop's D pin, which scan_en deselects, or a flop outside every chain.
proc driven_by_port {net port} {
    set seen 0
    while {$net ne "NULL" && $seen < 64} {
        incr seen
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inputs [lmap term [[$iterm getInst] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
            if {[llength $inputs] == 1} { set next [[lindex $inputs 0] getNet] }
        }
        set net $next
    }
    return 0
}
set unproved {}
set proved 0
foreach pair [crossing_pairs $groups] {
    foreach pin [lindex $pair 3] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set pin_name [get_property $pin lib_pin_name]
        if {[dict exists $placed [$inst getName]]} {
            if {$pin_name ne "D" || ![driven_by_port [[$inst findITerm SE] getNet] scan_en]} { lappend unproved [get_full_name $pin] }
        } elseif {[[$inst getMaster] getName] eq $scan_master} {
            lappend unproved [get_full_name $pin]
        }
        incr proved
    }
}
verdict [expr {![llength $unproved]}] shift_exceptions "[expr {$proved - [llength $unproved]}] of $proved crossing captures deselected in shift or outside the chains [lrange $unproved 0 2]"

puts [expr {$failures ? "LAYOUT CHECK FAIL ($failures)" : "LAYOUT CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
