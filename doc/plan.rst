Kentor-FDR plan
===============

Kentor-FDR is the flow dispatcher and resequencer in front of one cluster of
16 packet cores. It takes one ingress descriptor per clock at 850 MHz, looks
up its flow in a hashed table of 4,096 flows, sends it to the core that owns
the flow, and returns the cores' completions to ingress order per port on the
egress. The chip has four clusters, so four of these blocks serve the 64
cores. This plan is the specification of the block. The ports, fields and
registers are specified in `Interface <interface.html>`__.

The flow lookup with a full-key compare and the idle timeout follow
"Multicore Flow Processor with Wire-Speed Flow Admission Control",
Section II.3. The reorder window is sized from "Resequencing Worst-Case
Analysis for Parallel Buffered Packet Switches", Sections I and III.

Levels and partitions
---------------------

The block is built hierarchically on ASAP7. The top level ``fdr_top``
contains two hardened partitions: ``flow_slice``, placed four times
(``u_slice0`` to ``u_slice3``), and ``reseq``, placed once (``u_reseq``).

==============  ======  ================  ===========================================
level           placed  cells (estimate)  macros
==============  ======  ================  ===========================================
``flow_slice``  4       21,000            ``WAYS`` x fakeram_256x128 (ways),
                                          1 x fakeregfile_128x64 (age)
``reseq``       1       19,000            8 x fakeregfile_128x64 (windows)
``fdr_top``     1       13,000 own        4 x fakeregfile_64x64 (core queues)
==============  ======  ================  ===========================================

That is 53,000 unique and about 116,000 placed cells, with 32 macros at four
ways. The first synthesis of the top alone gives 16,917 cells, which changes
no outline, because the top's area is set by the partitions and pins.
``WAYS`` may be 3, 4 or 5 and moves the size more than anything else. It
stays at 4, as planned, until the first synthesis count sets it, and that
count will be recorded in the run records. The table's capacity follows it
(3,072, 4,096 or 5,120 flows).

Clocks, modes and resets
------------------------

===========  ===========  ==========  ================================================
clock        port         period      notes
===========  ===========  ==========  ================================================
``clk``      ``clk``      1.176 ns    main clock of every level
``axi_clk``  ``axi_clk``  2.352 ns    ``clk``/2 made outside the block, rising edges
                                      aligned at the ports, timed with ``clk``
shift        both         10.0 ns     scan shift, both ports driven by the tester
===========  ===========  ==========  ================================================

Only the AXI4-Lite slave runs on ``axi_clk``. Paths between the two clocks
are ordinary single-cycle paths with no synchronizers, so the two clock trees
are balanced against each other and the skew limit of 100 ps applies across
both and across the hierarchy. The modes are ``func`` (``scan_en`` low) and
``shift`` (``scan_en`` high).

Both resets are active low and synchronous to their clocks at the ports.
ASAP7 has no scan flip-flop with an asynchronous reset, so there is no
asynchronous reset anywhere. ``rst_n`` is registered once at the top
(``rst_q``) and again at the input of every partition. ``axi_rst_n`` is
registered once on ``axi_clk`` and resets only the handshake state of the
AXI4-Lite slave. Configuration and counters live on ``clk`` and are reset by
``rst_n`` alone, so a reset of the AXI domain never changes how traffic is
dispatched. What each reset does alone is specified in
`Interface <interface.html>`__.

Data path
---------

The top registers each ingress descriptor, gives it the next sequence number
of its ingress port and computes the Toeplitz hash of its five-tuple. Hash
bits [1:0] select the slice and bits [9:2] the set. The key is broadcast to
the four slices with one valid per slice. Every slice has the same fixed
latency, so at most one result leaves the slices in any cycle and the top
needs no arbitration there.

A slice reads every way of the set, corrects it, compares the keys and
decides in one cycle between a hit, an install on a core below its queue
threshold, or a rejection. Installs and expiries go into a write buffer of
32 entries, which drains in cycles without a lookup. Under uniform hashing a
slice is idle three cycles in four, which leaves room to drain an install
and an expiry for each lookup. A background scanner reads one age row
per cycle and expires flows that have been idle longer than ``TIMEOUT``. The
slice is specified in `Flow slice <flow_slice.html>`__.

The top checks the chosen core's queue, writes the descriptor into the queue
or straight into the dispatch register when the queue is empty, and sends a
drop notice to the resequencer for every rejected or queue-full descriptor.
The resequencer writes each completion into the window of its ingress port
at the slot given by the low 8 bits of its sequence number, and releases the
head of each window in order. It is specified in `Resequencer <reseq.html>`__
and the top in `Top level <top.html>`__.

