source [file join [file dirname [info script]] config.tcl]

# Each view is written in a session of its own. With several corners loaded, a timing model takes
# the slow corner's clock-to-output at every corner, which hides hold at the level above.
set corner $::env(CORNER)
set view $::env(VIEW)
set out $::env(HANDOFF)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
        read_liberty $lib_dir/[string map [list % ${vt}_${corner}_nldm] asap7sc7p5t_$group]
    }
}
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
# The parasitics come ahead of the constraints, whose port budgets take the register nearest the
# mean clock arrival of the extracted tree.
read_spef $::env(SPEF)
read_sdc $::env(STAGE_SDC)
set_thread_count $::env(THREADS)

switch $view {
    liberty {
        # The constraints for the timing model have no set_driving_cell, which the model would
        # otherwise count into every arc from a clock port.
        write_timing_model -library_name $::env(DESIGN)_[string tolower $corner] -cell_name $::env(DESIGN) \
            $out/$::env(DESIGN)_[string tolower $corner].lib
    }
    abstract {
        write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
        write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/$::env(DESIGN).v
    }
    sdc {
        # The constraints as the timer holds them, with each port's reference pin resolved on this
        # layout, so that they stand without the sign-off SDC procedures.
        write_sdc -no_timestamp $out/$::env(DESIGN)_$::env(MODE).sdc
    }
}
