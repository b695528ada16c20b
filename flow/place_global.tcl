source [file join [file dirname [info script]] config.tcl]
load_stage

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
                  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
set row_height 0.27
set site_width 0.054

# HOST PORT REGISTERS
# The host port registers are held beside their pins in the east channel during global
# placement, so that the port's budget covers only the short wire to the pin and the placer pulls
# their logic toward the edge. Left free, they landed up to 230 um from their pins and missed the
# output budget. A port register is the one register that a port reaches through buffers and
# inverters alone; a port that reaches logic or several registers is left to the placer. The
# transmit and lane registers stay free: held at the west pins, they moved the framer's output
# multiplexer's wire into the register's own cycle, which then missed by 71 ps.
proc single_input_cell {inst} {
    set cell [sta::db_inst_to_sta $inst]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master isSequential]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_register {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {![[$inst getMaster] isBlock] && [single_input_cell $inst]} {
                lappend nets [output_net $inst]
            } else {
                return ""
            }
        }
    }
    expr {[llength $found] == 1 ? [lindex $found 0] : ""}
}

proc output_register {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[is_register $inst]} { return $inst }
        if {[[$inst getMaster] isBlock] || ![single_input_cell $inst]} { return "" }
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
}

# Macro boxes with a 1 um keep-out, which a register must clear.
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[ord::dbu_to_microns [$box xMin]] - 1.0}] [expr {[ord::dbu_to_microns [$box yMin]] - 1.0}] \
                          [expr {[ord::dbu_to_microns [$box xMax]] + 1.0}] [expr {[ord::dbu_to_microns [$box yMax]] + 1.0}]]
}

proc clear_of_macros {x0 y0 x1 y1} {
    foreach box $::blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
    }
    return 1
}

set taken {}
proc clear_of_others {y x0 x1} {
    set row [format %.3f $y]
    if {![dict exists $::taken $row]} { return 1 }
    foreach span [dict get $::taken $row] {
        lassign $span sx0 sx1
        if {$x0 < $sx1 && $sx0 < $x1} { return 0 }
    }
    return 1
}

# Registers stack inward from the edge in the row nearest the pin, 2 um inside the core so that
# the end-cap taps stay free.
set port_registers {}
set host {dma_*}
set used {}
set placed 0
lassign $core_box core_x0 core_y0 core_x1 core_y1
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $host $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set inst [expr {[$bterm getIoType] eq "INPUT" ? [input_register $net] : [output_register $net]}]
    if {$inst eq "" || [dict exists $used [$inst getName]]} continue

    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    if {$pin_x < $core_x1} { error "$name is not on the east edge" }

    set row [expr {int(max(0, min($pin_y, $core_y1 - $height) - $core_y0) / $row_height)}]
    set y [expr {$core_y0 + $row * $row_height}]
    set step 0
    while 1 {
        set x [expr {$core_x1 - 2.0 - ($step + 1) * ($width + 0.108)}]
        set x [expr {round($x / $site_width) * $site_width}]
        if {[clear_of_others $y $x [expr {$x + $width}]] && [clear_of_macros $x $y [expr {$x + $width}] [expr {$y + $height}]]} break
        incr step
        if {$step > 400} { error "no room for the register of $name" }
    }
    dict lappend taken [format %.3f $y] [list $x [expr {$x + $width}]]
    dict set used [$inst getName] 1
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    lappend port_registers $inst
    incr placed
}
puts "port registers placed beside their pins: $placed"

# SRAM CLOCK GATES
# Each macro clock pin has a gate of its own, which is held in the row of the pin, just clear of
# the keep-out, during global placement. The gated wire then stays a few microns long, and the
# placer draws the gate's enable register toward it.
set gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} continue

        set pin [$iterm getBBox]
        set pin_x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        set pin_y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        set macro [$inst getBBox]
        set macro_x0 [ord::dbu_to_microns [$macro xMin]]
        set macro_x1 [ord::dbu_to_microns [$macro xMax]]
        set width [ord::dbu_to_microns [[$driver getMaster] getWidth]]
        set height [ord::dbu_to_microns [[$driver getMaster] getHeight]]
        set outward [expr {$pin_x - $macro_x0 < $macro_x1 - $pin_x ? -1 : 1}]
        set row [expr {int(max(0, min($pin_y, $core_y1 - $height) - $core_y0) / $row_height)}]

        # The nearest free place in the pin's row, else the rows below it.
        set found 0
        for {set down 0} {$down < 20 && !$found} {incr down} {
            set y [expr {$core_y0 + ($row - $down) * $row_height}]
            for {set step 0} {$step < 20} {incr step} {
                if {$outward < 0} {
                    set x [expr {$macro_x0 - 1.0 - $width - $step * $width}]
                } else {
                    set x [expr {$macro_x1 + 1.0 + $step * $width}]
                }
                set x [expr {round($x / $site_width) * $site_width}]
                if {[clear_of_others $y $x [expr {$x + $width}]] && [clear_of_macros $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
                    set found 1
                    break
                }
            }
        }
        if {!$found} { error "no room for the clock gate of [$inst getName]/[[$iterm getMTerm] getName]" }
        dict lappend taken [format %.3f $y] [list $x [expr {$x + $width}]]
        $driver setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $driver setPlacementStatus FIRM
        lappend gates $driver
    }
}
puts "SRAM clock gates placed beside their pins: [llength $gates]"
if {[llength $gates] != 40} { error "expected 40 SRAM clock gates, found [llength $gates]" }

# GLOBAL PLACEMENT
# Timing-driven, at a target a little above the cells' share of the free rows, so that repair and
# the clock tree find room where the logic is. The port registers and clock gates are then free
# again, for the legalizer.
global_placement -timing_driven -routability_driven -density 0.72
foreach inst [concat $port_registers $gates] { $inst setPlacementStatus PLACED }

save_stage
