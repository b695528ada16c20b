set platform $::env(PLATFORM_DIR)

# ROUTED LAYOUT
# The router's own database can't be read here, so the layout comes in as DEF.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
read_def $::env(EQUIV_DEF)

# PHYSICAL CELLS
# Tap, fill and decap cells have supply pins alone. They are left out of the netlist, so that
# every instance dropped by the equivalence check points at a real fault.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
        if {![llength $signal_pins]} { lappend physical [$master getName] }
    }
}
set dropped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} { incr dropped }
}
puts "physical cells left out: $dropped"

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
