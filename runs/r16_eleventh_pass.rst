Eleventh pass: the reseq signed off (its clock root wires against the supply, the ECO's slew margin), the top on the routed views
==================================================================================================================================

Runs 52 (the end of its ECO), 54 and 55. The RTL did not change. The build
folder of runs 51 to 53 was kept on the same machine: run 52's detailed
route (``5_2_route_drt.odb``, 2 markers) was there, and its ECO's route,
which had been in its ninth iteration, had ended with the session before
it finished (no ECO stamp).

Run 52's ECO, read again
------------------------

The ECO of run 52 changed 37 cells and its route on the kept wires went
2,076, 576, 437, 178, 88, 51, 40 and 40 markers after iterations 0 to 7,
from a route that had 2. Two things were read on run 52's detailed route
before it ran again.

Slew on the extracted route (a session outside the repository with the
ECO's own reading: SPEF over placement estimates, sign-off mode file),
counting pins over a limit lowered on the whole design:

=================  ======================
limit (ps)         pins over it (SS, FF)
=================  ======================
320 (the limit)    1 (320.1 ps)
304 (5% inside)    15
288 (10% inside)   44
272                141
256 (20% inside)   259
=================  ======================

On kept wires a routed net keeps its slew, so the 20% margin, set in run
40 for a whole new route, repaired 28 nets that no route would redraw.

The two markers (``5_route_drc.rpt``) are M4 spacing between VDD and the
root nets of two input units' gated clocks, ``clknet_0_gen_input[11]``
and ``[12].u_input.gated_clk``, at x 47.0 um. Each root buffer
(``clkbuf_0_...``, a BUFx8 at x 56.4 and 57.9 um) drives BUFx12 branch
buffers at x 31 to 37 um and 81 to 85 um, so the root wire crosses the
block's middle on M4 and passes the VDD strap's via stacks at x 47 um.
The root nets carry the tree's non-default rule (double spacing), and the
partition's clock wires stay on M4, so where the other M4 wires pass
between the stacks' landings a root wire cannot.

The ECO again (run 54)
----------------------

At 1e69276 the ``reseq``'s ECO repairs slew 10% inside the limit (was
20%) and runs a clock step of its own (``flow/reseq/eco_clock.tcl``,
``ECO_CLOCK_TCL``): it reads the detailed route's markers, and each net
under a non-default rule that a marker sets against a supply loses the
rule and its wires, for the incremental route to draw again at the
default spacing. An unread report line stops the stage (FLW 951), as a
copy of the report with one line added did. ``make views-reseq
NUM_CORES=8`` ran the ECO, final and views from run 52's route::

    [INFO FLW-0992] routed: slow setup worst slack 24.4 ps
    [INFO FLW-0992] routed: slow hold worst slack 12.9 ps
    [INFO FLW-0992] routed: fast setup worst slack 229.7 ps
    [INFO FLW-0992] routed: fast hold worst slack -2.0 ps
    [INFO FLW-0955] eco clock: 2 markers read, 2 clock nets released
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    [INFO FLW-0993] eco: 14 cells new, resized or moved
    [INFO FLW-0997] eco: incremental route from 2 markers
    [INFO FLW-0998] eco: wires of 0 nets destroyed, 30 nets without wires
    [INFO FLW-0992] after eco: slow setup worst slack 23.9 ps
    [INFO FLW-0992] after eco: slow hold worst slack 20.5 ps
    [INFO FLW-0992] after eco: fast setup worst slack 229.5 ps
    [INFO FLW-0992] after eco: fast hold worst slack 4.2 ps

The route on the kept wires, markers after each iteration (run 52's ECO,
at 20% and without the clock step, in brackets)::

    866 (2,076)  253 (576)  214 (437)  91 (178)  21 (88)  16 (51)  16 (40)  0 (40)

in 1 h 13 min of detailed route. The final stage report: setup +25.5 ps
and hold +23.5 ps at SS, hold +7.5 ps at FF, skew 43.8 ps at SS, 25,621
cells, 3,565.9 um2, SLVT 15.8%, hold buffers 4.3% of the cell area.

``make signoff-reseq SIGNOFF_JOBS=6`` first ended::

    FAIL  lvs          7 of 8 items passed, 147 s
            fail pending/*: nothing fails under the pending row reseq:lvs: remove the row
    FAIL  routing      6 of 7 items passed, 315 s
            fail pending/*: nothing fails under the pending row reseq:routing: remove the row

Both rows were removed from ``signoff/pending`` and the whole run made
again with ``--record``::

    PASS  lvs          7 of 7 items passed, 197 s
    PASS  slack        36 of 36 items passed, 267 s
    PASS  routing      6 of 6 items passed, 750 s
    PASS  drc          3 of 3 items passed, 1099 s
    SIGNOFF PASS reseq: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures against run 46's recorded sign-off (``runs/signoff.csv``):

=================================  ==============  ==============
figure                             run 46          run 54
=================================  ==============  ==============
verdict                            FAIL            PASS
setup at SS (ps)                   +14.7           +13.9
hold at FF (ps)                    +7.2            +7.5
router markers                     16              0
cell area (um2)                    3,578.1         3,565.9
wire (um)                          303,689         298,884
power (mW)                         49.77           49.76
=================================  ==============  ==============

Its sign-off reads clock-pin slew 35.6 ps, skew 40.6 ps and IR drop
0.316%. The routing check notes that nets with a non-default rule were
held to the LEF's spacing, not to that rule's. ``make scan-shift-reseq``
on the final netlist: 8 chains, 3,067 scan flip-flops, 0 problems.
``doc/pictures/reseq_final.png`` is redrawn from run 54's final database.

The top on the routed views (run 55)
------------------------------------

With runs 51 and 54's routed views, ``make final-fdr_top NUM_CORES=8``
started the top from its floorplan at 1e69276 (its synthesis and its
floorplan inputs unchanged, the views' content new), beside the
``reseq``'s sign-off. The make was stopped as its global route began and
started again with ``NUM_CORES=14`` once the cores were free (the stages
done are kept). Placement 8 minutes, the tree 55 minutes, global route 8
minutes, detailed route 54 minutes.

The tree's figures read the tree step's report (sign-off mode file, scan
enable held low), against run 53 on the views after the partitions' trees:

==========================================  ==============  ==============
figure                                      run 53          run 55
==========================================  ==============  ==============
partition insertion delay in the slow view  319.9 / 268.2   294.4 / 262.9
(slices / reseq, ps)
setup at SS after the tree (ps)             +18.3           -7.7 (6 endpoints)
hold at SS / FF after the tree (ps)         +9.2 / -8.2     -38.7 / -49.7 (1 endpoint)
hold at SS / FF, scan enable free (ps)      not recorded    +29.3 / +2.3
skew at SS after the tree (ps)              not recorded    186.2
cells after the tree                        32,104          32,635
global route overflow                       0 (8.57%)       0 (8.49%, 451,772 um)
slew repair at global route                 101 nets        69 nets (90 buffers)
hold buffers at global route                633             165
setup at SS at global route (ps)            +11.6           -5.8
hold at SS / FF at global route (ps)        +10.2 / -5.1    +16.2 / -11.9
==========================================  ==============  ==============

The worst paths at global route (``5_1_grt_paths.rpt``):

- setup -5.8 ps at SS: ``cpl_valid[0]`` through its port buffer into
  ``u_reseq``, whose clock pin arrives at 414.9 ps behind the balance
  step's five delay buffers, where the view asks 163.3 ps of setup; the
  input's budget counts from the registers' mean arrival;
- hold -11.9 ps at FF: ``rst_n`` into ``axi_main_rst_q``, clocked through
  ``leaf_clone_0`` (205.9 ps in that one buffer, a clone that the tree
  step made) 650.6 ps after the edge, against a budget counted from the
  mean. Read on the detailed route's database (a session outside the
  repository): ``leaf_clone_0`` stands at (210.4, 3.5) um beside the one
  register it clocks, ``axi_main_rst_q``, and hangs on
  ``clknet_2_3_0_axi_clk_regs``, whose driver stands at (429.8, 3.8) um,
  so its input wire runs about 220 um along the south edge. The clone
  takes that register's clock pin a long way from its tree; this is for the
  next pass's tree step to answer (hang such a clone on a nearer net of its
  tree, or set the register nearer), and was not changed in this one.

The repairs at global route ended with "Unable to repair all setup
violations" and "Unable to repair all hold checks within margin". The
detailed route had no overflow to start from and ended with no marker::

    7,530  819  332  6  0

The ECO's session read the extracted route at setup +36.8 ps and hold
-1.0 ps at SS, hold -9.8 ps at TT and -35.2 ps at FF. Its clock step put
87 delay buffers ahead of early leaves and 1 ahead of ``u_slice0``'s
clock driver (its flip-flops 27.0 ps before the top's register mean),
and the repair then stopped at once::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco_route.tcl, 111 EST-0104

The ECO has read placement estimates under the SPEF since 853a018, and
no top had run its ECO since (run 49 was lost, run 53 stopped in detailed
route). Three sessions on run 55's detailed route (scripts outside the
repository, slow corner only) gave: an empty incremental global route
ahead of the repair, no error; the top's clock step ahead of it, EST-0104;
the clock step, then placement estimates and the SPEF read again, no
error. At 6b4dac9 the top's clock step reads the ECO's parasitics and the
mode file again after its buffers, and ``make final-fdr_top
NUM_CORES=14`` took the ECO up again from extraction. Its repair session
ended with signal 11 in its first timing update, before any step of the
project's ran (in OpenSTA's arrival search, ``enqueueRefPinInputDelays``,
on one of its 14 threads); the same script had passed that point at 14
threads in the first attempt, and the three sessions above at 4. The ECO
was started again with ``NUM_CORES=8``.

The third attempt passed the repair. On the extracted route, after the
clock step (its figures as in the first attempt)::

    [INFO RSZ-0034] Found 21 slew violations.
    [INFO RSZ-0038] Inserted 22 buffers in 21 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 136 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 132 hold buffers.
    [INFO FLW-0993] eco: 242 cells new, resized or moved
    [INFO FLW-0997] eco: incremental route from 0 markers
    [INFO FLW-0998] eco: wires of 0 nets destroyed, 452 nets without wires

The hold repair took the worst endpoint (a scan input,
``u_dispatch.g_core[0].word[24]`` SI, -17.5 ps) to +8.1 ps against its
8 ps target. The route on the kept wires read 1,530 markers after its
first iteration (34 minutes), 173 of them M2 shorts and 166 M1 spacing.
Run 44's ECO, which drew the whole route again for 249 cells, took
1 h 49 min. If this route ends with any marker, the ECO keeps the
detailed route's database without the repair (FLW 995), whose hold reads
-35.2 ps at FF.

The route on the kept wires ended with no marker after 7 iterations
(1,530, 516, 499, 5, 1, 1, 0; 1 h 21 min), so the repair was kept. After
the ECO, on its own extraction: setup +25.6 ps at SS, hold +13.2 ps at SS,
+8.5 ps at TT and -3.9 ps at FF. The final stage report (sign-off mode
file, scan enable held low): setup +36.5 ps at SS, hold +9.9 ps at SS and
-9.2 ps at FF on 43 endpoints (-86.9 ps in all; +10.3 ps with scan enable
free), skew 216.1 ps at SS and 201.5 ps at FF, clock-pin slew 41.2 ps at
SS, 33,153 cells, 4,341.3 um2, hold buffers 7.4% of the cell area. Hold at
FF misses in the final report; which endpoints, and why the ECO's repair
to +8.1 ps did not hold them, was not read before the end of the pass.

Left running
------------

- The top's sign-off on run 55 (``signoff run signoff/fdr_top.toml --out
  build/signoff/fdr_top -j 8 --record``), started at the end of the pass;
  its verdict is not recorded. Its log, read while it ran 25 minutes in,
  showed these checks failed (the rest that had finished passed, routing
  and ir among them)::

    FAIL  electrical   slew/func/SS: 6 pins over; worst leaf_clone_0/A 0.3998 ns (at most 0.32),
                       leaf_clone_2/A 0.3676 ns
    FAIL  slack        hold/func/FF: -0.002696 ns, u_delay_line.g_stage[0].word[59] to
                       u_delay_line.g_stage[1].word[59]; 3 of 10257 endpoints miss
    FAIL  macros       lef/flow_slice, lef/reseq: 11 differences from the LEF that the layout
                       was made with (obstructions on the threshold-voltage layers and 6 more)
    FAIL  lvs          shorts: VSS to the inside of u_reseq to
                       u_registers.g_counter[25].u_gate.enable

  The slew misses are the clone of the hold path above, at the end of its
  220 um wire. None of the four has been worked on. Flat timing (``make flat-timing-slow
  flat-timing-fast``) is still to run on run 55.
