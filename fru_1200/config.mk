# The speed grade is the block laid out again at 833 ps. It takes every setting of the
# block and changes only those below, so that no file of the 943 ps layout changes.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export FRU_1200 := $(FRU_ROOT)/fru_1200

# CONSTRAINTS
# The flow's own SDC sources the functional one named here. Its multicycle on scan enable
# (6 cycles, 5.0 ns at 833 ps less the 350 ps outside) still lies inside the shift mode's
# 5.8 ns.
export FUNC_SDC_FILE = $(FRU_ROOT)/constraints/fru_1200_func.sdc

# SCAN
# Flops keep the Vt that synthesis gave them.
export POST_FLOORPLAN_TCL = $(FRU_1200)/scan_swap.tcl

# LEAKAGE RECOVERY
# After the block's repair at global route, cells on paths with more than 25 ps to spare
# go back to a leaner Vt or a smaller size.
export POST_GLOBAL_ROUTE_TCL = $(FRU_1200)/route_repair.tcl
export RECOVER_SETUP_MARGIN  = 25

# FLOOR PLAN CHECK
# The outline is fixed, so a netlist built for 833 ps may fill more of the core.
export FLOORPLAN_START_UTIL  = 50 60
export FLOORPLAN_PLACED_UTIL = 70
