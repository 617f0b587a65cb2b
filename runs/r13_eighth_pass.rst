Eighth pass: the top's ECO and sign-off, tie cells in the reseq's channels, wire loads in the ECO
================================================================================================

Runs 44 (finished), 46 and 47. The build folder of the seventh pass was
still on the build machine. Run 44's ECO, whose route the end of the last
session had stopped, ran again from its saved route. The flow changed on
the branch ``eco-incr`` (05f07b0) and the branch was then merged (853a018);
the RTL did not change.

The top's ECO, final and sign-off (run 44)
------------------------------------------

``make final-fdr_top NUM_CORES=8`` at 4a115ad (the flow as at 801bc7e)
resumed at the ECO stage. Its repair matched the stopped one (99 slew pins
found, 35 cells resized, 24 buffers, 8 setup endpoints left unrepaired with
``RSZ-0062``, 59 hold buffers, 249 cells changed), and its whole new route
took 1 hour 49 minutes::

    markers   7,777, 965, 434, 6, 4, 1, 1, 0

.. list-table::
   :header-rows: 1

   * - figure
     - run 41
     - run 44
   * - after the ECO (its extraction), setup at SS
     - not recorded here
     - +14.9 ps; hold +10.4 ps SS, +11.6 ps TT, +6.3 ps FF
   * - final report, setup / hold at SS
     - not recorded here
     - +4.6 / +1.7 ps; hold +0.4 ps at FF
   * - sign-off slack, setup at SS / hold at FF
     - -6.3 ps / +0.2 ps
     - +8.3 ps (``disp_ready[4]`` into ``u_dispatch.g_core[4].u_disp_gate.u_icg``) /
       +0.4 ps (``u_delay_line``)
   * - cells, cell area
     - 33,334, 4,344.8 um2
     - 33,829, 4,377.6 um2
   * - hold buffers, share of cell area; SLVT share
     - 9.0%; 6.1%
     - 9.8% (4,779 buffers); 6.0%
   * - clock skew in the final report (SS)
     - not recorded here
     - 71.9 ps
   * - flat timing (below), setup at SS / hold at FF / skew at SS
     - -4.7 ps / +0.2 ps / 89.7 ps
     - -20.1 ps / +0.4 ps / 81.0 ps
   * - IR drop (sign-off)
     - 1.73% VDD, 1.79% VSS
     - 1.73% VDD, 1.79% VSS
   * - clock pin slew (sign-off, TT)
     - 36.5 ps
     - 36.4 ps

The waiting script then ran ``signoff run signoff/fdr_top.toml --record``
(output in ``build/signoff/fdr_top``): SIGNOFF FAIL, 27 passed. The slack
check failed only on its pending row (``nothing fails under the pending
row fdr_top:slack: remove the row``); drc kept the two M4 markers of the
``reseq``'s own route (``fdr_top:drc``), and levels waits for the ``reseq``.
The row was removed, and ``signoff run signoff/fdr_top.toml --only slack
--out build/signoff/fdr_top_slack`` then read::

    PASS  slack        36 of 36 items passed, 165 s
    figures: period_ns=1.176 setup_slack_ns=0.008266 hold_slack_ns=0.00041

The worst setup paths at SS are the three clock gate enables behind input
ports that failed in run 41 (``disp_ready[4]`` +8.3 ps, ``disp_ready[5]``
+9.7 ps, ``in_valid`` +11.4 ps): the 20 ps margin of the flow and the 25 ps
margin of the ECO carried them over. The thinnest hold is +0.4 ps at FF in
``u_delay_line``.

Flat timing (``make flat-timing-slow``, ``make flat-timing-fast``) on the
same databases:

=========  ============================  ===========  ========================
corner     setup                         hold         skew across the hierarchy
=========  ============================  ===========  ========================
SS         -20.1 ps (2 endpoints)         +1.7 ps      81.0 ps (limit 100)
FF         +267.5 ps                      +0.4 ps      70.7 ps
=========  ============================  ===========  ========================

The slow corner fails on ``u_slice3``'s ``slice_busy`` loop (run 38: -7.9 ps,
run 41: +7.0 ps). Its register's clock goes through six delay buffers of the
slice's register branch (arrival 677.8 ps), its output leaves the slice
through ``output208``, crosses the top through two repeaters
(``place8580``, ``place8579``), a NOR2 and two more (``place8565``,
``place8564``, the two at 139 and 141 ps of slew on 24.5 and 27.2 fF) and
comes back through ``input189`` to the enable of the slice's write-buffer
clock gate, whose clock arrives 196 ps before the register's. The top's own
analysis reads each slice as its timing view and gives the top +8.3 ps, so
its ECO never saw this path. The second failing endpoint is the top's
``disp_ready[4]`` gate enable at -0.0 ps. Run 41's flat miss, the
configuration read into ``u_axi.s_axi_rdata[2]``, no longer fails.

