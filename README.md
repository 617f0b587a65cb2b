# Kentor-FDR flow dispatcher and resequencer

Kentor-FDR is the flow dispatcher and resequencer of one cluster of a 64-core
network processor. It takes one ingress descriptor per cycle at 850 MHz, looks
its flow up in a 4,096-entry hashed flow table, dispatches it to the core that
owns the flow, and puts the cores' completions back into ingress order per port
on the egress. It is built on the ASAP7 kit as a top level, `fdr_top`, with two
hardened partitions: `flow_slice`, placed four times, and `reseq`.

![flow_slice after routing](doc/pictures/flow_slice_final.png)

`flow_slice` after routing and fill (run 29, signed off): the four way macros at the west
and east edges, the age macro at the north end of the centre column, and the
slice's logic between them, coloured by unit (drawn by
`scripts/layout_picture.py`, filler cells left out). The `reseq` and the top
after routing are in `doc/pictures/`.

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the unit chapters, the review table
(`doc/design_review.rst`), the integration notes (`doc/integration.rst`), and
the flow and floorplan notes (`doc/flow.rst`, `doc/floorplan_top.rst`).

## Status

The design is **not signed off as a whole**. Both partitions are signed
off. `flow_slice`'s whole `signoff run` ends in SIGNOFF PASS (run 29, 27
checks passed, repeated by runs 42, 47 and 51 with the same figures). The
`reseq`'s recorded `signoff run` ends in SIGNOFF PASS (run 54, 27 checks
passed: setup +13.9 ps at SS, hold +7.5 ps at FF, no router marker). The
top of record is still run 44, built on runs 42 and 43's views: slack
passes in its sign-off (setup +8.3 ps at SS, hold +0.4 ps at FF), drc
keeps two markers of run 43's `reseq` route and levels fails on that
`reseq`, which was never signed off. Flat timing on run 44 misses setup by 20.1 ps at SS on
`u_slice3`'s `slice_busy` loop and counts 352 pins over the slew limit at
SS and 173 at FF; the partitions' views have since been characterized at
the 80 ps input slew they allow (ca76bf3), which no routed top has been
timed flat on yet.

The build machine was replaced twice since run 46, and each time the
build folder went with it (`runs/r15_tenth_pass.rst`). Since 39f76b1 a
port buffer of the `reseq` or the top more than 15 um from its pin moves
beside it after global placement, and the `reseq`'s side pins start above
its window macro row. Every level was started again from an empty build
folder on that flow:

- `flow_slice` (run 51) repeats run 42 figure for figure and ends its
  recorded `signoff run` in SIGNOFF PASS with run 29's figures.
