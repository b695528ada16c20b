source [file join [file dirname [info script]] config.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design sucrose_cxe
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl
set_thread_count $::env(THREADS)

# OUTLINE
# The outline was fixed at RTL freeze from the routed standard-cell area of the frozen RTL
# (15,779 um2): it is the largest 2:1 core on a 2.16 um grid at which that area fills at least
# 66% of the core less the macros and the keep-outs that the rows leave beside them (68.5%
# expected); one step larger, 315.36 x 157.68 um, gave 64.8%. 5760 sites by 576 rows give a
# 311.04 x 155.52 um core. The 2.16 um step is a whole number of rows, sites and M4 and M5
# tracks, so macros flush with the core edges keep their pins on track. The die leaves that
# step all round, so edge pins end short of the straps at the core edge.
set margin 2.16
set core_width [expr {5760 * 0.054}]
set core_height [expr {576 * 0.27}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

save_stage
