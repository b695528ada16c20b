# DESIGN
DESIGN := sucrose_cxe
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_HOME ?= /opt/orfs/flow

# Results of placement and routing depend on the thread count, so it is fixed.
THREADS := 8

# STAGES
# Each stage runs flow/NAME.tcl on the database of the one before.
STAGES := 1_floorplan 2_macros 3_pins 4_taps 5_grid 6_scan_swap 7_place_global 8_scan_stitch \
          9_place 10_route_global 11_clock_tree 12_route 13_fill 14_final
STITCHED := 8_scan_stitch
PLACED := 9_place
GLOBAL_ROUTED := 10_route_global
CLOCK_TREE := 11_clock_tree
ROUTED := 12_route
FINAL := 14_final
