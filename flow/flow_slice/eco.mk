# ECO
# Read by flow/backend.mk for flow_slice's ECO stage only (flow/lib/eco_route.tcl).
#
# Run 63's final report read setup -16.3 ps at SS on the port path from req_valid to the write
# word's clock gate, which the flow last repaired at global route, and the ECO repairs setup to
# 10 ps. flow/flow_slice/eco_clock.tcl, after the setup repair, moves split leaves off the register
# mean up their tree or onto a nearby net of their branch, puts the balance buffers of a clock
# gate whose enable is short of setup ahead of the gate, and sizes up, splits or moves a leaf
# driver whose clock pins are over 55 ps of slew at SS. The ECO draws the
# whole route again: on the kept wires, run 63's ECO stopped twice on DRT-1231 at pins it had not
# touched and its third attempt held at 350 markers, so the repair was dropped (FLW 995).
# Hold is repaired to 20 ps: run 66's first finish, whose clock step moved split leaves onto new
# wires that the repair saw as estimates, read -17.2 ps at SS and -7.2 ps at FF in sign-off on four
# scan inputs of write buffer entry 30, whose leaves had moved.
ECO_OVERRIDES_flow_slice = ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=20 \
                           ECO_LATE_CLOCK_TCL=$(PROJECT_HOME)/flow/flow_slice/eco_clock.tcl
