Sixteenth pass: the 32-entry write buffer, 12 slice chains, both partitions from synthesis
=========================================================================================

Runs 65 and 66, on a new build machine: every level was built again from an
empty build folder.

The write buffer under flow churn
---------------------------------

The bench's churn runs were extended to pools of 6,000 and 10,000 keys
(``churn_6000``, ``churn_10000``) and swept over many seeds, three at a
time, on the RTL before and after the change (Verilator, unoptimised):

==============  ======  =============================  ==============
run             seeds   d1a690a (16 entries): held     daee421: held
==============  ======  =============================  ==============
``churn``       1-64    seed 15 (2 cycles)             none
``churn_6000``  1-32    18, 27, 29 (3, 2, 1)           none
``churn_10000`` 1-32    10, 11, 19, 20, 22, 23, 28,    none
                        31 (1 to 4)
``churn_new``   1-64    14, 18, 27, 31, 33, 35, 39,    none
                        40, 61, 62, 64 (1 to 5)
==============  ======  =============================  ==============

Every failing run failed only the held-ingress and window checks (worst
windows 995 to 999). The sweeps took 2,809 s and 3,040 s.

The earlier record (fifteenth pass) tried seven push rules in the 16-entry
buffer and every one left seeds holding. A walk of C = (16 - F) + n with a
step up for each lookup (one cycle in four) and a step down for each drain
gives the reason: above the expiry rule's limit every further entry is about
three times less likely, and the reserve at C = 15 was only 11 steps above
C = 4. With 32 entries and expiries kept to C <= 8 (C <= 16 once a row has
waited 16 cycles) a burst needs 23 more lookups than drain cycles. Urgent and
starved rows still push at F >= 8, which keeps the sweep bound of 75 + 2 x
``WAYS`` cycles (daee421).

The slice then has 5,116 flip-flops (3,142 before), more than 8 chains of
at most 500: placement stopped on ``[ERROR FLW-0943] scan stitching: domain
clk has 5116 flops, more than 8 chains of 500``. The slice has 12 chains
(064160e), and the top 66 (28a00f6).

Bench changes for the sign-off's survivors
------------------------------------------

The sign-off's mutant draw on the new RTL left two survivors besides the
known one of the control draw:

- 24: ``!entry_install[i]`` stuck at 0 in the buffer view, so an expiry
  entry no longer marks its way free. In the expiry merge experiment the
  idle flow's install was always still in the buffer at the push, and the
  way macro held a free word, so the view fell back to a free macro word.
  Each experiment now also runs with the idle flow already in its way macro.
- 25: entry 5's valid bit held set. A drained entry then still shows its key
  until it is superseded, which only a macro word changed outside the buffer
  (a double-bit error) can expose. The ECC part now runs eight rounds whose
  corrupt installs pass through every buffer entry. A patched copy of the
  RTL with that entry's valid bit held set fails ``+test=flow_table``
  (``port 3 sequence 77 dispatched to core 5, expected core 9``).

With 32 entries the merge experiment's pool grew to up to 47 flows, and
some of them timed out inside the stream: the probe pairs every 56 cycles
skipped the same flow when the pool held 56 or 57. The pool is looked up
again just ahead of the stream, and the hits take turns apart from the
idle cycles.

``signoff run signoff/flow_slice.toml --only
lock,design,bench,coverage,mutants`` on the bench before the ECC rounds:
5 passed, survivors 25 and 92.

Run 65: reseq
-------------

``make views-reseq NUM_CORES=6`` from synthesis at daee421; the reseq's
inputs are those of run 64 apart from the package's buffer size, which its
logic does not use. The detailed route read 23,725, 10,490, 10,094, 1,595,
744, 432, 349, 276, 200, 99, 44, 42, 42 and 7 markers at the 14-iteration
cut, as run 64 (7 markers, among them a clock root wire of
``gen_input[11]`` against VDD and four spacing markers on M3 at x 41 to 58
um, y 76 to 84 um). The ECO (at cd1b209) read setup +12.3 ps and hold
+23.2 ps at SS and +9.0 ps at FF on the extracted route, released one clock
net (FLW 955), repaired 4 slew violations and routed on the kept wires:
1,260, 354, 298, 127, 69, 60, 55 and 55 markers, which is where run 64's
ECO route held too.Its route went on to 2, 2, 2, 1, 1 and 1 markers at the 14-iteration cut,
fewer than the 7 it started from, so the repair was kept: after the ECO
setup +11.9 ps and hold +23.4 ps at SS, hold +9.0 ps at FF. The one marker
is a short of net ``_21627_`` against VSS on M3 at (57.615, 83.683) um.
The stage then stopped on ``invalid command name "markers"`` after its last
command: ``flow/lib/eco_route.tcl`` was edited (4439e6b) while OpenROAD,
which reads a script as it runs it, was still inside it, and the shifted
text after the end was read as commands. Its outputs were written, but the
stage is not marked done, and with the short the reseq cannot pass drc or
lvs. The reseq was therefore not finished or signed off this pass.

Run 66: flow_slice
------------------

``make views-flow_slice NUM_CORES=6`` from synthesis at 064160e. The core
is 106.65 x 168.48 um (17,968 um2 at 56%), the slice 16.5 um wider than run
63's. Global route read setup -75.3 ps at SS before repair and -11.8 ps
after, on the port path from ``req_valid`` to the write word's clock gate:

