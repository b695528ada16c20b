source [file join [file dirname [info script]] config.tcl]
load_stage

# TAPS
# Sign-off holds every cell within 30 um of a tap along its wells; a step of 25 um leaves room
# for the rows that macros cut short. The tap cell also ends every row, so the short rows in the
# 8 um channels get a tap at each end.
#
# Rows stop 1 um short of a macro's side, which is the keep-out on its pin edge; backs meet
# another macro or the core edge, where there is no row to cut. Above and below a macro the rows
# keep 0.3 um away: a rail closer than that puts its via stack to the M5 straps within M4
# spacing of the macro's top or bottom supply bar.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 1 -halo_width_y 0.3

save_stage
