export DESIGN_NAME = fdr_top
export BLOCK_DIR = $(PROJECT_HOME)/flow/fdr_top
export BLOCK_RTL ?= $(wildcard $(PROJECT_HOME)/rtl/top/*.sv)
export SDC_FILE = $(BLOCK_DIR)/func.sdc

include $(PROJECT_HOME)/flow/common/settings.mk

# PARTITIONS
# Abstract and one timing view per corner of each hardened partition.
export FLOW_SLICE_VIEWS ?= $(PROJECT_HOME)/build/flow_slice/results/asap7/flow_slice/$(FLOW_VARIANT)
export RESEQ_VIEWS ?= $(PROJECT_HOME)/build/reseq/results/asap7/reseq/$(FLOW_VARIANT)
export QUEUE_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export QUEUE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(QUEUE_LEF) $(FLOW_SLICE_VIEWS)/flow_slice.lef $(RESEQ_VIEWS)/reseq.lef
export ADDITIONAL_LIBS = $(QUEUE_LIB) $(FLOW_SLICE_VIEWS)/flow_slice_slow.lib $(RESEQ_VIEWS)/reseq_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(QUEUE_LIB) \
                        $(FLOW_SLICE_VIEWS)/flow_slice_slow.lib $(RESEQ_VIEWS)/reseq_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(QUEUE_LIB) \
                        $(FLOW_SLICE_VIEWS)/flow_slice_fast.lib $(RESEQ_VIEWS)/reseq_fast.lib
export ADDITIONAL_GDS = $(PROJECT_HOME)/build/flow_slice/results/asap7/flow_slice/base/6_final.gds \
                        $(PROJECT_HOME)/build/reseq/results/asap7/reseq/base/6_final.gds

# CONSTRAINTS
# The flow closes the dispatch outputs and completion inputs against the ECO
# revision's budgets. Sign-off reads func.sdc without this setting.
export ECO_PORT_BUDGETS = 1

# FLOORPLAN
# The die is derived from the partitions' outlines at the start of the stage.
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/prepare_floorplan.tcl
export EDGE_MARGIN_UM = 5.0
export CHANNEL_UM = 10.0
export BAND_GAP_UM = 5.0
export BAND_DEPTH_UM = 36.0
export RESEQ_MARGIN_UM = 15.0
export MAX_ROUTING_LAYER = M7

# POWER GRID
export POST_PDN_TCL = $(BLOCK_DIR)/bumps.tcl
export POWER_SOURCES = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/power_sources.toml

# PLACEMENT
# The top's own cells fill a tenth of the free area. A lower density spreads
# the north band's logic and gives the placer far fewer fillers to move.
export PLACE_DENSITY = 0.40
# The top's own chains are 56 to 64 on clk and 65 on axi_clk. Chains 0 to 55
# pass through to the partitions.
export SCAN_CHAIN_MAP = clk {56 57 58 59 60 61 62 63 64} axi_clk {65}
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl
# The resizer keeps its whole buffer list for global placement and repair_design
# (flow/fdr_top/buffer_sizes.tcl, also sourced by the top's global route and ECO scripts).
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/pre_global_place.tcl
export PRE_RESIZE_TCL = $(BLOCK_DIR)/buffer_sizes.tcl
export SPARE_BUFFERS = 1150
export SPARE_CELL = BUFx4_ASAP7_75t_R
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R

# TIMING REPAIR
# In run 41 three clock gate enables fed from disp_ready inputs missed setup at sign-off by up to
# 6.3 ps: a gate's clock pin sits about 300 ps ahead of the registers' mean arrival, from which
# the inputs' budgets count, so these paths are seen short only once the tree exists. The ECO's
# repair brought them to its 10 ps target, the route after it took them to -0.3 ps on the ECO's
# own extraction and sign-off read -6.3 ps: 16 ps lost after the repair. The flow's repairs after
# the tree and at global route therefore aim 20 ps above zero, and the ECO's 25 ps.
export SETUP_SLACK_MARGIN = 20

# CLOCK TREE
# The partitions stay off the tree builder's tree and are hung on the clock port by the balance
# step, ahead of the top's registers by their insertion delay.
export HELD_PARTITIONS = flow_slice reseq
# Routed, the top's clock pins came out up to 65.4 ps at the typical corner where the tree aimed
# at 45 ps slow on placement wires (run 28, 14 pins over 60 ps), so the top aims lower.
export CLOCK_PIN_SLEW_PS = 36
export CLOCK_BALANCE_TCL = $(BLOCK_DIR)/clock_balance.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl

# ECO
# Routed after the ECO of run 33, 8 pins stood at up to 348 ps of slew (limit 320) and hold at
# -7.1 ps at FF where the ECO had read -3.6 ps: the route after the repair redraws every wire.
# The ECO therefore repairs hold to 8 ps. Setup read +1.0 ps on the ECO's extraction and -2.4 ps
# at sign-off (run 33), and +10.0 ps at the repair against -6.3 ps at sign-off (run 41, see
# TIMING REPAIR above), so setup is repaired to 25 ps. With slew repaired to 10% inside the limit
# (run 35), three pins still came out at up to 337 ps, on the north band's broadcast nets to the
# four slices (an INVx4 driving 78 fF over 313 um), so slew is repaired to 20% inside it.
export ECO_SLEW_MARGIN = 20
export ECO_HOLD_MARGIN = 8
export ECO_SETUP_MARGIN = 25
# flow/fdr_top/eco_clock.tcl balances the clocks again on the detailed route's extracted wires
# (ECO_CLOCK_TCL): delay buffers ahead of early leaves and ahead of early partitions' clock
# drivers. In run 37 it took the top's own clock skew from 134.0 to 90.8 ps at SS, but its
# repeater ahead of a late clone was legalized 33 um off and left the clone late (that step is
# gone: the tree step now feeds clones from the nearest buffer of their level), and 29 of its new
# nets came out of the route without wires, since they were made ahead of the ECO's incremental
# global route and had no guides (the step now takes them into an incremental route of its own).
export ECO_CLOCK_TCL = $(BLOCK_DIR)/eco_clock.tcl
