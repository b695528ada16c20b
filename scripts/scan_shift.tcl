if {[catch {

# KIT
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# NETLIST
# Fill, decap and tap cells have no function, so the netlist leaves them out.
read_def $::env(LAYOUT_DEF)
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] in {CORE_SPACER CORE_WELLTAP CORE_ENDCAP}} { lappend physical [$cell getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "SCAN netlist $::env(NETLIST)"

} message]} {
    puts "SCAN error $message"
    exit 1
}
exit 0
