# The compact derivative is release 1.1's netlist laid out again in the narrower site. It takes
# every setting of the block and changes only those below, so that no file of the block's,
# ECO 1's or the speed grade's layouts changes.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export FRU_COMPACT := $(FRU_ROOT)/fru_compact

# FLOORPLAN
# The site is 205.2 x 112.32 um. The core keeps the block's 2.16 um margin on the 0.432 x 2.16 um
# grid, 200.88 x 108.0 um at 1.86:1.
export DIE_AREA  = 0 0 205.2 112.32
export CORE_AREA = 2.16 2.16 203.04 110.16

# PINS
export FOOTPRINT_TCL   = $(FRU_COMPACT)/pins.tcl
export SOUTH_EDGE_FILE = $(FRU_COMPACT)/south_edge.txt

# MACROS AND ZONES
# Zone widths from F4's fill by zone (doc/spec.rst): the outer bank zones at the 14 um of rows
# that still get taps, the inner ones and the file region sharing the rest.
export MACRO_PLACEMENT_TCL  = $(FRU_COMPACT)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FRU_COMPACT)/region.tcl
export OUTER_ZONE_WIDTH     = 18.3
export INNER_ZONE_WIDTH     = 24.0

# POWER GRID
export PDN_TCL = $(FRU_COMPACT)/pdn.tcl

# SPARE CELLS
export POST_RESIZE_TCL = $(FRU_COMPACT)/spare_cells.tcl

# FLOOR PLAN CHECK
export FLOORPLAN_ASPECT      = 1.80 1.90
export FLOORPLAN_START_UTIL  = 58 64
export FLOORPLAN_PLACED_UTIL = 76
