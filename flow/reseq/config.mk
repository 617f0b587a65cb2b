export DESIGN_NAME = reseq
export BLOCK_DIR = $(PROJECT_HOME)/flow/reseq
export BLOCK_RTL ?= $(wildcard $(PROJECT_HOME)/rtl/reseq/*.sv)
export SDC_FILE = $(BLOCK_DIR)/func.sdc

include $(PROJECT_HOME)/flow/common/settings.mk

# FLOORPLAN
# The width holds eight window macros in four facing pairs with a routing channel in each pair.
export CORE_WIDTH_UM = 125.01

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl
