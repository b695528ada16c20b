# SYNTHESIS
# gatesyn tools/synth.tcl NETLIST RTL_FILES..: the Tcl script holds every setting.
SYNTHESIS = gatesyn tools/synth.tcl

# LAYOUT
# laypnr takes OpenROAD's commands and runs each stage script to its end.
LAYOUT = laypnr -exit

# VERSIONS
TOOL_VERSIONS = gatesyn --version; laypnr -version

# The ECO's synthesis holds the revision's tie cells as well.
ECO_SYNTHESIS = gatesyn tools/synth_eco.tcl
