# Release 1.4 of the speed grade: the layout of release 1.2 with its power recovered.
# It takes every setting of the block and changes only those below, so that no file of
# the 943 ps layout or of release 1.2's changes.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export FRU_1200 := $(FRU_ROOT)/fru_1200
export FRU_1200_POWER := $(FRU_1200)/power

# CONSTRAINTS
export FUNC_SDC_FILE = $(FRU_ROOT)/constraints/fru_1200_func.sdc

# SCAN
export POST_FLOORPLAN_TCL = $(FRU_1200)/scan_swap.tcl

# CLOCK TREE
# Leaves aim at 30 ps at SS and drive at most 20 pins, so that the file entries' clock pins,
# the last of the tree in release 1.2 (55.7 ps at TT with 64 pins a leaf), stay under 50 ps
# at TT once routed. With 24 pins a leaf the router port registers came 4.9 ps later than in
# release 1.2 at SS; with 20 they come 2.3 ps earlier.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                  -root_buf BUFx24_ASAP7_75t_L -max_skew 55 -apply_ndr root_only \
                  -max_slew 30 -sink_clustering_size 20

# PORT BUFFERS
export POST_RESIZE_TCL = $(FRU_1200_POWER)/port_buffers.tcl

# REPAIR
# Hold is repaired to 13 ps. At 7.5 ps sign-off's hold at FF read 4.7 ps, 4.0 under the flow's,
# on an input's path (layout G3). At 12 ps it read 10.2 and 8.0 (G4, G5), and at 16 ps the
# repair took twice the cells (G6).
export HOLD_SLACK_MARGIN = 13

# GLOBAL ROUTE
# Setup and electrical repair, then the sizing and Vt recovery, then hold repair as the last
# step that can lower hold.
export POST_GLOBAL_ROUTE_TCL = $(FRU_1200_POWER)/route_repair.tcl
export RECOVER_SETUP_MARGIN  = 5

# ROUTED LAYOUT
# Hold is repaired once more on the routed wires, to the same margin under a name that the
# routing step keeps. Then logic cells with routed slack go to a
# slower flavor of the same size. The swap leaves many paths at its margin, and sign-off read
# the worst of them 0.6 to 6.7 ps under the flow's figure (G3 to G7), so the margin is 25 ps
# for at least 15 ps at sign-off.
export POST_DETAIL_ROUTE_TCL = $(FRU_ROOT)/tools/route_hold_1200.tcl
export ROUTE_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
export PRE_FINAL_REPORT_TCL  = $(FRU_1200_POWER)/vt_swap.tcl
export SWAP_SETUP_MARGIN     = 25

# FLOOR PLAN CHECK
export FLOORPLAN_START_UTIL  = 50 60
export FLOORPLAN_PLACED_UTIL = 70
