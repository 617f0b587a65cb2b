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
The fourth pass (runs 34 to 38, `runs/r09_fourth_pass.rst`) rebuilt the
`reseq` from synthesis and took the top through its ECO stage again. The
`reseq` (run 34) ends in SIGNOFF OPEN with 24 checks passed: its detailed
route, cut at 14 iterations, keeps 31 router markers (429 to 445 in runs 27
and 31), which leave 7 signal shorts, and 58 pins stay over the slew limit
because its ECO only reported; grid, drc, slack, IR and the rest pass. The
VDD-to-VSS short that the top's sign-off had found lay in the `reseq`'s
supply bridges and is gone. The top
(run 38, taken through its ECO stage again from run 33's detailed route on
run 34's `reseq` views) ends in SIGNOFF FAIL with 25 checks passed: slack
(+14.3 ps setup, +3.4 ps at an output, +7.2 ps hold at FF), electrical,
clocks, routing, IR and lvs now pass (slack and lvs were reported as FAIL
only because nothing was left under their pending rows, which are removed
since); two drc markers lie in the `reseq`'s
own unfinished route, levels waits for the `reseq`, and the `reseq`'s
abstract in its database is run 27's, which the macros check tells from run
34's (the obstructions' lower edge). Every failure is a row in
`signoff/pending`. Figures come from the runs that `runs/runs.rst` names:
sign-off of `flow_slice` at fee7dae (its drc row removed as in 120e205), of
the `reseq` at af375c3 (run 34, recorded in 86997ba), of the top at
c640962 (run 38, recorded in the commit after it). The macros have typical views only, so every slack is an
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
| throughput | 1 descriptor a cycle (1,000 per kcycle) | 1,000 per kcycle | signoff bench, runs 29, 34 and 38 |
| latency, ingress to dispatch | at most 11 cycles | 9 | signoff bench, runs 29, 34 and 38 |
| main clock, setup at SS | 1.176 ns, slack >= 0 | flow_slice +47.4 ps; reseq +6.1 ps; fdr_top +14.3 ps (+3.4 ps at an output); flat -7.9 ps (one endpoint) | sign-off, runs 29, 34, 38; `scripts/flat_timing.sh`, run 38 |
| hold at FF | slack >= 0 | flow_slice +5.7 ps; reseq +5.7 ps; fdr_top +7.2 ps; flat +5.7 ps | sign-off, runs 29, 34, 38; `scripts/flat_timing.sh`, run 38 |
| clock skew across the hierarchy | at most 100 ps | 128.3 ps at SS, 110.3 ps at FF (fails); the levels' mean arrivals lie within 66 ps | `scripts/flat_timing.sh`, run 38 |
| clock-pin slew | at most 60 ps at typical | flow_slice 44.5 ps; reseq 28.5 ps; fdr_top 38.1 ps | sign-off, runs 29, 34, 38 |
| SLVT share | at most 28% of cells | flow_slice 20.3%, reseq 15.7%, fdr_top 6.5% | final reports, runs 29, 34, 38 |
| hold buffers | under 10% of cell area | flow_slice 5.1%, reseq 4.4%, fdr_top 6.3% | final reports, runs 29, 34, 38 |
| partition start utilization | 56% | flow_slice 56.4%, reseq 56.7% | `scripts/check_floorplan.py`, runs 26, 27 |
| channels between partitions | at most 10 um | 9.924 to 9.972 um | `scripts/check_floorplan.py`, run 28 |
| static IR drop | 2% top, 1% each partition | flow_slice 0.382%; reseq 0.324%; fdr_top 1.73% VDD, 1.79% VSS | sign-off, runs 29, 34, 38; `scripts/check_ir_split.py`, run 33 |
| cells | 53,000 unique, about 116,000 placed | 15,943 + 22,892 + 21,693 synthesized; 18,619 + 25,779 + 30,905 placed | sign-off and final reports, runs 29, 34, 38 |
| coverage (lines, branches) | 90%, 90% | flow_slice 100%, 100%; reseq 98.9%, 98.1%; fdr_top 99.7%, 99.6% | sign-off, runs 29, 34, 38 |
| mutants (all, control) | 85%, 70% | flow_slice 100%, 95%; reseq 100%, 100%; fdr_top 96.7%, 100% | sign-off, runs 29, 34, 38 |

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
- `flow_slice` is signed off (run 29, SIGNOFF PASS). Scan shift of its final
  netlist passes (8 chains, 3,137 flip-flops).
