Runs
====

One row per implementation run. Slack is setup slack at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 35 ps uncertainty and ideal clocks. At
placement the wires are estimated, and the macros have typical views only, so
these slacks are estimates. Hold, overflow and DRC are "not run" until the
clock tree, global route and GDS exist. Commits name the state of the
repository that the run read; a run on a scratch copy says what it changed.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - 1
     - flow_slice at 3, 4, 5 ways
     - 66588fb, ``WAYS`` edited in scratch copies
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 14,904 / 15,973 / 17,101
     - 6,610 / 8,130 / 9,682 with macros
   * - 2
     - flow_slice
     - working tree before 66588fb
     - global placement
     - +4.2
     - 0
     - not run
     - not run
     - not run
     - 16,471
     - not recorded
   * - 3
     - reseq
     - working tree before 66588fb
     - global placement
     - -123, then +0.2 after a setup repair at legal placement
     - 0
     - not run
     - not run
     - not run
     - 23,090
     - not recorded
   * - 4
     - flow_slice
     - bb86272
     - global placement
     - +145.0
     - 0
     - not run
     - not run
     - not run
     - 16,473
     - 2,625
   * - 5
     - reseq
     - bb86272
     - global placement
     - +75.3
     - 0
     - not run
     - not run
     - not run
     - 23,615
     - 3,311

   * - 6
     - fdr_top on provisional partition views
     - working tree before e9fc923
     - global placement
     - +7.8 (with the ECO budgets of 612 and 588 ps)
     - 0
     - -9.3 at FF before the clock tree
     - 0 on an earlier floorplan (9.3% of tracks used)
     - not run
     - 26,696 with 1,150 spare buffers
     - 3,542

   * - 7
     - flow_slice
     - working tree of b6514e0, before HB delay cells were allowed for hold
     - clock tree, then global route
     - +15.5 after the tree, +3.5 after global route
     - 0
     - +9.6 at FF after the tree, +9.2 after global route
     - 0 (33.6% of tracks)
     - detailed route stopped in its second pass (9,788 violations)
     - 18,853 after the tree
     - 2,870
   * - 8
     - reseq
     - working tree of b6514e0
     - clock tree, global route did not converge
     - +8.7 after the tree
     - 0
     - +7.5 at FF after the tree
     - about 26,000, then about 20,000 with HB cells; stopped
     - not run
     - 25,929 after the tree
     - 3,585

   * - 9
     - fdr_top on views of the placed partitions
     - ef2ce2f (``VARIANT=placed``)
     - global placement
     - +46.8
     - 0
     - not run
     - not run
     - not run
     - 26,428 with 1,150 spare buffers
     - 3,524

   * - 10
     - flow_slice
     - 7941ed9
     - detailed route, stopped after four iterations
     - +15.5 after the tree, +2.2 at global route
     - 0
     - +9.8 at FF at global route
     - 0
     - 9,453, 3,572, 3,366, 2,161 in iterations 0 to 3, most on M4
     - 18,557 after the tree
     - 2,885
   * - 11
     - reseq, two trial floorplans (bit-sliced pins; with soft-blocked channels)
     - working tree of 2523285, floorplans in a scratch folder
     - placement and a global-route trial of 15 iterations without repair
     - not read
     - not read
     - not run
     - 1,798 and 702
     - not run
     - about 23,300
     - 3,791 (bit-sliced pins)
   * - 12
     - reseq, bit-sliced pins, channel middles hard-blocked
     - 7941ed9
     - global route, stopped
     - +26.5 after the tree
     - 0
     - +27.9 at SS after the tree
     - 1,817 after 25 iterations
     - not run
     - 25,475 after the tree
     - 3,548
   * - 13
     - reseq, whole channels hard-blocked
     - working tree of dc165c3
     - legal placement failed (DPL-0036, 52 cells)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - not read
   * - 14
     - reseq, channels soft-blocked, cells moved out
     - 577883f
     - global route, stopped
     - not read
     - not read
     - not read
     - 4,065 after 5 iterations, 2,282 after 15
     - not run
     - not read
     - not read
   * - 15
     - reseq, core 110.16 um wide
     - working tree of 577883f
     - global route, stopped
     - +28.7 after the tree
     - 0
     - +12.7 at SS after the tree
     - 2,003, 1,353, 1,467 after 5, 10, 15 iterations
     - not run
     - 25,469 after the tree
     - 3,543
   * - 16
     - reseq, region adjustment over the channels
     - 807a01f
     - global route, stopped
     - as run 15
     - as run 15
     - as run 15
     - 5,458 after 5 iterations (M3 and M5 counted 20 times too large)
     - not run
     - as run 15
     - as run 15
   * - 17, 18
     - reseq, M3 and M5 at 10%, then M4 at 20%
     - 064f983, 4cfa5ce
     - global route failed (GRT-0116)
     - as run 15
     - as run 15
     - as run 15
     - 83 and 94 after 30 iterations, most on M4
     - not run
     - as run 15
     - as run 15

   * - 19
     - reseq, 100 global-route iterations
     - dfdae77
     - global route with no overflow; repair after it stopped (10 buffers in ten minutes)
     - as run 15
     - as run 15
     - -78 at FF at global route, before repair
     - 0 (M2 57%, M3 61%, M4 53%, M5 32%)
     - not run
     - as run 15
     - as run 15
   * - 20
     - flow_slice, every eighth supply stripe bridged
     - 577883f (route), 4cfa5ce (final, views)
     - GDS, views and a whole ``signoff run``: SIGNOFF FAIL
     - +2.6 (sign-off)
     - 0
     - +8.1 at FF (sign-off)
     - 0 (33.8% of the tracks)
     - 117 router markers after 65 iterations; sign-off 118 router, 38 drc
     - 18,855
     - 2,910
   * - 21
     - reseq, no repair after global route
     - 782ba81
     - detailed route, first iteration
     - +22.6 at global route
     - 0
     - -100.9 at FF at global route (no repair)
     - 0
     - 31,393 after the first iteration
     - 25,469 after the tree
     - 3,543
   * - 22
     - fdr_top on the partitions' post-tree views (``TOP_VIEWS_FROM=cts``)
     - 4cfa5ce
     - detailed route, first iteration; its detailed route was restarted by hand from the global
       route with 8 threads in place of 3
     - -47.7 after the tree, -46.8 at global route
     - -885 after the tree
     - -69.5 at FF after the tree, +10.0 at global route
     - 0
     - running
     - 30,306 after the tree
     - 4,021

   * - 23
     - flow_slice, supply bridges only where clear of the macro pins
     - baabe4c
     - detailed route, stopped after two iterations for the RTL of the second plan review
     - +27.1 after the tree, +3.2 at global route
     - 0
     - +3.9 at FF after the tree, +9.7 at global route
     - 0
     - 7,944 and 1,705 in iterations 0 and 1 (M4 229 of them; 2,161 mostly on M4 in run 10)
     - 18,589 after the tree
     - 2,889
   * - 24
     - reseq, same flow
     - baabe4c
     - detailed route, stopped in its first iteration (18,407 at 90%)
     - +19.1 after the tree, +11.2 at global route
     - 0
     - +10.1 at FF after the tree, -93.5 at global route (no repair)
     - 0 (M2 57%, M3 60%, M4 53%, M5 33%)
     - not finished
     - 25,521 after the tree
     - 3,549

   * - 25
     - fdr_top on the partitions' post-tree views (``TOP_VIEWS_FROM=cts``), clock trials
     - 1a93d85 to efb8a99 and the working tree after them (clock steps only)
     - clock tree (three trials), global route and a detailed route of the first trial,
       stopped for the routed views
     - -7.6 after the last tree; +0.1 at global route (first tree)
     - not read
     - +2.8 at FF after the last tree; -59.3 at global route at a queue macro (first tree)
     - 0 (8.3% of the tracks)
     - 7,417 after the first iteration
     - 30,715 after the tree
     - not read
   * - 26
     - flow_slice, second pass
     - 1a93d85 (route), c659214 (ECO stage, final, views and sign-off)
     - GDS, views and a whole ``signoff run``: SIGNOFF FAIL, drc open (6 markers)
     - +34.7 (sign-off)
     - 0
     - +4.9 at FF (sign-off)
     - 0 (M2 to M5)
     - 0 router markers after 8 iterations; sign-off 0 router, 6 drc
     - 18,620
     - 2,897

   * - 27
     - reseq, second pass
     - 1a93d85 (tree, global route); detailed route capped at eight iterations by hand; c659214 and
       later (ECO report, final, views, sign-off)
     - GDS, views and a whole ``signoff run``: SIGNOFF FAIL (gatesim, structure, routing, drc, lvs,
       slack, electrical)
     - +10.9 (sign-off)
     - 0
     - -11.1 at FF (sign-off, 7 scan endpoints)
     - 0 (M2 57%, M3 60%, M4 53%, M5 33%)
     - 856 after 8 iterations (the uncapped route stood at 429 after 12); sign-off 819 router, 31 drc
     - 25,518
     - 3,549
   * - 28
     - fdr_top on routed flow_slice views and reseq post-tree views
     - 8f146f6 and later (tree, global route); detailed route capped at five iterations by hand;
       de435de (sign-off)
     - GDS and a whole ``signoff run``: SIGNOFF FAIL (12 checks, 3 of them pass when run again)
     - -58.2 (sign-off); -30.3 after the tree, -22.6 at global route
     - -137.3 after the tree
     - -15.5 at FF (sign-off); -124.5 after the tree, -72.3 at global route (a queue macro
       clocked 175.7 ps late)
     - 0 (8.4% of the tracks)
     - 2 after 6 iterations; sign-off 2 router, 16 drc
     - 30,976 after the tree
     - 4,108

   * - 29
     - flow_slice, third pass (rail stacks out where bridges land)
     - 0157e55 to 0b28139 (synthesis to views), fee7dae with its drc row removed as in 120e205
       (sign-off)
     - GDS, views and a whole ``signoff run``: SIGNOFF PASS
     - +47.4 (sign-off)
     - 0
     - +5.7 at FF (sign-off)
     - 0
     - 0 router markers after 8 iterations; sign-off 0 router, 0 drc
     - 18,619
     - 2,897
   * - 30
     - reseq, padding up to the north edge, clock nets without their spacing rule
     - 463dcb8
     - detailed route, stopped after five iterations
     - +23.9 after the tree, -13.0 at global route
     - 0
     - -28.7 at FF at global route after repair (905 endpoints before it, 944 hold buffers)
     - 0 (51.2% of the tracks)
     - 6,005 after five iterations (run 27: 1,750)
     - 26,524 at global route
     - not read
   * - 31
     - reseq, padding below the completion inputs' band, spacing rule kept
     - df39972
     - detailed route: uncapped copy stopped after iteration 13 (445 markers); copy capped at
       14 iterations taken on
     - +23.9 after the tree, +10.6 at global route
     - 0
     - +8.5 at FF after the tree, +10.0 at global route (66 hold buffers)
     - 0 (51.4% of the tracks)
     - 445 after 13 iterations (uncapped, stopped); 407 after 14 (capped copy); its final
       report found VDD cut off on one row segment
     - 25,527 after the tree
     - 3,550 after the tree
   * - 32
     - fdr_top trial on the second pass's partition views (variant ``trial``), macro and slew
       steps, new power grid
     - fee7dae and the working tree before it (clock steps), b1869bd (grid)
     - clock tree (four trials), global route; its detailed route was stopped for run 33
     - -21.9 to -27.7 after the trees; -15.8 at global route
     - -321.0 after the last tree
     - -23.1 at FF after the last tree; +9.8 at global route
     - 0
     - not finished
     - 30,672 after the tree
     - 4,137 after the tree
   * - 33
     - fdr_top on run 29's flow_slice views and run 27's reseq views
     - fee7dae (floorplan to route), e0abd71 (ECO, final, sign-off)
     - GDS and a whole ``signoff run``: SIGNOFF FAIL (slack, electrical, lvs, drc, levels)
     - -14.2 after the tree, +0.1 at global route, +1.0 routed; -2.4 (sign-off)
     - -23.7 after the tree
     - -24.5 at FF after the tree, +10.0 at global route, -7.3 routed; -7.1 at FF (sign-off)
     - 0 (8.6% of the tracks)
     - 0 router markers after 7 iterations; sign-off 0 router, 4 drc
     - 30,536 after the tree
     - 4,057 after the tree
   * - 34
     - reseq: the bridges' crossing fix, cells at most 55% dense at x 60-82 um, y 62-84 um in
       global placement, M2 at 30% held back in global routing, detailed route cut at 14
       iterations; ECO report-only (``ECO_REPORT_ONLY=1`` on make's command line)
     - f107bbf (synthesis to route), 9e19fbe (ECO report-only, final, views), af375c3
       (sign-off, recorded in 86997ba)
     - GDS and a whole ``signoff run``: SIGNOFF OPEN (routing, lvs, electrical)
     - +25.6 after the tree, +0.4 at global route, +8.3 routed; +6.1 (sign-off)
     - 0
     - +8.9 at FF after the tree, +7.9 at global route (42 hold buffers), +0.3 routed; +5.7
       (sign-off)
     - 0 after 39 rounds (M2 60.0%, M3 61.8%, M4 57.2%, M5 35.4% of the tracks)
     - 31 router markers after 14 iterations (run 31: 445 after 13); sign-off 0 drc
     - 25,618 after the tree, 25,779 routed
     - 3,557 after the tree, 3,580 routed
   * - 35
     - fdr_top from run 33's detailed route: ECO with slew 10% and hold 8 ps inside the limits,
       setup to 10 ps, and the typical corner
     - beddbb5
     - GDS; ``signoff run --only slack,electrical,clocks``
     - +1.0 routed, +9.1 after the ECO; +11.3 (sign-off)
     - 0
     - -7.3 at FF routed, +7.6 after the ECO; -3.1 at FF, -0.8 at TT (sign-off, AXI inputs)
     - not rerun
     - 0 router markers
     - not read
     - not read
   * - 36
     - fdr_top from run 33's detailed route: ECO as run 35, constraints read again on the
       extracted wires, slew 20% inside the limit
     - e0fd1b3
     - GDS; ``signoff run --only slack,electrical,clocks``: slack, electrical and clocks met
     - -1.5 routed, +9.2 after the ECO, -1.0 in the final report; +1.2 (sign-off)
     - 0
     - -7.3 at FF routed, +7.9 after the ECO, -0.8 at FF in the final report; +6.2 (sign-off)
     - not rerun
     - 0 router markers
     - 30,883 (final)
     - 4,104 (final)
   * - 37
     - fdr_top from run 33's detailed route: ECO as run 36 with its clock step
       (``flow/fdr_top/eco_clock.tcl``)
     - 230ba84
     - GDS; ``signoff run --only slack,electrical,clocks``; flat timing stopped on 29 nets
       without parasitics
     - -1.5 routed, +11.2 after the ECO, -3.9 in the final report
     - 0
     - +3.6 at SS, -4.9 at TT, -12.5 at FF after the ECO; -12.5 at FF (sign-off, scan inputs
       behind a late clone)
     - not rerun
     - 0 router markers
     - not read
     - not read
   * - 38
     - fdr_top from run 33's detailed route: ECO as run 36 (no clock step) on run 34's reseq
       views and GDS
     - 8fc4143 (ECO, final), c640962 (sign-off, recorded in the next commit)
     - GDS and a whole ``signoff run``: SIGNOFF FAIL (macros: run 27's reseq abstract in the
       database; drc and levels open; slack and lvs only on stale rows)
     - -38.6 routed (reseq completion inputs), -4.7 after the ECO, +2.1 in the final report;
       +14.3, +3.4 at an output (sign-off); -7.9 flat
     - 0
     - -7.3 at FF routed, +7.4 after the ECO, -0.8 in the final report; +7.2 at FF (sign-off);
       +5.7 flat at FF
     - not rerun
     - 0 router markers after 7 iterations; sign-off 2 drc (the reseq's)
     - 30,905 (final)
     - 4,107 (final)
   * - 39
     - fdr_top rebuilt from synthesis on run 29's flow_slice views and run 34's reseq views, with
       the tree step of runs 33 to 38
     - c8b3e13 (synthesis to final and sign-off, recorded in 94869d5)
     - GDS and a whole ``signoff run``: SIGNOFF FAIL (slack; macros only on its stale row; drc and
       levels open)
     - -14.9 routed, -19.5 after the ECO, -18.7 in the final report; -18.7 (sign-off: a
       configuration register on clk into ``u_axi.s_axi_rdata[4]`` on axi_clk)
     - -18.7 (final)
     - -17.9 at SS routed, +3.8 at FF after the ECO; -1.6 at FF (sign-off, a shift path into a scan input pin)
     - 0 (8.6% of the tracks)
     - 0 router markers (7,702, 744, 392, 7, 0); sign-off 2 drc (the reseq's)
     - 31,139 (final)
     - 4,138 (final)
   * - 40
     - reseq: ECO on run 34's detailed route with slew 20% and hold 5 ps inside the limits, the
       whole route drawn again to 40 iterations (``flow/reseq/eco.mk``)
     - c8b3e13
     - stopped in the ECO's detailed route after iteration 26 (not converging); the ECO reports
       only from f167f34
     - +6.2 routed (run 34's route)
     - 0
     - +5.7 at FF routed (run 34's route)
     - not rerun
     - 29,558 ... 229, 159, 131, 137 up to iteration 14; 53 to 72 from 18 to 26, one rise to 170
     - 54 new or resized (47 slew buffers, 7 resized)
     - not read
   * - 41
     - fdr_top rebuilt from synthesis on run 29's flow_slice views and run 34's reseq views, with
       the leaf balance in the tree step, the ECO's clock step, and the AXI reset pin moved
     - 94869d5 (synthesis to final; the flow as at 710c5f7), ac51d4b (sign-off, recorded in the
       next commit)
     - GDS and a whole ``signoff run``: SIGNOFF FAIL (slack; macros only on its stale row; drc and
       levels open)
     - -58.0 after the tree, -21.0 at global route, -41.3 routed, -0.3 after the ECO, -17.4 in
       the final report; -6.3 (sign-off, three clock gate enables behind input ports); -4.7 flat
     - -105.5 (final)
     - +5.2 at SS and -5.0 at FF routed, +3.4 at FF after the ECO, +0.2 in the final report;
       met at every corner in sign-off; +2.5 SS and +0.2 FF flat
     - 0 (8.6% of the tracks)
     - 0 router markers (7,658, 851, 419, 2, 0; after the ECO 8,121 ... 7, 1, 1, 0); sign-off 2
       drc (the reseq's)
     - 33,334 (final)
     - 4,345 (final)
   * - 42
     - flow_slice rebuilt from an empty build folder on a new build machine (4 threads)
     - c6edfe3 (synthesis to views), 77c9323 (sign-off, ``make signoff-flow_slice``)
     - GDS, views and a whole ``signoff run``: SIGNOFF PASS, 27 passed
     - +31.1 after the tree; +48.6 routed (the ECO's extraction); +50.4 in the final report;
       +47.4 (sign-off, as run 29)
     - 0
     - +24.9 at SS after the tree; +17.8 at SS and +6.5 at FF routed; +3.7 at FF in the final
       report; +5.7 at FF (sign-off, as run 29)
     - 0 (241,112 um)
     - 0 router markers after 8 iterations (7,766, 1,686, 1,279, 100, 19, 14, 14, 0); the ECO's
       whole route 7,795, 1,654, 1,322, 72, 9, 9, 0; sign-off 0 router, 0 drc
     - 18,619 (final, as run 29)
     - 2,897 (final, as run 29)
   * - 43
     - reseq rebuilt from an empty build folder on a new build machine (8 threads)
     - c6edfe3 (synthesis to views), b8d9295 (sign-off, ``make signoff-reseq``)
     - GDS, views and a whole ``signoff run``: SIGNOFF OPEN (routing, lvs, electrical), 24
       passed, as run 34
     - +25.6 after the tree (run 34: +25.6); +8.3 in the final report; +6.1 (sign-off, as run
       34)
     - 0
     - +29.1 at SS after the tree; +26.3 at SS in the final report; +5.7 at FF (sign-off, as run
       34)
     - 0 (M2 60.0%, M4 57.2% of the tracks, 383,856 um, as in run 34)
     - 31 router markers after 14 iterations (30,108, 14,219, 13,605, 3,711, 1,541, 901, 694,
       574, 429, 351, 193, 79, 32, 31, 31), as in run 34; sign-off 0 drc
     - 25,779 (final, as run 34)
     - 3,580 (final, as run 34)
   * - 44
     - fdr_top from synthesis on runs 42 and 43's views, with setup repaired to 20 ps in the flow
       and 25 ps in the ECO
     - effffdf (synthesis to placement), 6bfa822 (tree to detailed route), 4a115ad (ECO onwards;
       the flow as at 801bc7e)
     - GDS and a whole ``signoff run --record``: SIGNOFF FAIL, 27 passed; slack failed only on
       its pending row, removed after it (``--only slack``: PASS); drc and levels open on the
       ``reseq``'s rows
     - -58.0 after the tree (as run 41); +11.0 at global route (run 41: -21.0); -2.5 routed (run
       41: -41.3); +14.9 after the ECO; +4.6 final; +8.3 in sign-off; flat -20.1
     - -231.1 after the tree; 0 in sign-off
     - +12.5 at SS and +8.6 at FF after the tree; +10.4 at SS and +9.7 at FF at global route;
       +6.7 at SS and -3.6 at FF routed; +10.4 at SS and +6.3 at FF after the ECO; +0.4 at FF
       in sign-off and flat
     - 0 (8.6% of the tracks, 456,411 um)
     - 0 router markers (7,570, 969, 401, 16, 0; the ECO's whole route 7,777, 965, 434, 6, 4,
       1, 1, 0); sign-off drc: the ``reseq``'s 2 markers
     - 33,829 final
     - 4,378 final
   * - 45
     - reseq: run 43's routed database through the ECO with slew repaired 20% and hold 5 ps inside
       the limits, routed again on the kept wires (a branch of the flow, 6 threads)
     - cbb35b8 on the branch ``eco-incr`` (the flow as at 801bc7e, with the ECO's extraction in
       its own session and ``ECO_ROUTE_INCREMENTAL``)
     - GDS, views and a whole ``signoff run`` (not recorded): SIGNOFF OPEN (routing, lvs,
       electrical), 25 passed
     - +6.2 routed, +6.9 after the ECO; +8.5 in the route stage report
     - 0
     - +25.9 at SS and +5.5 at FF after the ECO
     - not rerun (run 43's global route)
     - 22 router markers after the ECO's route (3,908, 1,060, 886, 333, 168, 121, 128, 122, 116,
       107, 87, 67, 26, 22, 22; run 43: 31); sign-off 0 drc, 4 shorts, 12 slow pins (worst 347.9
       ps; run 43: 58, 393 ps)
     - 25,826
     - 3,585
   * - 46
     - reseq from placement with the tie cells of the window macro pins in the channels
       (a branch of the flow, its own build folder, 6 threads)
     - 05f07b0 on the branch ``eco-incr`` (merged in 853a018)
     - detailed route, still running at the end of the records (26,260, 11,259, 11,579, 2,698
       markers after iterations 0 to 3; run 43: 30,108, 14,219, 13,605, 3,711)
     - +29.9 after the tree; +10.2 at global route (run 43: +0.4)
     - 0
     - +25.4 at SS after the tree; +28.6 at SS and +10.1 at FF at global route
     - 0 (50.7% of the resources, 358,935 um; run 43: 54.1%, 383,856 um)
     - not finished
     - 25,628 after the tree
     - 3,558 after the tree
   * - 47
     - flow_slice's ECO again on the merged flow (extraction in its own session, SPEF over
       placement estimates), then ``signoff run --record`` and its views with the input slew limit
     - 853a018 (ECO to final), ca19fce (sign-off and views)
     - GDS, views and a whole ``signoff run --record``: SIGNOFF PASS, 27 passed
     - +47.6 after the ECO (run 42: +47.6); +50.4 final; +47.4 in sign-off (run 29: +47.4)
     - 0
     - +17.4 at SS and +5.9 at FF after the ECO; +5.7 at FF in sign-off
     - run 42's
     - the ECO's whole route ended with 0 markers; sign-off drc passes
     - 18,619 final
     - 2,897
   * - 46 (continued)
     - reseq, run 46's detailed route and the start of its ECO
     - 05f07b0 on the branch ``eco-incr``
     - ECO route on the kept wires (2,076, 576, 437, 178, 88, 51, 40, 40 markers after
       iterations 0 to 7), running at the end of the records
     - +14.5 routed
     - 0
     - +27.7 at SS and +7.2 at FF routed
     - see row 46
     - 25 router markers after the cut at 14 iterations (26,260, 11,259, 11,579, 2,698, 1,222,
       520, 375, 271, 205, 124, 100, 72, 45, 25, 25; run 43: 31); none at the window macros'
       north-east corners; the ECO found 42 slew pins and changed 45 cells
     - see row 46
     - see row 46
   * - 46 (finished)
     - reseq, run 46's ECO again from its saved route (10 threads), then final, views in main's
       build folder and ``signoff run --record``
     - 05f07b0 on the branch ``eco-incr`` (ECO and final), ca76bf3 (views and sign-off)
     - GDS, views and a whole ``signoff run --record``: SIGNOFF FAIL, 24 passed; electrical
       failed only on its pending row, removed after it (``--only electrical``: PASS); routing
       and lvs open
     - +14.7 after the ECO; +18.9 final; +14.7 in sign-off (run 34: +6.1)
     - 0
     - +27.5 at SS and +7.2 at FF after the ECO; +7.2 at FF in sign-off (run 34: +5.7)
     - see row 46
     - 16 router markers after the ECO's route on the kept wires (3,164, 821, 682, 294, 175,
       147, 134, 92, 78, 78, 55, 27, 25, 16, 16); sign-off 0 drc, 7 shorts, no slow pin
     - 25,753 final
     - 3,578 final
   * - 48
     - fdr_top to placement, a trial of the views characterized at 80 ps (run 47's slice
       views, run 43's reseq with views written outside the build), 4 threads
     - ca76bf3, ``make place-fdr_top TOP_VIEWS_FROM=placed`` with the views' folders named
     - placement (replaced by run 49)
     - +1.5 (ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - 49
     - fdr_top from synthesis on runs 46 and 47's views characterized at 80 ps, the ECO routed
       on the kept wires (8 threads)
     - ca76bf3 (stopped in global placement, RSZ-2008), 2cb978d (stopped in the floorplan's
       ``repair_timing``, signal 11), 8153c8c (stopped in detailed placement's
       ``repair_timing``, signal 11), a2cdb67 (again from synthesis)
     - global route, then lost with its build machine in detailed route
     - +32.8 at placement (ideal clocks, trial session); -16.6 after the tree (run 44: -58.0);
       -48.3 at global route (run 44: +11.0), from the ``in_valid`` input buffer 137 um from
       its pin
     - not recorded
     - +11.0 at SS and +10.0 at FF at global route
     - 0 (8.57% of the resources)
     - not reached
     - not recorded
     - not recorded
   * - 50
     - reseq from the floorplan with the west and east pins above the window row and the port
       buffers beside their pins (a branch with its own build folder, 6 threads)
     - a branch of a2cdb67, lost with its build machine (the change is 39f76b1's, written again)
     - global route, then lost in detailed route
     - +15.4 at global route (run 46: +10.2)
     - 0
     - +28.4 at SS and +9.9 at FF at global route
     - 0 (demand 495,919, run 46: 508,597; 347,837 um)
     - not reached
     - not recorded
     - not recorded
   * - 51
     - flow_slice from an empty build folder on a new build machine (4 threads), then its
       ``signoff run --record``
     - 39f76b1 (the flow_slice's inputs as at 853a018)
     - GDS, views and a whole ``signoff run --record``: SIGNOFF PASS, 27 passed
     - +31.1 after the tree; +48.6 routed; +47.4 in sign-off (as runs 29, 42 and 47)
     - 0
     - +24.9 at SS after the tree; +6.5 at FF routed; +5.7 at FF in sign-off
     - not recorded
     - 0 router markers (7,766, 1,686, 1,279, 100, 19, 14, 14, 0; the ECO's whole route 7,795,
       1,654, 1,349, 72, 9, 9, 0); sign-off drc passes
     - 18,543 after the tree
     - 2,897.4 in sign-off
   * - 52
     - reseq from an empty build folder with the side pins above the window row and the port
       buffers beside their pins (6 threads)
     - 39f76b1
     - detailed route; its ECO's route on the kept wires (2,076, 576, 437, 178, 88, 51, 40, 40
       markers after iterations 0 to 7) ended with its session in the ninth iteration; the ECO
       again on this route is run 54
     - +37.7 after the tree (run 46: +29.9); +12.2 at global route (+10.2); +24.4 routed
       (+14.5)
     - 0
     - +26.9 at SS after the tree; +28.1 at SS and +10.0 at FF at global route; +12.9 at SS and
       -2.0 at FF routed (the ECO's repair: 6 hold buffers)
     - 0 (demand 499,923, run 46: 508,597; 350,013 um)
     - 2 router markers after 14 iterations (24,426, 10,701, 10,143, 2,071, 667, 347, 234, 176,
       141, 78, 21, 18, 18, 2, 2; run 46: 25), both M4 spacing between VDD and a clock root
       wire; the ECO found 28 slew pins and changed 37 cells
     - 25,559 after the tree
     - 3,558.5 after the tree
   * - 53
     - fdr_top from synthesis on runs 51 and 52's views after their clock trees, a trial of the
       port buffers beside their pins (4 threads)
     - 39f76b1
     - detailed route, stopped in its second iteration to leave the cores to the reseq's ECO
     - +18.3 after the tree (run 49: -16.6); +11.6 at global route (run 49: -48.3)
     - 0 after the tree
     - +9.2 at SS and -8.2 at FF after the tree; +10.2 at SS and -5.1 at FF at global route
       (633 hold buffers)
     - 0 (8.57% of the resources, 456,325 um)
     - 7,804 router markers after iteration 0
     - 32,104 after the tree
     - 4,215.6 after the tree
   * - 54
     - reseq's ECO on run 52's detailed route, with the clock step that draws clock root wires
       against a supply again at default spacing and the slew margin at 10% (8 threads), then
       final, views and ``signoff run --record``
     - 1e69276
     - GDS, views and a whole ``signoff run --record``: SIGNOFF PASS, 27 passed (a first run
       failed routing and lvs on their pending rows alone, removed after it)
     - +24.4 routed; +23.9 after the ECO; +25.5 final; +13.9 in sign-off (run 46: +14.7)
     - 0
     - -2.0 at FF routed; +20.5 at SS and +4.2 at FF after the ECO; +7.5 at FF in sign-off (run
       46: +7.2)
     - run 52's
     - 0 router markers after the ECO's route on the kept wires (866, 253, 214, 91, 21, 16, 16,
       0; run 52's ECO at a 20% margin: 2,076, 576, 437); sign-off drc, routing and lvs pass
     - 25,621 final
     - 3,565.9 in sign-off
   * - 55
     - fdr_top from its floorplan on runs 51 and 54's routed views (8 threads to the tree, 14
       from global route)
     - 1e69276 (to the detailed route), 6b4dac9 (ECO)
     - GDS (final stage): the ECO stopped at its first repair (EST-0104) at 1e69276; at 6b4dac9
       a segmentation fault in the first timing update at 14 threads, then at 8 threads the
       repair and its route on the kept wires; sign-off unrecorded (the session ended in its drc
       check): electrical (6 pins over the slew limit at SS, worst leaf_clone_0/A 399.8 ps),
       slack (hold -2.7 ps at FF), macros (both partitions' masters from their placement-time
       LEF) and lvs (1 short) failed, 17 checks passed
     - -7.7 after the tree (run 53: +18.3); -5.8 at global route (+11.6); +36.8 routed; +36.5
       final
     - -12.9 after the tree
     - -38.7 at SS and -49.7 at FF after the tree on one endpoint (scan enable free: +29.3 and
       +2.3); +16.2 at SS and -11.9 at FF at global route (165 hold buffers); -1.0 at SS and
       -35.2 at FF routed; +9.9 at SS and -9.2 at FF (43 endpoints) final
     - 0 (8.49% of the resources, 451,772 um)
     - 0 router markers (7,530, 819, 332, 6, 0; the ECO's route on the kept wires 1,530, 516,
       499, 5, 1, 1, 0)
     - 33,153 final
     - 4,341.3 final
   * - 56
     - fdr_top from its synthesis on runs 51 and 54's routed views (8 threads to the tree, 14 for
       the route, 8 from the ECO)
     - e38feb9 (first tree, stopped), 0033d69, 0ded60c and 418b27f (ECO)
     - detailed route; the first tree at e38feb9 was stopped 35 minutes in (its partition
       balance swung for 24 stages); the ECO stopped 1 h 5 min into its route with DRT-1231
       (2,411 and 552 markers after two iterations), again at 0ded60c (its retry found no
       instance for the escaped pin name), and was started a third time at 418b27f; lost with
       its build machine in that ECO's second route attempt
     - -9.4 after the tree (1 endpoint); +13.3 at global route
     - -9.4 after the tree
     - +9.2 at SS and -5.8 at FF (26 endpoints; scan enable free: +8.2) after the tree; +12.9 at
       SS and +10.0 at FF at global route (158 hold buffers)
     - 0 (8.49% of the resources, 449,394 um)
     - 0 router markers (7,608, 694, 377, 15, 0)
     - 31,997 at global route
     - not read
   * - 57
     - reseq from an empty build folder on a new build machine (6 threads to the detailed
       route, 8 from the ECO), then ``signoff run --record``
     - 0c95e8e (to the detailed route), 4b7cdef (ECO to views and sign-off)
     - GDS, views and a whole ``signoff run --record``: SIGNOFF PASS, 27 passed (setup
       +13.9 ps at SS, hold +7.5 ps at FF in sign-off, as run 54)
     - +12.2 at global route; +23.9 after the ECO; +25.5 final (run 54: the same)
     - 0
     - +28.1 at SS and +10.0 at FF at global route; +4.2 at FF after the ECO; +7.5 at FF
       final
     - 0 (350,013 um, as run 52)
     - 2 router markers after 14 iterations (21,488, 10,481, 9,990, 2,021, 645, 339, 234,
       167, 135, 46, 19, 18, 18, 2; run 52: 24,426 to 2, the same two); the ECO's route on
       the kept wires 852, 253, 214, 91, 21, 16, 16, 0 (run 54: 866 to 0)
     - 25,621 final
     - 3,565.9 final
   * - 58
     - flow_slice on the first scanner change (push at 14 free entries, 8 once urgent),
       6 threads, then three trials of its ECO's clock step
     - 32ee2ef (to views), 01e0282, f3b829e and the working tree of 4b7cdef (ECO trials, each
       stopped in its route)
     - views, replaced by run 59 when the change was reverted (5afc8dc)
     - +0.6 at global route; +8.0 routed; +9.2 final
     - 0
     - +20.3 at SS and +5.7 at FF routed; +8.5 at FF final
     - 0
     - 0 router markers (6,735, 1,780, 117, 11, 0)
     - 18,509 final
     - 2,880.1 final
   * - 59
     - flow_slice on the scanner of f9ced3b (6 threads), then ``signoff run --record``
     - f9ced3b (to the detailed route), 4b7cdef (first ECO), 02c058f (ECO to views and
       sign-off)
     - GDS, views and a whole ``signoff run --record``: SIGNOFF PASS, 27 passed (its ECO's
       clock step of 4b7cdef gave hold -15.0 ps at FF and was taken out at 02c058f, where
       the ECO, final, views and sign-off ran again)
     - +11.6 after the tree; +19.0 at global route; +15.2 routed; +15.3 final; +14.2 in
       sign-off (run 51: +47.4)
     - 0
     - +10.1 at FF at global route; +6.7 at FF routed; +5.8 at FF final; +8.4 at FF in
       sign-off; register clock skew 74.5 ps at SS final (budget 50 ps, 29 clock pin buffers
       of the tree step)
     - 0 (274,024 um)
     - 0 router markers (5,935, 1,355, 1,037, 96, 36, 0; the trial ECO's whole route 6,022,
       1,382, 962, 68, 2, 2, 0); the ECO that stands changed no cell; sign-off drc passes
     - 18,933 final (16,019 synthesized)
     - 2,929.3 final
   * - 60
     - fdr_top from its synthesis on runs 57 and 59's routed views (8 threads), with its hold
       round, then ``signoff run --record``
     - aa73d78 (to the detailed route), 3bd132b (ECO), cc2065b (hold round, finishing and
       sign-off)
     - GDS and a whole ``signoff run --record``: SIGNOFF OPEN, 28 passed, open ir and clocks (the first recorded run ended in FAIL on clocks, whose pending row was written while it ran); an unrecorded sign-off before
       the hold round failed slack (hold -3.6 ps at FF), clocks (port skew of axi_main_rst_q,
       146.4 ps against 117.6 ps), ir (VSS 2.18%) and record, and passed drc and levels
     - +14.2 after the tree; +9.3 at global route; +3.2 routed; +24.9 after the ECO; +12.5
       after the hold round; +18.9 final; +15.9 in sign-off
     - 0
     - +8.9 at SS and +0.1 at FF after the tree; +13.9 and +9.3 at global route (417 hold
       buffers); -5.9 and -28.5 routed; +20.0 and -4.1 after the ECO (773 hold buffers);
       +27.4 and +8.2 after the hold round (15 hold buffers); +24.2 and +6.6 final;
       +4.6 at FF in sign-off; flat timing +23.5 at SS and +5.8 at FF, skew 160.7 ps
       at SS over both clocks (limit 100)
     - 0 (8.47% of the resources, 450,318 um)
     - 0 router markers (7,267, 688, 379, 18, 3, 0; the ECO's route on the kept wires 2,162,
       601, 575, 11, 1, 1, 0; the hold round's 343, 316, 315, 1, 0)
     - 33,624 final
     - 4,382.2 final
   * - 61
     - flow_slice from its tree in a scratch copy, with ``runs/trial61_split_leaves.patch``
       applied to ``flow/lib/post_cts.tcl`` (4 threads), a trial
     - 3bd132b and the patch, on a copy of run 59's build folder
     - views; not signed off, and the patch is not in the flow
     - +11.6 after the tree; +11.8 routed; +9.8 final
     - 0
     - +14.2 at SS and +4.9 at FF routed; +5.0 at FF final; register clock skew 40.6 ps at SS
       after the tree, 52.3 ps at SS and 39.8 ps at FF final (run 59: 73.7, 74.5 and 58.8 ps)
     - 0
     - 0 router markers (7,805, 1,587, 1,107, 43, 10, 9, 9, 0)
     - 18,920 final
     - not read
   * - 62
     - flow_slice from trial 61's placement in a scratch copy, with the tree step of 1899949
       (4 threads), a trial
     - ad571f7 (the tree step of 1899949) on a copy of trial 61's build folder
     - final report; views and sign-off not run
     - +17.1 after the tree; +21.1 at global route; +22.7 final
     - 0
     - +21.3 at SS and +9.6 at FF after the tree; +23.6 and +5.5 final; register clock skew
       34.3 and 24.0 ps after the tree, 42.1 and 30.6 ps final (SS and FF)
     - 0
     - not read
     - not read
     - hold buffers 5.7% of cell area
   * - 63
     - flow_slice from synthesis (4, 6 and 8 threads), then ``signoff run --record``
     - 70b3b46 (to placement), 1899949 (tree to views), b4c8caa (ECO drawing the whole route
       again, finishing and views)
     - views and a recorded sign-off (runs/signoff.csv)
     - +107.7 placed; -5.9 after the tree; +0.5 at global route; -16.0 routed (route report);
       +5.9 after the ECO (its extraction); -7.8 final
     - -7.8 final (1 endpoint)
     - +21.5 at SS and +9.7 at FF after the tree; +8.2 at FF at global route; +18.3 and +8.0
       final; register clock skew 35.7 and 24.7 ps after the tree, 46.7 and 32.8 ps final
     - 0
     - 0 router markers (route 9,029 to 0 in 8 iterations; the ECO's whole route 9,397 to 0 in
       12)
     - 18,872 final
     - 2,920.6 (cells); 22.4% SLVT; hold buffers 4.9% of cell area
   * - 64
     - reseq from its tree (4 threads), on the tree step of 1899949
     - 1899949
     - detailed route with 7 router markers at the 14-iteration cut; its ECO's route on the
       kept wires held at 55 markers and was lost with its build machine
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 7 router markers (route); ECO route not finished
     - not recorded
     - not recorded
   * - 65
     - reseq from synthesis (6 threads) on a new build machine, ``make views-reseq``
     - daee421 (to the route); the ECO at cd1b209
     - ECO route on the kept wires, 1 marker (a short against VSS); the stage stopped after its
       last command (its script was edited while it ran)
     - +12.3 routed, +11.9 after the ECO (its extraction)
     - not recorded
     - +23.2 at SS and +9.0 at FF routed; +23.4 and +9.0 after the ECO
     - 0
     - 7 router markers at the route's 14-iteration cut; the ECO's route 1,260 to 1 in 14
     - not recorded
     - not recorded
   * - 66
     - flow_slice from synthesis (6 threads) with the 32-entry write buffer and 12 scan chains
     - 064160e (to the route); ECO at 4439e6b
     - two finishes, each with an unrecorded sign-off (first: slack and clocks failed; second: hold
       open by 1.4 ps, 25 checks passed)
     - -75.3 at global route before repair, -11.8 after; -41.0 routed (ECO's extraction);
       +10.1 after the ECO's setup repair; +15.3 first finish, +12.9 second finish (sign-off)
     - 0 both finishes
     - +3.9 at SS and -1.7 at FF routed; -17.2 at SS and -7.2 at FF first finish (sign-off, 4 endpoints), -1.4 and -0.5 second finish
       (1 endpoint each); register clock skew 80.5 and 83.0 ps at SS, clock pin slew 77.1 and
       46.4 ps at TT
     - 0
     - route 15,570 to 0 in 15 iterations; the ECO's whole route 14,883 to 0 in 7 (first) and 15,370 to 0 in 19 (second); drc passed
     - 25,792 synthesized, 32,326 placed (second finish)
     - 4,915.6 (cells, second finish)

Records of the runs that decided something:

- `First synthesis and the number of ways <r01_first_synthesis.rst>`__ (run 1)
- `Partition placement and the edge registers <r02_partition_placement.rst>`__ (runs 2 to 5)
- `Top-level floorplan and placement <r03_top_placement.rst>`__ (runs 6 and 9)
- `Function sign-off and the testbench faults <r04_function_signoff.rst>`__
- `Partition clock trees and the reseq routing <r05_partition_back_end.rst>`__ (runs 7 and 8)
- `Partition routing: supply bridges, the reseq crossbar and its channels <r06_partition_routing.rst>`__
  (runs 10 to 22)
- `Second pass: bridges clear of the pins, macro clocks at the fast corner, the top's tree
  <r07_second_pass.rst>`__ (runs 23 to 28)
- `Third pass: flow_slice signed off, the reseq's route, the top's macros and grid
  <r08_third_pass.rst>`__ (runs 29 to 33)
- `Fourth pass: the supply short, the reseq's route, the top's ECO margins and clocks
  <r09_fourth_pass.rst>`__ (runs 34 to 38)
- `Fifth pass: the top rebuilt on the reseq of run 34, its clock leaves, the reseq's ECO route
  <r10_fifth_pass.rst>`__ (runs 39 to 41)
- `Sixth pass: the partitions rebuilt from committed files on a new build machine, the top's
  setup margins <r11_sixth_pass.rst>`__ (runs 42 to 44)
- `Seventh pass: the top's tree and route with the new setup margins, the reseq's ECO route on
  kept wires <r12_seventh_pass.rst>`__ (runs 44 and 45)
- `Eighth pass: the top's ECO and sign-off, tie cells in the reseq's channels, wire loads in the
  ECO <r13_eighth_pass.rst>`__ (runs 44, 46 and 47)
- `Ninth pass: views characterized at the input slew they allow, the reseq's ECO on run 46, the top
  again <r14_ninth_pass.rst>`__ (runs 46, 48 and 49)
- `Tenth pass: port buffers beside their pins, the reseq's side pins above the window row, every
  level again on a new build machine <r15_tenth_pass.rst>`__ (runs 49 to 53)
- `Eleventh pass: the reseq signed off (its clock root wires against the supply, the ECO's slew
  margin), the top on the routed views <r16_eleventh_pass.rst>`__ (runs 52, 54 and 55)
- `Twelfth pass: the top's partition masters, its clone feeds and partition balance, its hold
  margin <r17_twelfth_pass.rst>`__ (runs 55 and 56)
- `Thirteenth pass: the scanner under flow churn, both partitions again on a new build machine
  <r18_thirteenth_pass.rst>`__ (runs 57 to 59)
- `Fourteenth pass: the top on the routed views of runs 57 and 59, its hold round, flat timing
  <r19_fourteenth_pass.rst>`__ (runs 60 and 61)
- `Fifteenth pass: the scanner under all-new-flow churn, the slices' tree, both partitions again
  <r20_fifteenth_pass.rst>`__ (runs 62 to 64)
- `Sixteenth pass: the 32-entry write buffer, 12 slice chains, both partitions from synthesis
  <r21_sixteenth_pass.rst>`__ (runs 64 to 66)

``runs/signoff.csv`` holds the figures of each whole sign-off run, written by
``signoff run --record`` (``make signoff``).
