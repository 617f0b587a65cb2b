# Kentor-FDR flow dispatcher and resequencer

Kentor-FDR is the flow dispatcher and resequencer of one cluster of a 64-core
network processor. It takes one ingress descriptor per cycle at 850 MHz, looks
its flow up in a 4,096-entry hashed flow table, dispatches it to the core that
owns the flow, and puts the cores' completions back into ingress order per port
on the egress. It is built on the ASAP7 kit as a top level, `fdr_top`, with two
hardened partitions: `flow_slice`, placed four times, and `reseq`.

![flow_slice after routing](doc/pictures/flow_slice_final.png)

`flow_slice` after routing and fill (run 63, signed off): the four way macros at the west
and east edges, the age macro at the north end of the centre column, and the
slice's logic between them, coloured by unit (drawn by
`scripts/layout_picture.py`, filler cells left out). The `reseq` and the top
after routing are in `doc/pictures/`.

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the unit chapters, the review table
(`doc/design_review.rst`), the integration notes (`doc/integration.rst`), and
the flow and floorplan notes (`doc/flow.rst`, `doc/floorplan_top.rst`).

## Status

The design is **not signed off as a whole**. This pass changed the slice's
scanner for all-new-flow churn and the clock tree step of every level, so
both partitions are being built again and the top must then be built on
their new views. At this commit:

- `flow_slice` (run 63, `runs/r20_fifteenth_pass.rst`): **SIGNOFF PASS**,
  27 checks passed (setup +6.1 ps at SS, hold +8.0 ps at FF), register
  clock skew 46.7 ps at SS and 32.8 ps at FF against its 50 ps
  (`scripts/check_targets.py`); scan shift passes (8 chains, 3,142 scan
  flops).
- `reseq` (run 64): being built again from its tree, since the tree step
  is one of its inputs; its ECO was routing at this commit, and it is not
  yet signed off on the new tree step. Run 54 had signed it off.
- `fdr_top`: not yet built on the new views. Its last build (run 60,
  `runs/r19_fourteenth_pass.rst`) read run 59's and run 57's views; its
  figures below are those of run 60 and no longer describe the design.
  Its mends for the next build are in the flow, not yet through sign-off:
  the M9 straps on the bump pitch (row `fdr_top:ir`), the `axi_clk` reset
  register placed among its clock's registers and the AXI check gate put
  back among its registers after the tree builder (row `fdr_top:clocks`),
  and the hold round's partition balance on the ECO's routed wires (row
  `flat_timing`).

![fdr_top after routing](doc/pictures/fdr_top_final.png)

The top after routing and fill (run 60): the four slices in a row with the
`reseq` at the north-east, the four queue macros in the north band, and the
top's own logic in the band and east of the slices, coloured by unit.

Run 60's recorded sign-off ended in SIGNOFF OPEN (28 checks passed), with
clocks (`axi_main_rst_q` at 120.2 ps against 117.6 ps of port skew) and ir
(VSS 2.18% against 2%) open. Flat timing of run 60's hierarchy passed slack
and slew at both corners and missed the 100 ps skew (160.7 ps at SS over
both clocks).

Also in this pass:

- The scanner pushes an expiry only with room beyond its slice's lookups in
  flight (70b3b46, `doc/flow_slice.rst`, expiry push rule). The bench's new
  `churn_new` run (a new flow in every descriptor) failed seeds 2 to 4 on
  the old rule and passes seeds 1 to 4 now; seeds 14 and 18 of seeds 1 to
  24 still hold the ingress for 3 and 1 cycles (row `churn_bursts`).
- The tree step centres each clock gate's subtree root on its buffers,
  splits a slow leaf beside the leaf instead of behind it, and hangs a lone
  slow register on a tap (1899949); the top's tree step puts a clock gate
  whose registers stand apart back among them (4003ae3).
- The ECO and stage reports rename nets named like their buffers before
  they extract or read parasitics: the ECO had read such clock nets
  without their wires (STA-1652 in every level's ECO log). The DRT-1231
  retry of the ECO route is shared by the top and `flow_slice`.
- The top's bump file is checked (`scripts/check_bumps.py`, in the check
  tests).

Run 63's figures come from its build with make (placement at 70b3b46, tree
to views at 1899949, its last ECO, finishing and views at b4c8caa) and its
recorded `signoff run` on that database, whose record is in the commit that
follows b4c8caa with these notes. The macros have typical views only, so
every slack is an estimate.

### RTL freeze

The RTL was frozen at commit b4212e8. Two changes came after it, each for a
case of the second review of the plan that held on the design (design
review table, rows 17 and 18): the AXI4-Lite slave keeps a raised response
through `rst_n` alone (aaa531d), and the slice's scanner repeats an age row
read that meets a stamp write to the same row (1a5af26). Later RTL changes
need a reason from a report, a review or a failing test, named in their
commit. Two have come since, each for a failing bench run under flow churn:
the scanner's push rule (f9ced3b) and its room beyond the lookups in flight
(70b3b46).

