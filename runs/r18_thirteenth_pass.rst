Thirteenth pass: the scanner under flow churn, both partitions again on a new build machine
==========================================================================================

Runs 57 to 59. The build machine was replaced again, and its build folder
with run 56 (the top, in its ECO) went with it. Both partitions were built
again from committed files; the top was not.

The scanner under flow churn
----------------------------

The testbench's new ``churn`` run (``make bench-churn``, doc/verification.rst,
Throughput under flow churn) keeps ``in_valid`` high in every cycle with keys
drawn from a pool of 3,000, at ``TIMEOUT`` 1 and ``PRESCALE`` 130, so that
nearly every descriptor installs its flow again while the scanner retires
the flows of some thousands of cycles before. On the scanner of 0c95e8e it
failed every seed::

    churn: 200000 cycles measured, 199994 descriptors, in_ready low in 6 cycles
    churn: worst 1000-cycle window 997 descriptors, ending at cycle 150719
    FAIL churn seed 1, exit status 0, 43 s (build/bench-churn/seed1.log)

A probe in a scratch copy found the reserve (F <= n + 1) behind each hold,
never the scanner's 64-cycle wait. The scanner pushed expiries while 8
entries were free, so expiries could hold 9 of the 16.

A first change (32ee2ef: push at 14 free, 8 once urgent) was built through
the route as run 58, and then reverted (5afc8dc), because the churn run
still held the ingress in seeds 1 and 15 and the ``expiry`` run's merge
experiment held it for 6 cycles. Five more rules were tried in scratch
copies (the table in doc/verification.rst). A rule on the waiting time alone
fails the merge experiment: its slice has one idle cycle every 56 cycles,
and a row refused at 15 cycles of waiting went urgent before the next. The
rule of f9ced3b pushes into an empty buffer, or at 8 free entries once the
row has waited 16 cycles or the slice has had a lookup deciding at each of
the last 16 edges:

============================  ===================  ====================
run                           push at 8 free       f9ced3b
============================  ===================  ====================
churn, seeds 1 to 4           6, 3, 2, 5 cycles    0 cycles held
                              held
churn, seeds 1 to 20 and no   not run              all pass
seed (scratch builds)
descriptors that install      91%                  70%
signoff bench at ``fdr_top``  15 of 15             15 of 15
mutants at ``flow_slice``     100%, 95%            100%, 95% (``--only``)
============================  ===================  ====================

The slice pipeline model has the same rule, scaled (``EARLY_WAIT`` and
``STARVED_RUN`` 2): 1,793,171 and 657,343 states, both pass.

Run 57: the reseq from an empty build folder
--------------------------------------------

