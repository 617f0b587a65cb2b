Flow
====

The two hardened partitions, ``flow_slice`` and ``reseq``, are built by the
OpenROAD-flow-scripts Makefile with the project's own settings and hook
scripts. Each stage saves its database, and a stage runs again only when the
content of one of its inputs changes. The top level uses the same library of
steps.

Targets
-------

=============================  ===================================================
target                         result
=============================  ===================================================
``make synth-PARTITION``       netlist and ``1_synth.odb``, mapped for the slow corner
``make floorplan-PARTITION``   scan flops, outline, macros, pins, taps and power grid
``make place-PARTITION``       global placement, scan chains, repair, legal placement, setup repair
``make check-PARTITION``       both modes' checks and the floorplan check on the placed database
``make ci-flow``               ``check-flow_slice``, the flow check run in CI
=============================  ===================================================

``PARTITION`` is ``flow_slice`` or ``reseq``, and ``make synth``, ``make
floorplan`` and ``make place`` build both. Results are written to
``build/PARTITION/results/asap7/PARTITION/base/`` and the placed database is
also copied to ``build/PARTITION/base_placed.odb``. OpenROAD runs with 8
threads (``NUM_CORES``). When two partitions run side by side, we pass
``NUM_CORES=4`` to each.

Each stage hashes its inputs (RTL, settings, constraints and hook scripts)
into ``build/PARTITION/stamps/base/STAGE.hash``, and that file is rewritten
only when the hash changes. A stage depends on its own stamp and on the
previous stage, so touching a file does nothing and an edit reruns the stage
and those after it. The top's synthesis also reruns when the partitions'
views change (``partition_views.hash``): it writes ``1_synth.odb``, and
every later stage takes the partitions' masters from that database, not
from their LEF files. Until run 56 only the floorplan followed the views,
and run 55's top carried the placement-time LEF of both partitions (sign-off
macros: 11 differences each; lvs: one short).

Settings
--------

Shared settings are in ``flow/common/``, one file for the platform and one
for each stage (``synth.mk``, ``floorplan.mk``, ``place.mk``), and each
partition's own in ``flow/PARTITION/config.mk``. A stage's stamp hashes the
platform file and its own stage file, so a placement setting does not rerun
synthesis.

- Synthesis reads the SystemVerilog through slang and maps for the slow
  corner (``CORNER = WC``). The stock adder map is off and ABC runs once at the
  end (``SYNTH_ARGS = -noabc``), which gives faster logic on this kit than the
  default script.
- ``DONT_USE_CELLS`` is passed on make's command line, because the platform
  overwrites the variable. It holds ``DFFHQx4``, which has no scan twin, so
  every register is mapped to ``DFFHQN``, and the SLVT buffers (see Vt).
- Timing repair and reports use two corners, ``slow`` and ``fast``, with the
  macros' typical views in both.
- Partitions route on M2 to M5 (M1 carries the rails), with pins on M4 and M5.

Floorplan
---------

Each outline is derived at the start of the floorplan stage from the
synthesized netlist with scan flops in, so that the starting utilization of
cells and macros is 56%:

    A\ :sub:`core` = (A\ :sub:`cells` + A\ :sub:`macros`) / 0.56

One side of each core is set by its macros and the other follows from the
area. The core is kept 2.16 um (8 rows) inside the die, which gives room for
pin access.

==============  ==============  ==============  =============  ===============  ===============
partition       cells (um2)     macros (um2)    core (um2)     fixed side (um)  core (um)
==============  ==============  ==============  =============  ===============  ===============
``flow_slice``  2,592           5,899           15,166         168.48 high      90.02 x 168.48
``reseq``       3,241           2,247           9,815          110.16 wide      110.16 x 89.10
==============  ==============  ==============  =============  ===============  ===============

The figures are those of the present RTL and change with it. The ``reseq``
is 24 um taller and 15 um narrower than planned, because its logic came out
40% larger than the estimate and because its width is now the least that
the completion pins allow (see Resequencer).

Flow slice
~~~~~~~~~~

Two way macros of 84 um stand one above the other, so the core is 624 rows
(168.48 um) high. The way macros stand at the west edge (north MY, south
R180) and the east edge (north R0, south MX). Their pins face the centre
column, and because the read data pins are at the low end of the macro in R0,
the read data of all four face the mid-line, where ECC and compare sit. The
age macro stands at the north end of the centre column in R0, flush with the
north edge. At five ways the fifth way macro stands beside it to the east, and
the width is derived again by the same rule.

Resequencer
~~~~~~~~~~~

The eight window macros stand in one row flush with the south edge, in four
facing pairs. The west macro of a pair is MY and the east one R0, so both
face the channel between them, and neighbouring pairs stand back to back. The
width of 110.16 um, the least that gives each of the 1,120 completion pins
two M5 tracks, leaves channels of (110.16 - 8 x 8.36) / 4 = 10.82 um. At
125.01 um, with 14.53 um channels, the logic above the macro row stood at
68% density and global routing did not converge.

Above the macro row only M2 and M4 run east and west, and over the macros no
horizontal track is free at all, so the resequencer is limited by horizontal
routing. Two rules keep its demand down.

- The completion pins are bit-sliced: bit k of all 16 cores stands side by
  side, so each window's 16-to-1 write multiplexer for bit k draws its inputs
  from about 2 um of the edge. In core order every multiplexer spanned the
  whole width.
