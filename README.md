# Kentor-FDR flow dispatcher and resequencer

Kentor-FDR is the flow dispatcher and resequencer of one cluster of a 64-core
network processor. It takes one ingress descriptor per cycle at 850 MHz, looks
its flow up in a 4,096-entry hashed flow table, dispatches it to the core that
owns the flow, and puts the cores' completions back into ingress order per port
on the egress. It is built on the ASAP7 kit as a top level, `fdr_top`, with two
hardened partitions: `flow_slice`, placed four times, and `reseq`.

![flow_slice after routing](doc/pictures/flow_slice_final.png)

`flow_slice` after routing and fill (run 20): the four way macros at the west
and east edges, the age macro at the north end of the centre column, and the
slice's logic between them, coloured by unit (drawn by
`scripts/layout_picture.py`, filler cells left out). The `reseq` and the top
after global routing are in `doc/pictures/`.

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the unit chapters, the review table
(`doc/design_review.rst`), the integration notes (`doc/integration.rst`), and
the flow and floorplan notes (`doc/flow.rst`, `doc/floorplan_top.rst`).

## Status

The design is **not signed off**. The first full pass has taken `flow_slice`
to GDS and through a whole `signoff run` (SIGNOFF FAIL, five checks failing,
each listed in `signoff/pending`). The `reseq` and the top are routed
globally with no overflow, and their detailed routes had not finished when
these figures were taken. Figures come from commit 782ba81 and name their
runs in `runs/runs.rst`. The macros have typical views only, so every slack
is an estimate.

### RTL freeze

The RTL is frozen at its state in commit b4212e8: every level at full size
with four ways, and no RTL change since. Later RTL changes need a reason from
a report, a review or a failing test, named in their commit.

| outline | size (um) | area |
|---|---|---|
| `flow_slice` partition | 94.34 x 172.80 (core 90.02 x 168.48, 56.4% starting utilization) | 16,302 um2 |
| `reseq` partition | 114.48 x 93.42 (core 110.16 x 89.10, 56.7% starting utilization) | 10,695 um2 |
| `fdr_top` die | 541.84 x 218.80 | 118,554 um2 (0.119 mm2) |

The partitions' cores follow from 56% of their cells and macros; the top's
die follows from the partitions, the 10 um channels, the 5 um edge margins,
the 36 um north band and the 15 um ECO margin above the `reseq`
(`doc/floorplan_top.rst`).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| throughput | 1 descriptor a cycle (1,000 per kcycle) | 1,000 per kcycle | signoff bench, run 20 |
| latency, ingress to dispatch | at most 11 cycles | 9 | signoff bench, run 20 |
| main clock, setup at SS | 1.176 ns, slack >= 0 | flow_slice +2.6 ps (sign-off, routed); reseq +22.6 ps at global route; fdr_top -46.8 ps at global route on the partitions' post-tree views | runs 20, 21, 22 |
| hold at FF | slack >= 0 | flow_slice +8.1 ps (sign-off); reseq -100.9 ps at global route without repair; fdr_top +10.0 ps at global route | runs 20, 21, 22 |
| clock skew across the hierarchy | at most 100 ps | not measured: flat timing needs every level's final netlist; the top's own registers spread 194 ps after its tree | run 22 |
| partition skew | at most 50 ps each (our budget) | flow_slice 29.5 ps (sign-off); reseq 23.0 ps after the tree | runs 20, 21 |
| clock-pin slew | at most 60 ps at typical | flow_slice 63.5 ps (fails) | run 20 |
| SLVT share | at most 28% of cells | flow_slice 18.2%, reseq 15.9%, fdr_top 6.8% | runs 20, 21, 22 |
| hold buffers | under 10% of cell area | flow_slice 5.3%, reseq 4.2%, fdr_top 6.1% | runs 20, 21, 22 |
| partition start utilization | 56% | flow_slice 56.4%, reseq 56.7% | `scripts/check_floorplan.py`, runs 20, 21 |
| channels between partitions | at most 10 um | 9.918 to 9.966 um | `scripts/check_floorplan.py`, run 22 |
| static IR drop | 2% top, 1% each partition | flow_slice 0.40% (sign-off); reseq and top not run | run 20 |
| cells | 53,000 unique, about 116,000 placed | 60,389 unique synthesized; 18,855 + 25,469 (after the tree) and 30,306 at the top | runs 1, 20, 21, 22 |
| coverage (lines, branches) | 90%, 90% | flow_slice 100%, 100% (sign-off, run 20); fdr_top 99.7%, 99.6%; reseq 98.9%, 98.1% | run 20; signoff coverage on the bench of 774b405 |
| mutants (all, control) | 85%, 70% | flow_slice 100%, 95% (run 20); fdr_top 96.7%, 100%; reseq 100%, 100% | run 20; signoff mutants on the bench of 774b405 |