``make route-reseq NUM_CORES=6`` at 0c95e8e and then ``make views-reseq
NUM_CORES=8`` at 4b7cdef, as runs 52 and 54 (the reseq's inputs are those of
1e69276, apart from the ECO's count of changed cells). Global route
read as run 52 (350,013 um, setup +12.2 ps, hold +28.1 ps at SS and
+10.0 ps at FF). The detailed route took a different course and ended in
the same place: 21,488, 10,481, 9,990, 2,021, 645, 339, 234, 167, 135, 46,
19, 18, 18, 2 markers (run 52: 24,426 to 2), the two markers again a clock
root wire against VDD at x 47.0 um. The ECO found them both and changed 14
cells, as run 54.

Every figure of the ECO, final stage and sign-off repeats run 54: after the
ECO setup +23.9 ps at SS and hold +4.2 ps at FF, its route on the kept
wires 852, 253, 214, 91, 21, 16, 16 and 0 markers (run 54: 866, 253, 214,
91, 21, 16, 16, 0), 25,621 cells. ``signoff run signoff/reseq.toml --out
build/signoff/reseq -j 7 --record`` (10 min)::

    PASS  slack        36 of 36 items passed, 87 s
    PASS  routing      6 of 6 items passed, 292 s
    PASS  drc          3 of 3 items passed, 596 s
    SIGNOFF PASS reseq: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +13.9 ps at SS and hold +7.5 ps at FF, as run 54.

Run 58: flow_slice on the first scanner change
----------------------------------------------

At 32ee2ef (6 threads), from synthesis to views in 1 h 5 min. Global route
setup +0.6 ps at SS (``req_valid`` into the write word's clock gate), routed
+8.0 ps, 0 router markers. The final report showed 74.9 ps of register
clock skew at SS against the slice's 50 ps budget (58.8 ps at FF). One
register made it: the tree step had given ``macro_enable[3]``, placed at
(51.5, 32.4) um and 90 um from its leaf's driver, a BUFx4 of its own for
its clock pin slew, and it arrived at 371.9 ps against 297.0 to 332.7 ps
for every other register. No leaf net of its clock came within 93 um of
it. An ECO clock step for the slice (``flow/flow_slice/eco_clock.tcl``,
01e0282 to 4b7cdef) moved such a buffer's input to the pin of the same
clock's tree within 100 um whose arrival was nearest the register mean
less the buffer's delay (clkbuf_4_4__f_clk_regs/A on run 58's route, 1.7 ps
from its aim). Its trials on run 58 were stopped in their route when the
scanner change was reverted. Two faults were found on the way: the first
version hung the register back on its own leaf through the buffer's own
input pin (f3b829e), and the ECO kept the old route because a pin moved
onto another net changes no cell (4b7cdef: the ECO counts removed cells
and moved pins).

Run 59: flow_slice on f9ced3b
-----------------------------

``make views-flow_slice NUM_CORES=6`` at f9ced3b, the first ECO at 4b7cdef.
The slice came out 94.392 um wide (core 90.072 x 168.48 um; run 51:
94.28 um), 16,019 cells synthesized. Global route: setup +19.0 ps at SS,
hold +10.1 ps at FF, 274,024 um. Detailed route: 5,935, 1,355, 1,037, 96,
36 and 0 markers.

The tree made 29 clock pin buffers in its third round (FLW 976), against
one in run 58, and the register clock skew was 73.7 ps at SS after the tree.
The ECO's clock step moved 28 of their feeds, twelve of them onto one leaf
net, and after its whole route::

    [INFO FLW-0992] routed: fast hold worst slack 6.7 ps
    [INFO FLW-0963] eco clock: 28 clock pin buffers on a new feed, register mean 320.93753774029364 ps
    [INFO FLW-0992] after eco: slow hold worst slack -2.9 ps
    [INFO FLW-0992] after eco: fast hold worst slack -15.0 ps

The ECO had repaired hold on placement estimates of the moved feeds. The
step was taken out (02c058f), and the ECO ran again on the same detailed
route: it changed no cell and kept the route. Final stage and sign-off
(``signoff run signoff/flow_slice.toml --out build/signoff/flow_slice -j 12
--record``)::

    PASS  slack        36 of 36 items passed, 60 s
    PASS  drc          3 of 3 items passed, 326 s
    PASS  mutants      2 of 2 items passed, 338 s
    SIGNOFF PASS flow_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

========================  ==================  ==================
figure                    run 51              run 59
========================  ==================  ==================
setup at SS, sign-off     +47.4 ps            +14.2 ps
hold at FF, sign-off      +5.7 ps             +8.4 ps
register skew, SS final   not recorded        74.5 ps
cells, final              18,543 (tree)       18,933
SLVT, hold buffers        20.4%, 5.1%         18.8%, 5.1%
========================  ==================  ==================

The skew misses the slice's 50 ps budget (``scripts/check_targets.py``:
74.5 ps at SS, 58.8 ps at FF), because the tree step's pin buffers put
their registers about 50 ps after the rest; the row ``partition_skew`` in
``signoff/pending`` carries it. ``make scan-shift-flow_slice``: 8 chains,
3,142 scan flops, 0 problems.

Not run
-------

- The top: run 56 was lost with its machine, and the top was not built
  again in this pass. Its sign-off, flat timing and scan shift wait for a
  top on runs 57 and 59's views.
- The new top checks of ``scripts/check_targets.py`` and
  ``scripts/check_floorplan.py`` ran only on their cases, since no top was
  built.