- The `reseq` (run 52, its ECO again in run 54): global route demand
  499,923 (run 46: 508,597) and 2 router markers after the 14 detailed
  route iterations (run 46: 25), both a clock root wire under the tree's
  double spacing against a VDD via stack on M4. Since 1e69276 the
  `reseq`'s ECO draws such a wire again at default spacing and repairs
  slew 10% inside the limit (was 20%); run 54's ECO changed 14 cells
  (run 52's: 37) and its route on the kept wires ended with no marker
  after 8 iterations (`runs/r16_eleventh_pass.rst`).
- The top (run 55), from its floorplan on runs 51 and 54's routed views,
  routed with no marker. Its sign-off, unrecorded since the session ended
  in its drc check, failed four checks, each read to its cause
  (`runs/r17_twelfth_pass.rst`): macros and lvs, because the top's
  synthesis database, where every later stage takes the partitions'
  masters from, still held their placement-time LEF (one short through the
  `reseq`'s bottom 2 um, which that LEF left open); electrical, two leaf
  clones of the tree step hung 220 and 118 um from their feed's driver
  (399.8 ps of slew against 320); slack, hold -2.7 ps at FF where the ECO
  had repaired it to +8.1 ps.
- The top again (run 56, at 0033d69): synthesis reruns on new views, a
  clone's feed is the nearest net of its depth with BUFx12 repeaters beyond
  60 um, the tree's partition balance stops when its gap changes sign (a
  first tree swung for all 24 stages and was stopped), and the ECO repairs
  hold to 14 ps. After the tree setup -9.4 ps at SS on one endpoint and hold
  +9.2 ps at SS and -5.8 ps at FF; global route with no overflow, setup
  +13.3 ps, hold +12.9 ps at SS and +10.0 ps at FF; detailed route with no
  marker (7,608, 694, 377, 15, 0). Its ECO (116 clock delay buffers, 28
  slew and 85 hold buffers; hold repaired from -10.2 to +14.0 ps) stopped
  1 h 5 min into its route on the kept wires with DRT-1231 (a scan enable
  pin without access point, on a net it had not touched). Since 0ded60c
  the top's ECO routes again with such a pin's net unrouted (since 418b27f
  looked up by the escaped name that the router prints; at 0ded60c the
  retry found no instance and stopped). The third ECO, at 418b27f, stopped
  on the same pin and began its second route attempt with that pin's net
  unrouted (FLW 908) shortly before the end of these records; it had not
  finished. Its final stage, sign-off and flat
  timing are to come.

Every failure is a row in `signoff/pending`.

Figures come from the runs that `runs/runs.rst` names: sign-off of
`flow_slice` at fee7dae (run 29; its drc row removed as in 120e205; run 47
at ca19fce), of the `reseq` at 1e69276 (run 54: run 52's route at 39f76b1,
then ECO, final, views and sign-off at 1e69276, its two pending rows
removed as in the commit that records it), of the top's run 44
at 4a115ad (built from effffdf and 6bfa822 with the flow as at 801bc7e;
recorded in 0938a5b), its flat timing on the same databases at 4a115ad
(slack and skew) and b6734fb (slew count); runs 51 to 53 ran on the flow
of 39f76b1, run 54 and run 55 to its detailed route on that of 1e69276,
run 55's ECO on that of 6b4dac9, run 56 on that of 0033d69 to its detailed route (its first
tree on e38feb9), its ECO on that of 0ded60c and 418b27f. The macros have typical views only, so every slack is an
estimate.

### RTL freeze

The RTL was frozen at commit b4212e8. Two changes came after it, each for a
case of the second review of the plan that held on the design (design
review table, rows 17 and 18): the AXI4-Lite slave keeps a raised response
through `rst_n` alone (aaa531d), and the slice's scanner repeats an age row
read that meets a stamp write to the same row (1a5af26). Later RTL changes
need a reason from a report, a review or a failing test, named in their
commit.

| outline | size (um) | area |
|---|---|---|
| `flow_slice` partition | 94.28 x 172.80 (core 89.96 x 168.48, 56.4% starting utilization) | 16,292 um2 |
| `reseq` partition | 114.48 x 93.42 (core 110.16 x 89.10, 56.7% starting utilization) | 10,695 um2 |
| `fdr_top` die | 541.62 x 218.80 | 118,507 um2 (0.119 mm2) |