## Closed and open

Closed:

- RTL of all three levels, frozen at b4212e8.
- The specification, the review table, two Murphi models (`make model`), the
  Python reference model and the self-checking testbench.
- The flow from make for every level, from synthesis through scan, clock
  tree, routing, finishing and views, with content-hash stamps.
- `flow_slice` at GDS with its LEF and one Liberty view per corner, each
  written in a session of its own from an SDC without a driving cell.
- The `reseq` routing problem of the last pass: bit-sliced completion pins, a
  narrower core at the same 56%, channels kept free of logic and more
  vertical tracks in them; its global route converges with no overflow.
- Project checks of the targets that `signoff` does not measure, written and
  each seen to fail on bad inputs (`make check-tests`, in CI): floorplan and
  channels, scan shift of every chain, IR split, flat timing and skew across
  the hierarchy, SLVT, hold-buffer area and partition skew. On the design,
  the floorplan checks pass at every level, and the target check and the
  scan shift of the final netlist (8 chains, 3,137 flip-flops) pass on
  `flow_slice` (run 20); the others wait for the final netlists.
- `make signoff` is written: it builds every level from a clean checkout and
  runs `signoff` and the project checks. It has not been run whole yet; its
  steps were run one by one for `flow_slice`.

Open (rows in `signoff/pending`, and `runs/r06_partition_routing.rst`):

- `flow_slice` fails routing, drc and lvs at the M4 supply bridges beside
  its macros' pin edges, clocks (63.5 ps clock-pin slew) and electrical
  (five slow pins, four scan ports without a buffer). The fixes are a
  pin-aware choice of bridged stripes and a post-route ECO stage.
- The `reseq` detailed route was at 31,393 violations after its first
  iteration when these figures were taken, and its hold at the window macro
  inputs is -100.9 ps at FF without the repair after global routing.
- The top is built on the partitions' post-tree views and its detailed route
  is running. Its tree is 812 ps deep with 194 ps of skew among its own
  registers and 237.7 ps of clock-pin slew; the queue macros are clocked
  -33 to +130 ps from their 40 ps target. The tree needs its own plan.
- Not run yet: `signoff run` of `reseq` and `fdr_top`, flat timing and skew
  across the hierarchy, the IR split, the scan shift on the final netlists
  of `reseq` and the top, and the ECO route trial on this floorplan.
- The cell counts are 14% over the unique estimate; the locked planned cell
  figures are twice the specification's estimates (`signoff/pending`).
- Two mutant survivors, argued unreachable at the ports in
  `doc/verification.rst` (an argument, not a proof).

## Build and test

    bash .ci/run                 # the test command: function checks with coverage and mutants,
                                 # the flow_slice flow to placement, early sign-off, check tests
    make signoff                 # every level to GDS, signoff run of each, the project checks
    make route-flow_slice final-flow_slice views-flow_slice
                                 # a partition's back end, one stage at a time (the same for reseq)
    make cts-views-flow_slice cts-views-reseq
    make route-fdr_top TOP_VIEWS_FROM=cts
                                 # the top on the partitions' post-tree views
    make check-tests             # the project checks on their bad and good inputs
    make model                   # the Murphi models (outside CI; needs rumur)

CI (`.ci/run`) in a fresh clone of 774b405 with an empty HOME passed every
step (9 passed, 0 failed) in 19 minutes.

`build/` is a scratch folder (a link to a cache folder on the build machine);
everything in it is rebuilt from committed files.

## Tools

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS counts as signed off),
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog, KLayout's Python module for the
pictures, and rumur for `make model`. `design.json` and `designs/*.json` are
written by `scripts/design_json.py`.
