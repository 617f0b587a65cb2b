Fourteenth pass: the top on the routed views of runs 57 and 59, its hold round, flat timing
==========================================================================================

Runs 60 and 61. The build folder of runs 57 and 59 was kept on the same
machine; the top's run 60, started at the end of the pass before, had
stopped with it in synthesis and was started again from its synthesis.

Run 60: the top
---------------

From the top's synthesis at aa73d78, on runs 57 and 59's routed views:
``make cts-fdr_top NUM_CORES=8``, ``make route-fdr_top NUM_CORES=8``, the
ECO and finishing at 3bd132b (``make final-fdr_top NUM_CORES=8``), then the
hold round at cc2065b (``make eco-hold-fdr_top NUM_CORES=8``, below) and
finishing again (``make final-fdr_top NUM_CORES=8``). The bump file was
written again from this floorplan (``make bumps-fdr_top``, fa5cd7e): the die
is 542.05 um wide, 0.43 um wider than run 44's, with the slice of f9ced3b.

The tree took 34 minutes (run 56: 1 h 48 min). The partition balance went
from -62.8 to +13.8 ps in four stages and stopped when its gap changed
sign (FLW 966); the leaf slew rounds made 6, 22, 11, 0 and 0 clones. Figures
after the tree (placement wires, ``build/fdr_top/reports/base/cts``), after
global route (the stage's log) and final (``reports/base/final``):

==========================  ============  ============  ==================
figure                      after tree    global route  final
==========================  ============  ============  ==================
setup WNS at SS             +14.2 ps      +9.3 ps       +18.9 ps
hold WNS at SS              +8.9 ps       +13.9 ps      +24.2 ps
hold WNS at FF              +0.1 ps       +9.3 ps       +6.6 ps
register clock skew at SS   194.8 ps      not read      140.7 ps
cells                       32,178        not read      33,624
hold buffers (cell area)    6.9%          not read      9.2%
SLVT share of cells         not read      not read      6.0%
==========================  ============  ============  ==================

Global route had no overflow (8.47% of the resources, 450,318 um) after
its repair (106 slew buffers, 417 hold buffers). The detailed route (8
threads, 41 minutes) read 7,267, 688, 379, 18, 3 and 0 markers.

**The ECO** (``5_2_eco.log``). On the extracted route: setup +3.2 ps at SS,
hold -5.9 ps at SS, -23.1 ps at TT and -28.5 ps at FF. Its clock step put
96 delay buffers ahead of early leaves and 8 ahead of partition clock
drivers (``u_slice0`` 67.3 ps before the top's clk register mean, the
slices 28.8 to 40.3 ps before, the ``reseq`` 15.4 ps after); the repair put
23 buffers on slew nets, resized 14 cells for setup and put in 773 hold
buffers (HB4xp67; the resizer's summary line reads 28). The new count by
kind (FLW 909, 3bd132b) read 900 new, 14 resized, 0 moved and 0 removed:
the 1,196 changes of run 56's ECO were most likely of the same kinds. Its
route on the kept wires read 2,162, 601, 575, 11, 1, 1 and 0 markers, with
no DRT-1231. After it the ECO's own extraction read setup +24.9 ps at SS
and hold +20.0 ps at SS, +5.9 ps at TT and -4.1 ps at FF; the final report
read hold -2.7 ps at FF on two scan inputs of the dispatch, each already
behind a hold buffer.

**Sign-off before the hold round** (``signoff run signoff/fdr_top.toml
--out build/signoff/fdr_top_r60a -j 8``, not recorded): 25 passed, among
them drc (no marker in the 242 windows the deck ran on), lvs, macros and
levels, so the pending rows ``fdr_top:drc`` and ``fdr_top:levels`` were
taken out (6e85c3c). Failed::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.003558 ns (at least 0), disp_ready[14] to u_dispatch.g_group[3].u_queues.tail[2][0]$_SDFF_PN0_/D; 7 of 10257 endpoints miss, by 0.01691 ns in all
    FAIL  clocks       12 of 13 items passed
            fail port_skew/func/SS/axi_clk: 0.14637 ns (at most 0.1176), axi_main_rst_q$_DFF_P_/CLK at 0.79, mean 0.6436; 1 of 99 port registers over
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.18 % (at most 2), 15.3 mV at u_reseq (480.06, 156.874)
    FAIL  record       16 of 17 items passed
            fail wire_length_um: 3.98e+05, recorded as 4.0824e+05 (within 8.16e+03)

``axi_main_rst_q``, the axi_clk register on the ``rst_n`` port, hung on
``leaf_clone_0`` behind three of the tree step's feed repeaters, 154.2 ps
after the axi_clk register mean on the final wires (an OpenROAD session on
``6_final.odb``). The VSS drop is the bump array's: see ``fdr_top:ir`` in
``signoff/pending``. The record fails because the top's figures moved
since run 44; a run with ``--record`` writes them.

**The hold round** (cc2065b; ``flow/fdr_top/eco_hold.tcl``, rules in
``flow/fdr_top/hold_round.mk``). It reads the ECO's routed database with the
SPEF that the ECO extracted from it, and read the same slacks as the ECO's
last report. It hung ``leaf_clone_0`` ahead of two of its repeaters (123.7 ps
after the mean on those wires), repaired hold (19 endpoints; 15 HB4xp67
hold buffers, where the resizer's summary reads 6), and routed on the kept
wires: 343, 316, 315, 1 and 0 markers. The two repeaters were removed; its
count of changes (FLW 935) reads 15, since it nets the two removed cells
against the new ones (a session comparing ``5_2_route.odb`` with
``5_3_fillcell.odb``: 15 new, 2 removed, 0 resized). Its own extraction after the route:
setup +12.5 ps at SS, hold +27.4 ps at SS, +19.2 ps at TT, +8.2 ps at FF.
A first attempt, before cc2065b, lost the level's overrides (the
partitions' typical views) to a recipe outside ``eval``; a second had no
late-leaf step. Both were stopped in their routes.

**The recorded sign-off** (``signoff run signoff/fdr_top.toml --out
build/signoff/fdr_top -j 8 --record``, after the hold round)::

    OPEN  ir           1 of 2 items passed
            fail drop/VSS: 2.18 % (at most 2), 15.3 mV at u_reseq (480.06, 156.874) [open: ...]
    OPEN  clocks       12 of 13 items passed
            fail port_skew/func/SS/axi_clk: 0.12022 ns (at most 0.1176), axi_main_rst_q$_DFF_P_/CLK at 0.7619, mean 0.6417; 1 of 99 port registers over
    figures: ... setup_slack_ns=0.015867 hold_slack_ns=0.004615 timed_endpoints=22940 ...
    SIGNOFF OPEN fdr_top (not signed off): 28 passed; open: ir, clocks; not applicable: frozen, antenna, faults, record

Slack, drc (no marker in the 242 windows the deck ran on), lvs, macros,
electrical (clock pin slew 35.8 ps), levels, coverage (99.7% of lines,
99.6% of branches) and mutants (96.7%, control 100%) pass. The hold round
took 26.2 ps off the port skew of ``axi_main_rst_q``, not enough: the 165 um
of wire from the remaining repeater to its clone gave back part of the two
repeaters' delay. Its row is ``fdr_top:clocks``; the VDD drop is 1.51%. The
first run with ``--record`` ended in SIGNOFF FAIL on clocks, because that
row was written while it ran; it was run again whole with the row in place,
with the same figures.

Flat timing
-----------

``make flat-timing-slow`` and ``make flat-timing-fast`` on run 60 with runs
57 and 59 (``build/flat_timing``):

==================================  ===================  ===================
figure                              SS                   FF
==================================  ===================  ===================
setup WNS                           +12.6 ps             +251.1 ps
hold WNS                            +23.5 ps             +5.8 ps
pins over the slew limit            0                    0
clk arrival, all registers          601.2 to 729.3 ps    371.0 to 450.2 ps
                                    (128.1 ps)           (79.1 ps)
axi_clk arrival                     630.6 to 761.9 ps    380.3 to 472.6 ps
                                    (131.3 ps)           (92.3 ps)
both clocks (the script's skew)     160.7 ps             101.6 ps
verdict                             FAIL (skew)          FAIL (skew)
==================================  ===================  ===================

The slack and slew of run 44 (-20.1 ps on ``u_slice3``'s ``slice_busy``
loop, 352 pins over the slew limit at SS) are gone; the skew across the
hierarchy is over its 100 ps. At SS the clk registers' means per level are
``u_reseq`` 630.3, ``u_slice1`` 639.8, ``u_slice3`` 643.6, the top 646.4,
``u_slice2`` 666.5 and ``u_slice0`` 673.4 ps, and each slice spreads 72.7 ps
inside itself (the slice's own skew, row ``partition_skew``). The ECO's
partition balance, measured on estimates for its new nets, left
``u_slice0`` 27 ps after the top's registers where it aimed at 10. The
axi_clk maximum is ``axi_main_rst_q`` again, 120 ps after the axi_clk mean
after the hold round.

Scan shift and the project's checks
-----------------------------------

- ``make scan-shift-fdr_top``: 50 chains, 4,048 scan flops, 0 problems
  (99 s).
- ``scripts/check_targets.py --top`` on the three final reports: the top
  passes (SLVT 6.0%, hold buffers 9.2% of cell area); ``flow_slice``'s skew
  fails as before (74.5 and 58.8 ps; row ``partition_skew``).
- ``scripts/check_floorplan.py --block fdr_top`` on run 60's placed top
  first failed its chain trace: chains 40, 41, 42 and 49 stopped after 1,
  289, 19 and 1 flops and 1,127 scan flops were on no chain, where repair
  had put a buffer with other loads on a link. Since 266d829 a link is
  followed through every buffer tree; the placed top passes (chains 40 to
  48 of 435 or 436 flops on clk, chain 49 of 132 on axi_clk), and so do the
  placed partitions.

Trial 61: the slice's clock pin buffers
---------------------------------------

In a scratch copy of 3bd132b with a copy of run 59's build folder,
``flow_slice`` was built again from its tree to its views (4 threads) with
``runs/trial61_split_leaves.patch`` applied to ``flow/lib/post_cts.tcl``:
the slow pins of a leaf whose driver is already the largest get one buffer
of the leaf driver's size at their centre, fed from the net that feeds the
leaf driver, instead of a BUFx4 each behind the leaf. Two earlier forms in
the same copy were read after the tree only: moving each pin to the
nearest other leaf of its branch put 20 of them on one leaf (54.8 ps of
clock slew, skew 73.7 ps), and a BUFx4 each fed from the leaf driver's
input gave 47.6 ps of skew with 25 loads added to one feed (73.7 ps of slew
at their inputs).

===========================  ============  ============
figure                       run 59        trial 61
===========================  ============  ============
skew at SS after the tree    73.7 ps       40.6 ps
skew at SS, final            74.5 ps       52.3 ps
skew at FF, final            58.8 ps       39.8 ps
setup WNS at SS, final       +15.3 ps      +9.8 ps
hold WNS at FF, final        +5.8 ps       +5.0 ps
clock pin slew at SS, final  46.5 ps       45.5 ps
===========================  ============  ============

The latest registers of the trial's final database are the write buffer's
entry 2 payload (up to 356.9 ps against the earliest 304.6 ps). The patch
is not in the flow: it reruns both partitions from their trees, and then
the top, which this pass had no time for.
