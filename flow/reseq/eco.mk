# ECO
# Read by flow/backend.mk for the reseq's ECO stage only (flow/lib/eco_route.tcl).
#
# Run 34's extracted route had 58 pins over the 320 ps slew limit at SS (worst 393 ps), and its
# ECO only reported them (ECO_REPORT_ONLY on make's command line), since the route had not
# converged. The repair now aims 20% inside the limit, as the top's does, because the whole
# route is drawn again after it: on the top of run 33, with no margin, 8 pins came out at up to
# 348 ps. Hold is repaired 5 ps inside (run 34: +5.7 ps at FF in sign-off).
#
# Run 34's detailed route, cut at 14 iterations, ended 193, 79, 32, 31, 31: the last iterations
# cost about a minute each at that count, so the ECO's route runs to 40 iterations and is not cut
# where it had stalled.
ECO_OVERRIDES_reseq = ECO_SLEW_MARGIN=20 ECO_HOLD_MARGIN=5 DETAILED_ROUTE_END_ITERATION=40
