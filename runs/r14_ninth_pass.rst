Ninth pass: views characterized at the input slew they allow, the reseq's ECO on run 46, the top again
=======================================================================================================

Runs 46 (finished), 48 and 49. The build folders of the eighth pass were
still on the build machine. The RTL did not change.

Views characterized at an input slew (ca76bf3)
----------------------------------------------

Flat timing of the top's run 44 failed setup by 20.1 ps at SS on
``u_slice3``'s ``slice_busy`` loop, where the top's own sign-off, which
reads the partitions' timing views, gave +8.3 ps
(``runs/r13_eighth_pass.rst``). The flat path (``scripts/flat_timing.sh``
on run 44, ``build/flat_timing/slow/setup.rpt``)::

    u_slice3/output208/Y (BUFx2)        41.0 ps slew
    place8580/Y (BUFx3)                140.6 ps, 24.5 fF
    place8579/Y (BUFx6f)                75.9 ps
    _23934_/Y (NOR2x1)                  36.3 ps
    place8565/Y (BUFx2)                111.8 ps
    place8564/Y (BUFx2)                138.9 ps, 27.2 fF
    u_slice3/input189/Y (BUFx2)        138.0 ps of delay
    ...
    u_slice3/u_write_buffer.u_write_word.u_gate.u_icg/ENA    slack -20.1 ps

``write_timing_model`` writes scalar setup and hold constraints for each
input pin, taken at the input slew that the SDC sets; the views' SDC had
none, so every constraint was taken at an ideal edge. The slice's input
buffer, which took 138 ps here, is a few tens of ps in the view. A trial
session (OpenROAD, slow corner only) on run 44's final database with the
views of runs 47 and 43 read ``u_slice3/req_valid`` at 225.9 ps of slew and
46.3 ps of setup slack; every other data input of the partitions had 75 ps
or more.

``flow/lib/write_views.tcl`` now sets ``set_input_transition -max 80`` on
every input but the clock before it writes a view, and gives every input
pin the same 80 ps as its ``max_transition``, in place of the 256 ps of
b6734fb. The top's repair and sign-off then keep every partition input at
or under the slew at which its setup constraint was taken. Hold constraints,
the early case, keep the ideal edge. Trial views of ``flow_slice``'s run 47
database at SS, against the views with the ideal edge (296 setup and 296
hold values):

.. list-table::
   :header-rows: 1

   * - late input slew
     - setup constraints, change
     - hold constraints, change
   * - 80 ps
     - +22.4 to +29.6 ps (mean +26.8 ps)
     - 0
   * - 120 ps
     - +29.8 to +44.8 ps (mean +41.1 ps)
     - 0

On run 44's final database, 1,133 of the partitions' 1,791 data inputs had
80 ps of slew or less (1,125 under 60 ps) and 658 had more, so the top's
repair has few inputs between a sharp edge and the limit to buffer beyond
those that already failed 256 ps (464). 80 ps costs about 27 ps of setup
at each partition input, which the trial's slacks (46 ps and more) allow.
``make views-flow_slice`` wrote ``flow_slice``'s views again on run 47's
database (FLW 948: 80 ps on 156 input pins and buses in each corner).

The top's ECO now routes on the kept wires as well (``ECO_ROUTE_INCREMENTAL=1``
in ``flow/fdr_top.mk``): run 44's detailed route had ended with no marker,
and its ECO drew the whole route again for 249 changed cells in 1 hour 49
minutes.

The top placed on the new views (run 48)
----------------------------------------

A trial of the new views at placement, ahead of the ``reseq``: ``make
place-fdr_top TOP_VIEWS_FROM=placed`` at ca76bf3 with ``FLOW_SLICE_VIEWS`` at
``flow_slice``'s new views (run 47) and ``RESEQ_VIEWS`` at views of run
43's ``reseq`` written by the new ``write_views.tcl`` outside the build
(4 threads, floorplan to detailed placement in 9 minutes). The placement
repair found 211 slew pins, inserted 354 buffers in 209 nets and resized 31
cells, and repaired 14 setup endpoints. A trial session on its placed
database (slow corner, placement wires, ideal clocks) read:

- every one of the 1,791 partition data inputs at or under 80 ps (worst
  64.1 ps, ``u_slice1/req_set[6]``), where run 44's final database had 658
  over 80 ps;
