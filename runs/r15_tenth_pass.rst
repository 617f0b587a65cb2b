Tenth pass: port buffers beside their pins, the reseq's side pins above the window row, every level again on a new build machine
================================================================================================================================

Runs 49 (its clock tree and global route) and 50 to 53. The RTL did not
change. Runs 49 and 50 ended with their build machine, before their
records landed: their build folders, logs and the branch of run 50 were
lost, and their figures below are those read from their logs while they
ran. Every level was then started again from an empty build folder on the
next machine.

Run 49: the top's clock tree and global route
---------------------------------------------

Run 49 (``make final-fdr_top NUM_CORES=8`` at a2cdb67, on the views of runs
46 and 47 characterized at 80 ps) built its clock tree in 1 h 24 min and
read setup -16.6 ps at SS after it (run 44: -58.0 ps). Its global route
had no overflow (8.57% of the resources); the repair after it put 102
buffers on 81 slew nets, worked on 137 setup endpoints and ended with
"Unable to repair all", and added 203 hold buffers. After global route:
setup -48.3 ps at SS (run 44: +11.0 ps) and +246.4 ps at FF, hold
+11.0 ps at SS and +10.0 ps at FF.

The worst path started at the input port ``in_valid``::

    in_valid (port)  31 fF of wire, 134.6 ps of slew at the buffer's input
    input1547        BUFx12f, 137 um from the pin
    NAND2, AOI21x1   159 ps of slew out of the AOI21
    u_ingress.u_in_reg_gate.u_icg/ENA

The top's port buffer ``input1547`` stood 137 um from the ``in_valid``
pin, and the whole port wire hung on the driver outside the block. A scan
of the routed-to-global database's ports (a script outside the
repository, since replaced by ``scripts/port_wires.tcl``) found more port
wires of the same kind: ``scan_in`` and ``scan_out`` wires of 50 to 135
um, the ``in_ready`` output buffer 79.5 um and the ``disp_ready[0]`` input
buffer 71.9 um from their pins. The global placer sets a port buffer
where its loads pull it; nothing held it at the pin. Run 49 was in its
detailed route when its machine was replaced.

Run 50: the reseq's side pins above the window row (trial, lost)
-----------------------------------------------------------------

