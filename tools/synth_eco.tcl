set netlist [lindex $argv 0]
set sources [lrange $argv 1 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# Slow corner, LVT first so that it gives the flops and clock buffers, then SLVT and RVT. The
# macros come last, because the first file sets the units (ps, fF) and theirs are ns and pF.
foreach vt {LVT SLVT RVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib]

# Flops without a scan twin, latches, scan flops (swapped in later) and clock gates (only the
# instantiated ones) stay out of the mapping.
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQNx1* *DHLx* *DLLx* *SDF* *ICG*}

# SETTINGS
set_thread_count $::env(THREADS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top sucrose_cxe {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The tool keeps instantiated cells, but drops a clock gate whose enable is constant unless it is
# held.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
# The revision's tie cells are held too, the unused cell of each pair with them, so that a change
# of metal alone can move a bit from one to the other.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ TIE*"]

# The stages are hints for the equivalence proof; the netlist is the same with or without them.
synthesize -stages [file rootname $netlist].stages
report_results
report_cell_usage -flat > [file rootname $netlist].cells.rpt
write_netlist $netlist
