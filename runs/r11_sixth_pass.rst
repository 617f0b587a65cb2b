Sixth pass: the partitions rebuilt from committed files on a new build machine, the top's setup margins
======================================================================================================

Runs 42 to 44. The RTL did not change. The build folder of the earlier
passes was gone with its machine, so every result of runs 29, 34 and 41 had
to be made again from the committed files. ``flow_slice`` and the
``reseq`` reached their GDS and their sign-off again, with the figures of
runs 29 and 34; the top, which reads both partitions' views, could not be
built after them in the time left.

The partitions from an empty build folder (runs 42 and 43)
-----------------------------------------------------------

Both partitions were started from an empty build folder at c6edfe3, side by
side: ``make views-reseq NUM_CORES=8`` and ``make views-flow_slice
NUM_CORES=4``. Every figure read so far equals the earlier run's:

- ``reseq`` (run 43, against run 34): after the tree setup +25.6 ps and
  hold +29.1 ps at SS, clock skew 26.3 ps; the global route's repair put
  85 slew buffers on 45 nets; the detailed route's markers by iteration
  were 30,108, 14,219, 13,605, 3,711, 1,541, 901, 694, 574, 429, 351, 193,
  79, 32, 31, 31, as in run 34: the same 31 markers at the cut. Its
  report-only ECO, final and views followed: final report setup +8.3 ps
  and hold +26.3 ps at SS, 25,779 cells, 3,580.2 um2, SLVT 15.7%, hold
  buffers 4.4%, as run 34. ``make signoff-reseq`` (at b8d9295) ended in
  SIGNOFF OPEN with 24 checks passed and routing, lvs and electrical open,
  in 21 minutes with 8 jobs; its recorded figures are run 34's (setup
  +6.1 ps, hold +5.7 ps), so ``runs/signoff.csv`` did not change. The lvs
  check now lists the shorts as 5: VDD to ``net5184``, one chain from VSS
  through ``_00316_`` and ``_15295_`` to ``net60``, and three signal
  pairs, the 7 touching pairs of run 34's record.
- ``flow_slice`` (run 42, against run 29): after the tree setup +31.1 ps
  and hold +24.9 ps at SS, skew 28.8 ps, 18,543 cells, SLVT 20.4%, hold
  buffers 5.0% of the cell area; detailed route 7,766, 1,686, 1,279, 100,
  19, 14, 14, 0. Its ECO read setup +48.6 ps and hold +17.8 ps at SS, hold
  +6.5 ps at FF on the extracted route, made run 29's one repair (one cell)
  and drew the whole route again: 7,795, 1,654, 1,322, 72, 9, 9, 0. Its
  final report gives setup +50.4 ps at SS, hold +3.7 ps at FF, 18,619
  cells, 2,897 um2, SLVT 20.3% and hold buffers 5.1% of the cell area, the
  cells, area and shares of run 29. ``make signoff-flow_slice`` (at
  77c9323) ended in SIGNOFF PASS with 27 checks passed, in 19 minutes with
  6 jobs; its recorded figures (setup +47.4 ps, hold +5.7 ps, 2,897.2 um2,
  205,460 um of wire, 24.24 mW) are run 29's, so ``runs/signoff.csv`` did
  not change.

This machine took 20 to 30 minutes for each detailed route iteration of the
``reseq`` with 8 threads, and 26 to 44 minutes for the first ones of
``flow_slice``'s with 4, beside each other, where the earlier passes' notes
give 3 to 10 minutes an iteration for the ``reseq``. The ``reseq``'s route,
cut at 14 iterations, could not end before late in the session, and the
top, which reads both partitions' views, could not be built after it.

The top's setup margins (801bc7e, not run)
------------------------------------------

Run 41's three clock gate enables behind the ``disp_ready`` inputs were
repaired by the ECO to its 10 ps target, read -0.3 ps on the ECO's own
extraction after the route drawn again, and -6.3 ps in sign-off: 16 ps lost
after the repair. The top's flow now repairs setup to 20 ps after the tree
and at global route (``SETUP_SLACK_MARGIN``), and its ECO to 25 ps
(``ECO_SETUP_MARGIN``). Run 44 started the top from synthesis on runs 42
and 43's views with them (``make final-fdr_top NUM_CORES=8`` at effffdf);
it passed placement and was left unfinished in its tree step, so no top
has yet been routed or signed off with these margins.

An incremental route after the ECO (trial, not taken)
-----------------------------------------------------

The ECO draws a changed block's whole route again (one cell in
``flow_slice``'s case: 7,795 markers at the first iteration, about as long
as the first route). A trial on a branch of the flow extracted the routed
database in a session of its own, repaired in a second session that read
that SPEF, destroyed only the wires of nets whose pins changed, and ran the
detailed router on the kept wires. On run 42's ``flow_slice`` database:

- The second session's slacks equalled those of the stage's own extraction
  (+48.6 and +17.8 ps at SS, +278.2 and +6.5 ps at FF).
- It found the same one changed cell, and no wire left to destroy on the
  changed cell's nets after the incremental global route.
- The detailed router kept the existing wires (0 markers at 10% and 20% of
  its first iteration, where the whole route had 1,774 at 40%), but went
  over the whole block: track assignment took 90,405 vertical wires, and
  after 18 minutes with 2 threads, beside the two other routes, it stood at
  30% of its first iteration with 62 markers.

It was stopped there, to leave the cores to runs 42 and 43, and run again
from the start with 6 threads once ``flow_slice``'s sign-off had ended,
beside the ``reseq``'s sign-off and the top's first stages. Against the
stage's whole new route (run 42, 4 threads, beside the ``reseq``'s route)::

    route            markers by iteration                    minutes by iteration        after the ECO (ps)
    whole, run 42    7,795, 1,654, 1,322, 72, 9, 9, 0         29, 44, 37, 21, 10, 0.4, 10 setup +47.6 SS, hold +17.4 SS, +5.9 FF
    kept wires       173, 142, 142, 10, 0                     20, 18, 7, 8, 3             setup +48.4 SS, hold +17.3 SS, +6.1 FF

The route on the kept wires ended clean in five iterations and 56 minutes
(205,405 um of wire by the router's count), with slack
within a picosecond of the whole route's; each of its first iterations
still visits the whole block. The two ran with different thread counts
beside different loads, so the times compare only roughly. The kept-wire
route was not signed off, and it is not on the main line of the flow: the
flow keeps drawing the whole route again. On the ``reseq`` it has not been
tried.

Next
----

- The top on runs 42 and 43's views with the new margins, its sign-off and
  flat timing.
- The route on kept wires after the ECO, tried on the ``reseq``'s 31
  markers and with its slow pins repaired, then signed off.
