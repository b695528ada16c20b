source [file join [file dirname [info script]] config.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design sucrose_cxe
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl
set_thread_count $::env(THREADS)

# OUTLINE
# The outline was fixed at RTL freeze from the routed standard-cell area of the frozen RTL: 66%
# of the core less the macros and their halos, on a 2:1 rectangle. 5840 sites by 584 rows give a
# 315.36 x 157.68 um core on a 2.16 um grid: that step is a whole number of rows, sites and M4
# and M5 tracks, so macros flush with the core edges keep their pins on track. The die leaves that
# step all round, so edge pins end short of the straps at the core edge.
set margin 2.16
set core_width [expr {5840 * 0.054}]
set core_height [expr {584 * 0.27}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

save_stage
