source [file join [file dirname [info script]] config.tcl]
load_stage 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# TIMING ECO ON THE ROUTED LAYOUT
# Repair at global route prices wires by estimate, and the last few setup misses show only once
# the routed wires are extracted. The routed layout is extracted here, setup is repaired against
# those parasitics with a small margin, the changed cells are legalized, and only the nets whose
# pins changed or moved are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
report_clock_slack

# Each net's pins and their cells' places and masters, to find what the repair touched.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [net_signatures]
global_route -start_incremental
# Only the cells of failing paths change (few cells), and no logic is rebuilt, so that the rest
# of the routing stands.
repair_timing -setup -setup_margin 5 -few_cells -skip_pin_swap

# HOLD IN BOTH MODES
# The last hold misses, against the extracted wires, are repaired in the functional and the shift
# mode at once, as before routing.
set spef $::env(STAGE_OUT).spef
set_mode func
read_sdc $::env(STAGE_SDC)
set_mode shift
define_scene shift_slow -mode shift -liberty [liberty_files SS]
define_scene shift_fast -mode shift -liberty [liberty_files FF]
foreach scene {slow fast shift_slow shift_fast} { read_spef -corner $scene $spef }
read_sdc [file join [file dirname [info script]] .. constraints shift.sdc]
set_mode func

# Only endpoints that miss an 8 ps margin are repaired. The margin is given as extra hold
# uncertainty, with the repair's own margin just under zero, because with a margin of its own the
# repair also pads every endpoint that meets hold narrowly, and on the port paths that costs
# setup.
set worst_hold 1.0
foreach mode {func shift} {
    set_mode $mode
    set worst_hold [expr {min($worst_hold, [sta::worst_slack_cmd min])}]
}
puts [format "eco: worst hold %.1f ps before repair" [expr {$worst_hold * 1e12}]]
if {$worst_hold < 8e-12} {
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold 16 [all_clocks]
    }
    set_mode func
    repair_timing -hold -hold_margin -0.01
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold 8 [all_clocks]
    }
}
set_mode func
detailed_placement
set after [net_signatures]

set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "eco: $touched nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT).drc -droute_end_iter 30 -verbose 1

report_clock_slack
report_worst_slack -min

save_stage
