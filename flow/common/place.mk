# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/stitch_scan.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_LIB)/pin_padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/finish_place.tcl
export SCAN_MAX_CHAIN = 500

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 10

# Slew and load are repaired to 20% inside the limits. Routed, flow_slice had five pins at 360 ps
# of slew at the slow corner against the 320 ps limit, all repaired on estimated wires.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1
