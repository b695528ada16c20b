source [file join [file dirname [info script]] config.tcl]

# Each corner is timed in a session of its own, as sign-off times it. With both corners loaded,
# the port budgets' reference register came out up to 18 ps away from sign-off's at SS.
set corner $::env(CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
foreach file [liberty_files $corner] { read_liberty $file }

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(STAGE_SDC)
set_thread_count $::env(THREADS)

report_clock_slack
report_worst_slack -min
