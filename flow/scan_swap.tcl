source [file join [file dirname [info script]] config.tcl]
load_stage

set block [ord::get_db_block]
set db [ord::get_db]
set scan_cell [$db findMaster $scan_master]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Every flop that synthesis made becomes a scan flop of the same function; the D, clock and QN
# nets stay and SE joins scan_en. The flops that the synchronizer and reset synchronizer
# wrappers place (u_first to u_fourth) stay out of the chains and keep their masters.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFFHQNx* $master]} continue
    set name [$inst getName]
    if {[regexp {[./]u_(first|second|third|fourth)$} $name]} continue

    set scan [odb::dbInst_create $block $scan_cell ${name}_scan]
    foreach pin {CLK D QN} {
        [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "scan flops: $swapped"

save_stage