- worst setup slack +1.5 ps (``scan_out[8]``), no failing endpoint;
  ``u_slice3/req_valid`` at 47.4 ps of slew and +111.1 ps of slack before
  the clock tree;
- no slew violation (``report_check_types -max_slew``).

The run's database was replaced by run 49.

The reseq's ECO and sign-off (run 46)
-------------------------------------

Run 46's ECO, stopped with the last session, ran again from the saved
detailed route with 10 threads (``make final-reseq NUM_CORES=10`` in the
branch's worktree at 05f07b0, whose flow files for the ``reseq`` are
main's). Its repair was the stopped one: 42 slew pins found, 44 buffers
inserted, 1 cell resized, no hold repair, 45 cells changed, no wire
destroyed beyond those of the incremental global route (FLW 998). The
route on the kept wires started from 25 markers and took about 2 hours
25 minutes::

    markers   3,164, 821, 682, 294, 175, 147, 134, 92, 78, 78, 55, 27, 25, 16, 16

It ended with 16, fewer than the 25 it started from, so the ECO kept it.
After the ECO: setup +14.7 ps and hold +27.5 ps at SS, hold +7.2 ps at FF.
The final report (SS): setup +18.9 ps, hold +27.5 ps; 25,753 cells,
3,578.1 um2, SLVT 15.7%, 1,562 hold buffers at 4.4% of the cell area, clock
skew 28.2 ps, clock pin slew 55.9 ps at SS and 47.0 ps at TT.

The build folder of the branch's ``reseq`` was then copied into main's
(stage stamps checked first: only the views would run again) and ``make
views-reseq`` wrote the views at ca76bf3 (FLW 948: 80 ps on 1,202 input
pins and buses in each corner). ``signoff run signoff/reseq.toml --out
build/signoff/reseq -j 6 --record`` at ca76bf3 (22 minutes):

.. list-table::
   :header-rows: 1

   * - check
     - run 34 (recorded)
     - run 46 (recorded)
   * - verdict
     - SIGNOFF OPEN, 24 passed
     - SIGNOFF FAIL, 24 passed (electrical fails only on its pending row)
   * - slack: setup at SS / hold at FF
     - +6.1 ps / +5.7 ps
     - +14.7 ps / +7.2 ps
   * - electrical
     - 58 pins over the slew limit at SS
     - passes (13 of 14 items; the 14th: ``nothing fails under the pending
       row reseq:electrical: remove the row``)
   * - routing
     - 31 markers
     - 16 markers (4 of 13 items passed)
   * - lvs
     - 7 shorting pairs
     - 7 shorts in 5 chains, one of them through VSS; no supply to supply
   * - drc
     - passes
     - passes (3 of 3)
   * - wire length, power
     - 322,569 um, 49.81 mW
     - 303,689 um, 49.77 mW

The row ``reseq:electrical`` is removed, and ``signoff run --only
electrical,lvs,routing --out build/signoff/reseq_el`` then gave electrical
PASS, routing and lvs OPEN under their rows. The 16 markers:

- 6 in the crossbar band above the macro row (x 55 to 58 um, y 78 to
  80 um): signal shorts on M2 (two), M3 and M4, VSS to ``net5133`` on M3,
  and a V2 cut short;
- 5 at x 68.4 to 68.6 um, y 43.2 to 45.4 um, where three signals touch the
  VSS rail on M3 and two short on M2;
- 3 at ``u_window_p3_b0``'s pin edge (x 93.0 um, y 21.2 to 22.3 um) and 3
  at ``u_window_p2_b0``'s (x 65.5 um, y 35.0 to 35.8 um): M4 spacing and
  end of line to the macros' own shapes, and a V4 cut spacing between
  ``read_data[7]`` and ``read_data[8]``.

``doc/pictures/reseq_final.png`` is redrawn from run 46's final database:
the tie cells of the window macros' pins stand in the channels beside the
macros.

The reseq's inputs at the top (run 49)
--------------------------------------

Run 49, ``make final-fdr_top NUM_CORES=8`` at ca76bf3 on the views of runs
47 and 46, stopped in global placement three minutes in, at its first
timing-driven repair::

    [CRITICAL RSZ-2008] buffering pin _23543_/Y: wire step options empty

``_23543_`` is the inverter that drives the ``reseq``'s ``drop_seq[0]``.
Run 46's ``reseq`` gives that pin 25.2 fF in its views (run 43: 15.7 fF;
the next largest are 13.2 and 12.0 fF): its input buffer ``input1699``
stands at (89.1, 57.5) um, 89 um east of the pin at (0, 40.4) um. With the
views' new 80 ps limit, 64 ps after the flow's 20% slew margin, no buffer
in the resizer's pruned list could drive the pin, and the rebuffering
stops (the tool's own comment calls this an internal error of its
algorithm). Two trials ran the same stage from the same database with 4
threads each: with ``set_opt_config -disable_buffer_pruning true`` it
passed both timing-driven repairs (2,155 and 954 buffers) in 4 minutes 47
seconds, and the control stopped again with the same message. At 2cb978d
every top-level stage that repairs kept the whole buffer list
(``flow/fdr_top/buffer_sizes.tcl``), and run 49 started again from
synthesis. Its floorplan stage then stopped with signal 11 in
``repair_timing`` (the floorplan's move sequence ``unbuffer, sizeup, swap,
vt_swap``). Trials on the placed top of run 48 (one thread each) showed
that this build's ``repair_timing`` crashes at once whenever the option is
set, with that sequence and with the default one, and runs when the option
is set and cleared again, as in the control. At 8153c8c the option is set
for global placement and ``repair_design`` only: ``buffer_sizes.tcl`` wraps
``repair_timing`` so that it clears the option for the call and sets it
again after (a trial ran ``repair_design``, ``repair_timing -setup`` and
``-hold`` in one session without a crash), and only global placement,
resizing, global route and the ECO source it. Run 49 started a third time,
from synthesis at 8153c8c, and its detailed placement's ``repair_timing``
(``flow/lib/finish_place.tcl``, which does not source the script) crashed
the same way: the setting is written into the database
(``report_opt_config`` on ``3_4_place_resized.odb``: true). At a2cdb67 the
setting is set only for the call inside a wrapper of ``repair_design`` and
for global placement (``flow/fdr_top/pre_global_place.tcl``, cleared first
thing in ``flow/fdr_top/global_place.tcl``), and cleared whenever
``buffer_sizes.tcl`` is sourced; a trial ran ``repair_design`` and then
``repair_timing -setup`` in one session without a crash, with the setting
false at the end.

