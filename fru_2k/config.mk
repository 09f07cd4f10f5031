# The wide-window derivative is its own netlist, with eight window SRAMs, laid out in the wider
# site. It takes every setting of the block and changes only those below, so that no file of the
# four released layouts changes.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export FRU_2K := $(FRU_ROOT)/fru_2k

# FLOORPLAN
# The site is 321.408 x 112.32 um. The core keeps the block's 2.16 um margin on the 0.432 x 2.16 um
# grid, 317.088 x 108.0 um at 2.94:1.
export DIE_AREA  = 0 0 321.408 112.32
export CORE_AREA = 2.16 2.16 319.248 110.16

# PINS
# Release 1.0's pins, moved east by 39.936 um as one block (fru_2k/south_edge.txt).
export FOOTPRINT_TCL   = $(FRU_ROOT)/fru_compact/pins.tcl
export SOUTH_EDGE_FILE = $(FRU_2K)/south_edge.txt

# MACROS AND ZONES
# Four bank zones of 26.6 um leave the centre column 75.15 um between W1B and W2A, and the file
# region fills the column above the queue macros (doc/spec.rst). The unit regions of layouts K2 to
# K9 are off (runs/fru2k-layout.rst).
export MACRO_PLACEMENT_TCL  = $(FRU_2K)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FRU_2K)/region.tcl
export BANK_ZONE_WIDTH      = 26.6
export WINDOW_BACK_GAP      = 0.864
export QUEUE_BACK_GAP       = 0.864
export QUEUE_CHANNEL_WIDTH  = 18.9
export FILE_REGION_BOTTOM   = queues
export FILE_REGION_UNITS    =
export BANK_ZONE_UNITS      =

# POWER GRID
export PDN_TCL = $(FRU_2K)/pdn.tcl

# SPARE CELLS
export POST_RESIZE_TCL = $(FRU_2K)/spare_cells.tcl

# CLOCK TREE
# Eight window macros behind their own clock gates, and the four queue macros.
export PRE_CTS_TCL = $(FRU_2K)/clock_prepare.tcl

# FLOOR PLAN CHECK
export FLOORPLAN_ASPECT       = 2.90 3.00
export FLOORPLAN_START_UTIL   = 52 60
export FLOORPLAN_PLACED_UTIL  = 72
export FLOORPLAN_WINDOW_SIDES = east west east west east west east west
export FLOORPLAN_QUEUE_SIDES  = east west east west
