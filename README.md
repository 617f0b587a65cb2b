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

The design is **not signed off as a whole**. The top was built again on the
partitions' present views (run 60, `runs/r19_fourteenth_pass.rst`), and its
recorded `signoff run` ends in SIGNOFF OPEN (28 checks passed): every check passes
but two, each a row in `signoff/pending`:

- `clocks`: the port skew of `axi_main_rst_q`, the `axi_clk` register on
  the `rst_n` port, is 120.2 ps against 117.6 ps at SS. It stands beside
  its port, about 250 um from the AXI slave's registers, behind the tree
  step's feed repeaters; the top's new hold round took 26 ps off it.
- `ir`: VSS drops 2.18% against the top's 2%. The die grew 0.43 um with the
  slice, and the bump array, centred on the die, moved so that three VSS
  bumps each lost one of their two M9 straps (288 feed points instead of
  336). The fix is in the top's floorplan stage.

![fdr_top after routing](doc/pictures/fdr_top_final.png)

The top after routing and fill (run 60): the four slices in a row with the
`reseq` at the north-east, the four queue macros in the north band, and the
top's own logic in the band and east of the slices, coloured by unit.

Run 60's sign-off passes slack (setup +15.9 ps at SS, hold
+4.6 ps at FF), drc (no marker in the windows the deck ran on),
lvs, macros, electrical and levels: the top is built on the signed-off
partitions, `flow_slice` of run 59 and the `reseq` of run 57. Flat timing
of the whole hierarchy (`make flat-timing-slow flat-timing-fast`) passes
setup (+12.6 ps at SS), hold (+5.8 ps at FF) and slew at both corners; run
44's -20.1 ps and its 352 slow pins are gone. The clock skew across the
hierarchy is over its 100 ps: 128.1 ps on clk and 131.3 ps on axi_clk at
SS (160.7 ps over both), from the slices' own 72.7 ps spread, a partition
balance left on estimates (`u_slice0` 27 ps late) and `axi_main_rst_q`.

Also in this pass:

- The top's ECO route ran clean with no DRT-1231; its count now tells new,
  resized, moved and removed cells apart (773 of its 900 new cells are
  hold buffers), and a pin that DRT-1231 names twice clears its
  neighbours' wires before the next attempt (3bd132b).
- A hold round after the top's ECO (cc2065b, `make eco-hold-fdr_top`)
  repairs hold on the ECO's own extracted route, where the ECO had read
  -4.1 ps at FF, and hangs a late leaf clone nearer the clock mean.
- `scripts/check_floorplan.py` follows scan links through repair and hold
  buffer trees (266d829): on the real top its first form lost chains 40,
  41, 42 and 49 at the first buffered link. The placed top passes its pin
  plan, queue macros and 50 chains; `scripts/check_targets.py --top`
  passes the top (SLVT 6.0%, hold buffers 9.2% of cell area); scan shift
  of the top passes (50 chains, 4,048 scan flops).
- A trial of the slice's tree (run 61, not in the flow) took its skew from
  74.5 to 52.3 ps at SS (row `partition_skew`).

Figures come from the runs that `runs/runs.rst` names: sign-off of
`flow_slice` in run 59 (to the detailed route at f9ced3b, its ECO to
sign-off at 02c058f), of the `reseq` in run 57 (its route at 0c95e8e, its
ECO to views at 4b7cdef), of the top in run 60 (to the detailed route at
aa73d78, its ECO at 3bd132b, its hold round, finishing and sign-off at
cc2065b, with the pending rows of 3b52d36), and flat timing, scan shift and
the project checks on those databases at cc2065b. The macros have typical
views only, so every slack is an estimate.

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
| `fdr_top` die | 542.05 x 218.80 | 118,601 um2 (0.119 mm2) |

