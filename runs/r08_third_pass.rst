Third pass: flow_slice signed off, the reseq's route, the top's macros and grid
===============================================================================

Runs 29 to 33 rebuilt every level from synthesis. The RTL changed only in a
simulation check of the slice (armed after a reset), so the netlists are those
of the second pass. The fixes below went into the flow before or during these
runs.

flow_slice: bridge vias and rail stacks (run 29)
------------------------------------------------

Run 26's only open check was drc: six markers (V4 spacing, an M4 bend) where a
supply bridge's VIA45 at y 168.240 um stood 30 nm from the M2-to-M5 via stack
that joins the strap to the rail at y 168.210 um. A probe of the floorplan
found 22 of the 26 bridges within 0.2 um of such a stack, so the deck had met
one of them only because it ran on 36 of 180 windows. The bridge script now
takes out the strap's stack (its VIA23, VIA34, VIA45 and M3 fill) where a
bridge lands within 0.2 um of it, 104 shapes in all. The rail keeps its stacks
on the other straps, 5.4 um apart, and no bridge lies within 0.2 um of a stack
after the change.

The detailed route ended with no marker after eight iterations. The ECO stage
read +49.8 ps setup and +6.4 ps hold at FF on the extracted route, resized
one cell and routed again. ``signoff run signoff/flow_slice.toml``::

    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row flow_slice:drc: remove the row

and, with the row removed::

    PASS  slack        setup +47.4 ps SS, hold +5.7 ps FF (scan_in[5] to a write-buffer SI)
    PASS  clocks       clock-pin slew 44.5 ps TT, port skew 16.0 ps SS
    PASS  ir           0.157% VDD, 0.382% VSS
    PASS  drc, lvs, routing
    SIGNOFF PASS flow_slice: 27 passed

The scan shift of the final netlist passes (8 chains, 3,137 flip-flops).

Shared scripts changed after this run's stages (the padding hook, an empty
clock-tree argument and a clock-pin slew setting, all without effect on the
slice), so the stamps of its placement, clock tree and route were written
again from the current inputs instead of rebuilding it.

reseq: padding where the route stalled (runs 30 and 31)
-------------------------------------------------------

In run 27's last report 80% of the markers lay at x 60 to 80 um, y 65 to 90
um, around the first buffers of ``clk``'s tree, in the crossbar from the
input units to the windows: AND-OR trees of ``OA22x2``, ``AND4`` and ``AND5``
cells at 26 to 30 pins per square micron, under the 16 gated input clocks'
root nets.

Run 30 padded every cell with five or more pins at x 58 to 82 um, y 63 to
92 um by a site on each side, and built the tree without the double-spacing
rule on clock nets. At global route 905 endpoints missed hold (-28.7 ps at FF
after repair, on completion inputs whose gated clocks came 80 ps after the
reference register), 944 hold buffers filled the completion inputs' band at
the north edge to 90 to 100%, and the detailed route kept 6,005 markers after
five iterations (run 27: 1,750), 3,500 of them in that band. It was stopped.

Run 31 keeps the clock nets' spacing rule and pads only up to y 81 um (1,312
cells). Global route had no overflow (51.4% of the tracks), +10.6 ps setup
and +10.0 ps hold at FF after 66 hold buffers. The detailed route went::

    iteration     0       1       2      3      4      5      6      7      8      9     10    11    12    13
    run 27      31,029  15,232  14,277  4,671  2,726  1,750  1,318    987    856    669   495   439   429
    run 31      31,178  15,921  15,126  5,079  2,819  2,082  1,669  1,390  1,221  1,067   838   700   475   445

In iteration 10, 1,346 of 2,082 markers lay at x 65 to 75 um, y 70 to 85 um
and 150 at the top of the channel of window pair 2 (x 65 um, y 35 um), with
``u_window_p2_b0.read_data`` and the gated input clocks' root nets among the
most named. The padding did not move the hotspot. It lies over the channel
of window pair 2, where the block's clock root also stands. The route was
stopped after iteration 13, because it had not ended by the time the top
needed the machine, and a copy capped at 14 iterations was started from the
same global route.

