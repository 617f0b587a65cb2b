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
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl
