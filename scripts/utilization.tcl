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

# LAYOUT
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set core [$block getCoreArea]
puts [format "UTIL core %.4f %.4f %.4f %.4f" [expr {[$core xMin] / $micron}] [expr {[$core yMin] / $micron}] \
    [expr {[$core xMax] / $micron}] [expr {[$core yMax] / $micron}]]

# INSTANCES BY CLASS
set area [dict create logic 0.0 fill 0.0 decap 0.0 tap 0.0]
set count [dict create logic 0 fill 0 decap 0 tap 0 macro 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {![$inst isPlaced]} { error "instance [$inst getName] ($name) is not placed" }

    if {[string match BLOCK* $type]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            set margins none
        } else {
            set margins [format "%.4f %.4f %.4f %.4f" [expr {[$halo xMin] / $micron}] \
                [expr {[$halo yMin] / $micron}] [expr {[$halo xMax] / $micron}] [expr {[$halo yMax] / $micron}]]
        }
        puts [format "UTIL macro %s %.4f %.4f %.4f %.4f %s" $name [expr {[$box xMin] / $micron}] \
            [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}] $margins]
        dict incr count macro
        continue
    }

    switch -glob -- $type {
        CORE_SPACER { set class [expr {[string match DECAP* $name] ? "decap" : "fill"}] }
        CORE_WELLTAP { set class tap }
        CORE_ENDCAP { set class tap }
        CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_ANTENNACELL { set class logic }
        default { error "instance [$inst getName] has a master of class $type" }
    }
    dict set area $class [expr {[dict get $area $class] + [$master getArea] / ($micron * $micron)}]
    dict incr count $class
}
dict for {class value} $area {
    puts [format "UTIL area %s %d %.4f" $class [dict get $count $class] $value]
}
puts "UTIL done [dict get $count macro]"

} message]} {
    puts "UTIL error $message"
    exit 1
}
exit 0
