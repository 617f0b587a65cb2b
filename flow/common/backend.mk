include $(BLOCK_CONFIG)

# CLOCK TREE
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                  $(CTS_NDR_ARGS)
export PRE_CTS_TCL = $(FLOW_LIB)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_LIB)/post_cts.tcl
export BACKEND_SDC = $(SDC_FILE)
export MACRO_CLOCK_LEAD_PS = 40
export HELD_CLOCK_MASTERS = fake*

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_LIB)/final_layer_rc.tcl

# VIEWS
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
