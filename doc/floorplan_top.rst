Top-level floorplan
===================

``fdr_top`` is a rectangle of 541.84 x 218.80 um routed on M1 to M7. The four
``flow_slice`` partitions stand in a row along the south edge, the ``reseq``
stands in the north-east corner, and the top's own logic fills a band along
the north edge and a control region in the south-east corner. The partitions
are hard macros at this level. The top reads their abstracts (LEF) and one
timing view per corner (Liberty), so its slack leaves out the paths inside
them.

Outline
-------

The die follows from the partitions' outlines and is derived again at the
start of every floorplan run (``flow/fdr_top/prepare_floorplan.tcl``), so a
partition that grows moves the die with it. The outlines come from the
partitions' own floorplans: the slice is 94.34 x 172.80 um and the ``reseq``
114.48 x 93.42 um, each a core plus 2.16 um on every side.

- Width: 5 + 4 x 94.34 + 3 x 10 + 10 + 114.48 + 5 = 541.84 um.
- Height: 5 + 172.80 + 5 + 36 = 218.80 um.

The 5 um terms are the margins that every partition keeps to the die edge for
pin access, and the 10 um terms are the channels. Above the slices, a gap of
5 um takes the slices' north pins and the north band is 36 um deep. The top's
own logic needs far less area than the partitions leave, so the die is set by
the partitions and the pins.

==============================  ========================  ===================
object                          lower-left corner (um)    orientation
==============================  ========================  ===================
``u_slice0`` to ``u_slice3``    (5.04, 109.30, 213.60,    R0
                                317.86; all at y = 5.13)
``u_reseq``                     (422.16, 110.16)          R0
core queue macros 0 and 1       north band, y = 182.83    MY (pins east)
core queue macros 2 and 3       north band, y = 182.83    R0 (pins west)
==============================  ========================  ===================

Each partition after the first is placed a channel less 0.05 um east of the
last one's placed edge, snapped down to the site grid and then onto the
routing tracks of its pins, so the channels come out at 9.918 to 9.966 um
(``scripts/check_floorplan.py`` on the run 18 floorplan). Placing each slice a
rounded channel east of the last had given 10.014 and 10.062 um. Partitions and macros are found by
their master names and ordered by instance name.

Regions
-------

- Channels. The channels between the partitions are plain rows of 10 um with
  no blockage. They carry the slices' scan chains from the south pins and any
  repeaters. The rows are cut 1.08 um around every macro.
- North band. The 36 um band above the slices holds the ingress and hash
  logic at its west end, beside the ingress pins, then the result register,
  the four core queue macros and the dispatch registers. Each queue macro
  serves four cores, so it stands at the foot of the band under the middle of
  those cores' dispatch pins, with its pins facing the middle of the band. A
  soft blockage 4 um deep along each macro's pin edge keeps room for hold
  buffers, as in the partitions.
- Control region. The region below the ``reseq``, from the south edge up to
  the ``reseq``, takes the AXI4-Lite slave, the configuration registers, the
  counters and the spare buffers.
- ECO margin. The ``reseq`` stands 15.22 um below the north die edge (15 um
  rounded down to the site grid). The cell rows of the margin are cut away
  from half a channel west of the ``reseq`` to the east die edge, except the
  top six rows of the core (1.62 um). The port buffers of the completion pins
  stand there in pin order, right under their pins. With the whole margin
  open, the legalizer spread 762 of them over it, and their wiring took 42%
  of its horizontal tracks. The rows are cut rather than blocked, because the
  tap cells ignore placement blockages.

The global placer is free inside these regions. No fence holds the top's
logic, because the pins and the partitions' pins pull each group to its
place.

