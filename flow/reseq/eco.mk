# ECO
# Read by flow/backend.mk for the reseq's ECO stage only (flow/lib/eco_route.tcl).
#
# Run 34's extracted route had 58 pins over the 320 ps slew limit at SS (worst 393 ps). Run 40
# repaired them 20% inside the limit with hold 5 ps inside it (47 buffers, 7 cells resized) and
# drew the whole route again, which held at 53 to 72 markers from iteration 18 to 26 against the
# 31 of the route it replaced. Run 45 made the same repair and routed it on the kept wires: 22
# markers, 4 shorts and 12 slow pins (all on one net that a buffer of the repair drives) where
# the route it started from had 31, 5 and 58.
ECO_OVERRIDES_reseq = ECO_ROUTE_INCREMENTAL=1 ECO_SLEW_MARGIN=20 ECO_HOLD_MARGIN=5