The ``reseq`` with its tie cells in the channels (run 46)
--------------------------------------------------------

Run 45's markers at the north-east corners of the window macros were
looked at in its final GDS (M3 to M5 drawn around ``u_window_p2_b0``'s
corner). The channel between a pair of macros is full of vertical M3 and
M5 wires from the top of the channel down, and at the corner wires leave
the channel over the macro and come back onto its M4 pins across its
obstruction. Five of the nets named at the corners are write mask nets
(``net306``, ``net323``, ``net154``, ``net166``, ``net179``), each from a
tie cell above the macro row to one pin. The final database holds 528 tie
cells (512 ``TIEHIx1`` on the write masks, 16 ``TIELOx1`` on data inputs),
each driving one macro pin, and none of them below the macros' top edge: the
channels carried 528 wires from above that need no logic. The write mask
pins lie in the top third of each macro's pin edge.

``flow/reseq/global_place.tcl`` now places each tie cell of a macro pin in
the channel level with its pin, on the first sites past the row halo, after
the channel cells are moved out. A session on run 42's global placement
placed all 528 and legalized them there (no failure, maximum displacement
2.4 um over the whole block). Run 46 (``make final-reseq NUM_CORES=6`` on
the branch at 05f07b0, in the branch's own build folder, beside the top's
runs) took the ``reseq`` from placement:

.. list-table::
   :header-rows: 1

   * - figure
     - run 43 (ties above the macro row)
     - run 46 (ties in the channels)
   * - after the tree, setup / hold at SS
     - +25.6 / +29.1 ps
     - +29.9 / +25.4 ps
   * - global route time
     - 38 minutes
     - 8.5 minutes
   * - global route demand, all layers
     - 543,000 (54.1%)
     - 508,597 (50.7%)
   * - demand on M3 / M5 (the vertical layers)
     - 209,177 / 84,856
     - 200,398 / 68,117
   * - wire length at global route
     - 383,856 um
     - 358,935 um
   * - global route, setup / hold at SS, hold at FF
     - +0.4 / +29.0 / +7.9 ps
     - +10.2 / +28.6 / +10.1 ps
   * - detailed route markers by iteration
     - 30,108, 14,219, 13,605, 3,711, 1,541, 901, 694, 574, 429, 351, 193, 79, 32, 31, 31
       (4 h 58 min)
     - 26,260, 11,259, 11,579, 2,698, 1,222, 520, 375, 271, 205, 124, 100, 72, 45, 25, 25
       (4 h 28 min)

Both global routes end with no overflow. The detailed route, cut at 14
iterations as before, ended with 25 markers where run 43's had 31, and the
window macros' north-east corners are clear. The 25 lie in four places:

- 7 at ``u_window_p3_b0``'s pin edge (x 92.9 to 93.0 um, y 9.9 to 21.7
  um): M4 wires of ``net7136``, ``net3994``, ``net4015`` and a read data
  net across the macro's obstruction and its VSS pins;
- 6 at one spot above the macro row (x 68.5 to 68.9 um, y 45.2 to 45.5
  um), M1 to M3 around ``_17920_``;
- 11 in the crossbar band (x 52 to 58 um, y 70 to 81 um), on M2 and M3;
- 1 on M4 at (54.68, 85.03) um beside a clock net of ``gen_input[6]``.

The routed database reads setup +14.5 ps and hold +27.7 ps at SS, hold
+7.2 ps at FF. The ECO then found 42 slew pins, inserted 44 buffers and
resized one cell (45 cells changed), and began its route on the kept wires
from the 25 markers; with the records written, that route, final, views and
sign-off are for the next pass.

Wire loads in the ECO
---------------------