- The middle of the crossbar from the input units to the windows, around
  the first buffers of ``clk``'s tree, holds AND-OR trees of ``OA22x2``,
  ``AND4`` and ``AND5`` cells at 26 to 30 pins per square micron. Run 27's
  detailed route stalled there (80% of its 429 markers at x 60 to 80 um, y
  65 to 90 um), so cells with five or more pins at x 58 to 82 um, y 63 to
  81 um get a site of padding on each side in every session that legalizes
  cells (``PIN_PADDING_REGION``, ``flow/lib/pin_padding.tcl``). The band of
  the completion inputs along the north edge, 90 to 100% full, is left out:
  padded as well, and with the clock nets' spacing rule taken off, run 30
  kept 6,005 markers after five iterations, 3,500 of them in that band.
- The channels carry only the macros' wires and the buffers at the macro
  pins. A soft blockage covers each whole channel, and the cells that the
  global placer still leaves in a channel are moved above the macro row
  before the scan chains are stitched (``flow/reseq/global_place.tcl``).
  Read multiplexers placed beside the read pins had their wires cross the
  macro row. A hard blockage was tried and left cells too far from a legal
  site for the legalizer.
- Each macro's 64 write mask inputs are tied high and two data inputs tied
  low, one tie cell per pin, in the top third of its pin edge. Placed above
  the macro row, those 528 tie cells sent as many wires down the channels,
  where only M3 and M5 run north and south, and run 45's route kept 15 of
  its 22 markers at the north-east corners of three window macros, on write
  mask nets among others. Each tie cell of a macro pin now stands in the
  channel level with its pin, on the first sites past the row halo
  (``flow/reseq/global_place.tcl``).

Macros
~~~~~~

The scripts find macros by master name and order them by instance name, so
no instance is named in them. Each macro is placed on the site grid of the
core, and ``place_macro`` then moves a mirrored macro by up to half a track
so that its M4 pins stay on track. A macro therefore sits within 0.3 um of
its core edges. Rows are cut 1.08 um around every macro. In ``flow_slice`` a
soft placement blockage 4 um deep along each macro's pin edge keeps the
global placer away, so that the hold buffers that the macro inputs will need
find room there. In ``reseq`` the whole channel is kept so.

Pins
~~~~

Pins are placed in bus order on the routing tracks of the pin layer and are
fixed, so the flow's own pin placer leaves them alone.

==============  ==============================================================  ======  =====
partition       ports                                                           edge    layer
==============  ==============================================================  ======  =====
``flow_slice``  ``req_*``, then ``below_mask``, ``cfg_timeout``, ``tick``,      north   M5
                ``flush``, ``rst_n`` and ``clk``, west of the age macro
``flow_slice``  ``res_*``, ``slice_busy``, ``ev_*``, then the scan ports,       north   M5
                east of the age macro
``reseq``       ``cpl_data`` bit by bit, bit k of cores 0 to 15 side by side,   north   M5
                with ``cpl_valid`` and ``cpl_ready`` of every core in the
                middle, two tracks apart
``reseq``       ``eg_valid``, ``eg_ready``, ``eg_data``                         east    M4
``reseq``       ``issue_*`` and ``drop_*``, then ``clk``, then ``rst_n``,       west    M4
                ``rel_*``, ``ev_*`` and the scan ports
==============  ==============================================================  ======  =====

The ``reseq``'s east and west pins start 2 um above the window macro row:
beside the row no cell can stand, and run 46, whose pins started at the
die's south edge, had 80 port buffers more than 20 um from their pins.

Power grid
----------

The grid of each partition has M1 and M2 rails on every cell row (0.018 um,
joined by vias), and M5 straps of 0.12 um at a pitch of 5.4 um, joined to the
rails by via stacks. The straps run over the macros, which obstruct M1 to M4
only, and land on the macros' M4 supply pins. The M5 straps are the
partition's supply pins, and the top joins them from its own straps above.

The way macros of the slice fill the west and east edges from bottom to top,
so the straps above them meet no cell rail. Without more, each column of
macros would be a separate island of the supply net, joined only by the
top's grid, and ``check_power_grid`` fails. After the grid is built, the
M4 supply stripes of a macro that lie 0.8 um or more from every signal pin
are therefore extended on M4 across the halo on its pin side to the nearest
core strap of its net, and joined to it by a via. They lie in the gaps
between the pin groups: three for each net on a way macro and one on each
register file, 26 bridges in the slice and 16 in the ``reseq``. Every supply
net is then one piece inside the partition. With every stripe bridged (964
bridges in the slice) detailed routing kept about 1,600 M4 faults after five
iterations, and with every eighth stripe (run 20) 118 M4 shorts and spacing
faults were left at bridges beside signal pins, because the pins stand every
0.288 um and the stripes every 0.384 um. Where a bridge lands on a strap
within 0.2 um of the strap's own via stack to a cell rail, that stack is
taken out: in run 26 a bridge's VIA45 stood 30 nm from such a stack, which
the deck flagged as via spacing and an M4 bend, and 22 of the 26 bridges of
the slice lay that close to one. The rail keeps its stacks on the other
straps, 5.4 um apart.

New cells from port buffering and repair have no supply connections, so the
placement stage ends with ``global_connect``. The static drop has not been
analysed yet. The partition's share of the limit is 1%.

Constraints
-----------

Each partition has one SDC for each mode, ``func.sdc`` and ``shift.sdc``,
in picoseconds and femtofarads.

- ``clk`` has a period of 1,176 ps in ``func`` and the shift clock 10,000 ps
  in ``shift``, on the same port. The uncertainty is 35 ps for setup and 8 ps
  for hold.
- Derates are 5% early and late on cells and nets, and 10% on the macros,
  which have a typical view only.