The capped copy ended at 407 markers after 14 iterations. Its ECO stage
only reported (``ECO_REPORT_ONLY``, since a whole new route would take as
long and end as high): +17.6 ps setup at SS and +3.5 ps hold at FF on the
extracted route, so the repair after global routing now covers what run 27
missed. The final report then stopped on the supply's connectivity::

    [WARNING PSM-0039] Unconnected instance FILLER_123_1773/VDD at location (98.496um, 35.370um)
    ...
    [ERROR PSM-0069] Check connectivity failed on VDD.

The GDS and the views were written by hand in the run's own variant
(``capped``), and ``signoff run signoff/reseq.toml -D variant=capped`` (not
recorded in ``runs/signoff.csv``) gave::

    FAIL  grid         connected/VDD: 88 pins and shapes are cut off (PHY_EDGE_ROW_122_2_Left_121/VDD, ...)
                       connected/VSS: 88 pins and shapes are cut off
    OPEN  lvs          42 shorts, and VDD and VSS open at x 11.664 um, y 35.1 and 35.37 um
    OPEN  routing, drc from the capped route (M4 spacing and bends at x 68 to 74 um, y 77 to 81 um)
    PASS  slack, electrical (only their run 27 rows fail)
    SIGNOFF FAIL reseq: 21 passed

The cut-off pins lie on the short rail segments of the first rows above the
macro row. Eight bridges of the register files stand at y 35.209 um, within
0.2 um of those rails, and the bridge script took out the rails' via stacks
on the straps that the bridges land on, which for these segments were the
only ones. In ``flow_slice`` every rail spans the core between the macro
columns and keeps its other stacks. The bridge script now keeps a stack
that is its rail segment's only one. A geometric probe of the floorplans
(M2 rail segments with no via stack) found 4 on VDD and 4 on VSS in run
31's ``reseq`` floorplan and none with the guard (32 shapes kept), and
``flow_slice``'s supply shapes come out identical to run 29's (104 removed,
none kept). The guard has not been run through the ``reseq``'s flow. The ``reseq``'s sign-off of record
therefore stays at run 27, whose rows stand in ``signoff/pending``; run 31
shows its slack and slew misses gone.

The top's queue macros and leaf slew (runs 32 and 33)
-----------------------------------------------------

Run 28 clocked queue macro ``g_group[0]`` 175.7 ps after its target: the tap
estimate, corrected by the measured arrival, swung between a tap 180 ps early
and one 176 ps late. The top's own step now tries, for each macro, the tap
it hangs on, the six taps whose estimate lies nearest the target and the six
nearest, measures the macro's arrival and clock-pin slew on each, keeps the
nearest that is at most 10 ps late, and adds delay buffers ahead of the feed
until the macro is within 8 ps. Feeds are ``BUFx12`` and macro drivers
``BUFx16f``. In the trial on the second pass's partition views (run 32) the
macros' clock pins read 64 to 105 ps of slew at the slow corner until the
``BUFx4`` pin buffers that the shared slew step had put in front of them were
taken out again (38.7 to 44.0 ps after). In run 33 the four macros came to
-7.5 to +10.0 ps of their target with 38.1 to 40.6 ps of slew.

Run 28's clock pins came out at 65.4 ps typical once routed where the tree
had aimed at 45 ps slow on placement wires, so the top aims at 36 ps
(``CLOCK_PIN_SLEW_PS``).

The top's power grid
--------------------

Run 28's static drop was 104.8 mV on VDD at the first full row above the
slices. The partitions' grid kept the core's M5 straps 1.08 um from their
edges, so the rail at y 179.01 um met M5 only in the channels: 10 via stacks
against 79 on the next rail. On run 28's routed database, with the grid
redrawn and the sign-off run's instance powers, OpenROAD's solver gave:

