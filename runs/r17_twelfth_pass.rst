Twelfth pass: the top's partition masters, its clone feeds and partition balance, its hold margin
=================================================================================================

Runs 55 (its sign-off, read again) and 56. The RTL did not change. The build
folder of run 55 was kept on the same machine.

Run 55's sign-off
-----------------

Run 55's top sign-off (``signoff run signoff/fdr_top.toml --out
build/signoff/fdr_top -j 8 --record``) was still in its drc check when the
session before this pass ended, so it recorded no verdict. By then 17
checks had passed and four had failed (``build/signoff/logs/fdr_top.log``)::

    FAIL  electrical   7 of 13 items passed, 168 s
            fail slew/func/SS: 6 pins over; worst leaf_clone_0/A 0.3998 ns (at most 0.32), leaf_clone_2/A 0.3676 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 173 s
            fail hold/func/FF: -0.002696 ns (at least 0), u_delay_line.g_stage[0].word[59]$_DFF_P_/QN to u_delay_line.g_stage[1].word[59]$_DFF_P_/D; 3 of 10257 endpoints miss, by 0.00487 ns in all
    FAIL  macros       13 of 15 items passed, 1027 s
            fail lef/flow_slice: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 6 more
            fail lef/reseq: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 6 more
    FAIL  lvs          6 of 7 items passed, 1475 s
            fail shorts: 1 shorts: VSS to the inside of u_reseq to u_registers.g_counter[25].u_gate.enable

Each was read to its cause.

**macros and lvs.** The check's shape table (``macros/flow_slice/shapes.tsv``)
sets the master in the top's layout (``PLACED``) against the LEF that the
configuration names (``GIVEN``). Pins and size agree; every obstruction
differs: ``flow_slice``'s begin at x 2.112 um in the layout and 2.069 um in
the LEF, the ``reseq``'s at y 2.137 um in the layout and 0.085 um in the LEF.
2.112 and 2.137 are the figures of the placement-time and tree-time views
(``placed_views``, ``cts_views``). The top's synthesis writes
``1_synth.odb``, and every later stage takes the partitions' masters from
it, not from the LEF files. That synthesis had run at 13:02, before the
routed views were written (16:36 and 21:31), because the flow made
synthesis wait for the views' stamp without depending on it; the floorplan,
which does depend on it, ran again but read the old masters from the
synthesis database. The routed ``reseq`` has metal in its bottom 2 um that
the old LEF left open to the top's router, and the lvs short runs from a
top net into the ``reseq``; the short was not traced to its shape.

**electrical.** The tree step's leaf slew clones stood beside their pins
but hung on their feed net wherever its driver was. In run 55's final
database (an OpenROAD session listing each clone, its feed and the feed's
driver), ``leaf_clone_0`` stood at (210.4, 3.5) um on an axi_clk net driven
from (429.8, 3.8) um, and ``leaf_clone_2`` at (269.2, 187.9) um on
``u_result.result_clk``, 118 um from the ICGx1 that drives it; of 45
clones, 35 hung more than 50 um (up to 220 um) from their feed's driver. The late leaves step
had hung ``leaf_clone_2`` there itself: placement wires gave it 13.6 ps of
error, and the route 367.6 ps of slew.

**slack.** The capture register's leaf wire carries 10.1 ps (its driver,
``leaf_delay_243``, drives 6 loads), and the ECO had repaired hold to
+8.1 ps at FF. A trial session on run 55's detailed route (the ECO's
reading, outside the repository) repaired hold with scan enable free, as
the ECO does, and then read it with scan enable held low, as sign-off's
functional mode does: +8.1 ps at FF both ways. The gap to sign-off is
therefore the route after the repair and the extraction, not the mode.

Changes
-------

- e38feb9: the top's synthesis reruns when the partitions' views change
  (``flow/fdr_top.mk``). A leaf clone hangs on the net of its feed's depth
  whose driver stands nearest, and a feed still over ``CLONE_FEED_UM``
  (60 um) gets BUFx12 repeaters evenly spaced on the line to the clone
  (``flow/fdr_top/clock_balance.tcl``). The top's ECO repairs hold to 14 ps
  (was 8).
- 0033d69: the step that brings the partitions' flip-flops to the
  top's registers stops when the gap changes sign, and the late leaves step
  tries a far net through repeaters instead of hanging a leaf on it bare.

Run 56's first tree, stopped
----------------------------

Started at e38feb9, the tree step's partition balance swung between +12.9
and -12.6 ps for all 24 of its stages: a delay buffer moves that gap by
about 25 ps against an aim of 10 ps. It put about 300 ps of delay buffers
ahead of the top's registers and as much ahead of the partitions (clk
register median 978 ps, against run 55's 713 ps), on both sides of every
path between the top and its partitions. The run was stopped 35 minutes
into the tree.