| outline | size (um) | area |
|---|---|---|
| `flow_slice` partition | 94.45 x 172.80 (core 90.13 x 168.48, 56.0% starting utilization) | 16,320 um2 |
| `reseq` partition | 114.48 x 93.42 (core 110.16 x 89.10, 56.7% starting utilization) | 10,695 um2 |
| `fdr_top` die | 542.05 x 218.80 | 118,601 um2 (0.119 mm2) |

The partitions' cores follow from 56% of their cells and macros; the top's
die follows from the partitions, the 10 um channels, the 5 um edge margins,
the 36 um north band and the 15 um ECO margin above the `reseq`
(`doc/floorplan_top.rst`). The scanner change of f9ced3b took the slice
from 94.28 to 94.39 um wide (run 59), and the top's die with it (run 60);
the scanner change of 70b3b46 took it to 94.45 um (run 63), and the top's
die has not been drawn for it yet.

## Targets and results

`flow_slice`'s figures are run 63's. The `reseq`'s are run 57's and the
top's run 60's, both built on the tree step and, for the top, the views
before this pass, so they do not describe the present flow.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 1 descriptor a cycle (1,000 per kcycle) | 1,000 per kcycle; under flow churn 1,000 in every 1,000 cycles in `churn` and `churn_new` seeds 1 to 4, **but `churn_new` seeds 14 and 18 of 1 to 24 hold 3 and 1 cycles (row `churn_bursts`)** | signoff bench, runs 63, 57 and 60; `make bench-churn` and seeds 5 to 24 of the same build, 70b3b46 |
| latency, ingress to dispatch | at most 11 cycles | 9 | signoff bench, runs 63, 57 and 60 |
| main clock, setup at SS | 1.176 ns, slack >= 0 | flow_slice +6.1 ps; reseq +13.9 ps; fdr_top +15.9 ps; flat +12.6 ps | sign-off, runs 63, 57, 60; `make flat-timing-slow`, run 60 |
| hold at FF | slack >= 0 | flow_slice +8.0 ps; reseq +7.5 ps; fdr_top +4.6 ps; flat +5.8 ps | sign-off, runs 63, 57, 60; `make flat-timing-fast`, run 60 |
| clock skew across the hierarchy | at most 100 ps | **missed**: clk 128.1 ps at SS, 79.1 ps at FF; axi_clk 131.3 and 92.3 ps; 160.7 and 101.6 ps over both clocks; the slice's own now 46.7 ps at SS and 32.8 ps at FF against its 50 ps (run 63) | `make flat-timing-slow flat-timing-fast`, run 60; final report, run 63 |
| clock-pin slew | at most 60 ps at typical | flow_slice 44.6 ps; reseq 35.6 ps; fdr_top 35.8 ps | sign-off, runs 63, 57, 60 |
| SLVT share | at most 28% of cells | flow_slice 22.4%, reseq 15.8%, fdr_top 6.0% | final reports, runs 63, 57, 60 (`scripts/check_targets.py`) |
| hold buffers | under 10% of cell area | flow_slice 4.9%, reseq 4.3%, fdr_top 9.2% | final reports, runs 63, 57, 60 (`scripts/check_targets.py`) |
| partition start utilization | 56% | flow_slice 56.0% (core sized at 56%, not checked on run 63), reseq 56.7% | `scripts/check_floorplan.py`, runs 59, 27; floorplan log, run 63 |
| channels between partitions | at most 10 um | 9.912 to 9.960 um | `scripts/check_floorplan.py`, run 60 |
| static IR drop | 2% top, 1% each partition | flow_slice 0.394%; reseq 0.316%; fdr_top 1.51% VDD, **2.18% VSS (missed)** | sign-off, runs 63, 57, 60; `scripts/check_ir_split.py`, run 33 |
| cells | 53,000 unique, about 116,000 placed | 16,244 + 22,892 + 21,693 synthesized; 18,872 + 25,621 + 33,624 placed | sign-off and final reports, runs 63, 57, 60 |
| coverage (lines, branches) | 90%, 90% | flow_slice 100%, 100%; reseq 98.9%, 98.1%; fdr_top 99.7%, 99.6% | sign-off, runs 63, 54, 60 |
| mutants (all, control) | 85%, 70% | flow_slice 100%, 95%; reseq 100%, 100%; fdr_top 96.7%, 100% | sign-off, runs 63, 54, 60 |

## Closed and open

Closed:

- RTL of all three levels, with the two changes of the second plan review
  and the scanner's push rule for flow churn (f9ced3b, 70b3b46).
