Fifteenth pass: the scanner under all-new-flow churn, the slices' tree, both partitions again
==============================================================================================

Runs 62 to 64, and the top's floorplan trials. The build folder of runs 57 to 61
was kept on the same machine.

The scanner under all-new-flow churn
------------------------------------

A new bench run, ``churn_new``, gives every descriptor a new key, with
``TIMEOUT`` 1 and ``PRESCALE`` 130, and measures 150,000 cycles after 3,000
of warm-up. On 6ede68c (``make bench-churn BENCH_CHURN_TESTS=churn_new``) it
failed seeds 2, 3 and 4 (1, 1 and 3 cycles held, worst windows 999, 999 and
997) and passed seed 1.

A probe in a scratch copy of the slice (not committed) logged the free count
F, the lookups n in E2 to E5 and the scanner's state for 40 cycles before
each reserve event. Each hold came from expiries pushed at the start of a
burst of installs: the old rule pushed into an empty buffer whatever n was,
and a row that had waited 16 cycles pushed at F >= 8, which under this
churn was the common case. The new rule counts n::

    F >= n + 12, or n + 10 once the row has waited 16 cycles,
    F >= 8 for an urgent row or after 16 deciding edges in a row

Rules tried, each on ``churn_new`` in scratch builds (the probe does not
change the design):

==========================================================  =========================================
rule (normal / row waited 16 cycles / starved)              result
==========================================================  =========================================
F >= n + 12 / F >= n + 8 / as waited                        seeds 1 to 12 pass; ``expiry`` held 6
                                                            cycles in four experiments
F >= n + 12 / F >= 8 / F >= 8                               seed 3 held 2 cycles (late push at F = 9
                                                            inside a burst)
F >= n + 12 / F >= n + 8 / F >= 8                           seeds 12 and 14 of 16 held
F >= n + 14 / F >= n + 8 / F >= 8                           seeds 10, 12 and 14 of 14 held
F >= n + 15 / F >= n + 12 / F >= 8                          12 of 16 seeds held (rows urgent: 17,000
                                                            late pushes a slice)
F = 16 / F >= n + 10 or 12 / F >= 8                         9 and 10 of 12 seeds held
F >= n + 12 / F >= n + 10 / F >= 8 (70b3b46)                seeds 14 and 18 of 24 held (3 and 1
                                                            cycles), confirmed on the committed RTL
==========================================================  =========================================

The holds left come from bursts such as 15 lookups to one slice in 19
cycles, which take a slice from a nearly empty buffer to the reserve. The
distribution of F - n over a run falls by about a factor of three for each
entry below 9, whatever the rule, so the remaining holds follow from the
16-entry buffer at two entries a lookup (row ``churn_bursts``).

Checks on 70b3b46: ``make bench-churn`` (``churn`` and ``churn_new``, seeds 1
to 4) pass; ``churn_new`` installs 152,961 to 152,972 of 153,000
descriptors, ``churn`` 185,022 of 203,000 (the old rule: 142,101).
``make unit-checks`` and ``make model-slice-pipeline
model-slice-sustained`` pass (1,832,820 and 665,095 states).
``signoff run signoff/flow_slice.toml --only lock,design,bench,coverage,mutants``:
5 passed, with the known survivor of the control draw.

Trial 62: the tree step on trial 61's placement
-----------------------------------------------

Trial 61 (the split leaves of ``runs/trial61_split_leaves.patch``) left the
write buffer's entry 2 last on the routed wires. The placer packs the 16
entry gates together and the tree builder roots each gate's subtree beside
its gate, so the 16 roots stood within 6 by 8 um and their 64 trunks shared
one column of M5. Global routing detoured entry 2's root net to 104 um of
wire for 55 um of spread (11.4 ps routed against 3.8 ps estimated). Which
trunk detours is a matter of chance: a second global route of the same tree
detoured entries 0, 4 and 5.

The tree step now moves each gated subtree root to the centre of the
buffers it drives, and hangs a lone slow register on a tap of its own.
Trial 62 ran it from trial 61's placed database in a scratch copy
(``make cts-flow_slice`` and ``make final-flow_slice``, 4 threads):

=======================================  ===============  ===============
figure                                   trial 61         trial 62
=======================================  ===============  ===============
skew after the tree, SS / FF             40.6 / 34.6 ps   34.3 / 24.0 ps
skew in the final report, SS / FF        52.3 / 39.8 ps   42.1 / 30.6 ps
setup at SS, final                       +9.8 ps          +22.7 ps
hold at SS / FF, final                   +15.3 / +5.0 ps  +23.6 / +5.5 ps
hold buffers (cell area)                 5.1%             5.7%
clock pin slew at SS, final              45.5 ps          48.2 ps
=======================================  ===============  ===============

