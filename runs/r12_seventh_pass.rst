Seventh pass: the top's tree and route with the new setup margins, the reseq's ECO route on kept wires
=====================================================================================================

Runs 44 (continued) and 45. The RTL and the flow did not change. The build
folder of the sixth pass was still on the build machine, so the top's run
44 went on from its saved placement, and the ``reseq``'s ECO with its slow
pins repaired was tried on a branch of the flow, on a copy of run 43's
routed database.

The top from its tree step (run 44)
-----------------------------------

``make final-fdr_top NUM_CORES=8`` at 6bfa822 (the flow as at 801bc7e)
took up run 44 at its tree step, on runs 42 and 43's views. The tree step
took 1 hour 43 minutes, global route 27 minutes and the detailed route
2 hours 5 minutes. The setup after the tree equals run 41's, and the new
setup margin acts from global route on:

.. list-table::
   :header-rows: 1

   * - stage
     - run 41 (margin 0 ps, ECO 10 ps)
     - run 44 (20 ps, ECO 25 ps)
   * - after the tree, setup at SS
     - -58.0 ps
     - -58.0 ps (9 endpoints, -231.1 ps in all), hold +12.5 ps SS, +8.6 ps FF
   * - global route, setup at SS
     - -21.0 ps
     - +11.0 ps (74 endpoints repaired, ``RSZ-0062``: the 20 ps margin was not reached), hold
       +10.4 ps SS, +9.7 ps FF, no overflow (8.6% of the tracks)
   * - detailed route, markers by iteration
     - 7,658, 851, 419, 2, 0
     - 7,570, 969, 401, 16, 0
   * - routed, setup at SS (the ECO's extraction)
     - -41.3 ps
     - -2.5 ps, hold +6.7 ps SS, -3.6 ps FF

After global route the worst setup path at SS is the clock gate enable
behind ``in_valid`` (+11.0 ps), and the configuration read from
``u_registers.g_key_word[3].word[4]`` into ``u_axi.s_axi_rdata[4]`` has
+22.7 ps. The ECO then set the clock leaves (122 delay buffers ahead of
early leaves, 5 ahead of partition clock drivers), found 99 slew pins, 8
setup and 59 hold endpoints, and changed 249 cells, so it draws the whole
route again. That route was still running when these records were written:
run 44 has no figures after the ECO yet, and no sign-off.

The reseq's ECO route on kept wires (run 45)
--------------------------------------------

Run 45 copied run 43's routed ``reseq`` into the build folder of the
branch ``eco-incr`` (cbb35b8), which routes the ECO on the kept wires (the
sixth pass's trial on ``flow_slice``), and ran its ECO with ``ECO_ROUTE_INCREMENTAL=1
ECO_SLEW_MARGIN=20 ECO_HOLD_MARGIN=5`` and 6 threads, beside the top. The
repair is run 40's: 49 slew pins found on the extracted route, 47 buffers
inserted, 7 cells resized, no hold repair, 54 cells changed. The route
started from run 43's 31 markers::

    markers   3,908, 1,060, 886, 333, 168, 121, 128, 122, 116, 107, 87, 67, 26, 22, 22
    minutes   16, 16, 10, 15, 19, 18, 13, 15, 14, 15, 13, 10, 36, 2, 2 (3 h 34 min in all)

It ended with 22 markers, fewer than the 31 it started from, so the ECO
kept it (FLW 995 would have dropped a worse one). After the ECO the slacks
read +6.9 ps setup and +25.9 ps hold at SS, +5.5 ps hold at FF. The loop
that destroys the wires of the nets that the repair touched found none
left: the incremental global route had already destroyed them. A short
session on the routed database confirmed this, since moving one cell
between ``global_route -start_incremental`` and ``-end_incremental`` left
its five nets without wires.

Final and views followed on the branch, then ``signoff run
signoff/reseq.toml`` (own output folder, not recorded):

.. list-table::
   :header-rows: 1

   * - check
     - run 43 (ECO reports only)
     - run 45 (ECO repairs, route on kept wires)
   * - routing
     - 31 markers
     - 22 markers
   * - lvs
     - 5 shorts
     - 4 shorts: VDD to ``net4011``, VSS to ``net4009``, ``_08313_`` to ``_08315_``,
       ``_07575_`` to ``net326``
   * - electrical, slew at SS
     - 58 pins over 320 ps, worst 393 ps
     - 12 pins over, worst 347.9 ps (``_23899_/A``)
   * - verdict
     - SIGNOFF OPEN, 24 passed
     - SIGNOFF OPEN, 25 passed (routing, lvs, electrical open)
   * - setup, hold at SS (route stage report)
     - +8.3, +26.3 ps
     - +8.5, +25.9 ps
   * - cells, area
     - 25,779, 3,580.2 um2
     - 25,826, 3,585.1 um2

The markers moved. Five are left in the crossbar band at x 40 to 60 um, y 70
to 80 um, at two spots on M2 (a short at (57.56, 80.37) um and an end-of-
line spacing with its keep-outs at (55.99, 80.33) um). Fifteen of the other
seventeen lie at the north-east corners of three window macros
(``u_window_p1_b0``, ``u_window_p2_b0``, ``u_window_p3_b0``), whose pins
face east on M4 with the clock and enable pins at y 33.6 to 34.0 um, just
below the macro's top edge at 35.76 um, and the last two at
``u_window_p3_b0``'s pin edge at y 11.66 um. At the corners wires on M3 and
M4 clip the macro's edge or its obstruction, and the two supply shorts lie
there on M4 at x 65.2 to 65.6 um. The channel mouth above the macro row (y
34 to 36 um) is now where the route stops. The M4 spacing marker over a VDD
via stack at (63.2, 88.3) um, which the top's sign-off had counted as its
two drc markers, is not among them.

The slew repair leaves 12 pins over the limit where the ECO's own
extraction had found 49 and repaired them with a 20% margin. All twelve are
loads of one net, ``net7327``, driven by ``wire7329``, a buffer that this
ECO inserted: OpenSTA on the final netlist and SPEF reads the same 347.9 ps
at ``_23899_/A``, and the net has 13 loads and 36.8 fF on its routed wires.
The net did not exist in the SPEF that the repair read. (The eighth pass
found that the repair saw no wire on it at all, 0.00 fF, rather than an
estimate from the incremental global route: ``r13_eighth_pass.rst``.)
A repair of the ECO's own new nets on their
routed wires needs a second pass of repair and route.

The branch is not on the main line of the flow. Taking it there changes
every level's ECO stage, so ``flow_slice``'s ECO would be drawn again and
the ``reseq``'s views would change, and the top, whose ECO was running on
runs 42 and 43's views, would have to be built again from its floorplan.

Next
----

- Run 44's ECO, final and sign-off, and flat timing on it.
- The route on kept wires taken into the flow for the ``reseq`` (and the
  top, whose whole ECO route takes about as long as its first route).
- The ``reseq``'s route at the window macros' north-east corners: the
  channel mouth above the macro row, where 15 of run 45's 22 markers lie.
  The cells there are not crowded: in run 45's final database they fill 27
  to 32% of the area 4 um either side of each corner up to y 39 um, against
  61 to 71% from y 39 to 45 um and 55% in the crossbar band, so the markers
  come from the wires that turn into the macros' pins at the top of their
  pin edge and run along the macros' top edge.
