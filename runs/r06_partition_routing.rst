Partition routing: supply bridges, the reseq crossbar and its channels
======================================================================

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

Run 15 narrowed the core to 110.16 um, the least that gives each completion
pin two M5 tracks, and let the height follow from 56% (89.10 um). The logic
got about 5,830 um2, and the horizontal overflow above the macro row went
away, but the 10.82 um channels overflowed at their top instead (2,003,
1,353 and 1,467 after 5, 10 and 15 iterations), in gcells of 21 vertical
tracks, each crossed by the wires of a macro pair.

The channels hold no logic, so the router may fill them. Run 16 tried a
region adjustment over the channels alone; the router then counted 20 times
the real M3 and M5 capacity (8,079,843 for 388,002 tracks) and overflowed
worse, so it was dropped. Runs 17 to 19 set M3 and M5 to give up 10% of their
tracks in the whole partition and M4 20% (``flow/reseq/global_route.tcl``):
83 and then 94 overflows were left after the stock 30 rounds, most of them on
M4, and with 100 rounds the global route converged::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              215720        123204           57.11%             0 /  0 /  0
    M3              338468        204868           60.53%             0 /  0 /  0
    M4              224215        118967           53.06%             0 /  0 /  0
    M5              239704         76626           31.97%             0 /  0 /  0

The repair after global routing then found 134 window macro inputs below
their hold requirement (-78 ps at FF) and placed ten buffers in ten minutes,
each buffer rerouting its nets, so run 21 skips it. Hold at those inputs is
-100.9 ps at FF on the global route's wires and is open. Run 21's detailed
route had 31,393 violations after its first iteration (7,594 M2 end-of-line
keep-outs, 3,450 M2 shorts), against 8,048 in ``flow_slice``, and was still
running when this record was written.

flow_slice to GDS and sign-off (run 20)
---------------------------------------

With one stripe in eight bridged, the detailed route went 8,048, 2,013, 1,667,
246 and 193 in its first five iterations and ended at 117 after 65, all on
M4 beside the way macros' pin edges. ``signoff run signoff/flow_slice.toml``
on the result::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 5 pins over; worst _23171_/B 0.3599 ns (at most 0.32)
            fail port_buffers: 4 ports meet logic with no buffer or pad between
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 63.494 ps (at most 60), macro_enable[3]$_SDFF_PP0_/CLK
    FAIL  routing      4 of 7 items passed
            fail rules/Short/M4: 48 ... VDD and age_read_data[19] at 42.972 139.680 um
    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: VDD to VSS to age_read_data[16] to age_read_data[19]
    FAIL  drc          3 of 6 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL flow_slice (not signed off): 22 passed; failed: routing, drc, lvs, clocks, electrical

``make scan-shift-flow_slice`` on the final netlist flushed all eight chains
(3,137 flip-flops, lengths 392 and 393) with no fault in 112 s. Setup is
+2.6 ps at SS and hold +8.1 ps at FF, skew 29.5 ps, static drop
0.40% of the supply, power 24.3 mW (21.2 mW of it the macros' own figure).
The five failures are rows in ``signoff/pending``. The run's function checks
read the testbench while the directed tests of 774b405 were being added to
it; the bench as committed gives the same ``flow_slice`` figures (mutants 30
of 30 and 19 of 20, coverage 100% and 100%) in its own runs. The shorts and spacing
faults lie where the signal wires reach the macro pins past the remaining
bridges: the fakeram pins stand every 0.288 um and the supply stripes every
0.384 um, so every stripe passes within 0.084 um of a pin. The next pass
bridges only stripes clear of the pins (the top and bottom ends of each
macro have no pins). The clock-pin slew of 63.5 ps is on the same register
as in run 7; the step after the tree sized leaves to 60 ps at the slow corner
on placement wires, and the routed wires give 72.9 ps there.

The top on post-tree views (run 22)
-----------------------------------

To build the top while the partitions route, ``make cts-views-PARTITION``
writes each partition's views from its database after the tree, and the top
was built on them (``TOP_VIEWS_FROM=cts``). The partitions stay on the top's
tree and are balanced by their insertion delay (302.8 ps in the slice's slow
view). The tree builder met that by delaying the top's registers, which came
out at 693 to 887 ps (mean 812 ps), 194 ps apart. The queue macros were hung
on that tree 33 ps late to 130 ps early of their 40 ps target, and clock-pin
slew reached 237.7 ps. After the tree setup was -47.7 ps (50 endpoints, a
``clk`` to ``axi_clk`` register read path through four balancing buffers) and
hold -69.5 ps at FF on 31 scan paths. Global routing had no overflow. The
first detailed route ran with 3 threads and was at half of its first
iteration after 33 minutes, so it was stopped and the route stage run again
by hand from the global route with 8 threads.

Not run in these runs: the whole sign-off of ``reseq`` and ``fdr_top``, flat
timing and skew across the hierarchy, the IR split, the scan shift of the
final netlists of ``reseq`` and the top, and the ECO route trial on this
floorplan. The clock-pin slew step changed after the partitions' trees were
built (drivers found by object, clock gates sized too); in both partitions
that step found no clock pin above 60 ps and did nothing, so their trees were
kept.