- The specification, the review table (rows 17 and 18 new), two Murphi
  models (`make model`), the Python reference model and the self-checking
  testbench with eleven sign-off runs, the cases of the second review among
  them, and the churn runs `churn` and `churn_new` (`make bench-churn`, in
  CI).
- Unit checks for the AXI slave across `rst_n`, the ports across resets and
  the scanner's row collisions (`make unit-checks`, in CI).
- The flow from make for every level, from synthesis through scan, clock
  tree, routing, an ECO stage on the extracted routed database (margins for
  slew, hold and setup taken from the level, constraints read again on the
  extracted wires), finishing and views, with content-hash stamps.
- `flow_slice` on the scanner of 70b3b46 and the tree step of 1899949 (run
  63): SIGNOFF PASS, 27 checks passed (setup +6.1 ps at SS, hold +8.0 ps
  at FF); scan shift of its final netlist passes (`make
  scan-shift-flow_slice`: 8 chains, 3,142 scan flops, 0 problems). Run 59 had signed it off on the scanner of f9ced3b
  (SIGNOFF PASS, 27 checks passed), as runs 29, 47 and 51 had on earlier
  scanners.
- The supply bridges: a bridge no longer crosses another supply's rail via
  stack (the VDD-to-VSS short at four of the `reseq`'s window macros, found
  by the top's sign-off) and keeps a rail segment's only stack. The
  `reseq`'s grid passes again (run 34).
- The `reseq` was signed off before this pass's tree step (run 54, SIGNOFF PASS, 27 checks passed:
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

- The top is not built on runs 63 and 64's views. Its mends are in the
  flow and not yet through a build and sign-off (rows `fdr_top:clocks`,
  `fdr_top:ir`, `flat_timing`; `doc/floorplan_top.rst`):
  - `axi_main_rst_q` placed among the `axi_clk` registers, and the AXI
    check gate put back among its registers after the tree builder; in a
    scratch build of the tree on run 60's netlist, +7.4 ps and +8.1 to
    +16.9 ps from the `axi_clk` mean at SS, and the tree step's hold at SS
    +13.4 ps. The check gate's far leaf driver reads 91.3 ps of input
    slew at SS there, over the 60 ps the tree step aims for on clock nets.
  - The M9 straps on the bump pitch: 440 VDD and 352 VSS feed points (run
    60: 380 and 288).
  - The hold round measures the partitions again on the ECO's routed wires;
    on run 60's ECO database it brought flat skew to 138.9 ps at SS over
    both clocks (81.8 ps on clk) and flat hold at FF to -3.3 ps into
    `u_reseq`. Its sizing step (f5ec4ef) has not been through a route.
- Under `churn_new`, seeds 14 and 18 of seeds 1 to 24 hold the ingress for
  3 and 1 cycles (row `churn_bursts`): bursts of one slice's lookups meet
  the 16-entry buffer's reserve.
- The ECO revision: with the completion ports moved east, its trial on run
  53's placed top congests 2,639 gcells, most of them at x 400 to 500 um,
  y 150 to 218 um, over the `reseq`'s west half and the band above it
  (run 33's floorplan: 3,036), with the margin above the `reseq` 94.5%
  used (`make eco-trial-fdr_top`, 8e2231d).
- `make signoff` was not run as one command. The levels were made stage by
  stage with make from committed files on this build machine, and each
  level's `signoff run --record`, flat timing, scan shift and the project
  checks were run on their own. `flow_slice` draws its whole route again in
  its ECO (on the kept wires run 63's ECO stopped on DRT-1231 twice and
  held at 350 markers); the `reseq` and the top route on the kept wires.
- Code repeated by the top's hold round: `flow/fdr_top/eco_hold.tcl` repeats
  the ECO's lock-and-legalize step and reading of constraints
  (`flow/lib/eco_route.tcl`) and the register mean of its late leaf step.
  It takes the procedures of `flow/fdr_top/eco_clock.tcl` and
  `flow/lib/eco_access.tcl` (register arrivals, mean, delay buffer,
  partition latency, change count) by evaluating only their proc commands.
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
    make bench-churn             # the testbench's churn runs, seeds 1 to 4 of each (Verilator, about 6 min)
    make model                   # the Murphi models (outside CI; needs rumur)

CI (`.ci/run`) in a fresh clone of 0e2f5ca with an empty HOME passed every
step (11 passed, 0 failed, the churn runs among them). The commit after
0e2f5ca changes this paragraph of the README only.

`build/` is a scratch folder (a link to a cache folder on the build machine);
everything in it is rebuilt from committed files.

## Tools

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS counts as signed off),
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog, KLayout's Python module for the
pictures, and rumur for `make model`. `design.json` and `designs/*.json` are
written by `scripts/design_json.py`.
