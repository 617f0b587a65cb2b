# Kentor-FDR flow dispatcher and resequencer

Kentor-FDR is the flow dispatcher and resequencer of one cluster of a 64-core
network processor. It takes one ingress descriptor per cycle at 850 MHz, looks
its flow up in a 4,096-entry hashed flow table, dispatches it to the core that
owns the flow, and puts the cores' completions back into ingress order per port
on the egress. It is built on the ASAP7 kit as a top level, `fdr_top`, with two
hardened partitions: `flow_slice`, placed four times, and `reseq`.

![flow_slice after routing](doc/pictures/flow_slice_final.png)

`flow_slice` after routing and fill (run 59, signed off): the four way macros at the west
and east edges, the age macro at the north end of the centre column, and the
slice's logic between them, coloured by unit (drawn by
`scripts/layout_picture.py`, filler cells left out). The `reseq` and the top
after routing are in `doc/pictures/`.

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the unit chapters, the review table
(`doc/design_review.rst`), the integration notes (`doc/integration.rst`), and
the flow and floorplan notes (`doc/flow.rst`, `doc/floorplan_top.rst`).

## Status

The design is **not signed off as a whole**. The top has no routed
database on the present build machine: run 56, the top on runs 51 and 54's
routed views, was lost with its machine while its ECO routed, and the top
was not built again in this pass. The top of record with a sign-off is
still run 44 (slack passes, setup +8.3 ps at SS and hold +0.4 ps at FF;
drc keeps two markers of run 43's `reseq` and levels fails on that `reseq`).

The build machine was replaced for the third time, and both partitions were
built again from committed files (`runs/r18_thirteenth_pass.rst`):

- The slice's scanner changed for the testbench's new churn run (in_ready
  high in every cycle while nearly every descriptor installs its flow
  again; `make bench-churn`). It pushed expiries at 8 free entries, which
  let expiries hold 9 of the 16 write-buffer entries, and every seed held
  the ingress 2 to 10 cycles. Since f9ced3b an expiry waits for an empty
  buffer, or for 8 free entries once its row has waited 16 cycles or its
  slice has had a lookup deciding at each of the last 16 edges. Seeds 1 to
  4 pass (`make bench-churn`), and so do seeds 5 to 20 in scratch builds.
- `flow_slice` on f9ced3b (run 59) ends its recorded `signoff run` in
  SIGNOFF PASS (27 checks passed: setup +14.2 ps at SS, against run 51's
  +47.4 ps, hold +8.4 ps at FF). Its register clock skew (74.5 ps at SS)
  misses the slice's own 50 ps budget, because the tree step gave 29
  registers far from their leaf a clock pin buffer of their own; an ECO
  step that moved those buffers' feeds broke hold and was taken out.
- The `reseq` (run 57) repeats runs 52 and 54 figure for figure, and its
  recorded `signoff run` ends in SIGNOFF PASS (27 checks passed: setup
  +13.9 ps at SS, hold +7.5 ps at FF, no router marker).

Also in this pass: the project's own checks hold the top's final report to
the SLVT and hold-buffer limits and its placed database to its pin plan
(and the ECO revision's), its queue macros' orientation and its 50 scan
chains (418619f), so far only on their test cases; and the specification
states when `rel_valid` and `RELEASED` count (after the egress transfer),
101 scan pins, the counting edge of every counter, and four reset and AXI
edge cases (4f1b56c).

Every failure is a row in `signoff/pending`.

Figures come from the runs that `runs/runs.rst` names: sign-off of
`flow_slice` in run 59 (to the detailed route at f9ced3b, its ECO to sign-off at 02c058f, recorded in the commit after it), of the `reseq` in run 57 (its route at 0c95e8e, its ECO to views at 4b7cdef, recorded in 27aeed9; run 54 at 1e69276 gave the same figures), of the top's run 44
at 4a115ad (built from effffdf and 6bfa822 with the flow as at 801bc7e;
recorded in 0938a5b), its flat timing on the same databases at 4a115ad
(slack and skew) and b6734fb (slew count). The macros have typical views
only, so every slack is an estimate.

### RTL freeze

The RTL was frozen at commit b4212e8. Two changes came after it, each for a
case of the second review of the plan that held on the design (design
review table, rows 17 and 18): the AXI4-Lite slave keeps a raised response
through `rst_n` alone (aaa531d), and the slice's scanner repeats an age row
read that meets a stamp write to the same row (1a5af26). Later RTL changes
need a reason from a report, a review or a failing test, named in their
commit. One has come since: the scanner's push rule for the churn run
(f9ced3b).

| outline | size (um) | area |
|---|---|---|
| `flow_slice` partition | 94.39 x 172.80 (core 90.07 x 168.48, 56.4% starting utilization) | 16,311 um2 |
| `reseq` partition | 114.48 x 93.42 (core 110.16 x 89.10, 56.7% starting utilization) | 10,695 um2 |
| `fdr_top` die | 541.62 x 218.80 | 118,507 um2 (0.119 mm2) |

The partitions' cores follow from 56% of their cells and macros; the top's
die follows from the partitions, the 10 um channels, the 5 um edge margins,
the 36 um north band and the 15 um ECO margin above the `reseq`
(`doc/floorplan_top.rst`). The scanner change of f9ced3b took the slice
from 94.28 to 94.39 um wide (run 59), so the top's die changes with it.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| throughput | 1 descriptor a cycle (1,000 per kcycle) | 1,000 per kcycle; under flow churn 1,000 in every 1,000 cycles | signoff bench, runs 59, 57 and 44; `make bench-churn`, f9ced3b |
| latency, ingress to dispatch | at most 11 cycles | 9 | signoff bench, runs 59, 57 and 44 |
| main clock, setup at SS | 1.176 ns, slack >= 0 | flow_slice +14.2 ps; reseq +13.9 ps; fdr_top +8.3 ps; flat -20.1 ps (`u_slice3`'s `slice_busy` loop) | sign-off, runs 59, 57, 44; `scripts/flat_timing.sh`, run 44 |
| hold at FF | slack >= 0 | flow_slice +8.4 ps; reseq +7.5 ps; fdr_top +0.4 ps; flat +0.4 ps | sign-off, runs 59, 57, 44; `scripts/flat_timing.sh`, run 44 |
| clock skew across the hierarchy | at most 100 ps | 81.0 ps at SS, 70.7 ps at FF (run 44); the slice's own 74.5 ps at SS against its 50 ps budget (run 59) | `scripts/flat_timing.sh`, run 44; final report, run 59 |
| clock-pin slew | at most 60 ps at typical | flow_slice 41.6 ps; reseq 35.6 ps; fdr_top 36.4 ps | sign-off, runs 59, 57, 44 |
| SLVT share | at most 28% of cells | flow_slice 18.8%, reseq 15.8%, fdr_top 6.0% | final reports, runs 59, 57, 44 |
| hold buffers | under 10% of cell area | flow_slice 5.1%, reseq 4.3%, fdr_top 9.8% | final reports, runs 59, 57, 44 |
| partition start utilization | 56% | flow_slice 56.4%, reseq 56.7% | `scripts/check_floorplan.py`, runs 59, 27 |
| channels between partitions | at most 10 um | 9.924 to 9.972 um | `scripts/check_floorplan.py`, run 28 |
| static IR drop | 2% top, 1% each partition | flow_slice 0.397%; reseq 0.316%; fdr_top 1.73% VDD, 1.79% VSS | sign-off, runs 59, 57, 44; `scripts/check_ir_split.py`, run 33 |
| cells | 53,000 unique, about 116,000 placed | 16,019 + 22,892 + 21,693 synthesized; 18,933 + 25,621 + 33,829 placed | sign-off and final reports, runs 59, 57, 44 |
| coverage (lines, branches) | 90%, 90% | flow_slice 100%, 100%; reseq 98.9%, 98.1%; fdr_top 99.7%, 99.6% | sign-off, runs 59, 54, 44 |
| mutants (all, control) | 85%, 70% | flow_slice 100%, 95%; reseq 100%, 100%; fdr_top 96.7%, 100% | sign-off, runs 59, 54, 44 |

## Closed and open

Closed:

- RTL of all three levels, with the two changes of the second plan review
  and the scanner's push rule for flow churn (f9ced3b).
- The specification, the review table (rows 17 and 18 new), two Murphi
  models (`make model`), the Python reference model and the self-checking
  testbench with eleven sign-off runs, the cases of the second review among
  them, and the churn run (`make bench-churn`, in CI).
- Unit checks for the AXI slave across `rst_n`, the ports across resets and
  the scanner's row collisions (`make unit-checks`, in CI).
- The flow from make for every level, from synthesis through scan, clock
  tree, routing, an ECO stage on the extracted routed database (margins for
  slew, hold and setup taken from the level, constraints read again on the
  extracted wires), finishing and views, with content-hash stamps.
- `flow_slice` is signed off on the scanner of f9ced3b (run 59, SIGNOFF
  PASS, 27 checks passed: setup +14.2 ps at SS, hold +8.4 ps at FF), as it
  was on the scanner before it (runs 29, 47 and 51). Scan shift of run
  59's final netlist passes (`make scan-shift-flow_slice`: 8 chains, 3,142
  scan flops, 0 problems).
- The supply bridges: a bridge no longer crosses another supply's rail via
  stack (the VDD-to-VSS short at four of the `reseq`'s window macros, found
  by the top's sign-off) and keeps a rail segment's only stack. The
  `reseq`'s grid passes again (run 34).
- The `reseq` is signed off (run 54, SIGNOFF PASS, 27 checks passed:
  setup +13.9 ps at SS, hold +7.5 ps at FF, no router marker, no short;
  repeated figure for figure by run 57 on the present build machine).
  Its ECO repairs slew 10% inside the limit and hold, draws the clock root
  wires that the detailed route left against a supply again at default
  spacing (`flow/reseq/eco_clock.tcl`), and routes on the kept wires. Scan
  shift of its final netlist passes (`make scan-shift-reseq`: 8 chains,
  3,067 flip-flops, 0 problems, run 54's netlist).
- Port buffers stand beside their pins (39f76b1): in the `reseq` and the
  top a port buffer more than 15 um from its pin moves beside it after
  global placement, and the `reseq`'s side pins start above its window
  macro row. Run 52's placed `reseq` has no port with a cell more than 20
  um from its pin (run 46: 80 ports), run 53's placed top 3 (at most 25.6
  um); run 53's global route reads setup +11.6 ps at SS where run 49's read
  -48.3 ps behind the `in_valid` buffer 137 um from its pin
  (`scripts/port_wires.tcl`).
- The partitions' timing views are characterized at an 80 ps late input
  slew and limit every input pin to 80 ps (ca76bf3), so that the top's
  repair and sign-off keep each partition input inside the slew its setup
  constraint was taken at.
- The top (run 44, on runs 42 and 43's views): slack (+8.3 ps setup at SS,
  +0.4 ps hold at FF; the three clock gate enables behind input ports that
  missed in run 41 carried over by the 20 ps setup margin of the flow and
  the 25 ps of the ECO), electrical (worst 314.7 ps against 320), clocks
  (pin slew 36.4 ps), routing (no marker), IR (1.73% and 1.79%), lvs and
  macros pass in sign-off; 27 checks passed in the recorded run. Its ECO
  repairs slew, hold and setup inside margins, reads the typical corner, and
  reads the port budgets on the extracted wires.
- Clock skew across the hierarchy (run 44, `scripts/flat_timing.sh`): 81.0
  ps at SS and 70.7 ps at FF against 100 ps (run 38: 128.3 and 110.3). The
  top's tree step finds `axi_clk`'s ungated root, clones a slow leaf
  once for each group of nearby pins, delays early leaves and hangs late
  ones on the net of their own tree that brings them nearest the median;
  the ECO's clock step delays early leaves and early partitions on the
  extracted route, inside an incremental route of its own so that its new
  nets are routed (`runs/r10_fifth_pass.rst`). Flat hold passes at both
  corners and flat setup at FF.
- The top's queue macros hung by measured arrival; its power grid (IR split
  holds, `scripts/check_ir_split.py`).
- Project checks of the targets that `signoff` does not measure, each seen
  to fail on bad inputs (`make check-tests`, in CI; the floorplan cases
  need both partitions placed and run outside CI). Since 418619f they hold
  the top's SLVT share and hold-buffer area, and its pin sides (with an ECO
  revision plan), queue macro orientation and scan chains.

Open (rows in `signoff/pending`):

- The top: run 44 is built on run 43's `reseq`, never signed off, and on
  views characterized at an ideal input edge. Its sign-off keeps two drc
  markers of that `reseq`'s own route (a clock wire over a VDD via stack,
  the fault that run 54's ECO now repairs), and levels fails on that
  `reseq`. Run 55, the top on runs 51 and 54's routed views, failed
  electrical, slack, macros and lvs in an unrecorded sign-off; run 56, with
  the fixes for all four, was lost with its build machine in its ECO's
  route. The top is to be built again on runs 57 and 59's views, with its
  sign-off, flat timing, scan shift and the new top checks.
- Flat timing (run 44): setup -20.1 ps at SS on `u_slice3`'s `slice_busy`
  loop, out of the slice through four top-level repeaters and a NOR2 and
  back into the slice's write-buffer clock gate enable, whose clock arrives
  196 ps before the launching register's; the slice's input buffer took
  138 ps behind 226 ps of input slew, which the views, taken at an ideal
  edge, did not show. Flat slew (counted since b6734fb): 352 pins over the
  limit at SS (58 in run 43's `reseq`, 294 input cells of the slices, worst
  693.4 ps) and 173 at FF (625.4 ps). The views since ca76bf3 address both;
  no top built on them has been routed and timed flat yet (run 56 is to be).
- The ECO revision: with the completion ports moved east, its trial on run
  53's placed top congests 2,639 gcells, most of them at x 400 to 500 um,
  y 150 to 218 um, over the `reseq`'s west half and the band above it
  (run 33's floorplan: 3,036), with the margin above the `reseq` 94.5%
  used (`make eco-trial-fdr_top`, 8e2231d).
- `make signoff` was not run as one command. The top's run 41 was made with
  make on run 34's `reseq` views while the `reseq`'s stamps were held (`make
  -o`); the rebuild from committed files (runs 42 and 43) reproduced every
  figure that it read, to both partitions' sign-off, and the top's run 44
  was made on their views from committed files. The flow at 853a018
  changes every level's ECO stage and the `reseq` from placement:
  `flow_slice` is signed off on it (run 47) and the `reseq` recorded on it
  (run 46); the top must be built again on the new partitions and views.
  The build folder was lost with its machine twice; `flow_slice` was
  rebuilt from committed files on the next machine to its SIGNOFF PASS
  (run 51), the `reseq` to its SIGNOFF PASS (runs 52 and 54), and the top
  follows (run 55). The ECO route on kept wires is the `reseq`'s and, since
  ca76bf3, the top's; `flow_slice` still draws a changed block's whole
  route again.
- The cell counts are 14% over the unique estimate; the locked planned cell
  figures are twice the specification's estimates (`signoff/pending`).
- Two mutant survivors, argued unreachable at the ports in
  `doc/verification.rst` (an argument, not a proof).

## Build and test

    bash .ci/run                 # the test command: function checks with coverage and mutants,
                                 # unit checks, the churn run, the flow_slice flow to placement,
                                 # early sign-off, check tests
    make signoff                 # every level to GDS, signoff run of each, the project checks
    make route-flow_slice eco-flow_slice final-flow_slice views-flow_slice
                                 # a partition's back end, one stage at a time (the same for reseq)
    make cts-views-flow_slice cts-views-reseq
    make route-fdr_top TOP_VIEWS_FROM=cts
                                 # the top on the partitions' post-tree views
    make bumps-fdr_top           # the bump feed points that the top's sign-off reads
    make eco-trial-fdr_top       # global route of the ECO revision's nets on the base floorplan
    make unit-checks             # the unit checks of the AXI slave, the port resets, the scanner
    make check-tests             # the project checks on their bad and good inputs
    make bench-churn             # the testbench's churn run, seeds 1 to 4 (Verilator, about 4 min)
    make model                   # the Murphi models (outside CI; needs rumur)

CI (`.ci/run`) in a fresh clone of 332fd8f with an empty HOME passed every
step (11 passed, 0 failed, the churn run among them) in about 10 minutes.
The commits after 332fd8f change the README only.

`build/` is a scratch folder (a link to a cache folder on the build machine);
everything in it is rebuilt from committed files.

## Tools

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS counts as signed off),
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog, KLayout's Python module for the
pictures, and rumur for `make model`. `design.json` and `designs/*.json` are
written by `scripts/design_json.py`.
