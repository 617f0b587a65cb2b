Second pass: bridges clear of the pins, macro clocks at the fast corner, the top's tree
=======================================================================================

Runs 23 to 27 rebuilt every level from synthesis after the second review of
the plan changed the slice's scanner and the AXI4-Lite slave. The fixes below
went into the flow before or during these runs.

flow_slice: supply bridges clear of the pins (run 23)
-----------------------------------------------------

Run 20 left 118 M4 faults and one LVS short at the supply bridges. The way
macros' signal pins stand every 0.288 um along most of the pin edge, with three
gaps of about 2.6 um, and the register file's run to 1.8 um from its top. A
stripe is now bridged only where it lies 0.8 um or more from every signal pin,
which leaves three bridges a net on each way macro and one on each register
file (26 in ``flow_slice``, 16 in ``reseq``). Run 23 stopped after two
iterations, when the RTL changed, with M4 no longer the main layer::

    iteration        0       1
    violations   7,944   1,705   (M4: 229 of the 1,705)

In run 10, with every eighth stripe bridged, M4 held 1,588 of 2,161 after four
iterations.

reseq: a far macro tap at global route (run 24)
-----------------------------------------------

Run 24 reached global route with no overflow and -93.5 ps of hold at FF, all
at the write ports of ``u_window_p0_b0``::

    Startpoint: drop_write_entry[57]$_DFF_P_
    Endpoint: u_window_p0_b0.u_macro
       68.1  clkbuf_regs_0_clk/Y          (launch tree)
      162.3  drop_write_entry[57]/CLK
       69.5  clkbuf_1_0__f_clk/Y          (capture, the macro's tap)
      105.9  macro_clock_feed_0/Y (BUFx4)
      268.5  macro_clock_0/Y (BUFx16f)    162.6 ps over the feed wire
      277.4  u_window_p0_b0.u_macro/wclk
     -93.5   slack (VIOLATED)

The tap had been chosen on placement estimates 100 um away. Its feed wire
came out 130 ps slower at global route, and at the fast corner, where the
wire is a larger share of the delay than at the slow one, the macro was
clocked 115 ps after the registers instead of 40 ps before. Taps are now
sought within 40 um of the macro first, then 80 and 160 um, and the macros
are hung again after the clock-pin slew step, which had moved the taps'
arrivals (leads of 17.7 to 68.2 ps against 40). In run 27 the worst hold at
global route was -6.3 ps at FF, on register paths into the egress skid
buffer, and no macro input was among the worst.

Clock-pin slew
--------------

The slew step now aims at 45 ps at the slow corner and covers the macros'
clock pins, and a pin whose driver is already the largest gets a buffer of its
own. In ``flow_slice`` one register on a ``BUFx16f`` leaf read 55.2 ps before
the change. After the trees of runs 26 and 27 the largest clock-pin slew was 38.9 ps
at the slow corner in ``flow_slice`` and 45.9 ps in ``reseq``.

The top's clock tree (run 25)
-----------------------------

Run 22 let the tree builder balance the partitions by their views' insertion
delay. It delayed the top's registers to 693 to 887 ps. Run 25 holds the
partitions off the tree and gave this, at the slow corner on placement
wires, with the partitions' post-tree views:

- The tree builder puts the 72 clock gates on a tree of their own and pads the
  ungated registers with six delay buffers (about 200 ps) to match. Before any
  balancing, clk's registers arrived 506 to 664 ps after the port, by gate
  30 to 100 ps apart.
- The shared branch step of ``post_cts.tcl`` grouped both clocks' registers,
  so axi_clk's 132 registers (at about 430 ps) fell into clk's ungated
  branch. It padded that branch four times (194 buffers) and the spread grew.
  At the top its buffers are now taken out and each clock balanced on its
  own: clk's branches went from 508 to 624 ps to 645 to 669 ps in four
  rounds (304 buffers), axi_clk's from 351 to 459 to 459 to 484 ps.
- A first try padded every leaf net to the latest one. It diverged (1,767
  buffers in the first round and 4,692 in the fourth, with the latest leaf
  moving from 701 to 1,225 ps), because leaf nets that also drive other
  buffers moved whole subtrees. It was stopped and is not kept.
- The partitions hang on the clock port through a ``BUFx4`` and a ``BUFx12``
  beside each clock pin. With the slice's insertion delay of 319.9 ps and the
  ``reseq``'s 278.2 ps (slow views), their flops came out 7.9 ps before the
  top's register mean after three lag buffers.
- axi_clk took eight delay buffers at its root to come within 10 ps of clk.
- One queue macro had been hung on axi_clk's tree, because the shared tap
  list holds both clocks (-111 ps of hold at FF on its read address). The
  top now hangs its macros on clk's ungated tree only.

After the tree the top's clock latency at the slow corner was 644 to 800 ps
(mean 679), a skew of 155.9 ps among its own registers (p5 to p95 about
100 ps). The latest registers sit behind the slew step's pin buffers at the
end of long leaf wires, 60 to 140 ps after their neighbours. The queue macros
were still hung 1 ps to 127 ps late of their target. Setup was -9.7 ps at
the slow corner and hold -94.8 ps at FF, at a queue macro's inputs.

The ECO stage (run 26)
----------------------

The first ECO stage ran inside the filler step's session, repaired on the
extracted database and, when something changed, destroyed the wires of the
touched nets and called the router again. On ``flow_slice`` it found three
slew misses at a 10% margin, inserted three buffers and moved 19 cells, and
the router then took up every net of the block (track assignment of 157,102
wires) and reported 849,726 violations at 80% of its first pass. It was
stopped. The second version extracted in the same session that wrote the
database, which dropped the router's patches: sign-off counted 6,627 M2 and
444 M3 minimum-area faults and 2,345 corner-spacing faults, all at wire ends
the patches had covered::

    fail rules/Min_Area/M2: 6627 in .../routing/violations.txt
    note: no wire has a patch: extract_parasitics drops them, so write the
          database and the DEF before it

The stage now runs in a session of its own on a copy of the detailed route's
database, repairs only what is over a limit once extracted, copies the
database unchanged when nothing is, and routes a changed database again
whole. On ``flow_slice`` nothing was over a limit (setup +34.9 ps at SS,
hold +5.4 ps at FF), so its routing was kept.

flow_slice to GDS and sign-off (run 26)
---------------------------------------

The detailed route ended clean after eight iterations (7,922, 1,716, 1,095,
74, ..., 0). ``signoff run signoff/flow_slice.toml``::

    PASS  slack        36 of 36 items passed
    PASS  electrical   (no item fails; its pending row is removed)
    PASS  clocks       (no item fails; its pending row is removed)
    PASS  routing      (no item fails; its pending row is removed)
    PASS  lvs          (no item fails; its pending row is removed)
    OPEN  drc          3 of 5 items passed
            fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (20.08, 168.20)
            fail rule/V4.S.1-2-3: 4 of 'Min. spacing between V4 : 33nm' at (20.04, 168.23)
    SIGNOFF FAIL flow_slice (not signed off): 22 passed; failed: routing, lvs,
    clocks, electrical; open: drc

The four checks that failed did so only because their pending rows found
nothing left to fail, and the rows are gone. Setup is +34.7 ps at SS and
hold +4.9 ps at FF, skew 33.6 ps, clock-pin slew 45.6 ps at TT, static drop
0.381%, 24.2 mW, coverage 100% and 100%, mutants 100% and 95%. The six DRC
markers (in the 36 of 180 windows that the deck ran on) lie at one supply
bridge: its VIA45 at y 168.240 um stands 30 nm from the M2-to-M5 via stack
that the core strap has over the rail at y 168.210 um. Rails cross every
strap every 0.27 um, so a bridge must also keep 0.11 um from every rail.
That fix changes the shared bridge script and so every partition's
floorplan, and it waits for the next pass.

reseq: the detailed route (run 27)
----------------------------------

The global route of run 27 had no overflow (M2 57%, M3 60%, M4 53%, M5 33%
of the tracks) and -6.3 ps of hold at FF. The detailed route with six
threads went::

    iteration     0       1       2      3      4      5      6    7    8    9   10   11   12
    violations  31,029  15,232  14,277  4,671  2,726  1,750  1,318  987  856  669  495  439  429

The last iterations took 5 to 9 minutes each and gained little. In the
report of iteration 10, 80% of the 495 markers lay in one area above the
macro row, x 60 to 80 um and y 65 to 90 um (M2 192, M4 132, M3 111), and 47
at the top of the channel beside ``u_window_p2_b0`` (x 60 to 70 um, y 35 um).
The run was stopped after iteration 12. A copy of the route stage was started
from the same global route with the detailed router's iterations capped at 20
and eight threads, but beside the top's route it took 25 minutes for two
iterations and would have ended too late, so it was stopped in its turn and
started again with ten threads and a cap of eight iterations
(``DETAILED_ROUTE_END_ITERATION``, given on the command line of that one run,
not in the committed settings). That run's database, with the markers it
leaves, was taken into the base results by hand and its stamp touched, so
that the pass could reach GDS; ``make route-reseq`` on its own would run the
uncapped route again.

ECO route trial on the base floorplan
-------------------------------------

``make eco-trial-fdr_top`` global-routes the placed top, then moves the 1,120
completion ports to the east edge below the ``reseq`` (alternately on M4 and
M6, each through the nearest spare buffer) and routes again. Its first form
routed the changed nets incrementally with congestion allowed, and had not
ended after 30 minutes; the edited design is now routed again whole. On the
placed top of run 28 (``build/fdr_top/eco_trial/base/summary.txt``)::

    base: 0 congested gcells
    base: M7 over the reseq 0 of 1789 tracks (0.0%)
    base: margin 33 of 950 horizontal tracks (3.5%)
    eco: 1120 completion ports moved east, each through a spare
    eco: 2249 congested gcells
    eco: M7 over the reseq 117 of 1789 tracks (6.5%)
    eco: margin 804 of 950 horizontal tracks (84.6%)

The ECO's routes fit over the ``reseq`` on M7, but 2,249 gcells are
congested, 1,700 of them in the north band at x 400 to 500 um and y 175 to
225 um, where the completion nets leave the top's logic for the east edge,
and the 15 um margin above the ``reseq`` is 84.6% used. As planned, the ECO
revision would not route on this floorplan without more room there (review
finding 8).

The top on routed slices (run 28)
---------------------------------

The top was built on ``flow_slice``'s routed views and the ``reseq``'s
post-tree views (``TOP_VIEWS_FROM=cts`` with ``FLOW_SLICE_VIEWS`` pointed at
the routed results), so that it could be placed and routed while the
``reseq`` was still routing; both abstracts block M1 to M5 over the whole
block, and sign-off reads the routed views of both. After the tree, at the
slow corner on placement wires::

    clk branches 508 to 624 ps, after four rounds of padding about 645 to 670 ps
    partition flops 716.6 to 723.5 ps, -4.3 ps after the top's registers
    axi_clk mean arrival 4.5 ps before clk's, 9 delay buffers
    leaf slew above 45 ps: 41 drivers sized up, 21 cloned
    macro_clock_feed_0 on delaynet_17_clk, 175.7 ps from the target
    setup -30.3 ps (TNS -137.3), hold -124.5 ps at FF, skew 169.1 ps

One queue macro found no tap on clk's ungated tree within reach of its
target, and the best of four rounds left it 175.7 ps late; its inputs carry
the worst hold. Global routing had no overflow (8.4% of the tracks), setup
-22.6 ps and hold -72.3 ps at FF at that macro's write address. The top's
detailed route was run by hand from the global route with ten threads and a
cap of five iterations, like the ``reseq``'s, and ended with two markers::

    iteration     0     1     2    3   4   5
    violations  7,590   779   406   13   3   2

Sign-off of the reseq and the top (runs 27 and 28)
--------------------------------------------------

``signoff run signoff/reseq.toml`` (run 27)::

    FAIL  structure    unread inputs drop_seq[8], drop_seq[9]
    FAIL  lvs          73 shorts: VDD to VSS to _00298_ to _00303_, ...
    FAIL  electrical   slew/func/SS: 103 pins over; worst _28595_/B 0.6041 ns (at most 0.32)
    FAIL  slack        hold/func/FF: -0.01113 ns, gen_pointer[3].u_pointer.head[9] to
                       u_egress.skid_data_q[31]/SI; 7 of 6776 endpoints miss
    FAIL  routing      4 of 26 items passed (819 router markers)
    FAIL  gatesim      0 of 22: flow_slice.sv:447: flush with a lookup in the slice
    FAIL  drc          31 markers
    SIGNOFF FAIL reseq (not signed off): 20 passed

The unread inputs are reserved by design and are now listed under
``[[allow]]``. The gate-level runs stopped at a simulation check of the slice's
RTL, which simulates beside the ``reseq``'s netlist with its registers started
at random values and ones: the check did not wait for reset, and then not for
the bench to drive ``rst_n``. Armed only after a reset, it passes in every
gate-level run (``--only gatesim``, 22 of 22). The rest follow from the capped
detailed route and from the repair after global routing that the ``reseq``
still skips. Setup is +10.9 ps at SS, skew 34.9 ps, clock-pin slew 28.6 ps,
static drop 0.333%, 49.8 mW, coverage 98.9% and 98.1%, mutants 100% and 100%.

``signoff run signoff/fdr_top.toml`` (run 28)::

    FAIL  structure    6 unread inputs: in_data[158], in_data[159], s_axi_araddr[0], ...
    FAIL  crossings    1844 crossings with no [[crossing]] entry: u_axi.write_addr[9]
                       (axi_clk) to u_registers.g_config_gate[8].u_gate.u_icg.ENA (clk), ...
    FAIL  slack        setup/func/SS: -0.058222 ns, disp_ready[1] to
                       u_dispatch.g_group[0].u_queues.u_queue.u_macro/waddr_in[2]
                       hold/func/FF: -0.015544 ns, u_dispatch.g_group[0].u_queues.tail[0][0]
                       to the same macro's waddr_in[0]
    FAIL  clocks       slew/func/TT: 65.416 ps (at most 60), u_ingress.skid_reg[2]/CLK; 14 pins
    FAIL  electrical   slew/func/SS: 13 pins over; worst _23577_/Y 0.4262 ns
    FAIL  ir           drop/VDD: 14.975 % (at most 2), 105 mV at _24289_ (71.469, 179.01)
                       drop/VSS: 6.0501 % (at most 2), 42.4 mV at u_reseq
    FAIL  routing      2 markers (VSS and net8829 at 310.3, 179.3 um)
    FAIL  lvs          10 shorts: VDD to VSS, drop_core[0] to net6911, ...
    FAIL  macros       lef/flow_slice, lef/reseq: 11 differences each, the obstructions
                       on LVTN, LVTP, RVTN, RVTP, SLVTN and 6 more
    FAIL  drc          16 markers (M4 bends and V4 spacing at 129.3 and 233.6 um, 173.3 um)
    FAIL  levels       both partitions' runs FAIL, and changed since: rtl/slice/flow_slice.sv
    FAIL  gatesim      0 of 22: flow_slice.sv:449: flush with a lookup in the slice
    SIGNOFF FAIL fdr_top (not signed off): 18 passed

clk and axi_clk come from one source at a fixed phase and the SDC times them
together, so they are now declared related; the unread inputs are reserved
by the interface and listed. Run again with ``--only structure,crossings`` and
``--only gatesim``, those three checks pass. The queue macro that the tree
left 175.7 ps late carries the setup and hold misses. The drc markers at
y 173.3 um are the slice's own bridge markers, seen in two of its instances.
The static drop of 15% on VDD lies in the north band and is not traced yet.
Coverage is 99.7% and 99.6%, mutants 96.7% and 100%, 177.2 mW.

Flat timing and skew across the hierarchy
-----------------------------------------

``scripts/flat_timing.sh`` with every level's final netlist and SPEF::

    corner  setup WNS  failing  hold WNS  failing  skew (clk registers)
    slow    -60.7 ps   12       +10.9 ps  0        161.6 ps (568.4 to 730.0)
    fast    +257.3 ps  0        -15.5 ps  26       118.7 ps (342.3 to 461.0)

At the slow corner the mean clock arrival is 635.0 ps in the top's own
registers, 621.2 to 633.1 ps in the four slices and 579.6 ps in the
``reseq``, and axi_clk's mean is 3.1 ps from clk's, so the levels are hung
where they should be; the spread over 100 ps is the top's own tree. The
scan shift flushed every chain of every level's final netlist: ``flow_slice``
8 chains and 3,137 flip-flops, ``reseq`` 8 chains and 3,067, the top 50
chains and 4,048 of its own.

Not run in this pass: ``make signoff`` as one command (its steps were run one
by one, with the two capped routes by hand), and the partitions' sign-off
again after the change to the slice's simulation checks.