- The supply bridges: a bridge no longer crosses another supply's rail via
  stack (the VDD-to-VSS short at four of the `reseq`'s window macros, found
  by the top's sign-off) and keeps a rail segment's only stack. The
  `reseq`'s grid passes again (run 34).
- The `reseq` (run 34): slack (+6.1 ps setup, +5.7 ps hold), drc, IR, clocks
  and the function checks pass; scan shift of its final netlist passes (8
  chains, 3,067 flip-flops).
- The top (run 38): slack (+14.3 ps setup, +7.2 ps hold at FF),
  electrical (worst 305 ps against 320), clocks (pin slew 38.1 ps), routing
  (no marker after seven iterations), IR (1.73% and 1.79%) and lvs pass in
  sign-off. Its ECO repairs slew, hold and setup inside margins, reads the
  typical corner, and reads the port budgets on the extracted wires.
- The top's queue macros hung by measured arrival; its power grid (IR split
  holds, `scripts/check_ir_split.py`).
- Project checks of the targets that `signoff` does not measure, each seen
  to fail on bad inputs (`make check-tests`, in CI).

Open (rows in `signoff/pending`):

- `reseq`: its detailed route, cut at 14 iterations, keeps 31 router markers
  (run 34; 429 and 445 in runs 27 and 31), 15 of them at x 40 to 60 um, y 70
  to 80 um, and those leave 7 signal shorts. The crossbar's horizontal wires
  fill the M2 and M4 tracks across the block's middle; holding back 30% of
  M2 in global routing and a lower cell density at x 60 to 82 um moved the
  peak west and brought the markers down, not to zero. 58 pins stay over the
  slew limit at SS (worst 393 ps) because its ECO only reported; an ECO with
  the whole route redrawn was started and stopped when the machine ran out
  of memory.
- The top (run 38): two drc markers, the `reseq`'s own (a clock wire over a
  VDD via stack, one of its 31 router markers); levels waits for the
  `reseq`; macros: its database holds run 27's `reseq` abstract, whose
  obstructions start at y 0.091 um against run 34's 0.133 um, since it was
  taken from run 33's detailed route; a rebuild from its floorplan on run
  34's views closes that.
- Across the hierarchy (`scripts/flat_timing.sh`, run 38): clock skew 128.3
  ps at SS and 110.3 ps at FF against 100 ps; the `reseq`'s flip-flops
  arrive about 36 ps before the top's mean, and the top's own registers
  spread 138 ps (early leaves near the clock port, two late clones). An ECO
  clock step (run 37) brought the top's own spread to 90.8 ps but broke hold
  and left nets without extracted parasitics; it is not set. Setup -7.9 ps at
  SS on the loop from `u_slice3`'s `slice_busy` through the top back into
  the slice (-23.2 ps in run 33); hold passes flat at both corners.
- The ECO revision: with the completion ports moved east, its trial on run
  33's floorplan congests 3,036 gcells over the `reseq`'s west half and the
  north band west of it (2,249 on run 28's), with the margin above the
  `reseq` 92.9% used.
- `make signoff` was not run as one command. The `reseq`'s ECO ran
  report-only from the command line, and the top's runs 35 to 38 were run by
  hand from its ECO stage (`runs/r09_fourth_pass.rst`).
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

CI (`.ci/run`) in a fresh clone of b2d6e34 with an empty HOME passed every
step (10 passed, 0 failed) in 7 minutes (442 s).

`build/` is a scratch folder (a link to a cache folder on the build machine);
everything in it is rebuilt from committed files.

## Tools

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS counts as signed off),
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog, KLayout's Python module for the
pictures, and rumur for `make model`. `design.json` and `designs/*.json` are
written by `scripts/design_json.py`.