- Inputs are driven by BUFx4 and outputs load 10 fF.
- ``scan_en`` is held by case analysis, low in ``func`` and high in
  ``shift``.
- Port delays count from the mean clock arrival at the registers
  (``at_mean_arrival``), so they stay right once the tree is built.

The flow itself reads ``func.sdc`` but frees ``scan_en`` and drops its input
delay at the start of the floorplan stage. Shift paths are then timed at the
functional clock and get hold repair, and the ``scan_en`` tree is buffered for
slew and fanout.

Port budgets
~~~~~~~~~~~~

A path across a partition boundary has 1,176 - 35 = 1,141 ps. The partition
keeps what the port delay leaves of that, and the top gets the port delay.

- Slice links. The top's ``hash_reg`` drives every slice input, and the top
  registers the slice results in ``result_reg``. Both sit in the north band.
  The longest route runs from the band's west end to the far edge of
  ``u_slice3``, about 3 x 101 + 91 = 394 um. With repeated M6 and M7 wires at
  about 0.6 ps/um at the slow corner, a clock-to-output of 60 ps and some
  detour, the top needs about 400 ps. We give it 600 ps, which leaves the
  slice 541 ps to its input registers (one mux at most) and from its result
  registers to the pin.
- The ``reseq`` links to the top (``issue_*``, ``drop_*``, ``rel_*``,
  ``ev_*``, ``rst_n``) run from the north band to the ``reseq``'s west edge
  over a similar distance, and get the same 600 ps.
- Completion. ``cpl_*`` runs straight from the top's north pins to the
  ``reseq``, 15 um below them. The base is closed against the ECO revision's
  input delay of 588 ps, whose routes reach the ``reseq`` from the east edge
  over about 140 um (about 100 ps). That gives 700 ps and leaves the
  ``reseq`` 441 ps to its input registers at the edge.
- Egress. ``eg_*`` runs straight to the top's east pins, 5 um away. The top's
  output delay of 470 ps plus 100 ps for the port buffer and wire gives
  570 ps, which leaves the ``reseq`` 571 ps.
- Scan ports and ``rst_n`` come from top registers or top pins and get 600 ps
  in ``func``. In ``shift`` every port gets 2,000 ps against the shift clock.

=======================================  ========  ============  ==============
ports                                    mode      delay (ps)    partition keeps
=======================================  ========  ============  ==============
slice inputs and outputs                 func      600           541
``reseq`` links to the top               func      600           541
``cpl_valid``, ``cpl_data``,             func      700           441
``cpl_ready``
``eg_valid``, ``eg_ready``, ``eg_data``  func      570           571
scan ports                               func      600           541
every port                               shift     2,000         7,965
=======================================  ========  ============  ==============

The minimum delay of every port is 0.

Placement
---------

Global placement is timing- and routability-driven at a target density of
0.62. The scan chains are stitched right after it, so that the repair of
slew, capacitance and fanout that follows also buffers the chains and the
``scan_en`` tree. Before that, in the ``reseq`` and the top, every port
buffer that stands more than 15 um from its pin moves beside it
(``flow/lib/port_buffers.tcl``), so that the block's user drives only the
stub to the buffer: the global placer sets a port buffer where its loads
pull it, and run 49 had the top's ``in_valid`` buffer 137 um from its pin,
its worst setup path at global route. ``scripts/port_wires.tcl`` lists each
port's farthest cell from the pin. After legal placement, setup is repaired
once more and the cells are legalized again. Hold is left to the clock tree stage, where the
clock arrivals are known.

Scan
----

After synthesis, at the start of the floorplan stage, every ``DFFHQN`` is
rebuilt as the ``SDFH`` of the same drive and Vt, by an odb script, because
``scan_replace`` crashes on this kit. Both cells have only ``QN``, so the
function is unchanged. The scan flop's ``SE`` goes to ``scan_en``, and ``SI``
stays on the flop's own ``QN`` until the chains are stitched.

Right after global placement the flops of each clock domain are ordered along
a serpentine over horizontal bands and cut into chains of equal length, from
``scan_in[i]`` to ``scan_out[i]`` (through the port buffers). The slice has 12
chains of at most 500 flops, the ``reseq`` 8. Each ``SDFH`` inverts from
``SI`` to ``QN``, so a chain of odd length inverts, and ``scan_chains.txt`` in
the reports records the order and the parity of every chain. The clock gates'
``SE`` pins stay on ``scan_en``.

==============  ==========  ======  ===============
partition       scan flops  chains  longest chain
==============  ==========  ======  ===============
``flow_slice``  5,116       12      427
``reseq``       3,064       8       383
==============  ==========  ======  ===============

Vt
--

ASAP7's LVT, RVT and SLVT cells are all offered (``ASAP7_USE_VT = LVT RVT
SLVT``). LVT comes first, so the flops and clock buffers are LVT. The
specification allows at most 28% SLVT cells. With every cell offered, the
first synthesis gave 29% SLVT in both partitions, and a sixth of the ``reseq``'s
SLVT cells were ABC's buffers. The SLVT buffers are therefore left out
(``BUF*_ASAP7_75t_SL`` in ``DONT_USE_CELLS``), and SLVT serves logic gates
only.

Checks
------

``make check-PARTITION`` reads the placed database afresh, once in each mode
with that mode's SDC, and fails on:

- any warning while the SDC is read, above all a name that matches nothing,
- any unconstrained endpoint, unclocked register, missing clock, loop or
  multiple clock that ``check_setup`` reports,
- a placement violation, or a macro that is not placed, lies outside the
  core, is rotated or overlaps another,