Pipeline and latency
--------------------

=====  ==================================================  =====
edge   stage                                               level
=====  ==================================================  =====
E0     ingress transfer into ``in_reg``                    top
E1     ``hash_reg``: hash, sequence number, slice select   top
E2     ``slice_in``: way macro addresses                   slice
E3     way macros read                                     slice
E4     ``ecc``: SEC-DED correction of every way            slice
E5     ``cmp``: key compare of every way                   slice
E6     ``decide``: hit or install, result                  slice
E7     ``result_reg``: result of the one valid slice       top
E8     queue-full check, ``disp_reg`` (bypass) or queue    top
       write, drop notice
E9     dispatch transfer through the bypass                top
=====  ==================================================  =====

We count latency from the edge of the ingress transfer to the first edge at
which the dispatch transfer can complete, with no contention and
``disp_ready`` high. Through the empty-queue bypass this is 9 cycles (E0 to
E9). When the queue is not empty the descriptor is written at E8, read at E9
at the earliest and loaded into ``disp_reg`` at E10, so the transfer can
complete at E11. The bound of the specification is 11 cycles, so the bypass
is required and the queue path uses the whole margin.

Throughput is one descriptor per cycle, 850 Mpps, under uniform hashing and
a free egress. The testbench workload must reach 1,000 descriptors per 1,000
cycles at the ingress.

Flow table sizes
----------------

Write buffer
~~~~~~~~~~~~

A slice sets ``slice_busy`` when its free count F is no more than the number
n of its own descriptors in E2 to E5 plus one (F <= n + 1). Besides those n,
the descriptor sampled at that edge and one more sent while the registered
flag is still low can push an install, and F >= n + 2 covers them all. With
n at most 4 the flag rises at 5 free entries at the latest, so 27 of the 32
entries take installs and expiries before the ingress is held. With 8
entries the same rule left too little room (finding 1 of the
`design review <design_review.html>`__), and with 16 a burst of one slice's
installs under flow churn still met it (finding 19). The scanner pushes an expiry only
at an edge without a decision and only with room beyond its slice's lookups
in flight, so it never takes the reserve. The rule and its derivation are in
`Flow slice <flow_slice.html>`__.

Under uniform hashing a slice is idle three cycles in four, which leaves
room to drain an install and an expiry for each lookup. Under flow churn
nearly every lookup installs a flow and the scanner retires each flow a few
hundred cycles to some thousands of cycles later, so the drain is busy two
cycles in three. The expiries are kept out of the bursts of installs, and a
burst must outnumber its slice's drain cycles by 23 to meet the reserve. The
testbench's churn runs hold ``in_ready`` high in every cycle of
seeds 1 to 64 of ``churn`` and ``churn_new`` and seeds 1 to 32 of
``churn_6000`` and ``churn_10000`` (see `Verification <verification.html>`__).

Scanner sweep and the timeout rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The age macro holds two sets per row, so a sweep visits 128 rows. Without
stalls a sweep takes 128 cycles. Under sustained lookups to one slice no
cycle is free to drain the buffer or push an expiry, and a row is not read
at an edge that writes a stamp to it. After 64 cycles without a visit the
scanner raises ``slice_busy`` until the next visit. Two visits are then at
most 75 + 2 x ``WAYS`` cycles apart (83 at four ways), and two visits of one
row at most 128 x 83 = 10,624 cycles. We specify
``SWEEP_CYCLES`` = 16,384 as the bound, which leaves margin at every
``WAYS``. The derivation is in `Flow slice <flow_slice.html>`__.

A way's age is (tick count - stamp) mod 2\ :sup:`STAMP_BITS`, and the scanner
expires it when a visit finds the age greater than ``TIMEOUT``. An idle flow
is therefore retired only if some visit falls while its age lies between
``TIMEOUT`` + 1 and 2\ :sup:`STAMP_BITS` - 1. After that the age wraps and the
flow looks young again. With one tick every ``PRESCALE`` + 1 cycles, a window
of 16,384 cycles contains at most

    T\ :sub:`s` = floor(16384 / (``PRESCALE`` + 1)) + 1

ticks. Take the last visit at which the true (unwrapped) age was at most
``TIMEOUT``. The next visit comes at most T\ :sub:`s` ticks later, with a
true age of at most ``TIMEOUT`` + T\ :sub:`s`. If that is below
2\ :sup:`STAMP_BITS` the age has not wrapped and the visit expires the flow. So
the registers must satisfy

    ``TIMEOUT`` + floor(16384 / (``PRESCALE`` + 1)) + 1 < 2\ :sup:`STAMP_BITS`

