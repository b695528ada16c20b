set views $::env(READBACK_VIEWS)
set out $::env(READBACK_OUT)
set corner $::env(CORNER)
set design sucrose_cxe
source [file join [file dirname [info script]] common.tcl]

# LIBRARIES
# The cell libraries give the units and the driving cell of the top's inputs.
read_corner_libraries $corner
read_liberty $views/${design}_[string tolower $corner].lib

# TOP
read_verilog $out/top.v
link_design readback_top
read_sdc $out/top_$corner.sdc

set result [open $out/model_$corner.tsv w]

# PORTS
foreach {group direction} $port_groups {
    foreach delay {max min} {
        puts $result [join [concat port $group $delay [port_row $group $direction $delay]] \t]
    }
}

close $result
