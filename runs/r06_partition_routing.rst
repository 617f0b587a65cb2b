Partition routing: supply bridges, the reseq crossbar and its channels
=====================================================================

Runs 10 to 15 took both partitions from placement into detailed routing.
Two faults stopped them, one in each partition, and the ``reseq`` needed
three floorplans before its global route converged.

flow_slice: M4 faults at the macro pins (run 10)
------------------------------------------------

Run 10 (working tree of 7941ed9) global-routed with no overflow and +2.2 ps
of setup at the slow corner, but its detailed route converged slowly::

    iteration        0      1      2      3
    violations   9,453  3,572  3,366  2,161

After four iterations (about 55 minutes) most of what was left was on M4::

    Viol/Layer          M2     M3     V3     M4     V4     M5
    Metal Spacing       92     24      0    603      0      2
    Short              154    168      1    664      1      5
    eolKeepOut          36     15      0    321      0      9

The fakeram macros have 110 M4 supply stripes a net at a pitch of 0.77 um,
and ``flow/lib/bridge_macro_supplies.tcl`` extended every one of them across
the halo to the nearest core strap (964 bridges). The bridges filled the M4
tracks beside the macros' signal pins, where every pin is reached on M4. Run
10 was stopped, and from run 12 on only every eighth stripe is bridged (124
bridges in ``flow_slice``, 96 in ``reseq``). Each macro column is still one
piece with the core grid, which is what the bridges are for.

reseq: the completion crossbar (runs 11 to 14)
----------------------------------------------

The global route of run 8 left about 20,000 overflows. Each of the eight
window macros takes its 56-bit fields and 10-bit number from any of the 16
completion inputs, and with the completion pins in core order every bit of
every write multiplexer collected inputs from the whole 125 um width. Above
the macro row only M2 and M4 run east and west, and over the macros nothing
does.

Run 11 tried two floorplans on the placed block with a global route of 15
iterations and no repair (``flow/lib`` was not changed for it):

====================================================  ============  =========
floorplan                                             overflow      M2 / M4 use
====================================================  ============  =========
run 8, core-ordered pins                              about 20,000  not read
bit-sliced pins (bit k of all 16 cores side by side)  1,798         64% / 53%
bit-sliced pins, channels soft-blocked                702           59% / 55%
====================================================  ============  =========

With the bit-sliced pins we kept the channel blockage and ran the flow
(runs 12 to 14):

- Run 12, channel middles hard-blocked and pin strips soft: after the tree
  +26.5 ps setup, +27.9 ps hold, 25 ps skew, 4.3% hold buffers; global route
  at 1,817 overflows after 25 iterations. Read multiplexers (``AO22``,
  ``OR4``) stood in the pin strips at the bottom of the channels, and their
  nets crossed the macro row, where the capacity is zero.
- Run 13, whole channels hard-blocked: legal placement failed (DPL-0036, 52
  cells out of its reach of 100 rows).
- Run 14, whole channels soft-blocked, and the 64 cells that the global
  placer still left there moved above the macro row
  (``flow/reseq/global_place.tcl``): 4,065 overflows after 5 iterations and
  2,282 after 15, stopped.

In run 14 the overflow lay along the top of the macro row. The write data of
each window comes from all 68 bit slices, so its nets run east or west just
above the row to their channel, and a net that could not get into its
channel from above crossed the macros. The logic above the row held 3,548
um2 of cells in about 5,250 um2, 68% before routing, because the channels
count in the 56% starting utilization but hold no logic.

Run 15 narrows the core to 110.16 um, the least that gives each completion
pin two M5 tracks, and lets the height follow from 56%. The channels become
10.82 um, still about 380 vertical tracks for the 300 nets of a pair of
macros, and the logic gets about 5,830 um2.
