source $::env(FLOW_LIB)/pin_padding.tcl

# VERTICAL CAPACITY
# The window channels hold no logic, only the macros' wires and the buffers at their pins, and
# at the stock adjustment of 25% the top of each channel overflowed with the 300 nets of its
# two macros. M3 and M5 give up 10% of their tracks instead. A region adjustment over the
# channels alone was tried and made the router count 20 times the real M3 and M5 capacity.
# With that, 83 overflows were left after 30 iterations, 76 of them on M4 above the macro row,
# so M4 gave up 20%.
# Runs 27 and 31 routed globally with no overflow and then stalled in detailed routing at 430
# to 450 markers: across x 70 um the guides counted up to 208 horizontal passes in 5 um of
# height, about all the M2 and M4 tracks that the global router counts there, while the cells'
# pin access takes much of M2 in the detailed route. M2 now gives up 30% of its tracks, which
# moves crossing wires to rows with room and vertical ones up to M5. With M2 at 35% and M4 at
# 25%, a probe converged in 73 rounds, but run 34 stopped at 128 overflows after 76 rounds
# (GRT-0230), 92 of them on M4 just above the macro row at x 30 to 70 um, where M4 had
# overflowed before at the stock 25%; M4 stays at 20%. With M2 at 35% and M4 at 20% the route
# converged in 56 rounds, but the incremental route after the hold repair (18 buffers at the
# window macros' read addresses) stopped with GRT-0232: incremental routes take no
# -allow_congestion.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10

# ITERATIONS
# The overflow was still falling after the stock 30 rounds (111, 39, 17 and 10 after 10, 15,
# 20 and 30), so the router gets 100.
# A few overflows left at the end are handed to the detailed router rather than stopping the
# stage (-allow_congestion); their count stands in the stage's log and congestion report.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 100 -congestion_report_iter_step 10 -verbose -allow_congestion"

# REPAIR
# The repair after global routing was skipped here while 134 macro inputs missed hold by 78 ps and
# each of its buffers rerouted their nets (ten in ten minutes). With the macros hung on nearby taps
# the worst hold at global route was -6.3 ps (run 27), and without the repair the routed reseq
# kept 103 slow pins and -11.1 ps of hold, so it runs again.