Run 46's ``reseq`` had 80 port buffers more than 20 um from their pins,
``drop_seq[0]``'s 106 um and ``drop_port[0]``'s 108 um among them: the
west and east pin rows started 2 um above the die's south edge, beside the
window macro row, where no cell can stand, so the buffers of the lowest
pins went to the rows above the macros. Run 50 (a branch with its own build
folder, 6 threads, from the floorplan on run 46's synthesis) started the
west and east pin rows 2 um above the window macro row and moved every
port buffer more than 15 um from its pin beside the pin after global
placement (73 moved). Its figures against run 46:

============================  =================  =================
global route                  run 46             run 50
============================  =================  =================
demand (all layers)           508,597            495,919
M2                            117,433            112,862
M3                            200,398            190,571
M4                            122,649            124,648
M5                            68,117             67,838
wire (um)                     358,935            347,837
overflow                      0                  0
setup at SS (ps)              +10.2              +15.4
hold at SS / FF (ps)          +28.6 / +10.1      +28.4 / +9.9
============================  =================  =================

The placement's repair found 9 slew nets (16 buffers) and no setup
violation; the tree's skew was 14.3 to 24.6 ps and hold buffers 4.1% of
the cell area. Run 50 was in its detailed route when its machine was
replaced.

Two trials on run 46's routed reseq (outside the flow, lost)
------------------------------------------------------------

- A second ECO pass on the ECO's own result (2 cells changed), routed on
  the kept wires from the 16 markers: 318, 177, 133, 57 and 42 markers
  after iterations 0 to 4 (6 to 20 minutes each). It was stopped there to
  free the cores, undecided.
- A marker repair: the wires of the 16 markers' nets and of every net with
  a wire shape within 0.5 um of a marker destroyed (349 nets), then the
  detailed router for up to 20 iterations (4 threads): 8,288, 2,272 and
  1,797 markers after iterations 0 to 2, about 20 minutes each; with a
  margin of 1.5 um (806 nets), 11,857 after iteration 0. Destroying the
  wires around the markers reopened their whole neighbourhood, and the
  router worked it like a new route. Both were stopped; neither is in the
  flow.

Every level again from an empty build folder (runs 51 to 53)
-------------------------------------------------------------

The next machine started with an empty build folder. ``flow_slice`` (run
51, ``make placed-views-flow_slice cts-views-flow_slice views-flow_slice
NUM_CORES=4``) and the ``reseq`` (run 52, ``make placed-views-reseq
cts-views-reseq views-reseq NUM_CORES=6``) started side by side from
synthesis on the flow of 39f76b1 (the port buffers and the ``reseq``'s
pins, written again after run 50's branch was lost), and the top (run 53)
started from synthesis on the partitions' views after their clock trees,
as a trial of the port buffers at the top.

``flow_slice`` (run 51) repeats run 42: after the
tree setup +31.1 ps and hold +24.9 ps at SS, skew 28.8 ps, 18,543 cells,
SLVT 20.4%, hold buffers 5.0%; detailed route 7,766, 1,686, 1,279, 100,
19, 14, 14, 0 markers; its ECO read setup +48.6 ps and hold +17.8 ps at
SS and hold +6.5 ps at FF on the extracted route and made the one repair
of runs 29 and 42, then drew the whole route again (7,795, 1,654, 1,349,
72, 9, 9, 0 markers; run 42's record gives 1,322 for the third). ``make
signoff-flow_slice SIGNOFF_JOBS=4`` on it ended::

    SIGNOFF PASS flow_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +47.4 ps and hold +5.7 ps, 2,897.4 um2 of cells and 205,460 um
of wire: run 29's figures, so ``runs/signoff.csv`` did not change.

The ``reseq`` (run 52), against run 46 (which had the side pins from the
south edge and no port buffer move):

====================================  ================  ================
figure                                run 46            run 52
====================================  ================  ================
port buffers moved after placement    (none)            69 (farthest 83.7 um)
ports with a cell over 20 um away     80                0
setup at SS after the tree (ps)       +29.9             +37.7
hold at SS after the tree (ps)        +25.4             +26.9
cells after the tree                  25,628            25,559
global route demand                   508,597           499,923
M2 demand                             117,433           113,478
M3 demand                             200,398           189,715
M4 demand                             122,649           124,359
M5 demand                             68,117            72,371
wire (um)                             358,935           350,013
overflow                              0                 0
setup at SS at global route (ps)      +10.2             +12.2
hold at SS / FF at global route (ps)  +28.6 / +10.1     +28.1 / +10.0
====================================  ================  ================

``scripts/port_wires.tcl`` on run 52's placed database: 1,284 signal
ports, none with a cell more than 20 um from its pin; the farthest is
``eg_data[26]``'s output buffer at 15.6 um. Against run 46 the global route's
demand fell on M2 (-3,955) and M3 (-10,683) and rose on M5 (+4,254); where
on M5 it rose was not mapped.

Its detailed route, markers after each iteration (run 46 in brackets)::

    24,426 (26,260)  10,701 (11,259)  10,143 (11,579)  2,071 (2,698)  667 (1,222)
    347 (520)  234 (375)  176 (271)  141 (205)  78 (124)  21 (100)  18 (72)

The top on the partitions' views after their trees (run 53, trial)
--------------------------------------------------------------------

Run 53 (``make route-fdr_top TOP_VIEWS_FROM=cts NUM_CORES=4`` at the flow
of 39f76b1, synthesis on the placed views, which it does not read for
timing) asks what the port buffers beside their pins give the top. Its
global placement moved 288 port buffers more than 15 um from their pins
(farthest 187.2 um); after legal placement 3 ports kept a cell more than
20 um from the pin (``cpl_data[202]``, ``[338]`` and ``[135]``, at most
25.6 um; run 49 had ``in_valid``'s at 137 um).

=======================================  ==============  ==============
figure                                   run 49          run 53
=======================================  ==============  ==============
setup at SS after the tree (ps)          -16.6           +18.3
hold at SS / FF after the tree (ps)      not recorded    +9.2 / -8.2
global route overflow                    0 (8.57%)       0 (8.57%)
slew repair at global route              81 nets         101 nets
setup endpoints repaired                 137             238
hold buffers at global route             203             633
setup at SS at global route (ps)         -48.3           +11.6
hold at SS / FF at global route (ps)     +11.0 / +10.0   +10.2 / -5.1
=======================================  ==============  ==============

The hold figures after the tree are the stage report's (sign-off's mode
file, scan enable held low); with scan enable free the fast corner read
+6.3 ps. Run 53 reads views whose clock insertion is the tree's estimate,
not the routed partitions' (the sign-off tool's closing notes, asap7 at
20,000 cells and more, record 40 ps between the two on another design), so its hold figures and
its 633 hold buffers say little about a top on routed views. A session
with one corner loaded and the sign-off mode file on its global-routed
database (a script outside the repository) gave:

- worst setup -1.2 ps at SS, on two endpoints behind ``disp_ready``
  inputs: ``disp_ready[4]`` through seven cells into the read address of
  ``u_dispatch.g_group[1]``'s queue macro, whose clock arrives 128.5 ps
  before the port's reference clock (586.7 against 715.2 ps), and
  ``disp_ready[13]`` into a queue counter of ``u_dispatch.g_group[3]``,
  clocked 87.0 ps early (the report listed three paths a group, so
  failing endpoints were not counted);
- worst hold +5.7 ps at FF: ``in_data[46]`` into
  ``u_ingress.skid_reg[46]``.

The ``in_valid`` path of run 49 is no longer among the worst. Its detailed
route read 7,804 markers after the first iteration (run 44: 7,570); it was
stopped in the second, 2 h 16 min after the route began, to leave the cores to the
``reseq``'s ECO.

The ECO revision's route trial on run 53
-----------------------------------------

``make eco-trial-fdr_top`` had stopped at once since the top's global
route hook began to source ``buffer_sizes.tcl``, which calls the flow's
``log_cmd``; at 8e2231d the trial loads the flow's utilities first. On
run 53's placed top (1 thread, 2 h 26 min)::

    base: 0 congested gcells
    base: M7 over the reseq 1 of 1789 tracks (0.1%)
    base: margin 34 of 950 horizontal tracks (3.6%)
    eco: 1120 completion ports moved east, each through a spare
    eco: 2639 congested gcells
    eco: M7 over the reseq 134 of 1789 tracks (7.5%)
    eco: margin 898 of 950 horizontal tracks (94.5%)

2,185 of the 2,639 congested gcells lie at x 400 to 500 um, y 150 to
218 um: over the ``reseq``'s west half (the ``reseq`` stands at x 422.0
to 536.4 um, y 110.2 to 203.6 um) and the band above it. Run 33's
floorplan gave 3,036 and run 28's 2,249.

``doc/pictures/reseq_placed.png`` and ``doc/pictures/fdr_top_placed.png``
are redrawn from runs 52 and 53's placed databases (``make pictures``).

Run 52's two markers after the cut at 14 iterations, both M4 spacing
between VDD and a clock root wire (from ``5_route_drc.rpt``)::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_gen_input\[12\].u_input.gated_clk
        bbox = (47.0000, 85.0320) - (47.1040, 85.0380) on Layer M4
    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_gen_input\[11\].u_input.gated_clk
        bbox = (47.0000, 86.6160) - (47.1040, 86.6580) on Layer M4

The VDD strap on M5 there runs at x 46.99 to 47.11 um and steps down to
the M2 rails at every row through via stacks (the rails at y 85.04 and
86.66 um); the two clock root wires pass those stacks' M4 landings, the
kind of fault that the top's sign-off found in run 43's ``reseq``
(``fdr_top:drc``). A session on the routed database (a script outside
the repository) read the strap and the rails; the via shapes were not
listed.

The ECO's session on the extracted route read setup +24.4 ps and hold
+12.9 ps at SS, setup +229.7 ps and hold -2.0 ps at FF (run 46: +14.5 ps
setup routed); it inserted 31 buffers on 28 slew nets and 6 hold buffers
(37 cells new, resized or moved) and routed them on the kept wires from
the 2 markers: 2,076, 576, 437, 178, 88, 51, 40 and 40 markers after
iterations 0 to 7 (run 46's ECO route: 3,164, 821, 682, 294, 175, 147,
134, 92), the later iterations taking 12 to over 50 minutes each. It was
in its ninth iteration (12 markers at 70% of it) when these records were
written.

Left running
------------

- Run 52's ECO route, then its final stage and views (``make
  views-reseq NUM_CORES=6``), then the top from its floorplan on runs 51
  and 52's routed views (``make final-fdr_top NUM_CORES=8``) beside
  ``make signoff-reseq``. The build folder keeps the stages done.