Run 56
------

At 0033d69: ``make cts-fdr_top NUM_CORES=8``, then ``make route-fdr_top
NUM_CORES=14`` and ``make final-fdr_top NUM_CORES=8``, from the top's
synthesis (the views' stamp) on runs 51 and 54's routed views. The
synthesis database now carries the routed views' obstructions (an OpenROAD
session on ``2_floorplan.odb``: ``flow_slice`` M2 from x 2.069 um, the
``reseq``'s from y 0.085 um).

The tree (1 h 48 min, against run 55's 55 min): the partition balance
stopped at -12.6 ps, when its gap changed sign (FLW 966); the leaf slew
rounds made 5, 22, 22 and 0 clones (run 55: 3, 30, 12 and 0), with 1 to 3
repeaters on each feed over 60 um; the late leaves step hung 27 leaves on
another net (run 55: 15), many through a repeater, and took most of the
added time, since each trial builds and times its repeaters. Figures after the
tree (placement wires, ``build/fdr_top/reports/base/cts``):

==========================  =====================  =====================
figure                      run 55                 run 56
==========================  =====================  =====================
setup WNS at SS             -7.7 ps                -9.4 ps (1 endpoint)
hold WNS at SS              -38.7 ps               +9.2 ps
hold WNS at FF              -49.7 ps               -5.8 ps (26 endpoints)
hold at FF, scan enable     +2.3 ps                +8.2 ps
free
clock skew at SS            186.2 ps               189.2 ps
==========================  =====================  =====================

Global route at 14 threads: no overflow (8.49% of the resources,
449,394 um; run 55: 451,772 um); setup +13.3 ps at SS, hold +12.9 ps at SS
and +10.0 ps at FF after the stage's repair (158 hold buffers; run 55:
-5.8, +16.2 and -11.9 ps). Detailed routing started on that.

Detailed route (14 threads, 1 h 3 min): 7,608, 694, 377, 15 and 0 markers
(run 55: 7,530, 819, 332, 6, 0).

The ECO (8 threads, ``5_2_eco.log``): on the extracted route setup +12.5 ps
at SS, hold -2.6 ps at SS, -7.1 ps at TT and -19.9 ps at FF. The clock step
put 116 delay buffers ahead of early leaves and 1 ahead of a partition's
clock driver (``u_slice0``'s flip-flops 33.9 ps before the top's register
mean, the ``reseq``'s 38.0 ps after it); the repair put 28 buffers on 29
slew nets, resized 6 cells for setup and put in 85 hold buffers (hold from
-10.2 to +14.0 ps). It counted 1,196 cells new, resized or moved and 2,315
nets without wires (run 55: 242 cells); which cells besides the 236 new and
resized ones moved was not read. Its route on the kept wires read 2,411 and
552 markers after its first two iterations (28.6 and about 25 minutes; run
55: 1,530 and 516), and stopped in its third, 1 h 5 min in::

    [ERROR DRT-1231] Pin u_registers.g_counter\[12\].count\[15\]$_SDFF_PN0_/SE does not have access point
    Error: eco_route.tcl, 212 DRT-1231

The pin's net (scan enable's) was not among those the ECO touched. Since
0ded60c the top's ECO clock step wraps the ECO's detailed route: on DRT-1231
each named pin's net loses its wires and the route runs again, three times
at most (a session with a stand-in route that always fails made three
retries and then stopped with the error). The ECO was started again at
0ded60c with 14 threads (``make final-fdr_top NUM_CORES=14``). It made the
same repair (1,196 cells, 2,315 nets without wires), its route read 2,411
and 552 markers again and stopped on the same pin, and the retry then
stopped with FLW 907: it had taken the backslashes out of the printed name
and found no instance, where the database holds the escaped name. Since
418b27f the name is looked up as printed (a session on run 56's detailed
route with a stand-in route that fails once: the pin's net, ``net11327``,
lost its wires and the second attempt ran). The ECO was started a third
time at 418b27f, about 1 h 25 min before the end of the session. Its route
read 2,411 and 552 markers again and stopped on the same pin about 50
minutes in, and this time the retry ran::

    [WARNING FLW-0908] eco: route attempt 1 stopped on u_registers.g_counter\[12\].count\[15\]$_SDFF_PN0_/SE without access point, wires of net11327 destroyed

The second attempt began about 35 minutes before the end of the session
and could not finish before it. Whether it clears the pin is not known.
