if {[catch {

# KIT
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

# HOLD CELLS
# Repair names every cell that it adds for hold after the word hold. A chain runs from the first
# such cell behind a driver to the pins that the last one feeds.
proc hold_cell {inst} {
    return [string match hold* [$inst getName]]
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

proc input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { return $term }
    }
    return NULL
}

# The buffers that the flow puts behind input ports and ahead of output ports count as the port.
proc port_buffer {inst} {
    return [regexp {^(input|output)[0-9]+$} [$inst getName]]
}

proc driver_cell {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return NULL
}

proc driver_of {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return "port [$term getName]" }
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[port_buffer $inst]} { return [driver_of [[input_term $inst] getNet]] }
        return "pin [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName]"
    }
    return "none"
}

# Each register's clock pin, by its clock, from the functional constraints.
set domain_of_pin {}
foreach clock [get_clocks *] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set domain_of_pin [regsub -all {\\} [get_full_name $pin] {}] [get_full_name $clock]
    }
}

proc domain_of {inst} {
    global domain_of_pin
    foreach term [$inst getITerms] {
        set name [regsub -all {\\} "[$inst getName]/[[$term getMTerm] getName]" {}]
        if {[dict exists $domain_of_pin $name]} { return [dict get $domain_of_pin $name] }
    }
    return none
}

set report [open $::env(REPORT) w]
puts $report [join {head cells area_um2 masters driver sink_kind sink sink_master sink_domain members} "\t"]
set chains 0
set cells 0
foreach inst [$block getInsts] {
    if {![hold_cell $inst]} continue
    set input [input_term $inst]
    set input_net [$input getNet]
    if {$input_net eq "NULL"} { error "hold cell [$inst getName] has no input net" }
    set upstream [driver_of $input_net]
    if {[lindex $upstream 0] eq "pin" && [string match hold* [lindex $upstream 1]]} continue
    set feeder [driver_cell $input_net]
    if {$feeder ne "NULL" && [port_buffer $feeder]} {
        set feeder_net [[input_term $feeder] getNet]
        set feeder_driver [driver_cell $feeder_net]
        if {$feeder_driver ne "NULL" && [hold_cell $feeder_driver]} continue
    }

    # Walk the chain forward, cell by cell, to its sinks.
    set members {}
    set area 0.0
    set masters {}
    set frontier [list $inst]
    set sinks {}
    while {[llength $frontier]} {
        set current [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[hold_cell $current]} {
            lappend members [$current getName]
            set master [$current getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
            lappend masters [$master getName]
        }
        set net [[output_term $current] getNet]
        if {$net eq "NULL"} { error "hold cell [$current getName] drives nothing" }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set load [$term getInst]
            if {[hold_cell $load]} {
                lappend frontier $load
            } elseif {[string match input* [$load getName]] && [port_buffer $load]} {
                lappend frontier $load
            } elseif {[port_buffer $load]} {
                foreach port [[[output_term $load] getNet] getBTerms] { lappend sinks $port }
            } else {
                lappend sinks $term
            }
        }
        foreach term [$net getBTerms] { lappend sinks $term }
    }
    incr chains
    incr cells [llength $members]

    foreach sink $sinks {
        if {[catch {$sink getInst}]} {
            set kind port
            set name [$sink getName]
            set sink_master port
            set domain port
        } else {
            set load [$sink getInst]
            set pin [[$sink getMTerm] getName]
            set sink_master [[$load getMaster] getName]
            if {[[$load getMaster] isBlock]} {
                set kind sram
            } elseif {[string match *SDF* $sink_master] || [string match *DFF* $sink_master]} {
                set kind flop_$pin
            } else {
                set kind logic
            }
            set name "[$load getName]/$pin"
            set domain [domain_of $load]
        }
        puts $report [join [list [$inst getName] [llength $members] [format %.4f $area] [join [lsort -unique $masters] ,] \
            $upstream $kind $name $sink_master $domain [join $members ,]] "\t"]
    }
}
close $report
puts "HOLD chains $chains cells $cells"

} message]} {
    puts "HOLD error: $message"
    exit 1
}
exit 0
