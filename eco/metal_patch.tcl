source [file join [file dirname [info script]] .. flow config.tcl]
load_stage 1
set block [ord::get_db_block]

proc fail {message} {
    puts "eco: $message"
    exit 1
}

# Each net's pins, to find the nets whose connections the plan changes.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set before [$net getName] [net_pins $net] }
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# PLAN COMMANDS
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}

proc pin_net {source} {
    set slash [string last / $source]
    set iterm [[find_inst [string range $source 0 [expr {$slash - 1}]]] findITerm [string range $source [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "no net on $source" }
    return [$iterm getNet]
}

proc source_net {group source} {
    switch -- $source {
        high { set net [$::block findNet ${group}_high] }
        low { set net [$::block findNet ${group}_low] }
        default {
            if {[string match eco13_* $source]} {
                set net [$::block findNet $source]
            } else {
                return [pin_net $source]
            }
        }
    }
    if {$net eq "NULL"} { fail "no net for $source" }
    return $net
}

proc driver {name master} {
    set actual [[[find_inst $name] getMaster] getName]
    if {$actual ne $master} { fail "$name is $actual, the plan expects $master" }
}

# A spare's inputs start on its group's tie-low net, which is where an input that the plan leaves
# out stays.
set used {}
proc spare {name net_name pins} {
    set inst [find_inst $name]
    if {![string match spare_* $name] || [dict exists $::used $name]} { fail "$name is not a free spare" }
    regexp {^(spare_[0-9]+)_} $name -> group
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "${group}_low"} { fail "$name/[[$iterm getMTerm] getName] is not tied low" }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { fail "$name drives a net already" }
    }
    # Spares are held from repair, so the hold is lifted for the change alone.
    $inst setDoNotTouch 0
    foreach {pin source} $pins {
        set net [source_net $group $source]
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    if {[$::block findNet $net_name] ne "NULL"} { fail "net $net_name exists" }
    set net [odb::dbNet_create $::block $net_name]
    [$inst findITerm Y] connect $net
    $inst setDoNotTouch 1
    dict set ::used $name $net_name
}

proc move {load net_name} {
    set slash [string last / $load]
    set iterm [[find_inst [string range $load 0 [expr {$slash - 1}]]] findITerm [string range $load [expr {$slash + 1}] end]]
    set net [$::block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} { fail "cannot move $load to $net_name" }
    $iterm disconnect
    $iterm connect $net
}

proc move_loads {source net_name} {
    set old [pin_net $source]
    foreach pin [dict get $::before [$old getName]] {
        if {$pin eq $source || [string match spare_* $pin]} continue
        move $pin $net_name
    }
}

# The revision's bit leaves the net of one tie cell of its pair for the other's output.
proc revision {bit value} {
    set high [find_inst "u_ahb_regs.u_revision.g_bit\\\[$bit\\\].u_high"]
    set low [find_inst "u_ahb_regs.u_revision.g_bit\\\[$bit\\\].u_low"]
    set from [expr {$value eq "high" ? [$low findITerm L] : [$high findITerm H]}]
    set to [expr {$value eq "high" ? [$high findITerm H] : [$low findITerm L]}]
    set net [$from getNet]
    if {$net eq "NULL" || [$to getNet] ne "NULL"} { fail "revision bit $bit is not on the other cell of its pair" }
    foreach inst [list $high $low] { $inst setDoNotTouch 0 }
    $from disconnect
    $to connect $net
    foreach inst [list $high $low] { $inst setDoNotTouch 1 }
}

source $::env(ECO_PLAN)

# CHECKS
# Only connections change: every cell keeps its master, place and orientation.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} { fail "new cell $name" }
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        fail "cell $name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} { fail "cells were removed" }

# CHANGED NETS
# A net whose pins changed loses its wires and is routed again; a net left with no pin is removed.
set changes [open $::env(STAGE_OUT).nets.tsv w]
puts $changes "net\tchange\tpins_before\tpins_after"
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [net_pins $net]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] eq $pins} continue
        set change connections
        set old [dict get $before $name]
    } else {
        set change new
        set old {}
    }
    puts $changes "$name\t$change\t[join $old { }]\t[join $pins { }]"
    lappend changed $net
}
close $changes

foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { fail "net [$net getName] has a single pin" }
}
puts "eco: [llength $changed] nets change their connections"

set spares [open $::env(STAGE_OUT).spares.tsv w]
puts $spares "cell\tmaster\tx_um\ty_um\toutput"
foreach name [lsort [dict keys $used]] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $spares [format "%s\t%s\t%.3f\t%.3f\t%s" $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] [dict get $used $name]]
}
close $spares
puts "eco: [dict size $used] spare cells used"

save_stage
