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
The `reseq` (run 34) ends in SIGNOFF OPEN with 24 checks passed: its
detailed route, cut at 14 iterations, keeps 31 router markers, which leave 7
signal shorts, and 58 pins stay over the slew limit because its ECO only
reports; grid, drc, slack, IR and the rest pass. Redrawing its whole route
after the slew repair (run 40) stalled at 53 to 72 markers and was stopped.
The fifth pass (runs 39 to 41, `runs/r10_fifth_pass.rst`) rebuilt the top
from synthesis on run 34's `reseq` views, with new clock steps. The top (run
41) ends in SIGNOFF FAIL with 26 checks passed: slack misses by 6.3 ps at SS
on three clock gate enables fed from input ports (`disp_ready[2]` and two
more, 12.6 ps in all; its pending row was written after the run); two drc
markers lie in the `reseq`'s own unfinished route; levels waits for the
`reseq`; macros failed only on its pending row, which is removed since.
Hold (+0.2 ps at FF), electrical, clocks, routing, IR and lvs pass.
Across the hierarchy the clock arrival now spreads 89.7 ps at SS and 66.4
ps at FF (limit 100 ps; run 38: 128.3 and 110.3), and flat timing misses
setup by 4.7 ps at SS on one configuration read path. Every failure is a
row in `signoff/pending`. A sixth pass (runs 42 and 43,
`runs/r11_sixth_pass.rst`) began rebuilding the partitions from an empty
build folder on a new build machine: every figure read equals runs 29's
and 34's. `flow_slice` (run 42) reached its GDS with run 29's cells, area
and shares, and its `signoff run` again ended in SIGNOFF PASS with run 29's
recorded figures; the `reseq` (run 43) ended at run 34's 31 router markers
and its `signoff run` in SIGNOFF OPEN with run 34's 24 passed checks and
recorded figures. The top's flow now repairs setup to 20 ps and its ECO
to 25 ps (for the three enables). The seventh pass (runs 44 and 45,
`runs/r12_seventh_pass.rst`) took the top on runs 42 and 43's views with
these margins through its detailed route (0 markers, setup -2.5 ps at SS on
its extracted route, run 41: -41.3 ps); its ECO, final and sign-off are not
done, so the top's figures below still come from run 41, and the
partitions' from runs 29 and 34, which runs 42 and 43 repeat. A trial of
the `reseq`'s ECO with its slow pins repaired and routed on the kept wires
(run 45, not in the flow) brought its markers from 31 to 22, its shorts
from 5 to 4 and its slow pins from 58 to 12. Figures come from the runs that `runs/runs.rst`
names: sign-off of `flow_slice` at fee7dae (its drc row removed as in
120e205), of the `reseq` at af375c3 (run 34, recorded in 86997ba), of the
top at ac51d4b (run 41, built at 94869d5; recorded in the commit after
it). The macros have typical views only, so every slack is an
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
| throughput | 1 descriptor a cycle (1,000 per kcycle) | 1,000 per kcycle | signoff bench, runs 29, 34 and 41 |
| latency, ingress to dispatch | at most 11 cycles | 9 | signoff bench, runs 29, 34 and 41 |
| main clock, setup at SS | 1.176 ns, slack >= 0 | flow_slice +47.4 ps; reseq +6.1 ps; fdr_top -6.3 ps (three clock gate enables behind input ports); flat -4.7 ps (one endpoint) | sign-off, runs 29, 34, 41; `scripts/flat_timing.sh`, run 41 |
| hold at FF | slack >= 0 | flow_slice +5.7 ps; reseq +5.7 ps; fdr_top +0.2 ps; flat +0.2 ps | sign-off, runs 29, 34, 41; `scripts/flat_timing.sh`, run 41 |
| clock skew across the hierarchy | at most 100 ps | 89.7 ps at SS, 66.4 ps at FF | `scripts/flat_timing.sh`, run 41 |
| clock-pin slew | at most 60 ps at typical | flow_slice 44.5 ps; reseq 28.5 ps; fdr_top 36.5 ps | sign-off, runs 29, 34, 41 |
| SLVT share | at most 28% of cells | flow_slice 20.3%, reseq 15.7%, fdr_top 6.1% | final reports, runs 29, 34, 41 |
| hold buffers | under 10% of cell area | flow_slice 5.1%, reseq 4.4%, fdr_top 9.0% | final reports, runs 29, 34, 41 |
| partition start utilization | 56% | flow_slice 56.4%, reseq 56.7% | `scripts/check_floorplan.py`, runs 26, 27 |
| channels between partitions | at most 10 um | 9.924 to 9.972 um | `scripts/check_floorplan.py`, run 28 |
| static IR drop | 2% top, 1% each partition | flow_slice 0.382%; reseq 0.324%; fdr_top 1.73% VDD, 1.79% VSS | sign-off, runs 29, 34, 41; `scripts/check_ir_split.py`, run 33 |
| cells | 53,000 unique, about 116,000 placed | 15,943 + 22,892 + 21,693 synthesized; 18,619 + 25,779 + 33,334 placed | sign-off and final reports, runs 29, 34, 41 |
| coverage (lines, branches) | 90%, 90% | flow_slice 100%, 100%; reseq 98.9%, 98.1%; fdr_top 99.7%, 99.6% | sign-off, runs 29, 34, 41 |
| mutants (all, control) | 85%, 70% | flow_slice 100%, 95%; reseq 100%, 100%; fdr_top 96.7%, 100% | sign-off, runs 29, 34, 41 |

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
- The top (run 41, rebuilt from synthesis on run 34's `reseq` views): hold
  at every corner, electrical (worst 310 ps against 320), clocks (pin slew
  36.5 ps), routing (no marker), IR (1.73% and 1.79%), lvs and macros (the
  `reseq`'s abstract in its database is its LEF) pass in sign-off. Its ECO
  repairs slew, hold and setup inside margins, reads the typical corner, and
  reads the port budgets on the extracted wires.
- Clock skew across the hierarchy (run 41, `scripts/flat_timing.sh`): 89.7
  ps at SS and 66.4 ps at FF against 100 ps (run 38: 128.3 and 110.3). The
  top's tree step now finds `axi_clk`'s ungated root, clones a slow leaf
  once for each group of nearby pins, delays early leaves and hangs late
  ones on the net of their own tree that brings them nearest the median;
  the ECO's clock step, set again, delays early leaves and early partitions
  on the extracted route, inside an incremental route of its own so that
  its new nets are routed (`runs/r10_fifth_pass.rst`).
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
  slew limit at SS (worst 393 ps): its ECO reports only, since repairing them
  and drawing the whole route again (run 40) stalled at 53 to 72 markers.
- The top (run 41): setup misses by 6.3 ps at SS on three clock gate enables
  fed from input ports (their budgets count from the registers' mean
  arrival, the gates' clock pins lie about 300 ps earlier); two drc markers,
  the `reseq`'s own (a clock wire over a VDD via stack, one of its 31 router
  markers); levels waits for the `reseq`.
- Flat timing (run 41): setup -4.7 ps at SS on one configuration read from a
  `clk` register into the AXI slave's read data on `axi_clk` (the top's own
  sign-off gives the same path +84.9 ps); hold passes flat at both corners,
  by 0.2 ps at FF. The skew at SS now runs from `u_slice3`'s earliest
  flip-flops (617.5 ps) to `axi_main_rst_q` (`rst_n` on `axi_clk`, 707.2
  ps), which is placed beside the `rst_n` pin in the middle channel, 220 um
  from the rest of its clock's tree.
- The ECO revision: with the completion ports moved east, its trial on run
  33's floorplan congests 3,036 gcells over the `reseq`'s west half and the
  north band west of it (2,249 on run 28's), with the margin above the
  `reseq` 92.9% used.
- `make signoff` was not run as one command. The top's run 41 was made with
  make on run 34's `reseq` views while the `reseq`'s stamps were held (`make
  -o`), since run 40 had changed its ECO settings. The build folder of those
  runs is gone with its machine; the rebuild from committed files (runs 42
  and 43) reproduced every figure that it read, to both partitions'
  sign-off (`make signoff-flow_slice`, `make signoff-reseq`). The top on
  their views (run 44) has reached its detailed route; its ECO, final and
  sign-off are not done.
- The top's new setup margins (20 ps in the flow, 25 ps in the ECO) are not
  yet proven by a sign-off: run 44 reads +11.0 ps at SS at global route
  (run 41: -21.0) and -2.5 ps on its extracted route (run 41: -41.3), ahead
  of its ECO (`runs/r12_seventh_pass.rst`). `fdr_top:slack` stays open.
- An ECO route that keeps the routed wires (branch `eco-incr`, not in the
  flow, which still draws a changed block's whole route again) was tried on
  `flow_slice` (one cell changed: clean in five iterations, slack within a
  picosecond of the whole route's) and on the `reseq` with its slow pins
  repaired (run 45): 22 router markers where its route had 31, 4 shorts
  where it had 5, 12 pins over the slew limit where it had 58, SIGNOFF OPEN
  with 25 checks passed (`signoff run` not recorded). Fifteen of the 22
  markers lie at the north-east corners of three window macros. Taking it
  into the flow changes every level's ECO stage, and the top would be built
  again from its floorplan.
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

CI (`.ci/run`) in a fresh clone of 801bc7e with an empty HOME passed every
step (10 passed, 0 failed), in about 20 minutes beside two partition builds
(about 4.5 minutes alone, at 7006957).

`build/` is a scratch folder (a link to a cache folder on the build machine);
everything in it is rebuilt from committed files.

## Tools

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS counts as signed off),
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog, KLayout's Python module for the
pictures, and rumur for `make model`. `design.json` and `designs/*.json` are
written by `scripts/design_json.py`.