Run 49's fourth start, from synthesis at a2cdb67 (8 threads), placed the
top in 14 minutes. Global placement's two timing-driven repairs found 581
and 559 slew pins and inserted 2,155 and 954 buffers; resizing then found
152 and inserted 234. The trial session on its placed database (slow
corner, placement wires, ideal clocks, the views of runs 46 and 47):

- worst setup slack +32.8 ps (run 48's trial: +1.5 ps), no failing
  endpoint, no slew violation;
- every partition data input at or under 64.9 ps (``u_slice2/req_key[25]``);
  ``u_reseq/drop_seq[0]`` at 48.9 ps; ``u_slice3/req_valid`` at 40.9 ps and
  +183.3 ps of slack before the clock tree.

The clock tree stage was running when these records were written; the
build folder keeps the stages done. An input buffer 89 um from its pin is the
``reseq``'s own placement, left for its next build.

``make scan-shift-reseq`` on run 46's final netlist: PASS, 8 chains, 3,067
scan flip-flops, 0 problems (102 s).

``doc/pictures/fdr_top_placed.png`` is redrawn from run 49's placed
database (``make pictures`` draws the same from ``build/fdr_top/base_placed.odb``).

Left running
------------

- Run 49's clock tree stage (``make final-fdr_top NUM_CORES=8`` at
  a2cdb67). The next stages resume from the build folder's stamps.
- A trial of a second ECO pass on run 46's routed ``reseq``, outside the
  flow and the build folder (6 threads): the ECO's extraction and repair on
  the ECO's own result (2 cells changed), then its route on the kept wires
  from the 16 markers: 318, 177, 133, 57, 42 markers after iterations 0 to
  4 when these records were written. It asks whether more iterations on
  the kept wires clear the markers that the cut at 14 leaves.
