# ECO
# Read by flow/backend.mk for flow_slice's ECO stage only (flow/lib/eco_route.tcl).
#
# Run 63's final report read setup -16.3 ps at SS on the port path from req_valid to the write
# word's clock gate, which the flow last repaired at global route, and the ECO repairs setup to
# 10 ps. The ECO routes on the kept wires, as the reseq's and the top's do. flow/flow_slice/
# eco_clock.tcl moves late split leaves up their tree.
ECO_OVERRIDES_flow_slice = ECO_ROUTE_INCREMENTAL=1 ECO_SETUP_MARGIN=10 \
                           ECO_CLOCK_TCL=$(PROJECT_HOME)/flow/flow_slice/eco_clock.tcl