with ``TIMEOUT`` at least 1. The register block refuses a write that breaks
the rule. At ``WAYS`` = 4 the stamp has 7 bits. The reset values
(``TIMEOUT`` = 124, ``PRESCALE`` = 0xFFFFF) give T\ :sub:`s` = 1 and a timeout
of about 153 ms. The fastest legal setting is ``PRESCALE`` = 130, which gives
T\ :sub:`s` = 126 and allows only ``TIMEOUT`` = 1.

Reorder window
~~~~~~~~~~~~~~

The cores are parallel paths between the dispatcher and the resequencer, and
each path buffers at most 16 descriptors in its queue. Section I of the
resequencing reference gives the simple worst-case bound of the resequencing
queue as the buffering of one path times the number of paths, which is
16 x 16 = 256 descriptors per ingress port. Section III shows that the exact
worst case is one path fewer (240), so 256 has margin and keeps the slot
index to the low 8 bits of the sequence number.

A core can hold a descriptor for any length of time, so the queue bound alone
does not hold the window. The top therefore counts issued minus released
descriptors per port and never lets a port exceed 256 outstanding. Sequence
numbers are 10 bits wide, four times the window, so that a late or duplicate
completion from the previous 256 numbers can never look current. Holding
``in_ready`` low for one port holds all ports (head-of-line blocking), which
we accept because the limit is only reached when a core stalls.

Floorplan
---------

Every partition is a rectangle routed on M1 to M5 at a starting utilization of
56%. The core area follows from

    A\ :sub:`core` = (A\ :sub:`cells` + A\ :sub:`macros`) / 0.56

with the macro sizes from the kit's LEF: fakeram_256x128 16.72 x 84.0 um
(1,404.5 um\ :sup:`2`), fakeregfile_128x64 8.36 x 33.6 um (280.9 um\ :sup:`2`)
and fakeregfile_64x64 8.36 x 28.0 um (234.1 um\ :sup:`2`). The cell areas
below are estimates at about 0.12 to 0.13 um\ :sup:`2` per cell. All figures
in this section are estimates until synthesis gives the real areas, and the
outlines will be derived again from those.

==============  ============  =============  ============  =====================
level           cells (um2)   macros (um2)   core (um2)    outline (um)
==============  ============  =============  ============  =====================
``flow_slice``  2,660         5,899          15,280        91 x 168
``reseq``       2,300         2,247          8,120         125 x 65
==============  ============  =============  ============  =====================

The flow derives each outline again from the synthesized netlist with scan
flip-flops in (see `Flow <flow.html>`__). With the present RTL this gives
90.02 x 168.48 um for the slice and 110.16 x 89.10 um for the ``reseq``,
whose logic came out at 3,241 um\ :sup:`2`, 40% above the estimate. The
``reseq`` core is as narrow as its completion pins allow, so that its logic
has room above the window macros (see `Flow <flow.html>`__).

Flow slice
~~~~~~~~~~

The four way macros stand two high at the west edge (MY, R180) and the east
edge (R0, MX), with their pins toward the centre and their read data toward
the mid-line where ECC and compare sit. Two macros high give the height of
168 um, and the area then gives the width of 91 um, of which 33.4 um are
macros and 57.6 um are the logic column. The age macro stands at the north
end of the centre column. The ports are on the north edge.

At five ways the fifth way macro stands at the north end of the centre column
beside the age macro, and the slice grows to about 112 x 168 um by the same
formula. The top then grows by four times the extra width.

Resequencer
~~~~~~~~~~~

The eight window macros stand in a row along the south edge with access
channels between them. The 1,120 completion pins are on the north edge, and
at two M5 tracks (96 nm) per pin they take 108 um of it, which sets the width
of 125 um. The egress pins are on the east edge and the links to the top on
the west edge.

Top level
~~~~~~~~~

The top routes on M1 to M7 and crosses the partitions on M6 and M7. The four
slices stand in a row along the south edge with 10 um channels between them.
A band of 36 um along the north edge holds the ingress and hash logic at the
west end, then the result mux, the core queues and the dispatch registers.
The ``reseq`` stands in the north-east corner, under the completion pins and
15 um below the die edge. The AXI slave, the configuration, the counters and
the ECO's spare buffers are below it. Every partition keeps at least 5 um to
the die edge for pin access.

- Width: 5 + 4 x 91 + 3 x 10 + 10 + 125 + 5 = 539 um.
- Height: 5 + 168 + 5 + 36 = 214 um.

