set views $::env(READBACK_VIEWS)
set out $::env(READBACK_OUT)
set design sucrose_cxe
source [file join [file dirname [info script]] common.tcl]

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
read_lef $views/$design.lef

# EMPTY TOP
read_verilog $out/top.v
link_design readback_top

# FLOORPLAN
# The block sits 21.6 um in from the lower left corner, on the row and site grid.
set master [[ord::get_db] findMaster $design]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin 21.6
set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t

# PLACEMENT
place_inst -name u_block -origin [list $margin $margin] -orient R0 -status FIRM

set block [ord::get_db_block]
set instance [$block findInst u_block]
set result [open $out/placed.tsv w]
set box [$instance getBBox]
puts $result [join [list instance [$instance getPlacementStatus] [$instance getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $margin] \t]
set die [$block getDieArea]
puts $result [join [list die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \t]

# PINS
# Each pin shape of the placed block, in die coordinates. The block is placed R0, so a shape only
# moves by the instance origin.
lassign [$instance getOrigin] origin_x origin_y
foreach iterm [$instance getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL"} continue
            puts $result [join [list pin $name [$layer getName] \
                [expr {([$shape xMin] + $origin_x) / double($dbu)}] [expr {([$shape yMin] + $origin_y) / double($dbu)}] \
                [expr {([$shape xMax] + $origin_x) / double($dbu)}] [expr {([$shape yMax] + $origin_y) / double($dbu)}]] \t]
        }
    }
}
close $result