Run 45's 12 slow pins were the loads of ``net7327``, a net that the ECO's
own repair made (buffer ``wire7329``, 13 loads, 36.8 fF once routed). The
seventh pass's record took its load at the repair to come from the
incremental global route's estimate. A session that repeats run 45's
repair on the same database (``eco_route.tcl`` up to the repair, then
``report_net`` of every net that a new cell drives) shows otherwise: with
the SPEF alone, the 47 new nets had 0.00 fF of wire each, so the repair
sized them on their pins' load. The same session with ``estimate_parasitics
-placement`` ahead of ``read_spef`` made 51 buffers and 6 resizes instead of
47 and 7, and gave its 51 new nets 0.30 to 20.24 fF of wire (median 9.54
fF); the slacks read before the repair were the same in both sessions
(setup +6.2 ps and hold +26.3 ps at SS, +220.8 ps and +5.7 ps at FF), so
the SPEF stands for the nets it holds. ``flow/lib/eco_route.tcl`` now sets
placement estimates before it reads the SPEF. No routed ECO has run with
this yet.

A detailed route continued on run 45's routed ``reseq`` (up to 40
iterations, to see whether the iterations past the cut at 14 clear its 22
markers) was stopped in its first iteration to give its threads to run 46.

Slew into the partitions
------------------------

The top's analysis reads each partition as its Liberty view, and
``write_timing_model`` writes the views' setup constraints at one input
slew (the view's mode file has no driving cell) and gives their input pins
no slew limit. Run 44's ``slice_busy`` loop enters ``u_slice3`` at
``req_valid`` with 139 ps of slew, and in flat timing the slice's input
buffer takes 138 ps behind it. A session on the top's final database (slow
corner) read the slew at every input pin of the five partition instances:
720 of 1,796 over 40 ps, 641 over 100 ps and 293 over 320 ps, the worst
689.5 ps at ``u_slice3/req_key[24]``. A flat count of the pins over their
library's limit, added to ``flow/lib/flat_timing.tcl`` (run on the same
databases with ``scripts/flat_timing.sh``, not through make), confirms them
at the first cells inside the slices::

    corner  pins over   fdr_top  u_slice0  u_slice1  u_slice2  u_slice3  u_reseq  worst
    SS      352         0        33        42        105       114       58       693.4 ps
    FF      173         0        19        10        53        91        0        625.4 ps

The ``reseq``'s 58 at SS are its own slow pins (``reseq:electrical``); the
others are hold and input buffers at the slices' request inputs
(``u_slice3/hold3174/A`` on ``req_key[24]`` the worst), which no sign-off
of either level limits. The views' input pins now carry a 256 ps limit
(``flow/lib/write_views.tcl``); read with it, the same top database shows
464 of the slices' input pins over the limit, so the top's repair and its
sign-off's electrical check see them from its next build on.

A ``make flat-timing-slow`` started to take these figures ran the
``flow_slice`` ECO stage of the merged flow, since the target depends on
every level's stamps, in the same build folder as run 47's make. It was
stopped after 30 minutes in its own ECO route, and a ``make
flat-timing-fast`` behind it within seconds. Between them they cleared the
stage's filler outputs, which run 47 writes after its route anyway, and
the extracted SPEF of the routed database, which run 47's ECO session had
read at its start; that session went on. Its log ``5_2_eco.log`` was truncated by the
second session's, so run 47's repair figures are read from its reports.

The flow on the main line (run 47)
----------------------------------

The branch ``eco-incr`` was merged (853a018): the ECO extracts in a session
of its own, reads its SPEF over placement estimates, the ``reseq``'s ECO
repairs its slow pins and routes on the kept wires, and the ``reseq``'s tie
cells stand in the channels. This changes every level's ECO stage, so
``flow_slice``'s ECO ran again (run 47, ``make final-flow_slice
NUM_CORES=8`` at 853a018, then ``signoff run signoff/flow_slice.toml
--record`` at ca19fce). Its repair was run 42's (one slew pin, one buffer),
the slacks after the ECO read the same to a tenth of a picosecond (setup
+47.6 ps, hold +17.4 ps at SS, +5.9 ps at FF), and the whole route ended
with no marker::

    SIGNOFF PASS flow_slice: 27 passed
    figures: ... cell_area_um2=2897.4 ... setup_slack_ns=0.047397 hold_slack_ns=0.005723

Its final report gives 18,619 cells, 20.3% SLVT and hold buffers at 5.1%
of the cell area, as run 29. ``make views-flow_slice`` then wrote its three
views with the 256 ps limit on each of their 156 input pins and buses
(FLW 948). The top needs building again on the new partitions.

Next
----

- Run 46 through its ECO, final, views and sign-off (a waiting script runs
  ``signoff run signoff/reseq.toml --out build/signoff/reseq46`` in the
  branch's build folder after its make, not recorded).
- The top rebuilt on both.
- ``u_slice3``'s ``slice_busy`` loop in flat timing (-20.1 ps at SS), and the
  slices' input slews, on the top built with the views' input limit.