=========================================  ==========  ==========
step                                       VDD (mV)    VSS (mV)
=========================================  ==========  ==========
run 28's grid                              104.8       42.3
halo 0.54 um north and south               37.5        42.3
M7 at 10.8 um                              21.2        24.9
M6 at 2.7 um over the partitions, queues   15.0        15.4
M8 and M9 at 2.0 um                        11.1        13.9
M8 offset 4.0 um                           12.2        12.7
=========================================  ==========  ==========

The worst point is then the ``reseq``'s middle row. The solver draws a
partition's whole current from the midpoints of its full-height M5 pins, so
the top's straps at that row matter most, and the last step is tuned to it.
Sign-off's resistances reproduce run 28's figures. M7 straps now take about
12% of the layer over the ``reseq``.

The top (run 33)
----------------

The top was built on run 29's ``flow_slice`` views and run 27's ``reseq``
views (``TOP_VIEWS_FROM=placed`` with the view folders given), because the
``reseq`` of this pass was still routing. Its clock tree, global route and
detailed route::

    after the tree     setup -14.2 ps (4 endpoints), hold -24.5 ps at FF (19)
    global route       setup +0.1 ps, hold +10.0 ps at FF, no overflow (8.6% of the tracks)
    detailed route     7,271  747  473  8  1  1  0   (iterations 0 to 6)

The ECO stage read +1.0 ps setup and -7.3 ps hold at FF on the extracted
route and changed 19 cells. In its first two forms the session had every
cell usable, repair_design took ``HB1xp67`` delay cells as wire buffers on
the AXI read path (three of them for 615 ps), and setup fell to -267.9 ps.
With the flow's excluded cells set again the route after the ECO read +2.6
ps setup and -3.6 ps hold. The final stage was run by hand, since make
would have walked the ``reseq``'s stale stamps. ``signoff run
signoff/fdr_top.toml`` (e0abd71)::

    PASS  routing      0 violations, 0 shorts, 0 opens
    PASS  clocks       clock-pin slew 40.6 ps TT; port skew 45.3 ps SS (at most 58.8)
    PASS  macros       0 LEF differences for flow_slice, reseq, the queue macros
    PASS  ir           1.7274% VDD, 1.7916% VSS (at most 2), 12.1 and 12.5 mV at u_reseq
    OPEN  slack        setup -2.4 ps SS (u_registers.g_key_word[3].word[6] to u_axi.s_axi_rdata[6]);
                       hold -7.1 ps FF (9 endpoints), -4.3 ps TT (4, AXI address inputs)
    OPEN  electrical   8 pins over 320 ps at SS, worst _24213_/Y 348 ps
    OPEN  lvs          1 short: VDD to VSS
    OPEN  drc          2 M4 bends at (485.17, 198.46), 2 M4 spacing at (490.98, 189.90)
    OPEN  levels       reseq: report says FAIL
    SIGNOFF FAIL fdr_top: 21 passed

The four checks that failed only on their stale pending rows (routing,
clocks, macros, ir) lost their rows. The IR split passes (1.792% of 2%).
Flat timing (``scripts/flat_timing.sh``, both netlists and SPEFs) at SS::

    setup -23.2 ps   u_slice3/slice_busy through the top into u_slice3's write-buffer clock gate
    setup  -2.4 ps   the top's AXI read path above
    clock skew 131.0 ps over every register (run 28: 164.6); means: top 598.1,
    slices 595.3 to 623.4, reseq 563.3 ps

and at FF hold -10.6 ps (7 endpoints in the ``reseq`` of run 27, 9 in the
top) and clock skew 110.3 ps (run 28: 118.7).

The ECO route trial (``make eco-trial-fdr_top``) on run 33's placement was
still in the global router's extra iterations after 40 minutes (34 of 50)
and was stopped, so the ECO revision's routability on the new grid, whose
M7 straps take twice the tracks, is not known.

The scan shift of the top's final netlist passes (50 chains, 4,048
flip-flops). Not run in this pass: ``make signoff`` as one command, and the
scan shift of the ``reseq``'s run 31 netlist.
