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

The design is **not signed off as a whole**. `flow_slice` is signed off:
its whole `signoff run` ends in SIGNOFF PASS (run 29, 27 checks passed).
The third pass (runs 29 to 33, `runs/r08_third_pass.rst`) rebuilt every
level from synthesis. The top (run 33) routes clean and passes routing,
clocks, macros and IR drop in sign-off; its slack (-2.4 ps setup, -7.1 ps
hold at FF), electrical (8 slow pins), one VDD-to-VSS short, four drc
markers and the levels check stay open. The `reseq`'s detailed route still
stalls above 400 markers, so its sign-off run is run 27's. Every failure is
a row in `signoff/pending`. Figures come from the runs that `runs/runs.rst`
names: sign-off of `flow_slice` at fee7dae (its drc row removed as in
120e205), of the top at e0abd71, of the `reseq` at dcce2b6 (run 27). The top
was built on run 29's `flow_slice` views and run 27's `reseq` views, and
signed off against them. The macros have typical views only, so every slack
is an estimate.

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
| throughput | 1 descriptor a cycle (1,000 per kcycle) | 1,000 per kcycle | signoff bench, runs 29 and 33 |
| latency, ingress to dispatch | at most 11 cycles | 9 | signoff bench, runs 29 and 33 |
| main clock, setup at SS | 1.176 ns, slack >= 0 | flow_slice +47.4 ps; reseq +10.9 ps (run 27); fdr_top -2.4 ps (one endpoint) | sign-off, runs 29, 27, 33 |
| hold at FF | slack >= 0 | flow_slice +5.7 ps; reseq -11.1 ps (run 27, 7 scan endpoints); fdr_top -7.1 ps (9 endpoints) | sign-off, runs 29, 27, 33 |
| clock skew across the hierarchy | at most 100 ps | 131.0 ps at SS (fails); the levels' mean arrivals lie within 60 ps | `scripts/flat_timing.sh`, run 33 |
| clock-pin slew | at most 60 ps at typical | flow_slice 44.5 ps; reseq 28.6 ps (run 27); fdr_top 40.6 ps | sign-off, runs 29, 27, 33 |
| SLVT share | at most 28% of cells | flow_slice 20.3%, reseq 15.8% (run 27), fdr_top 6.5% | final reports, runs 29, 27, 33 |
| hold buffers | under 10% of cell area | flow_slice 5.1%, reseq 4.2% (run 27), fdr_top 6.3% | final reports, runs 29, 27, 33 |
| partition start utilization | 56% | flow_slice 56.4%, reseq 56.7% | `scripts/check_floorplan.py`, runs 26, 27 |
| channels between partitions | at most 10 um | 9.924 to 9.972 um | `scripts/check_floorplan.py`, run 28 |
| static IR drop | 2% top, 1% each partition | flow_slice 0.382%; reseq 0.333% (run 27); fdr_top 1.73% VDD, 1.79% VSS | sign-off and `scripts/check_ir_split.py`, runs 29, 27, 33 |
| cells | 53,000 unique, about 116,000 placed | 15,943 + 22,892 + 21,693 synthesized; 18,619 + 25,518 + 30,837 placed | sign-off and final reports, runs 29, 27, 33 |
| coverage (lines, branches) | 90%, 90% | flow_slice 100%, 100%; reseq 98.9%, 98.1% (run 27); fdr_top 99.7%, 99.6% | sign-off, runs 29, 27, 33 |
| mutants (all, control) | 85%, 70% | flow_slice 100%, 95%; reseq 100%, 100% (run 27); fdr_top 96.7%, 100% | sign-off, runs 29, 27, 33 |

## Closed and open

Closed:

- RTL of all three levels, with the two changes of the second plan review.
- The specification, the review table (rows 17 and 18 new), two Murphi
  models (`make model`), the Python reference model and the self-checking
  testbench with eleven runs, the cases of the second review among them.
- Unit checks for the AXI slave across `rst_n`, the ports across resets and
  the scanner's row collisions (`make unit-checks`, in CI).
- The flow from make for every level, from synthesis through scan, clock
  tree, routing, an ECO stage on the extracted routed database (every level
  is now repaired there), finishing and views, with content-hash stamps.
- `flow_slice` is signed off (run 29, SIGNOFF PASS). Supply bridges land
  where no rail via stack stands within 0.2 um of them. Scan shift of its
  final netlist passes (8 chains, 3,137 flip-flops).
- The top's queue macros are hung by their measured arrival, with delay
  buffers, and came to -7.5 to +10.0 ps of their target (run 33; run 28 had
  one 175.7 ps late). Its clock-pin slew passes (40.6 ps).
- The top's power grid: 1.73% on VDD and 1.79% on VSS against 2% (run 33,
  104.8 mV in run 28), and the IR split holds (`scripts/check_ir_split.py`).
- The top routes clean (no marker after seven iterations) and passes
  routing and macros in sign-off.
- Project checks of the targets that `signoff` does not measure, each seen
  to fail on bad inputs (`make check-tests`, in CI).

Open (rows in `signoff/pending`):

- `reseq`: its detailed route stalls. Run 31 stood at 445 markers after 13
  iterations and a copy capped at 14 ended at 407, most of them over the
  channel of window pair 2 (x 65 to 75 um, y 70 to 85 um), where the
  block's clock root stands too. Padding the crossbar's pin-dense cells there
  did not move the hotspot. Run 31's timing is met once routed (+17.6 ps
  setup, +3.5 ps hold at FF before any ECO; slack and electrical pass in its
  sign-off), but 88 VDD and 88 VSS pins on the short rail segments of the
  first rows above the macro row are cut off: the bridge fix took out those
  segments' only via stacks beside the register files' bridges. The slice
  has no such segment (its grid check passes). The bridge script now keeps
  a segment's only stack; checked on both floorplans (no bare rail segment,
  the slice's supply shapes unchanged), not yet run through the flow. The rows of run 27 (routing, lvs, drc, electrical, slack)
  stand for the `reseq`.
- The top (run 33): setup -2.4 ps on one clk-to-axi_clk read path, hold
  -7.1 ps at FF on 9 endpoints, 8 pins over the slew limit, one VDD-to-VSS
  short and four drc markers near the `reseq`, none traced yet; levels
  fails on the `reseq`.
- Across the hierarchy (`scripts/flat_timing.sh`, run 33): clock skew 131.0
  ps at SS against 100 ps (164.6 ps in run 28), setup -23.2 ps at SS on a
  loop from `u_slice3`'s `slice_busy` through the top back into the slice.
- The ECO revision: its completion routes, trialled on run 28's floorplan,
  congest 2,249 gcells in the north band. On run 33's floorplan, with M7
  straps at twice the density, the trial's global route was still in its
  extra iterations after 40 minutes and was stopped.
- `make signoff` was not run as one command. The `reseq`'s and top's stages
  of this pass were run by hand where the stamps would have rebuilt a level
  in use (`runs/r08_third_pass.rst`).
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

CI (`.ci/run`) in a fresh clone of bec1208 with an empty HOME passed every
step (10 passed, 0 failed) in 6 minutes.

`build/` is a scratch folder (a link to a cache folder on the build machine);
everything in it is rebuilt from committed files.

## Tools

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS counts as signed off),
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog, KLayout's Python module for the
pictures, and rumur for `make model`. `design.json` and `designs/*.json` are
written by `scripts/design_json.py`.
