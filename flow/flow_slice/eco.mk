# ECO
# Read by flow/backend.mk for flow_slice's ECO stage only (flow/lib/eco_route.tcl).
# flow/flow_slice/eco_clock.tcl hangs each register that the tree step gave a clock pin buffer of
# its own on the nearest leaf net of its clock.
ECO_OVERRIDES_flow_slice = ECO_CLOCK_TCL=$(PROJECT_HOME)/flow/flow_slice/eco_clock.tcl