The partitions' cores follow from 56% of their cells and macros; the top's
die follows from the partitions, the 10 um channels, the 5 um edge margins,
the 36 um north band and the 15 um ECO margin above the `reseq`
(`doc/floorplan_top.rst`). The scanner change of f9ced3b took the slice
from 94.28 to 94.39 um wide (run 59), and the top's die with it (run 60).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| throughput | 1 descriptor a cycle (1,000 per kcycle) | 1,000 per kcycle; under flow churn 1,000 in every 1,000 cycles | signoff bench, runs 59, 57 and 60; `make bench-churn`, f9ced3b |
| latency, ingress to dispatch | at most 11 cycles | 9 | signoff bench, runs 59, 57 and 60 |
| main clock, setup at SS | 1.176 ns, slack >= 0 | flow_slice +14.2 ps; reseq +13.9 ps; fdr_top +15.9 ps; flat +12.6 ps | sign-off, runs 59, 57, 60; `make flat-timing-slow`, run 60 |
| hold at FF | slack >= 0 | flow_slice +8.4 ps; reseq +7.5 ps; fdr_top +4.6 ps; flat +5.8 ps | sign-off, runs 59, 57, 60; `make flat-timing-fast`, run 60 |
| clock skew across the hierarchy | at most 100 ps | **missed**: clk 128.1 ps at SS, 79.1 ps at FF; axi_clk 131.3 and 92.3 ps; 160.7 and 101.6 ps over both clocks; the slice's own 74.5 ps at SS against its 50 ps budget (run 59) | `make flat-timing-slow flat-timing-fast`, run 60; final report, run 59 |
| clock-pin slew | at most 60 ps at typical | flow_slice 41.6 ps; reseq 35.6 ps; fdr_top 35.8 ps | sign-off, runs 59, 57, 60 |
| SLVT share | at most 28% of cells | flow_slice 18.8%, reseq 15.8%, fdr_top 6.0% | final reports, runs 59, 57, 60 (`scripts/check_targets.py`) |
| hold buffers | under 10% of cell area | flow_slice 5.1%, reseq 4.3%, fdr_top 9.2% | final reports, runs 59, 57, 60 (`scripts/check_targets.py`) |
| partition start utilization | 56% | flow_slice 56.4%, reseq 56.7% | `scripts/check_floorplan.py`, runs 59, 27 |
| channels between partitions | at most 10 um | 9.912 to 9.960 um | `scripts/check_floorplan.py`, run 60 |
| static IR drop | 2% top, 1% each partition | flow_slice 0.397%; reseq 0.316%; fdr_top 1.51% VDD, **2.18% VSS (missed)** | sign-off, runs 59, 57, 60; `scripts/check_ir_split.py`, run 33 |
| cells | 53,000 unique, about 116,000 placed | 16,019 + 22,892 + 21,693 synthesized; 18,933 + 25,621 + 33,624 placed | sign-off and final reports, runs 59, 57, 60 |
| coverage (lines, branches) | 90%, 90% | flow_slice 100%, 100%; reseq 98.9%, 98.1%; fdr_top 99.7%, 99.6% | sign-off, runs 59, 54, 60 |
| mutants (all, control) | 85%, 70% | flow_slice 100%, 95%; reseq 100%, 100%; fdr_top 96.7%, 100% | sign-off, runs 59, 54, 60 |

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
- The top (run 60, on the views of runs 57 and 59): every check of its
  recorded sign-off but clocks and ir passes, slack among them (setup
  +15.9 ps at SS, hold +4.6 ps at FF), drc (no marker in the windows the
  deck ran on), lvs, macros, electrical and levels. Its ECO repairs slew,
  hold and setup inside margins on the extracted route and routes on the
  kept wires; a hold round after it repairs hold again on the ECO's own
  extraction (cc2065b). Flat timing of the whole hierarchy passes slack and
  slew at both corners (setup +12.6 ps at SS, hold +5.8 ps at FF).
- The top's tree step finds `axi_clk`'s ungated root, clones a slow leaf
  once for each group of nearby pins, delays early leaves and hangs late
  ones on the net of their own tree that brings them nearest the median;
  the ECO's clock step delays early leaves and early partitions on the
  extracted route (`runs/r10_fifth_pass.rst`). Run 44 met the hierarchy's
  skew (81.0 ps at SS); run 60 does not (open, below).
- The top's queue macros hung by measured arrival; its power grid (IR split
  holds, `scripts/check_ir_split.py`).
- Project checks of the targets that `signoff` does not measure, each seen
  to fail on bad inputs (`make check-tests`, in CI; the floorplan cases
  need both partitions placed and run outside CI). Since 418619f they hold
  the top's SLVT share and hold-buffer area, and its pin sides (with an ECO
  revision plan), queue macro orientation and scan chains; the top's bump
  feed file is held to two straps and four points a bump
  (`scripts/check_bumps.py`).

Open (rows in `signoff/pending`):

