# ECO
# Read by flow/backend.mk for the reseq's ECO stage only (flow/lib/eco_route.tcl).
#
# Run 34's extracted route had 58 pins over the 320 ps slew limit at SS (worst 393 ps). Run 40
# repaired them 20% inside the limit with hold 5 ps inside it (47 buffers, 7 cells resized) and
# drew the whole route again, which held at 53 to 72 markers from iteration 18 to 26 against the
# 31 of the route it replaced. Run 45 made the same repair and routed it on the kept wires: 22
# markers, 4 shorts and 12 slow pins (all on one net that a buffer of the repair drives) where
# the route it started from had 31, 5 and 58.
#
# On kept wires the routed nets keep their slew, so the margin only has to cover the nets that
# the repair draws new and the difference between extractions. Run 52's extracted route had 1 pin
# over 320 ps at SS (320.1 ps), 44 over 288 ps and 259 over 256 ps; its ECO at a 20% margin put
# 31 buffers on 28 nets, and the route on the kept wires read 2,076 markers after its first
# iteration and 40 after its eighth. The margin is 10% since then.
# flow/reseq/eco_clock.tcl draws the clock root wires that the detailed route left against a
# supply again at default spacing.
ECO_OVERRIDES_reseq = ECO_ROUTE_INCREMENTAL=1 ECO_SLEW_MARGIN=10 ECO_HOLD_MARGIN=5 \
                      ECO_CLOCK_TCL=$(PROJECT_HOME)/flow/reseq/eco_clock.tcl
