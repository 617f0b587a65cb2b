export DESIGN_NAME = reseq
export BLOCK_DIR = $(PROJECT_HOME)/flow/reseq
export BLOCK_RTL ?= $(wildcard $(PROJECT_HOME)/rtl/reseq/*.sv)
export SDC_FILE = $(BLOCK_DIR)/func.sdc

include $(PROJECT_HOME)/flow/common/settings.mk

# FLOORPLAN
# The narrowest core that gives each completion pin two M5 tracks on the north edge. The eight
# window macros in four facing pairs leave channels of 10.82 um, and the height follows from
# the 56% starting utilization. At 125.01 um the logic above the macro row stood at 68% density
# and global routing did not converge.
export CORE_WIDTH_UM = 110.16

# PLACEMENT
# Run 27's detailed route stalled at 429 markers, 80% of them at x 60 to 80 um, y 65 to 90 um:
# the middle of the crossbar from the 16 input units to the windows (AND-OR trees of OA22x2,
# AND4 and AND5 cells, 26 to 30 pins per square micron) around the two first buffers of clk's
# tree. Cells with five or more pins there get a site of padding on each side
# (flow/lib/pin_padding.tcl). The region stops below the completion inputs' band at the north
# edge (y 82 um up), which is 90 to 100% full: padded there, and with the clock nets' spacing
# rule taken off, run 30 kept 6,005 markers after five iterations, 3,500 of them in that band.
export PIN_PADDING_REGION = 58 63 82 81
export PIN_PADDING_MIN_PINS = 5
# Runs 27 and 31 stalled in the same place whatever the padding, so the global placer keeps the
# cells there at a lower density (flow/reseq/relief.tcl).
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/relief.tcl
export LOGIC_RELIEF_REGION = 60 62 82 84 55
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl

# DETAILED ROUTE
# An iteration takes 3 to 10 minutes here (8 threads), and runs 27 and 31 stalled after 12 to 13
# iterations at 430 to 450 markers. The route is cut at 14 iterations, so that a stalled route
# still ends with its database and marker report, inside a working session.
export DETAILED_ROUTE_END_ITERATION = 14