The partitions' cores follow from 56% of their cells and macros; the top's
die follows from the partitions, the 10 um channels, the 5 um edge margins,
the 36 um north band and the 15 um ECO margin above the `reseq`
(`doc/floorplan_top.rst`). The scanner change took the slice from 94.34 to
94.28 um wide.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| throughput | 1 descriptor a cycle (1,000 per kcycle) | 1,000 per kcycle | signoff bench, runs 29, 54 and 44 |
| latency, ingress to dispatch | at most 11 cycles | 9 | signoff bench, runs 29, 54 and 44 |
| main clock, setup at SS | 1.176 ns, slack >= 0 | flow_slice +47.4 ps; reseq +13.9 ps; fdr_top +8.3 ps; flat -20.1 ps (`u_slice3`'s `slice_busy` loop) | sign-off, runs 29, 54, 44; `scripts/flat_timing.sh`, run 44 |
| hold at FF | slack >= 0 | flow_slice +5.7 ps; reseq +7.5 ps; fdr_top +0.4 ps; flat +0.4 ps | sign-off, runs 29, 54, 44; `scripts/flat_timing.sh`, run 44 |
| clock skew across the hierarchy | at most 100 ps | 81.0 ps at SS, 70.7 ps at FF | `scripts/flat_timing.sh`, run 44 |
| clock-pin slew | at most 60 ps at typical | flow_slice 44.5 ps; reseq 35.6 ps; fdr_top 36.4 ps | sign-off, runs 29, 54, 44 |
| SLVT share | at most 28% of cells | flow_slice 20.3%, reseq 15.8%, fdr_top 6.0% | final reports, runs 29, 54, 44 |
| hold buffers | under 10% of cell area | flow_slice 5.1%, reseq 4.3%, fdr_top 9.8% | final reports, runs 29, 54, 44 |
| partition start utilization | 56% | flow_slice 56.4%, reseq 56.7% | `scripts/check_floorplan.py`, runs 26, 27 |
| channels between partitions | at most 10 um | 9.924 to 9.972 um | `scripts/check_floorplan.py`, run 28 |
| static IR drop | 2% top, 1% each partition | flow_slice 0.382%; reseq 0.316%; fdr_top 1.73% VDD, 1.79% VSS | sign-off, runs 29, 54, 44; `scripts/check_ir_split.py`, run 33 |
| cells | 53,000 unique, about 116,000 placed | 15,943 + 22,892 + 21,693 synthesized; 18,619 + 25,621 + 33,829 placed | sign-off and final reports, runs 29, 54, 44 |
| coverage (lines, branches) | 90%, 90% | flow_slice 100%, 100%; reseq 98.9%, 98.1%; fdr_top 99.7%, 99.6% | sign-off, runs 29, 54, 44 |
| mutants (all, control) | 85%, 70% | flow_slice 100%, 95%; reseq 100%, 100%; fdr_top 96.7%, 100% | sign-off, runs 29, 54, 44 |

## Closed and open

Closed:

- RTL of all three levels, with the two changes of the second plan review.
- The specification, the review table (rows 17 and 18 new), two Murphi
  models (`make model`), the Python reference model and the self-checking
  testbench with eleven runs, the cases of the second review among them.
- Unit checks for the AXI slave across `rst_n`, the ports across resets and
  the scanner's row collisions (`make unit-checks`, in CI).
- The flow from make for every level, from synthesis through scan, clock
  tree, routing, an ECO stage on the extracted routed database (margins for
  slew, hold and setup taken from the level, constraints read again on the
  extracted wires), finishing and views, with content-hash stamps.
- `flow_slice` is signed off (run 29, SIGNOFF PASS; again in run 47 on the
  flow since 853a018, and in run 51 from an empty build folder on a new
  build machine at 39f76b1, with the same figures). Scan shift of its final netlist passes (8 chains,
  3,137 flip-flops; run 29's netlist).
- The supply bridges: a bridge no longer crosses another supply's rail via
  stack (the VDD-to-VSS short at four of the `reseq`'s window macros, found
  by the top's sign-off) and keeps a rail segment's only stack. The
  `reseq`'s grid passes again (run 34).
- The `reseq` is signed off (run 54, SIGNOFF PASS, 27 checks passed:
  setup +13.9 ps at SS, hold +7.5 ps at FF, no router marker, no short).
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
  to fail on bad inputs (`make check-tests`, in CI).

Open (rows in `signoff/pending`):

- The top: run 44 is built on run 43's `reseq`, never signed off, and on
  views characterized at an ideal input edge. Its sign-off keeps two drc
  markers of that `reseq`'s own route (a clock wire over a VDD via stack,
  the fault that run 54's ECO now repairs), and levels fails on that
  `reseq`. Run 55, the top on runs 51 and 54's routed views, failed
  electrical, slack, macros and lvs in an unrecorded sign-off; run 56, with
  the fixes for all four, was in its ECO's route at the end of these
  records; its sign-off and flat timing are to come.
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
                                 # unit checks, the flow_slice flow to placement, early sign-off,
                                 # check tests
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
    make model                   # the Murphi models (outside CI; needs rumur)

CI (`.ci/run`) in a fresh clone of 3375f7c with an empty HOME passed every
step (10 passed, 0 failed), in about 22 minutes beside the top's ECO route.
The commits after 3375f7c change records only.

`build/` is a scratch folder (a link to a cache folder on the build machine);
everything in it is rebuilt from committed files.

## Tools

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS counts as signed off),
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog, KLayout's Python module for the
pictures, and rumur for `make model`. `design.json` and `designs/*.json` are
written by `scripts/design_json.py`.