- The top's port skew (row `fdr_top:clocks`): `axi_main_rst_q`, the
  `axi_clk` register on the `rst_n` port, is 120.2 ps from the port
  registers' mean at SS against 117.6 ps. It stands beside its port, about
  250 um from the AXI slave's registers, behind the tree step's feed
  repeaters. In the flow now, not yet through sign-off: the top's placement
  hook moves it to the other `axi_clk` registers' centroid (placed at
  (464.4, 24.6) um, its `rst_n` input at +359.1 ps of setup slack at SS).
  After the tree step of that build its clock is 26.1 ps before the
  `axi_clk` register mean at SS on placement wires (run 60's tree: 175.4 ps
  after). The tree builder had moved the AXI check gate 100 um from most of
  its registers; the top's balance step now puts it back among them, and
  after `make cts-fdr_top` its registers stand 8.1 to 16.9 ps after the
  `axi_clk` mean at SS, `axi_main_rst_q` 7.4 ps after it, and the tree
  step's SS hold is +13.4 ps (`doc/floorplan_top.rst`).
- The top's VSS drop (row `fdr_top:ir`): 2.18% against 2%, since the bump
  array moved with the wider die and three VSS bumps lost a strap. In the
  flow now, not yet through sign-off: the M9 straps on the bump pitch
  (`doc/floorplan_top.rst`), so that every bump covers two straps of its
  rail; the floorplan writes 440 VDD and 352 VSS feed points (run 60: 380
  and 288), and `scripts/check_bumps.py` fails run 60's file. The change
  reruns the top from its floorplan.
- Clock skew across the hierarchy (row `flat_timing`): 128.1 ps on clk and
  131.3 ps on axi_clk at SS (run 60), from the slices' own 72.7 ps spread
  (row `partition_skew`; trial 61 brings it to 52.3 ps and is not in the
  flow), the ECO's partition balance left on estimates (`u_slice0` 27 ps
  after the top's registers) and `axi_main_rst_q`.
- The ECO revision: with the completion ports moved east, its trial on run
  53's placed top congests 2,639 gcells, most of them at x 400 to 500 um,
  y 150 to 218 um, over the `reseq`'s west half and the band above it
  (run 33's floorplan: 3,036), with the margin above the `reseq` 94.5%
  used (`make eco-trial-fdr_top`, 8e2231d).
- `make signoff` was not run as one command. The levels were made stage by
  stage with make from committed files on this build machine (runs 57, 59
  and 60), and each level's `signoff run --record`, flat timing, scan shift
  and the project checks were run on their own. `flow_slice` still draws a
  changed block's whole route again in its ECO; the `reseq` and the top
  route on the kept wires.
- Code repeated by the top's hold round: `flow/fdr_top/eco_hold.tcl` repeats
  the ECO's lock-and-legalize step and reading of constraints
  (`flow/lib/eco_route.tcl`), the register mean of its late leaf step, and
  the partition latency lookup of `flow/fdr_top/eco_clock.tcl`, which is
  inline there. It takes that file's procedures (register arrivals, mean,
  delay buffer, change count) by evaluating only its proc commands. Sharing
  more changes the ECO stage's inputs and reruns every ECO.
- The top's ECO reads its SPEF with the tree's nets named like their
  buffers, so its clock step times those nets without their wires (the hold
  round renames them first). Its partition latency also counts the
  partition SDC's BUFx4 clock port driver, 31.5 ps for the slice and
  34.8 ps for the reseq at SS. Both are in `flow/fdr_top/eco_clock.tcl` and
  `flow/lib/eco_route.tcl`, the ECO stage's inputs.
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
    make bumps-fdr_top           # the bump feed points that the top's sign-off reads, checked
    make eco-hold-fdr_top        # the top's hold round after its ECO (make final-fdr_top runs it)
    make flat-timing-slow flat-timing-fast
                                 # the whole hierarchy in one timing session a corner
    make eco-trial-fdr_top       # global route of the ECO revision's nets on the base floorplan
    make unit-checks             # the unit checks of the AXI slave, the port resets, the scanner
    make check-tests             # the project checks on their bad and good inputs
    make bench-churn             # the testbench's churn run, seeds 1 to 4 (Verilator, about 4 min)
    make model                   # the Murphi models (outside CI; needs rumur)

CI (`.ci/run`) in a fresh clone of cbbe1b0 with an empty HOME passed every
step (11 passed, 0 failed, the churn run among them) in about 10 minutes.
The commit after cbbe1b0 changes this paragraph of the README only.

`build/` is a scratch folder (a link to a cache folder on the build machine);
everything in it is rebuilt from committed files.

## Tools

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS counts as signed off),
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog, KLayout's Python module for the
pictures, and rumur for `make model`. `design.json` and `designs/*.json` are
written by `scripts/design_json.py`.
