source [file join [file dirname [info script]] config.tcl]
load_stage 1

# FILL
# Every row is filled, since the DRC deck wants no gaps, with decap in the wider ones. A gap takes
# fill of its neighbours' threshold voltage, so each kind comes in all three.
set fill {}
foreach vt {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill ${cell}_ASAP7_75t_$vt }
}
filler_placement $fill
global_connect
check_placement

save_stage