::

    0.0    0.0   clock clk (rise edge)
   ...
   395.0 ^ u_write_buffer.g_entry[14].u_payload.q[70]$_DFF_P_/CLK   (reference register)
   995.0 v input external delay
  1273.7 ^ u_write_buffer.u_write_word.u_gate.u_icg/ENA
  1317.8 ^ u_write_buffer.u_write_word.u_gate.u_icg/CLK
   -75.3   slack (VIOLATED)

The gate is clocked about 250 ps before the register mean, four balance
buffers above its subtree. The detailed route (6 threads, 1 h 11 min) read
15,570, 3,634, 3,300, 201, 16, 4, 4, 2, 2, 2, 1, 1, 1, 1 and 0 markers.

The ECO (4439e6b and its predecessors):

- Any tree edit ahead of the repair, with or without a route session of
  its own, stopped the setup repair's incremental route on ``[ERROR
  GRT-0703] No segment was found in the routing that connects to the pin
  position``. Scratch sessions on the routed database tried the gate step
  alone, the removal of six split leaves left without a load (which had
  stopped the first ECO on a division by zero), run 63's split moves alone,
  and a full global route in place of the incremental one (``GRT-0183``,
  heap underflow on a clock root net with its non-default rule). Run after
  the setup repair, inside its route session, every edit and the hold
  repair went through, so the slice's clock step now runs there
  (``ECO_LATE_CLOCK_TCL``). The cause was not found.
- On the extracted route the registers spread from 345.1 to 468.2 ps at SS
  around a mean of 375.1 ps. Split leaves stood about 90 um from the buffer
  that feeds them (``clock_leaf_split_8`` at (71.0, 156.3) um, fed from
  (71.4, 64.3) um), so no ancestor brought them within 15 ps of the mean.
  The step may now take a net of the same branch whose nearest load stands
  within 30 um. It moved 13 split leaves and the lone register's feed; on
  estimated new wires they read -25.3 to -0.9 ps from the mean. Eleven
  split leaves (18 to 52 ps late) found no net.
- The setup repair took the ``req_valid`` path from -41.0 to +10.1 ps (37
  cells resized), and the write word's gate then got its four balance
  buffers ahead of it.

The first finish (ECO at 4439e6b, whole route 14,883 to 0 markers in 7
iterations) read setup +15.3 ps and hold -18.8 ps at SS, -7.2 ps at FF in
the ECO's own extraction. ``signoff run signoff/flow_slice.toml --out
build/signoff/flow_slice -j 8`` (not recorded)::

    FAIL  slack   fail hold/func/SS: -0.017192 ns, scan_in[3] to
                  u_write_buffer.g_entry[30].u_payload.q[81]$_DFF_P_/SI; 4 of 10921 endpoints miss
                  fail hold/func/FF: -0.007249 ns, ...g_entry[28]...q[35]/QN to ...g_entry[30]...q[93]/SI
    FAIL  clocks  fail slew/func/TT: 77.073 ps (at most 60),
                  u_write_buffer.g_entry[13].u_payload.q[118]$_DFF_P_/CLK; 14 of 5116 pins over
    SIGNOFF FAIL flow_slice (not signed off): 25 passed; failed: slack, clocks, record

Every other check passed, drc and lvs among them, mutants with only the
known survivor 92 left. Entry 30's split leaves had moved; entry 13's leaf,
a BUFx8, stood 20 um from its registers. The ECO now repairs hold to 20 ps
and sizes up, splits or moves a leaf driver whose pins are over 55 ps at SS
(a scratch session: sizing alone took entry 13's pins from 82.7 to 74.0 ps
on the same wires).

The ECO at 48bcd74 (8 threads) moved entry 12's and entry 13's leaf
drivers to their registers' centre, gave three of entry 3's pins a BUFx16f
of their own, inserted 57 hold buffers at the 20 ps margin and changed
1,930 cells in all. Its whole route read 15,370, 4,008, 3,371, 190, 37, 20,
19, 19, 3, 3, 3, 3, 1, 1, 1, 1, 1, 1 and 0 markers (8 threads, 1 h 10 min),
and its extraction setup +12.9 ps and hold -1.4 ps at SS, -0.5 ps at FF.
``signoff run signoff/flow_slice.toml --out build/signoff/flow_slice -j 12``
(not recorded)::

    OPEN  slack   fail hold/func/SS: -0.001428 ns, u_write_buffer.g_entry[27].u_payload.q[20]$_DFF_P_/QN
                  to u_write_buffer.g_entry[25].u_payload.q[20]$_DFF_P_/SI; 1 of 10921 endpoints miss
                  fail hold/func/FF: -0.000517 ns, ...g_entry[4]...q[44]/QN to ...g_entry[7]...q[74]/SI
    FAIL  clocks  fail pending/*: nothing fails under the pending row flow_slice:clocks: remove the row
    SIGNOFF FAIL flow_slice (not signed off): 25 passed; failed: clocks, record; open: slack

Clock pin slew 46.4 ps at TT, register clock skew 83.0 ps and port skew
40.7 ps at SS, setup +12.9 ps, IR drop 0.431%, 32,326 cells placed (60.5%).
The row ``flow_slice:clocks`` was removed. The whole route after the hold
repair moves the clock wires that the clock step changed, so the repair's
margin was spent on other paths; a hold round on the routed database, as
the top has, was not run this pass. The record check fails because the
last recorded run is run 63's smaller slice; this run was not recorded.