- a supply pin that is not on a supply net, or a supply net that fails
  ``check_power_grid``.

OpenSTA passes no clock edge through a clock gate whose ``SE`` is held high,
so in ``shift`` the registers behind the clock gates, and every path from
them, would read as unclocked, although the tester clocks them. For this
check alone, each clock gate output gets a generated clock equal to the
shift clock. The mode files are not changed.

``scripts/check_floorplan.py`` then holds the placed database and the flow's
settings to the floorplan and scan targets: starting utilization within
three points of 56%, flush and unrotated macros whose pins face open core
with a keep-out along them and no cell in their halo, every port on its
interface's edge, the routing and supply layers of the partition's limits,
and every scan flop on one chain of at most 500 flops with one clock. Each
miss prints one line, and the script exits non-zero.

At the top the script holds the four core queue macros to the orientations
in `Top-level floorplan <floorplan_top.html>`__, the west pair mirrored so
that their pins face east and the east pair in R0, each with open core, a
keep-out and a clear halo along its pin edge. Every port must be on its
interface's edge as given in `Integration notes <integration.html>`__, Pins
and budgets. The option ``--revision eco`` checks the ECO revision's plan,
in which the completion ports are on the east edge. The top must have 66
chains. Chains 0 to 55 run from the top's scan ports through buffers to the
partitions' own scan pins, 12 to each slice and 8 to the ``reseq``, and chains
56 to 64 on ``clk`` and chain 65 on ``axi_clk`` are traced through the top's
own flops.

Results
-------

The figures below are from the placement runs 2 and 3, before the edge
registers and the present ``reseq`` floorplan, at the slow corner in
``func`` with derates and uncertainty, with ideal clocks and estimated
wires. They rest on the macros' typical views and are estimates.

==============================  ==================  ==================
figure                          ``flow_slice``      ``reseq``
==============================  ==================  ==================
core (um)                       89.91 x 168.48      125.01 x 78.03
die (um)                        94.23 x 172.80      129.33 x 82.35
cells, synthesized              15,973              22,606
flip-flops (all scan)           3,130               3,064
clock gates                     21                  18
cells, placed                   16,471              23,090
SLVT share, placed              20.6%               12.0%
utilization, start / placed     56.4% / 56.6%       56.7% / 56.9%
setup WNS / TNS (ps)            +4.2 / 0            +0.2 / 0
hold WNS, ideal clocks (ps)     -4.4                -4.7
run time, synthesis to check    9 min               12 min
==============================  ==================  ==================

Run times are with four threads while the other partition ran beside it.
Cell counts leave out taps and macros. The hold figure is for information
only, because hold is repaired after the clock tree.

The slice's worst paths run from ``cfg_timeout`` into the scanner's
``pending`` flags through the age comparison (11 cells, about 500 ps
after the 600 ps input delay). ``cfg_timeout`` is a static configuration
input. The ``reseq``'s worst paths ran from ``issue_valid`` and
``issue_port`` through the port decode into the 10-bit increment of each
port's ``issue_pointer``, and missed by up to 123 ps before the setup repair
at placement. Both inputs are now registered at the partition edge, and the
partitions place at +145.0 ps and +75.3 ps.

Not run yet: the static drop and the shift simulation through the chains.
The clock tree and routing are described below.


Clock tree, routing and views
-----------------------------

The back end continues from the placed database with five more stages. They
use the same stamps as the front end, so a stage runs again only when the
content of one of its inputs changes.

==================================  ==============================================
target                              result
==================================  ==============================================
``make cts-PARTITION``              clock tree, macro clocks, setup and hold repair
``make route-PARTITION``            global route with repair, antenna repair and
                                    detailed route
``make eco-PARTITION``              repair on the extracted routed database,
                                    routing of the changed nets, filler cells
``make final-PARTITION``            final database, netlist, DEF, SPEF and GDS
``make views-PARTITION``            LEF abstract and Liberty views for ``slow``,
                                    ``typ`` and ``fast``
``make report-STAGE-PARTITION``     the stage report again, for ``cts``,
                                    ``route`` (after the ECO) and ``final``
==================================  ==============================================

The rules are in ``flow/backend.mk``. ORFS reads the back-end settings from
``flow/common/backend.mk``, which includes the partition's own
``config.mk`` first, so the front-end stamps do not change when a back-end
setting does. Each of ``cts``, ``route`` and ``final`` ends with a report of
its database in ``build/PARTITION/reports/base/STAGE/`` (for routing, after the ECO), one session per
corner (``slow.txt``, ``typ.txt``, ``fast.txt`` and the worst paths). Routed
databases are extracted with the platform's OpenRCX rules, and every corner
reads that SPEF on its own.

Clock tree
~~~~~~~~~~

The tree is built from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12``. Clock wires
are estimated with M5's resistance and capacitance, because the tree routes
on M4 and M5 and the platform's clock estimate is close to M2's. These steps
follow the tree builder in ``flow/lib/post_cts.tcl``.

- Gated subtree roots. The tree builder roots each clock gate's subtree
  beside the gate, and the placer packs a bank's gates together. The root
  buffer moves to the centre of the buffers it drives. In trial 61 the 16
  write buffer entries' roots stood within 6 by 8 um, and global routing
  detoured one root net to 104 um of wire, which left that entry 52 ps
  after the slice's earliest registers on the routed wires.
