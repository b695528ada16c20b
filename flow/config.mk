# DESIGN
DESIGN := sucrose_cxe
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_HOME ?= /opt/orfs/flow

# Results of placement and routing depend on the thread count, so it is fixed.
THREADS := 8

# STAGES
# Each stage runs flow/NAME.tcl on the database of the one before.
STAGES := 1_floorplan 2_macros 3_pins 4_taps 5_grid 6_scan_swap 7_place_global 8_scan_stitch \
          9_place 10_route_global 11_clock_tree 12_scan_order 13_route 14_eco 15_fill 16_final
STITCHED := 8_scan_stitch
PLACED := 9_place
GLOBAL_ROUTED := 10_route_global
CLOCK_TREE := 11_clock_tree
ORDERED := 12_scan_order
ROUTED := 14_eco
FINAL := 16_final

# The chains are cut again along the clock tree, so the last scan report is that stage's.
SCAN_REPORT = $(FLOW)/$(ORDERED).scan
