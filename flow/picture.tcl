set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
read_def $::env(STAGE_DEF)

set die [[ord::get_db_block] getDieArea]
set area [lmap side {xMin yMin xMax yMax} { ord::dbu_to_microns [$die $side] }]

# LAYOUT
# The whole die at 0.1 um a pixel, the coarsest step at which single cells still show, with the
# supply grid hidden, since its straps would cover the cells.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -area $area -resolution 0.1 $::env(PICTURE)

# CONGESTION MAP
# Drawn for a placed layout alone. The router that placed the design writes no picture, so the open global router routes the same
# placement on the same layers for the map. Macros show as full, since they block M1 to M4.
if {![info exists ::env(CONGESTION)]} {
    return
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_image -area $area -resolution 0.3 $::env(CONGESTION)
