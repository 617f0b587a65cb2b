# ECO
# Read by flow/backend.mk for the reseq's ECO stage only (flow/lib/eco_route.tcl).
#
# Run 34's extracted route had 58 pins over the 320 ps slew limit at SS (worst 393 ps). Run 40
# repaired them 20% inside the limit with hold 5 ps inside it (47 buffers, 7 cells resized) and
# drew the whole route again, to 40 iterations: the route went 29,558 ... 229, 159, 131, 137 up
# to iteration 14 (run 34's own route: 31 markers there), then 53 to 72 from iteration 18 to 26
# with one rise to 170, and was stopped there. A whole new route after the repair
# ends worse than the route it replaces, so the ECO only reports (FLW 994) until the route itself
# converges, and the slow pins stay open (signoff/pending, reseq:electrical).
ECO_OVERRIDES_reseq = ECO_REPORT_ONLY=1