- Clock gate branches. The tree builder puts the clock gates on a tree of
  their own, builds each gate's subtree separately, and pads the ungated
  registers with a chain of delay buffers. In ``flow_slice`` the branches
  then arrived 24 ps apart at the slow corner, and in ``reseq`` 48 ps. A
  branch that arrives more than 18 ps before the latest gets a ``BUFx8``
  behind its gate, and an ungated branch that arrives last loses a delay
  buffer instead, for up to four rounds.
- Macro clocks. The tree builder would also give the memories a tree of
  their own, so their clock pins are taken off the clock net before the tree
  is built (``HELD_CLOCK_MASTERS``). Each macro then gets a ``BUFx12``
  beside its clock pins and a ``BUFx4`` feed at a net of the ungated tree,
  chosen so that the macro is clocked 40 ps before the registers' mean at
  the slow corner (``MACRO_CLOCK_LEAD_PS``). The feed is sought within
  40 um of the macro first, then 80 and 160 um. A far tap's long feed wire
  came out 130 ps slower at global route than its estimate in ``reseq``
  (run 24), and at the fast corner, where wire is a larger share of the
  delay, it clocked a window macro 115 ps after the registers. The early clock gives the macro inputs part of
  the 50 ps of hold that the fakeram views ask for, and gives the read data
  the same time for setup. The driver keeps the 25 fF of each clock pin off
  the tree, and the feed keeps the long wire to the macro off it. The tap
  is chosen on an estimate and corrected twice by the measured arrival.
- Clock pin slew. A leaf buffer or clock gate that drives a register or
  macro clock pin above 45 ps at the slow corner is sized up, for up to
  three rounds. Where the driver is already the largest, the leaf's slow
  pins get a buffer of the driver's size at their centre, fed from the net
  that feeds the leaf, so that they stand beside the leaf and not behind it.
  A single slow register is hung on a tap like a macro, with no lead, and a
  pin behind a clock gate or a macro's pin gets a ``BUFx4`` of its own. In
  run 59 a ``BUFx4`` behind the leaf for each slow pin put 29 registers of
  ``flow_slice`` 35 to 60 ps after the rest. Sign-off allows 60 ps at the typical corner, which
  runs about 13% below the slow one, and routed wires gave about 20% more
  than their estimate (run 20: 60 ps aimed at, 63.5 ps typical once
  routed). The tree builder itself ignored a clock slew limit set for it.
  The macros are then hung again on the new arrivals.
- At the top (``flow/fdr_top/clock_balance.tcl``) a clock gate whose
  registers stand in groups more than 40 um apart (``GATE_GROUP_UM``), with
  the middle of their bounding box on a partition, loses the tree builder's
  buffers behind it: the tree builder had put the gate there and the
  legalizer moved it to the partition's nearer edge, 100 um from most of the
  AXI check gate's registers. The gate moves to the middle of its largest
  group and feeds, through a ``BUFx12`` beside it, a ``BUFx12`` leaf driver in
  the middle of each group.
- At the top the partitions' clock pins
  are held off the tree as well (``HELD_PARTITIONS``). The tree builder
  balanced them by their views' insertion delay and clocked the top's own
  registers 693 to 887 ps late, 194 ps apart (run 22). Each partition now
  gets a ``BUFx12`` beside its clock pin, fed from the clock port, with
  repeaters on the long wire. The partitions are balanced against each
  other by delay buffers ahead of their drivers, and then the register tree
  (or the partitions) get delay at the root until the partitions' flops,
  at their pin arrival plus the insertion delay of their slow view, arrive
  within 10 ps of the top's registers; a delay buffer moves that gap by
  about 25 ps, so the step stops once the gap changes sign (run 56's first
  tree swung between +12.9 and -12.6 ps for 24 stages). Delay buffers then go in at the root
  of ``axi_clk`` until its registers' mean arrival is within 10 ps of
  ``clk``'s, because the two exchange data every cycle. Inside each clock the
  top then balances its leaves: a leaf driver with a register clock pin over
  36 ps is sized up or cloned, one clone for each group of pins within 20 um
  of each other (one clone for pins 140 um apart left them 70 to 140 ps
  late). A clone hangs on the net of its feed's depth whose driver stands
  nearest, and a feed farther than 60 um (``CLONE_FEED_UM``) gets ``BUFx12``
  repeaters on the line to the clone: in run 55 a clone 220 um from its
  feed's driver read 399.8 ps of slew at sign-off. A leaf of registers more than 12 ps before its clock's median gets
  a ``BUFx4`` ahead of its registers; and a leaf more than 25 ps after the
  median is hung on the net of its own tree (same gate or port, no deeper,
  driving buffers only) whose measured arrival brings it nearest the median,
  among the eight nearest, a net farther than 60 um through repeaters. In a trial on run 39's placement this took the
  top's ``clk`` registers from 636 to 785 ps (run 33's tree, placement
  wires, slow corner) to 706.7 to 754.7 ps. The branch step had also missed
  ``axi_clk``'s ungated root, which the tree builder names
  ``clkbuf_regs_1_axi_clk``, and left those registers 80 ps before the gated
  ones. The AXI reset pin now enters with the AXI pins, since its one
  register sat 220 um from the rest of ``axi_clk``'s tree and was clocked
  137 ps after that clock's median.
- Constraints. The mode file is read again once the tree is built, so that
  port delays count from the registers' mean arrival. ``scan_en`` stays free
  and untimed in the flow, as it is from the floorplan on, so that shift
  paths get hold repair too.

Setup and hold are then repaired at both corners with a hold margin of
10 ps. Hold inside a partition reads 4 to 6 ps worse in flat timing than
alone, and the margin covers that. The insertion delay below is what the top
must balance its own tree against.

Routing and finishing
~~~~~~~~~~~~~~~~~~~~~