One register is placed by the flow. ``axi_main_rst_q``, the ``axi_clk`` register
on ``rst_n``, goes to the centroid of the other ``axi_clk`` registers right
after global placement, before the chains are stitched
(``flow/fdr_top/global_place.tcl``). Its pin stands with the clock pins in
the middle of the south edge, some 250 um west of the AXI slave. Placed
beside the pin, the register was hung by the tree step on a far feed through
three repeaters and arrived 120.2 ps after the ``axi_clk`` register mean at
SS in run 60's sign-off, against 117.6 ps. Its input from ``rst_n`` then
crosses the die: repair put three ``BUFx12f`` on the wire, and on the placed
top built with this move (run 60's netlist and partition views) the path has
+359.1 ps of setup slack and +237.1 ps of hold slack at SS on placement wires,
against +575.4 and +45.1 ps beside the pin in run 60's placement. After the
tree step of that build, OpenSTA at SS on placement wires puts the register's
clock at 713.9 ps, 26.1 ps before the mean of the 132 ``axi_clk`` registers
(740.0 ps), where run 60's tree put it at 898.5 ps, 175.4 ps after theirs.
The same build showed a hazard of the tree step: ``clock_tree_synthesis``
moves each clock gate to the middle of its registers' bounding box. The AXI
slave's check gate (``u_axi.u_check_gate``) clocks 21 registers just east of
``u_slice3`` and 11 in the channel west of it, so the tree builder put the gate
at (364.7, 89.9) um, on the slice, and the legalizer moved it 48.8 um to
(315.9, 89.9) um (run 60: to (413.7, 89.9) um).
Its ``ICGx1`` then drove 26.8 fF at 410 ps of slew, its registers arrived
94.6 ps after the ``axi_clk`` mean, and the scan link from ``axi_main_rst_q``
into ``u_axi.timeout_q[3]`` missed hold by 23.8 ps at SS in the tree step's
report. The top's balance step (``flow/fdr_top/clock_balance.tcl``) now takes
out the tree builder's buffers behind such a gate, moves the gate to the
middle of its largest group of registers and gives each group a leaf driver
of its own. After ``make cts-fdr_top``, OpenSTA on ``4_cts.odb`` with
placement wires puts the gate at (415.1, 75.3) um, its output at 22.6 ps of
slew, and its 32 registers 8.1 to 16.9 ps after the ``axi_clk`` register mean
at SS (4.6 to 19.0 ps at typical, clock pin slew at most 19.8 ps there);
``axi_main_rst_q`` is 7.4 ps after the mean. The tree step's report reads
+13.4 ps of hold at SS with no failing endpoint (before: -23.8 ps, two) and
63.2 ps of clock skew (before: 125.9 ps). The wire to the west group is
100 um long and crosses the slice: the west leaf driver's input reads 91.3 ps
of slew at SS and 86.1 ps at typical, above the 60 ps that the tree step aims
at on clock nets, though its registers' pins read 20 ps. Hold is repaired
again after the route.

ECO margin and routing above the reseq
--------------------------------------

The ECO revision moves the 1,120 completion ports from the north edge to the
east edge, and its routes reach the ``reseq``'s north pins along the margin.
The margin of 15.22 um holds the horizontal tracks below.

=======  =====================  ======
layer    pitch (um)             tracks
=======  =====================  ======
M2       7 tracks per 0.27 row  395
M4       0.048                  317
M6       0.064                  238
total                           950
=======  =====================  ======

The routes come from the east pins over the control region and the ``reseq``
on M6 and M7. The base keeps M7 over the ``reseq`` at most 20% used. We do
this with a partial routing blockage: the global router's capacity of M7 over
the ``reseq`` outline is reduced by 80% (``set_global_routing_region_adjustment``
in the global-route hook), and the detailed router follows the guides. The
power straps on M7 take about 12% of the layer there. No obstruction is written into
the database, so the ECO's own routing finds M7 open.

Spare buffers
-------------

Every moved completion port needs a buffer of its own, 1,120 in all, and the
top's 6% allowance covers only about 780 cells. The base therefore places
1,150 ``BUFx4_ASAP7_75t_R`` spares right after global placement, in a strip
30 um wide along the east edge of the control region, from 5 um above the
south edge to 5 um below the ``reseq``. Their inputs are tied low in groups of
16 by ``TIELOx1_ASAP7_75t_R`` cells, and spares, tie cells and tie nets are
``dont_touch``, so repair neither sizes nor removes them. Detailed placement
legalizes them with the other cells. Wiring a spare into a completion net
adds, resizes and moves no cell.

Power grid
----------

================  ===========  ==========  ==============  ==================
layer             direction    width (um)  pitch (um)      joins
================  ===========  ==========  ==============  ==================
M1, M2            horizontal   0.018       0.54 (rails)    cells
M5                vertical     0.12        5.4             M2, queue macros
M5 over queues    vertical     0.12        2.16 (3 pairs)  queue macros, M6
M6                horizontal   0.288       5.4             M5
M6 over blocks    horizontal   0.288       2.7             partitions, M7
M7                vertical     0.544       10.8            M6
M8                horizontal   2.0         6.0             M7
M9                vertical     2.0         10.0            M8, bumps
================  ===========  ==========  ==============  ==================

Pitches are those of one VDD and VSS pair. The partitions' supply pins are
their M5 straps, and the top's M6 straps cross them and join them by vias.
Over the partitions M6 runs at half the core pitch, with a pair centred on
each partition's middle row. The static drop analysis draws a partition's
whole current from the midpoints of its full-height M5 pins, which is that
row. The M5 straps of the top stop at the partitions, which obstruct M1 to
M5, 0.54 um short of their north and south edges and 1.08 um short of the
others. With 1.08 um all round, the first cell row above the slices met M5
only in the channels (10 via stacks on its VDD rail against 79 on the next)
and read 105 mV of drop in run 28. The core queue macros have M4 supply
pins, which the top's M5 straps and three pairs of their own cross. The
vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9
0.114 um, because the default cut arrays break the via spacing rules above M6.
The M9 straps are the top's supply pins.

The grid is fed from a staggered bump array. Bumps of one rail stand 50 um
apart in both directions, and a VDD bump and a VSS bump 35 um apart, on a
25 um grid centred on the die: 55 VDD bumps on the even rows and columns and
44 VSS bumps on the odd ones. Each bump feeds the M9 straps of its rail that
lie wholly under its 16 um pad, and the floorplan writes those feed points
(four on each strap under a pad) to ``power_sources.toml`` in the results,
for sign-off's ``[power]`` sources. The top's share of the IR drop limit is
2%.

The M9 straps are drawn from the bump array (``flow/fdr_top/pdn.tcl``):
five pairs to the 50 um bump pitch, each VSS strap midway between two VDD
straps, and a strap of the bump's rail 5 um to either side of every bump
column. Each pad thus covers two straps of its rail with 2 um to spare, and
a change of die width moves the straps with the array. Up to run 60 the
straps stood at an 8 um pitch from the core's west edge, so that a bump
covered one strap or two depending on its place along the die: when the die
grew 0.43 um, three more VSS bump columns lost a strap, and run 60's
sign-off fed VDD at 380 points and VSS at 288 and read 2.18% of drop on
VSS. With the straps on the bump pitch every bump is fed at eight points,
440 for VDD and 352 for VSS. The wider pitch leaves M9 40% metal for the
pair rather than 50%. OpenROAD's solver on run 60's placed top (activity 0.1,
the feed points as sources, grid redrawn in the session) gave a worst VSS
drop of 7.56 mV with run 60's grid and feeds, 7.45 mV with this grid, and
7.37 mV with six pairs to the bump pitch (8.333 um); VDD read 7.0 mV in all
three. ``flow/fdr_top/bumps.tcl`` stops the stage at a bump that is not over
two straps, and ``scripts/check_bumps.py`` holds the feed file to two straps and
four points a bump (``make bumps-fdr_top`` runs it before the copy).

On run 28's routed top, with the grid redrawn and the sign-off run's
instance powers, OpenROAD's own solver gave a worst drop of 12.2 mV on VDD
and 12.7 mV on VSS (limit 14 mV), both at the ``reseq``'s middle row, against
104.8 and 42.3 mV with the old grid. Each change helped by about as much as
the next. M7 at 21.6 um, the straps over the partitions, and M8 and M9 at
1.6 um each held a share of the drop.

Pins
----

All pins are fixed by the floorplan script and placed on the routing tracks,
M5 on the north and south edges and M4 on the east and west edges.

==============  ======================================================  ======
interface       place                                                   edge
==============  ======================================================  ======
completion      straight above each ``reseq`` pin of the same name      north
egress          level with each ``reseq`` pin of the same name          east
dispatch        above the band, one group per core from core 0 at the   north
                west end (valid, ready, 64 data bits)
ingress         across the band                                         west
clocks, resets  in the channel between ``u_slice1`` and ``u_slice2``,   south
                with ``scan_en`` and the top's clk chains (56 to 64)
scan            each slice's chains below it, the ``reseq``'s chains    south
                and chain 65 below the control region
AXI4-Lite       below the control region, east of the scan pins         south
==============  ======================================================  ======

Port budgets
------------

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``). A path has the period less 35 ps of uncertainty, and
the top keeps what the port delay leaves.

