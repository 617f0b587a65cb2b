# Kentor-FDR flow dispatcher and resequencer

Kentor-FDR is the flow dispatcher and resequencer of one cluster of a 64-core
network processor. It takes one ingress descriptor per cycle at 850 MHz, looks
its flow up in a 4,096-entry hashed flow table, dispatches it to the core that
owns the flow, and puts the cores' completions back into ingress order per port
on the egress. It is built on the ASAP7 kit as a top level, `fdr_top`, with two
hardened partitions: `flow_slice`, placed four times, and `reseq`.

![flow_slice after routing](doc/pictures/flow_slice_final.png)

`flow_slice` after routing and fill (run 66's second finish, not signed off):
the four way macros at the west and east edges, the age macro at the north
end of the centre column, and the slice's logic between them, coloured by
unit, the 32-entry write buffer filling most of the column (drawn
by `scripts/layout_picture.py`, filler cells left out). The `reseq` and the
top after routing are in `doc/pictures/` (runs 57 and 60).

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the unit chapters, the review table
(`doc/design_review.rst`), the integration notes (`doc/integration.rst`), and
the flow and floorplan notes (`doc/flow.rst`, `doc/floorplan_top.rst`).

## Status

The design is **not signed off as a whole**. This pass enlarged the slice's
write buffer from 16 to 32 entries, because bursts of installs under flow
churn still held the ingress with 16 (design review, row 19), and gave the
slice 12 scan chains and the top 66. Every level was then built again from
synthesis on a new build machine. At this commit:

- `flow_slice` (run 66, `runs/r21_sixteenth_pass.rst`): **not signed off**.
  Its second finish (ECO at 48bcd74) misses hold by 1.4 ps at SS and 0.5 ps
  at FF on one scan input each (row `flow_slice:slack`); every other check
  of its sign-off passes, clocks, drc, lvs and mutants among them (setup
  +12.9 ps at SS, clock pin slew 46.4 ps at TT). Its register clock skew is
  83.0 ps against its 50 ps (row `partition_skew`). The first finish had
  missed hold by 17.2 ps and clock pin slew by 17.1 ps.
- `reseq` (run 65): rebuilt from synthesis to its ECO, whose route on the
  kept wires ends with one short (a signal net against VSS on M3). It is
  not finished, not signed
  off on this pass's flow; run 54 (repeated by run 57) was its last SIGNOFF
  PASS.
- `fdr_top`: not built on the new partitions. Its RTL changed (66 scan
  chains), and its die grows with the slice (each slice about 16.5 um
  wider). Its last build (run 60, `runs/r19_fourteenth_pass.rst`) read the
  views of the 16-entry slice; its figures in the tables below no longer
  describe the design. Its mends from the last pass are still not through a
  build: the M9 straps on the bump pitch (row `fdr_top:ir`), the `axi_clk`
  reset register among its clock's registers and the AXI check gate back
  among its registers (row `fdr_top:clocks`), and the hold round's
  partition balance on the ECO's routed wires (row `flat_timing`).

![fdr_top after routing](doc/pictures/fdr_top_final.png)

The top after routing and fill (run 60, with the 16-entry slices): the four
slices in a row with the `reseq` at the north-east, the four queue macros in
the north band, and the top's own logic in the band and east of the slices,
coloured by unit.

Also in this pass:

- The bench's churn runs cover pools of 3,000, 6,000 and 10,000 keys and
  all-new flows. On the 16-entry buffer (d1a690a) 23 of 192 seeds held the
  ingress for 1 to 5 cycles; on the 32-entry buffer (daee421) none did
  (`doc/verification.rst`, throughput under flow churn). `make bench-churn`
  runs seeds 1 and 2 of each and the seed of each that held longest before.
- The expiry merge experiment also runs with the idle flow already in its
  way macro, and the ECC part's double-bit rounds pass through every buffer
  entry, for two survivors of the sign-off's new mutant draw.
- `flow_slice`'s ECO clock step runs inside the repair's route session, puts
  the balance buffers of a clock gate whose enable is short of setup ahead
  of the gate (the write word's gate on the `req_valid` port path), removes
  split leaves left without a load, and may move a late split leaf onto a
  nearby net of its branch.

### RTL freeze

The RTL was frozen at commit b4212e8. Two changes came after it, each for a
case of the second review of the plan that held on the design (design
review table, rows 17 and 18): the AXI4-Lite slave keeps a raised response
through `rst_n` alone (aaa531d), and the slice's scanner repeats an age row
read that meets a stamp write to the same row (1a5af26). Later RTL changes
need a reason from a report, a review or a failing test, named in their
commit. Four have come since, each for failing bench runs under flow churn:
the scanner's push rule (f9ced3b), its room beyond the lookups in flight
(70b3b46), the 32-entry write buffer with its push rule (daee421), and the
slice's 12 scan chains and the top's 66 that its flip-flops need (064160e,
28a00f6).

| outline | size (um) | area |
|---|---|---|
| `flow_slice` partition | 110.97 x 172.80 (core 106.65 x 168.48, 56% starting utilization) | 19,176 um2 |
| `reseq` partition | 114.48 x 93.42 (core 110.16 x 89.10, 56.7% starting utilization) | 10,695 um2 |
| `fdr_top` die | 542.05 x 218.80 on the 16-entry slice (run 60); not drawn for the present slice | 118,601 um2 (0.119 mm2) |

The partitions' cores follow from 56% of their cells and macros; the top's
die follows from the partitions, the 10 um channels, the 5 um edge margins,
the 36 um north band and the 15 um ECO margin above the `reseq`
(`doc/floorplan_top.rst`). The 32-entry buffer took the slice from 94.45 to
110.97 um wide (run 66), and the top's die has not been drawn for it.

## Targets and results

`flow_slice`'s figures are those of run 66's second finish and its
sign-off (`signoff run signoff/flow_slice.toml --out build/signoff/flow_slice
-j 12`, not recorded), on the RTL of this pass. The `reseq`'s are run 57's and the
top's run 60's: both were built on the 16-entry slice and the tree step
before the last pass, so they do not describe the present design.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 1 descriptor a cycle (1,000 per kcycle) | 1,000 per kcycle; under flow churn 1,000 in every 1,000 cycles in every run of seeds 1 to 64 (`churn`, `churn_new`) and 1 to 32 (`churn_6000`, `churn_10000`) | signoff bench, run 66's sign-off; the sweep of `doc/verification.rst` at daee421 |
| latency, ingress to dispatch | at most 11 cycles | 9 | signoff bench, run 66's sign-off |
| main clock, setup at SS | 1.176 ns, slack >= 0 | flow_slice +12.9 ps; reseq +13.9 ps (run 57); fdr_top +15.9 ps (run 60); flat +12.6 ps (run 60) | sign-off; `make flat-timing-slow`, run 60 |
| hold at FF | slack >= 0 | **flow_slice -0.5 ps (-1.4 ps at SS), one endpoint each**; reseq +7.5 ps (run 57); fdr_top +4.6 ps (run 60); flat +5.8 ps (run 60) | sign-off; `make flat-timing-fast`, run 60 |
| clock skew across the hierarchy | at most 100 ps | **missed** in run 60 (160.7 ps at SS over both clocks); the slice's own **83.0 ps** at SS against its 50 ps | `make flat-timing-slow`, run 60; sign-off, run 66 |
| clock-pin slew | at most 60 ps at typical | flow_slice 46.4 ps; reseq 35.6 ps (run 57); fdr_top 35.8 ps (run 60) | sign-off |
| partition start utilization | 56% | flow_slice 56% (core 106.65 x 168.48 um), reseq 56.7% | floorplan log, run 66; `scripts/check_floorplan.py`, run 27 |
| static IR drop | 2% top, 1% each partition | flow_slice 0.431%; reseq 0.316% (run 57); fdr_top 1.51% VDD, **2.18% VSS (missed, run 60)** | sign-off |
| cells | 53,000 unique, about 116,000 placed | flow_slice 25,792 synthesized, 32,326 placed | sign-off, run 66 |
| coverage (lines, branches) | 90%, 90% | flow_slice 100%, 100% | sign-off, run 66 |
| mutants (all, control) | 85%, 70% | flow_slice 100%, 95% (survivor 92, argued in `doc/verification.rst`) | sign-off, run 66 |

The SLVT share, the hold buffers' area and the channels between partitions
were not measured on run 66 (`scripts/check_targets.py` and the top's
floorplan check were not run).

## Closed and open

Closed:

- RTL of all three levels, with the two changes of the second plan review,
  the scanner's push rule for flow churn (f9ced3b, 70b3b46) and the
  32-entry write buffer (daee421) with the scan chains it needs (064160e,
  28a00f6).
- The specification, the review table (row 19 new), two Murphi models
  (`make model`; the slice models pass on the new push rule, 1,832,820 and
  665,095 states), the Python reference model and the self-checking
  testbench with eleven sign-off runs, the cases of the second review among
  them, and the churn runs `churn`, `churn_6000`, `churn_10000` and
  `churn_new` (`make bench-churn`, in CI).
- Unit checks for the AXI slave across `rst_n`, the ports across resets and
  the scanner's row collisions (`make unit-checks`, in CI).
- The flow from make for every level, from synthesis through scan, clock
  tree, routing, an ECO stage on the extracted routed database (margins for
  slew, hold and setup taken from the level, constraints read again on the
  extracted wires), finishing and views, with content-hash stamps.
- `flow_slice` was last signed off on the 16-entry buffer (run 63, SIGNOFF
  PASS, 27 checks passed), as runs 29, 47, 51 and 59 were on earlier
  scanners. Run 66 is not signed off (open, below).
- The supply bridges: a bridge no longer crosses another supply's rail via
  stack (the VDD-to-VSS short at four of the `reseq`'s window macros, found
  by the top's sign-off) and keeps a rail segment's only stack. The
  `reseq`'s grid passes again (run 34).
- The `reseq` was signed off before the last pass's tree step (run 54, SIGNOFF PASS, 27 checks passed:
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

- `flow_slice` on the 32-entry buffer (run 66): hold 1.4 ps short at SS
  (row `flow_slice:slack`), and its register clock skew, 83.0 ps at SS
  against its 50 ps (row `partition_skew`). The tree step (`flow/lib/post_cts.tcl`)
  serves the larger slice worse: split leaves fed from buffers 90 um away,
  six left without a load, a leaf driver 20 um from its registers.
- `reseq` (run 65): not signed off on this pass's flow. Its ECO's route
  on the kept wires went from 1,260 to 1 marker, a short of net `_21627_`
  against VSS on M3 at (57.6, 83.7) um, which no step of the flow mends;
  the stage also stopped after its last command because its script was
  edited while it ran (`runs/r21_sixteenth_pass.rst`).
- The top is not built on the new partitions (its RTL has 66 scan chains
  and its die grows with the slice). Its mends of the last pass are in the
  flow and not yet through a build and sign-off (rows `fdr_top:clocks`,
  `fdr_top:ir`, `flat_timing`; `doc/floorplan_top.rst`):
  - `axi_main_rst_q` placed among the `axi_clk` registers, and the AXI
    check gate put back among its registers after the tree builder; in a
    scratch build of the tree on run 60's netlist, +7.4 ps and +8.1 to
    +16.9 ps from the `axi_clk` mean at SS, and the tree step's hold at SS
    +13.4 ps. The check gate's far leaf driver reads 91.3 ps of input
    slew at SS there, over the 60 ps the tree step aims for on clock nets.
  - The M9 straps on the bump pitch: 440 VDD and 352 VSS feed points on
    run 60's netlist (run 60: 380 and 288). `signoff/fdr_top_bumps.toml`
    is still run 60's and must be written again (`make bumps-fdr_top`).
  - The hold round measures the partitions again on the ECO's routed wires;
    on run 60's ECO database it brought flat skew to 138.9 ps at SS over
    both clocks (81.8 ps on clk) and flat hold at FF to -3.3 ps into
    `u_reseq`. Its sizing step (f5ec4ef) has not been through a route.
- The tree step leaves split leaves without a load (six in run 66, removed
  by the slice's ECO) and feeds some split leaves from a buffer 90 um away;
  the cause in `flow/lib/post_cts.tcl` was not found this pass.
- A tree edit ahead of the ECO's repair stopped its incremental route on
  GRT-0703 on run 66's database, although run 63's split moves had not;
  the cause was not found, and the slice's clock step was moved after the
  setup repair instead. The reseq's and the top's clock steps still run
  ahead of the repair.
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
    make bench-churn             # the testbench's four churn runs, three seeds each (Verilator, about 7 min)
    make model                   # the Murphi models (outside CI; needs rumur)

CI (`.ci/run`) in a fresh clone of 4439e6b with an empty HOME passed every
step (11 passed, 0 failed, the churn runs among them). The commits after
4439e6b change the slice's ECO settings and clock step, the records and the
documents.

`build/` is a scratch folder (a link to a cache folder on the build machine);
everything in it is rebuilt from committed files.

## Tools

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS counts as signed off),
Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Icarus Verilog, KLayout's Python module for the
pictures, and rumur for `make model`. `design.json` and `designs/*.json` are
written by `scripts/design_json.py`.