These sums use the partitions' cores. The flow keeps each core 2.16 um
inside its partition's boundary, which adds 4.32 um to every partition in
each direction. With that and the present outlines the top becomes about
5 + 4 x 94.2 + 3 x 10 + 10 + 129.3 + 5 = 556 um wide and
5 + 172.8 + 5 + 36 = 219 um high. The top's floorplan is derived from the
partitions' abstracts, so these figures, not 539 x 214, hold until the
partitions are final.

The top's own logic needs about (1,625 + 936) / 0.56 = 4,570 um\ :sup:`2`,
far less than the room the partitions leave, so the die is set by the
partitions and the pins.

Macro pins sit on one edge on M4, so macros are mirrored to face the logic
and never rotated. Macros are placed flush with the core edges to keep the
rows long enough for tap cells.

Clocking
--------

The clock enters on the south edge. Each partition has its own tree from its
clock pin, and the top balances the partition pins, the core queue macros
and its own registers to the same arrival. The ``axi_clk`` tree is built
with ``clk`` as its reference, because the two exchange data every cycle.
The fakeram inputs need 50 ps of hold at every corner. We plan to clock the
way macros slightly early rather than pad every input, to stay inside the
limit of 10% of cell area for hold buffers.

Power
-----

The top's power grid is on M8 and M9, fed from a bump array with the bumps of
each rail 50 um apart. The partitions have their supply pins on M5. The
macro powers are estimates (1.5 mW per fakeram_256x128 and 0.8 mW per 1R1W
macro), which gives 6.8 mW per slice, 6.4 mW in the ``reseq`` and 3.2 mW for
the core queues. Logic power comes from the workload run of the testbench.

The static IR drop limit is 3% of each rail. A cell inside a partition sees
the drop of the top's grid up to the partition's supply pins plus the drop of
the partition's own grid, so the limit is split as 2% for the top and 1% for
each partition.

DFT and clock gating
--------------------

Full scan replaces every flip-flop with an SDFH cell after synthesis. Chains
are stitched by location, hold at most 500 flip-flops each and never mix
``clk`` and ``axi_clk``. The slice has 12 chains, the ``reseq`` 8 and the
top 10 of its own, which gives 66 chains on the top ports. The top's chain 65
carries the ``axi_clk`` flip-flops and chains 56 to 64 its ``clk``
flip-flops, so the top may hold up to 4,500 ``clk`` flip-flops. Its first
synthesis gives 4,048 flip-flops, about 3,915 on ``clk`` (435 a chain),
which is why the top has two more chains than the ``reseq`` (finding 10 of
the `design review <design_review.html>`__). The slice's 32-entry write
buffer gives it 5,116 flip-flops, 427 a chain at most, and the ``reseq``'s
first scan insertion gives 2,912, with a longest chain of 364. The chain mapping is given in
`Integration notes <integration.html>`__.

Register banks with an enable (pipeline payloads, window entries,
configuration, counters) are gated through a wrapper around ICGx1, whose SE
pin is tied to ``scan_en``. Memories sit behind wrappers that keep the
macros' own pin names.

ECO revision
------------

The chip floorplan revision moves the completion bus from the north edge to
the east edge and tightens the completion input delay to 588 ps and the
dispatch output delay to 612 ps. It is applied as a script on the routed
base, with the clock tree frozen and the slices untouched, and may add,
resize or move at most 6% of the cells of the top and of the ``reseq``. The
base is laid out for it as follows.

- The ``reseq``'s completion pins face a margin of 15 um below the north die
  edge. With the kit's pitches of 36 nm (M2), 48 nm (M4) and 64 nm (M6) the
  margin holds 416 + 312 + 234, about 960 horizontal tracks. A margin of 5 um
  gave only 321 tracks for 1,120 nets. The nets that do not fit in the margin
  run over the ``reseq`` on M6 and M7, so the base keeps M7 over the
  ``reseq`` at most 20% used.
- The ECO's net set is global-routed on the base floorplan before the
  floorplan is frozen, and the trial is kept as a run record.
- Every moved port needs its own buffer, 1,120 in all. That is 8.6% of the
  top's planned 13,000 cells, and the top's allowance is only 780. The first
  synthesis gives the top 16,917 cells (see `Top level <top.html>`__), whose
  6% is 1,015, still short. So the base places
  about 1,150 spare buffers with tied inputs along the east edge, in the
  control region below the ``reseq``. Wiring a spare in adds, resizes and
  moves no cell.
- The 6% is counted from each level's own routed cells (about 780 at the top
  and 1,140 in the ``reseq``), never from their sum.
- The base closes the dispatch outputs against 612 ps and the completion
  inputs against 588 ps, so the ECO only has to mend wires. The ECO must
  prove equivalent to the base RTL and keep the latency bound.
