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
# Layout K12 (runs/fru2k-layout.rst). Bank zones of 10.8 um carry wires only and leave the centre
# column 138.3 um between W1B and W2A. Everything of the window but the SRAM selects and macro
# clock gates fills the file region over the column above the queue macros; the crossbar with its
# bank queues, egress, the counters and the configuration hold the column beneath it, around the
# queue macros. Each bank's SRAM select and macro clock gates stand in the south band under its
# zone. Cells that synthesis left at the top without a unit's name join their neighbours' group,
# and an ingress port's box takes the gates that compute from its unit alone (its FIFO's head
# select). Each edge of the column then carries two banks' SRAM address, write data, enables and
# selected read word and the two outer ingress heads: about 1,070 nets at the placement, against
# 2,060 over W2A in K1.
export MACRO_PLACEMENT_TCL  = $(FRU_2K)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FRU_2K)/region.tcl
export BANK_ZONE_WIDTH      = 10.8
export WINDOW_BACK_GAP      = 0.864
export QUEUE_BACK_GAP       = 0.864
export QUEUE_CHANNEL_WIDTH  = 18.9
export FILE_REGION_BOTTOM   = queues
export FILE_REGION_UNITS    = u_window.*
export BANK_ZONE_UNITS      = UNIT.u_ram.*
export CENTRE_LOW_UNITS     = u_crossbar.* u_egress0.* u_egress1.* u_counters.* u_config.*
export UNNAMED_BY_NEIGHBOURS = 1

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(FRU_2K)/route_again.tcl

# POWER GRID
export PDN_TCL = $(FRU_2K)/pdn.tcl

# SPARE CELLS
# The file region and the column beneath it hold nearly all units, so their spares stand there.
export POST_RESIZE_TCL = $(FRU_2K)/spare_cells.tcl
export SPARE_REGIONS   = file_region centre_low_region

# CLOCK TREE
# Eight window macros behind their own clock gates, and the four queue macros.
export PRE_CTS_TCL = $(FRU_2K)/clock_prepare.tcl

# FLOOR PLAN CHECK
export FLOORPLAN_ASPECT       = 2.90 3.00
export FLOORPLAN_START_UTIL   = 52 60
export FLOORPLAN_PLACED_UTIL  = 72
export FLOORPLAN_WINDOW_SIDES = east west east west east west east west
export FLOORPLAN_QUEUE_SIDES  = east west east west
# The 10.8 um zones hold no rows, so no window SRAM has the block's room for five hold buffers a
# pin beside its pin edge. The check still measures it and prints the miss as waived.
export FLOORPLAN_SRAM_PIN_ROOM_WAIVER = bank zones of 10.8 um carry wires only (layout K12); the macro inputs' hold buffers stand in the south band and the centre column, and hold is judged by sign-off
