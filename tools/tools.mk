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

# Release 1.4's ECO stage takes laypnr's weight of area against slack from this file.
ECO14_REPAIR_HOOK = tools/eco14_repair.tcl

# Release 1.5's ECO stage takes the same weight as release 1.4's.
ECO15_REPAIR_HOOK = tools/eco14_repair.tcl

# Release 1.6's ECO stage takes the same weight again.
ECO16_REPAIR_HOOK = tools/eco14_repair.tcl

# Release 1.7's ECO stage takes the same weight again.
ECO17_REPAIR_HOOK = tools/eco14_repair.tcl