The change went into ``flow/lib/post_cts.tcl`` (1899949).

Run 63: flow_slice from synthesis
---------------------------------

``make place-flow_slice NUM_CORES=4`` at 70b3b46, ``make cts-flow_slice
NUM_CORES=6`` and ``make views-flow_slice NUM_CORES=6`` at 1899949, then the
ECO three more times (below). The core grew one site, to 90.126 by
168.48 um (15,184 um2 at 56% utilization). Placed: setup +107.7 ps on
estimated wires (``make report-place-flow_slice``).

========================================  ===========  ============  ==========
figure                                    after tree   routed        final
========================================  ===========  ============  ==========
setup WNS at SS                           -5.9 ps      -16.0 ps      -7.8 ps
hold WNS at SS / FF                       +21.5 / +9.7 -10.6 / -15.8 +18.3 / +8.0
register clock skew at SS / FF            35.7 / 24.7  90.8 / 56.7   46.7 / 32.8
clock pin slew at SS                      43.0 ps      48.1 ps       48.7 ps
========================================  ===========  ============  ==========

Global route read setup +0.5 ps at SS and hold +8.2 ps at FF; the detailed
route (6 threads, 50 minutes) read 9,029, 1,998, 1,675, 217, 24, 3, 3 and 0
markers. The routed column comes from the route report, which read the
clock nets named like their buffers without their wires (below): its
90.8 ps was one register, ``macro_enable[3]``, at 243.7 ps on such a net.

**The first finish** took the ECO as it was and gave setup -16.3 ps at SS
and skew 50.7 ps at SS (38.5 ps at FF). The ECO read setup -1.7 ps and
repaired nothing: the tree step names a buffer and its output net alike,
and its SPEF read back such a net's nodes as the instance's pins (over
1,000 STA-1652 warnings, as in run 59's ECO), so those clock nets lost
their wires. The failing path ran from the ``req_valid`` port to the write
word's clock gate, and its input budget counts from a register on such a
net. The late registers were the two split leaves of the write word, at
334.3 and 334.5 ps against a mean of 298.4 ps.

Mends (d70a3a0 to b4c8caa): the ECO and the stage reports rename such nets
before they extract or read parasitics; flow_slice's ECO repairs setup to
10 ps and moves a split leaf more than 15 ps after the mean up its tree
(``flow/flow_slice/eco_clock.tcl``), here both write word leaves behind a
BUFx8 on the gate's first net, 16.5 and 16.3 ps before the mean on
estimated new wires. On the kept wires the ECO's route stopped on DRT-1231
at two pins it had not touched and then held at 350 markers, and FLW 995
dropped the repair; the ECO now draws the whole route again. Its route (8
threads, 58 minutes) read 9,397, 2,152, 1,691, 226, 79, 48, 18, 13, 13, 2,
2 and 0 markers; its own extraction read setup +5.9 ps at SS and hold
+18.3 and +8.0 ps at SS and FF, where the final report reads setup -7.8 ps
on the same port path. The final report reads its mode file before the
parasitics, so its port budgets may count from another reference register;
that was not checked.

**Sign-off** (``signoff run signoff/flow_slice.toml --out build/signoff/flow_slice
-j 8 --record``): SIGNOFF PASS, 27 passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS flow_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +6.1 ps at SS, hold +8.0 ps at FF (+18.3 ps at SS), register clock
skew 44.1 ps, clock slew 44.6 ps, VDD drop 0.394%, 0 router markers,
coverage 100% and 100%, mutants 100% and 95%. ``scripts/check_targets.py``
on the final report: skew 46.7 ps at SS and 32.8 ps at FF (limit 50), SLVT
22.4%, hold buffers 4.9% of cell area. ``make scan-shift-flow_slice``: 8
chains, 3,142 scan flops, 0 problems. The layout picture is
``doc/pictures/flow_slice_final.png``.

Run 64: the reseq from its tree
-------------------------------

``make views-reseq NUM_CORES=4`` at 1899949, since the tree step is an input
of every level's tree stage. Its detailed route ended at its 14-iteration
cut with 7 markers, and its ECO was routing them on the kept wires when
these notes were written. It is not signed off on the new tree step.

Not run in this pass
--------------------

The top was not built on runs 63 and 64's views, so its sign-off, flat
timing and the top's project checks were not run again. Its mends (the M9
straps on the bump pitch, the ``axi_clk`` reset register's placement, the
AXI check gate after the tree builder, the hold round's partition balance)
were each tried in scratch builds on run 60's netlist and databases only.