=======================================  ========  =========  ===============
ports                                    clock     delay      top keeps
=======================================  ========  =========  ===============
``in_valid``, ``in_data``, ``in_ready``  clk       470        671
``disp_valid``, ``disp_data``            clk       612 (529)  529
``disp_ready``                           clk       529        612
``cpl_valid``, ``cpl_data``              clk       588 (470)  112 to ``reseq``
``cpl_ready``                            clk       470        671
``eg_valid``, ``eg_data``, ``eg_ready``  clk       470        100 to ``reseq``
``s_axi_*``                              axi_clk   1,176      1,141
``rst_n``                                both      470        671
``axi_rst_n``                            axi_clk   470        1,847
scan ports                               clk       470        671
every port in ``shift``                  both      2,000      7,965
=======================================  ========  =========  ===============

Delays in picoseconds, minimum 0 for every port. The figure in brackets is
the specification's budget, which sign-off reads. The flow closes the
dispatch outputs against 612 ps and the completion inputs against 588 ps,
the ECO revision's budgets, so that the ECO only has to mend wires: the
setting ``ECO_PORT_BUDGETS = 1`` in ``flow/fdr_top/config.mk`` selects them
in ``func.sdc``, and sign-off reads the same file without it. The completion
and egress ports pass through to the ``reseq``, whose own budgets (700 and
570 ps) leave the top 112 ps and 100 ps for the wire and the port buffer.
The last chain (65), on ``scan_in[65]`` and ``scan_out[65]``, is timed against ``axi_clk``.

Status
------

The top has been taken through placement on provisional partition views:
abstracts written from the partitions' floorplans, and timing views with the
ports' names and directions but fixed setup and clock-to-output figures (60
and 110 ps). All figures below are therefore estimates. Clocks are ideal and
parasitics are placement estimates at the slow corner, with the flow's ECO
budgets.

=============================================  ==================
figure                                         value
=============================================  ==================
setup WNS / TNS (slow)                         +7.8 ps / 0
worst path                                     ``disp_ready[0]`` to a queue occupancy register
hold WNS before the clock tree (fast)          -9.3 ps
placed cells (spares and tie cells included)   26,696
cells over the top's own area                  9.2%
=============================================  ==================

The global route of the base and the ECO route trial have not been run on
this floorplan yet.
