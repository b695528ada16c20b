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

# KEEP-OUTS
# A macro without a halo in the DEF keeps out what its rows leave free: on each side, the strip
# up to the nearest row that runs along that side, if one lies within 3 um. A side that meets
# another macro or the core edge, or whose rows lie farther off, keeps out nothing.
set rows [lmap row [$block getRows] { $row getBBox }]
proc keep_outs {box} {
    global rows micron
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set limit [expr {3.0 * $micron}]
    set gaps [dict create west $limit south $limit east $limit north $limit]
    foreach row $rows {
        set rx0 [$row xMin]; set ry0 [$row yMin]; set rx1 [$row xMax]; set ry1 [$row yMax]
        if {$ry0 < $y1 && $ry1 > $y0} {
            if {$rx1 <= $x0} { dict set gaps west [expr {min([dict get $gaps west], $x0 - $rx1)}] }
            if {$rx0 >= $x1} { dict set gaps east [expr {min([dict get $gaps east], $rx0 - $x1)}] }
        }
        if {$rx0 < $x1 && $rx1 > $x0} {
            if {$ry1 <= $y0} { dict set gaps south [expr {min([dict get $gaps south], $y0 - $ry1)}] }
            if {$ry0 >= $y1} { dict set gaps north [expr {min([dict get $gaps north], $ry0 - $y1)}] }
        }
    }
    set margins {}
    foreach side {west south east north} {
        set gap [dict get $gaps $side]
        lappend margins [format %.4f [expr {$gap >= $limit ? 0.0 : $gap / $micron}]]
    }
    return [join $margins]
}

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
            set margins [keep_outs $box]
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