Signal nets route on M2 to M5 and clock nets on M4 and M5. Global route
repairs slew, setup and hold once more on its own parasitics and runs the
antenna repair. In ``reseq`` that repair was skipped up to run 27, because
each of its hold buffers at the window macros rerouted its nets and ten took
ten minutes. With the macros hung on nearby taps its worst hold at global
route is -6.3 ps, and without the repair the routed ``reseq`` kept 103 slow
pins and -11.1 ps of hold, so from the next pass on it runs again. Slew and load are repaired 20% inside their limits at every stage
(``SLEW_MARGIN``, ``CAP_MARGIN``), because routed wires came out longer than
their estimates (run 20: five pins at 360 ps against 320). At the top, the
resizer keeps its whole buffer list inside ``repair_design`` and global
placement (``flow/fdr_top/buffer_sizes.tcl``, ``pre_global_place.tcl``):
with the list pruned to a few sizes, no buffer could drive the ``reseq``'s
``drop_seq[0]`` input (25.2 fF in run 46's views) within the views' 80 ps
limit, and global placement stopped with RSZ-2008. ``repair_timing`` of the
installed OpenROAD crashes (signal 11) with the whole list, and the setting
is written into the database, so it is set only for those calls and cleared
before each database is written (``runs/r14_ninth_pass.rst``). The ``reseq`` also gives its router more of M3 and M5, holds back
30% of M2 (its crossbar's horizontal wires had filled the M2 and M4 tracks
that the router counts, and the detailed route stalled), hands a few
overflows that are left after 100 rounds to the detailed router
(``flow/reseq/global_route.tcl``), and keeps its cells at most 55% dense at
x 60 to 82 um, y 62 to 84 um in global placement (``flow/reseq/relief.tcl``,
``LOGIC_RELIEF_REGION``). The technology LEF of ASAP7 has no antenna rules, so
``check_antennas`` finds nothing by construction. Detailed routing runs up to
64 iterations; the ``reseq`` cuts it at 14 (``DETAILED_ROUTE_END_ITERATION``),
so that a route that stalls still ends with its database and marker report.

The ECO stage runs on the detailed route's database (kept as
``5_2_route_drt.odb``) in two sessions of its own. The first extracts it
(``flow/lib/eco_extract.tcl``), since extraction drops the router's patches
from the database that it reads. The second (``flow/lib/eco_route.tcl``)
reads the SPEF at both corners (the top also at the typical one) over
placement estimates, so that the nets that the repair makes get a wire load
(read alone, the SPEF left them none: on run 45's ``reseq`` the 47 nets of
the repair's buffers had 0.00 fF of wire each, and one of them came out of
the route at 347.9 ps against the 320 ps slew limit), reads
the mode file again so that its port budgets are measured on the extracted
clock tree, and repairs slew, load and hold, and setup where the level asks
for it, legalizing only the new and resized cells (every other cell is
locked). The level sets the margins (``ECO_SLEW_MARGIN`` in percent,
``ECO_HOLD_MARGIN`` and ``ECO_SETUP_MARGIN`` in ps, all 0 unless set): the
top repairs slew 20% inside the limit, hold to 14 ps (8 ps until run 55,
whose ECO read +8.1 ps at FF where sign-off read -2.7 ps) and setup to 25 ps,
since the whole route after the repair redraws every wire (run 41: three
clock gate enables repaired to 10 ps read -6.3 ps in sign-off). The top's
flow repairs setup to 20 ps after the tree and at global route
(``SETUP_SLACK_MARGIN``). Run 44 carried these margins through the top's
detailed route (+11.0 ps at SS at global route, -2.5 ps on the extracted
route ahead of the ECO, ``runs/r12_seventh_pass.rst``), +14.9 ps after the
ECO, and its sign-off passes slack with +8.3 ps at SS on the first of the
three enables (``runs/r13_eighth_pass.rst``). A level's clock
step on the extracted wires runs ahead of the repair (``ECO_CLOCK_TCL``:
the top and the ``reseq``) or inside the repair's route session after the
setup repair and ahead of the hold repair (``ECO_LATE_CLOCK_TCL``:
``flow_slice``, whose tree edits ahead of the repair stopped its route on
GRT-0703 in run 66). The slice's step
(``flow/flow_slice/eco_clock.tcl``) moves split leaves off the register
mean, puts a clock gate's balance buffers ahead of it where its enable is
short of setup, and sizes up, splits or moves leaf drivers over 55 ps of
clock pin slew at SS. The top's step runs ahead of the repair:
the top's (``flow/fdr_top/eco_clock.tcl``) delays leaves more than 25 ps
before ``clk``'s median, and partitions whose flip-flops (clock pin arrival
plus the mean latency of the partition's final report) come more than 10 ps
before the top's register mean, inside an incremental global route of its
own: in run 37 its new nets, made ahead of the ECO's incremental route, got
no guides and 29 came out of the route without wires. After its buffers it reads
the ECO's parasitics (placement estimates, then the SPEF) and the mode file
again (6b4dac9): without that, the repair after it stopped at once on run
55 (EST-0104, inconsistent parasitics state). The ``reseq``'s ECO
(``flow/reseq/eco.mk``, read for that stage alone) repairs its slow pins and
routes on the kept wires (``ECO_ROUTE_INCREMENTAL``). Its slew margin is 10%
since run 54: on kept wires the routed nets keep their slew, and run 52's
extracted route had 1 pin over 320 ps and 44 over 288 ps, where a 20% margin
put 31 buffers on 28 nets and the route after it read 2,076 markers after its
first iteration (run 54, at 10%: 8 buffers on 8 nets and 6 hold buffers, 14
cells new or moved against 37). Its clock step (``flow/reseq/eco_clock.tcl``)
reads the detailed route's markers and releases each net under a non-default
rule that a marker sets against a supply: the net loses the rule and its
wires, and the incremental route draws it again at the default spacing. Run
52's route ended with two such markers, clock root wires under the tree's
double spacing passing the M4 landings of a VDD strap's via stacks, which the
last iterations did not move (the partition's clock wires stay on M4). The incremental global
route destroys the wires of the nets that the repair touched, and the
detailed router routes those and repairs the markers left around them. The
route is kept only if it ends with no more markers than the one it started
from (FLW 995). On run 43's route this gave 22 markers where there had been
31 (run 45), where run 40's whole new route after the same repair had held
at 53 to 72. The top's ECO routes on the kept wires too since run 48
(``ECO_OVERRIDES_fdr_top`` in ``flow/fdr_top.mk``): run 44's detailed route
ended with no marker, and its ECO, which drew the whole route again for 249
changed cells, took 1 h 49 min. The margins above were set for the whole
route and stay. ``flow_slice`` still draws a changed database's whole route
again from fresh guides, and copies one that needs nothing unchanged. The
top then runs a hold round (``flow/fdr_top/eco_hold.tcl``, ``make
eco-hold-fdr_top``, which its finishing stage follows): the ECO repairs hold
after a clock step whose new nets carry only placement estimates, and run
60's ECO read +14.0 ps at FF before its route and -4.1 ps after it. The round
reads the ECO's routed database with the SPEF that the ECO extracted from
it. The tree scripts' nets named like their buffers first take the suffix
``_net``, in the database and in the SPEF's name map: read as they stand,
the SPEF's nodes inside those nets are taken for instance pins and their
wires dropped (1,001 STA-1652 warnings in run 60's round). The round then
measures each partition's flip-flop mean (its clock pin's arrival plus its
own final report's mean clock latency, less that report's clock port
arrival, the partition SDC's BUFx4 driver) against the top's clk register
mean, and adds, removes or resizes the delay buffers that the ECO's clock
step put ahead of the partition's clock driver until it lies within 10 ps,
then gives every partition's nearest delay buffer the size that brings it
nearest. It hangs a leaf clone whose latest register is over 100 ps after
its clock's register mean on the nearest of its feed repeaters whose input
is within 75 ps of that mean, repairs hold to 10 ps with scan enable free,
counts its changes by kind (FLW 909), routes on the kept wires (a marker
stops it) and fills. On run 60's ECO database, before the last sizing step
was added, it found u_slice0 27.3 ps after the top's mean, u_slice2 19.4 ps
after it and u_reseq 17.9 ps before it at SS, removed two delay buffers and
added one, and left the five partitions 8.3 ps before to 7.9 ps after the
mean on its own extraction; it added 23 hold buffers, read +3.4 ps of hold
at FF, and flat timing's clock skew over both clocks went from 160.7 to
138.9 ps at SS (clk alone 128.1 to 81.8 ps), while hold at FF fell to
-3.3 ps from cpl_valid[13] into the later u_reseq. Every level is repaired this way;
up to run 28 the ``reseq`` and the top only reported, and kept 103 and 13
slow pins once routed. Filler cells then close the rows. The final stage writes the
database, netlist, DEF and SPEF, and merges the GDS, where the fake macros
have no layout of their own (``GDS_ALLOW_EMPTY``). There is no metal fill.
Before the netlist is written, a net named like an instance gets the suffix
``_net``. The tree scripts name a buffer and its output net alike, which a
Verilog netlist can't hold and which OpenSTA's SPEF reader takes for a pin of
the instance. M8 and M9 get a resistance, without which the drop analysis of
the final report stops (PSM-0021).

Views
~~~~~

The LEF abstract is written with ``write_abstract_lef
-bloat_occupied_layers``. Each corner's Liberty view is written in an
OpenROAD session of its own with only that corner loaded, from the final
SPEF and from a copy of ``func.sdc`` without ``set_driving_cell`` and
without the case analysis on ``scan_en``, so that the views keep the scan
arcs for the top's shift mode. With
several corners loaded, every view gets the slow corner's clock-to-output,
and with the driving cell every arc carries the clock port's driver, which
hides about 25 ps of hold at the top. ``write_timing_model`` gives each
input pin scalar setup and hold constraints, taken at the input slew that
the SDC sets, and without one at an ideal edge, so the top timed a slow input
as a sharp one: on run 44, flat timing failed setup by 20.1 ps at SS on
``u_slice3``'s ``slice_busy`` loop, whose ``req_valid`` came over 27.2 fF
of top wire at 226 ps of slew, so that the slice's input buffer took 138 ps,
where the top's sign-off on the views gave +8.3 ps
(``runs/r13_eighth_pass.rst``). The tool also leaves the input pins without a
slew limit, so the top's repair and sign-off never limited the slew into a
partition: flat timing of run 44 counted 294 input cells of the slices over
320 ps at SS (up to 693 ps) and 173 at FF, behind top wires that the top's
sign-off passed. Each view is therefore characterized with a late input slew
of 80 ps (``set_input_transition -max`` on every input but the clock), and
every input pin carries the same 80 ps as its slew limit, which the top's
repair and sign-off read: the setup constraints then hold for any slew that
the top may deliver. On ``flow_slice``'s run 47 database at SS, 80 ps raised
the setup constraints by 22.4 to 29.6 ps (at 120 ps: 29.8 to 44.8 ps); the
hold constraints, the early case, stay at the ideal edge. On run 44's final
database, the four slices' and the reseq's input pins had setup slack of
46 ps and more at SS (a trial in OpenROAD with the views of runs 47 and 43),
and 1,133 of their 1,791 data inputs were under 80 ps of slew (1,125 under
60 ps), the other 658 over 80 ps. An earlier limit of 256 ps (the libraries' 320 ps less 20%) left the
characterization ideal. The views are
``PARTITION.lef`` and ``PARTITION_CORNER.lib`` in the results folder, where
the top level looks for them.

Results
~~~~~~~

The figures below are from each stage's own report, at the slow corner
unless a corner is named, in ``func`` with derates and uncertainty, and for
``flow_slice`` from its sign-off run. After the clock tree the wires are
estimated from placement, and after global route from its routes. The macros
have typical views only, so every figure is an estimate.

=====================================  =====================  =====================  =====================
figure                                 ``flow_slice`` (29)    ``reseq`` (34)         ``fdr_top`` (41)
=====================================  =====================  =====================  =====================
setup WNS after the tree (ps)          +31.1                  +25.6                  -58.0
hold WNS after the tree, fast (ps)     +9.7                   +8.9                   +8.6
skew after the tree, slow (ps)         28.8                   26.3                   102.2
insertion delay, slow (ps)             337                    298                    755
global route overflow                  0                      0 (54.1%)              0 (8.6%)
setup / hold at global route (ps)      +30.2 / +4.2 (fast)    +0.4 / +7.9 (fast)     -21.0 / +9.5 (fast)
detailed route violations              0 after 8 its.         31 after 14 (cut)      0 after 5 its.
setup / hold at sign-off (ps)          +47.4 / +5.7           +6.1 / +5.7            -6.3 / +0.2
skew, clock-pin slew at sign-off       36.0 ps, 44.5 ps       29.5 ps, 28.5 ps       69.0 ps (final), 36.5 ps
hold buffers (share of cell area)      5.1%                   4.4%                   9.0%
SLVT share                             20.3%                  15.7%                  6.1%
static drop at sign-off                0.382%                 0.324%                 1.79%
=====================================  =====================  =====================  =====================

Insertion delay is the mean arrival at the register clock pins. The top's
sign-off setup figure is the worst over register, port and clock gating
paths. Skew at sign-off is the spread of the level's register clock arrivals
there; for the top of run 41 it is its final report's. ``runs/r08_third_pass.rst``,
``runs/r09_fourth_pass.rst`` and ``runs/r10_fifth_pass.rst`` give the runs
and the sign-off excerpts.

Sign-off and own checks
-----------------------

The machine's ``signoff`` command is the project's sign-off, and only its
``SIGNOFF PASS`` signs a level off. ``make signoff`` builds every level from
the sources to GDS, runs ``signoff run`` on each level's configuration (the
partitions first, because the top reads their views and their verdicts), and
then the project's own checks of the targets that ``signoff`` does not
measure. A failure does not stop the later steps, and the last lines give
one verdict for each level and each check. Logs are in
``build/signoff/logs/``. It takes hours and runs outside CI.

==============================  ===========================================================
check                           what it holds
==============================  ===========================================================
``scripts/check_targets.py``    SLVT share at most 28% of cells and hold buffers under 10%
                                of cell area at every level, and partition skew at most
                                50 ps, from the final stage reports (the top's is named
                                with ``--top``)
``scripts/check_floorplan.py``  starting utilization of 56% in each partition, macros,
                                keep-outs, pin sides, scan chains and routing layers, and at
                                the top a rectangular die, 5 um from each partition to the
                                die edge, channels of at most 10 um, the core queue macros'
                                orientation and the partitions' chains through the top
``scripts/check_ir_split.py``   each level's static drop from its sign-off report against
                                its share, 2% at the top and 1% in each partition
``scripts/scan_shift.py``       every chain of a level flushed in Icarus on its final
                                netlist: length, polarity and clock of each chain, and the
                                top's pass-through chains with partition stubs
``scripts/flat_timing.sh``      slack across the hierarchy at the slow and fast corners, in
                                one sta session with every level's final netlist and SPEF
                                (``read_spef -path`` for each partition instance), and the
                                spread of clock arrival over every register of the
                                hierarchy, at most 100 ps, and every pin of the hierarchy
                                over its library's slew limit, counted by level
``make eco-trial-fdr_top``      global route of the ECO revision's completion nets on the
                                base floorplan, with its overflow and track use
==============================  ===========================================================

Each check fails when it can't run (a missing file, tool or report section, a
line it can't read, a time-out), and each was seen to fail on the bad inputs
in ``tests/cases/`` and ``tests/scan_shift/``. ``make check-tests`` runs
the scan shift, IR split, target and flat slew cases and is part of CI. The
floorplan cases (``tests/run_check_tests.sh floorplan``) need both
partitions' placed databases, which CI does not build, so they run outside
it. A miss of an own check goes into
``signoff/pending`` under a key without a colon, with its figure and cause.

``make flat-timing-slow`` and ``make flat-timing-fast`` depend on every
level's final stage, so they first rebuild whatever is out of date; on a
build folder whose stamps no longer match the files (a flow change after
the last build), call ``scripts/flat_timing.sh slow`` or ``fast``
directly, and never beside another make in the same build folder.

The flat timing reads the top's ``func.sdc`` in plain sta. There the port
delays hang on the mean arrival of every register of the hierarchy, where
the top's own runs take its own registers only, so port paths in the flat
run differ from the top's by that difference.
