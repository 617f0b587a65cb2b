Top level
=========

``fdr_top`` takes one ingress descriptor per cycle, gives it a sequence
number and a Toeplitz hash, steers it to one of the four ``flow_slice``
partitions and carries its payload alongside the slice until the result comes
back. The result either dispatches the descriptor to its core or drops it with
a notice to ``reseq``. The top also holds the 16 core queues, the per-port
credit counts, the tick prescaler and the AXI4-Lite register block. Every
register of the top is in ``rtl/top`` and every module sits in its own file.

Pipeline
--------

The descriptor moves one stage per edge when nothing holds it.

=====  ==================  =========================================================
edge   register            work in the cycle before the edge
=====  ==================  =========================================================
E0     ``in_reg``          ingress transfer (or skid entry moved up)
E1     ``hash_reg``        Toeplitz hash, sequence number, slice one-hot, issue pulse
E2     delay stage 1       slice samples ``req_valid``, ``req_set``, ``req_key``
E3-E6  delay stages 2-5    slice lookup, payload waits in clock-gated banks
E7     ``result_reg``      result of the one slice whose ``res_valid`` is high
E8     ``disp_reg``        queue-full check, bypass or queue write, drop notice
E9                         dispatch transfer with the bypass
=====  ==================  =========================================================

The latency is counted from the ingress transfer edge to the first edge at
which the dispatch transfer can complete.

- Bypass: E0 to E9, so 9 cycles. The bypass is taken when the core has no
  entry stored or in flight in its queue and its ``disp_reg`` is empty or
  completes a transfer at E8.
- Through the macro: the entry is written at E8, the read address is sampled
  at E9 when ``disp_reg`` empties at that edge, the data is loaded into
  ``disp_reg`` at E10 and the transfer completes at E11. That is 11 cycles,
  the specification's limit.

The smoke simulation measured 9 for an isolated descriptor, 9 for a
descriptor whose ``disp_reg`` empties at E8, and 11 through the macro.

Hash stage
~~~~~~~~~~

With the key string sent from ``in_data[103]`` down and ``K[134]`` first, hash
bit *j* is the parity of ``key[m] & K[m+j]`` over the 104 key bits. Only
``h[9:0]`` is used, so only ``K[112:0]`` is kept in the live key register. Each
of the ten bits is 104 AND2 gates and a 7-level XOR2 tree, about 8 gate levels
from ``in_reg`` and the live key to ``hash_reg``. That fits one 1.176 ns cycle
at SS with room for the fanout of each key bit to ten trees, so we compute the
whole hash in E1 from ``in_reg``. An extra stage would make the bypass path 10
cycles, which is allowed, but the macro path 12, which is not. If timing ever
forces a split, it goes after the third XOR level (13 partial parities per
bit), and the queue path must first lose a cycle.

Ingress and steering
--------------------

``in_ready`` is a register. It is high in the next cycle only if one entry of
the two-entry buffer (``in_reg`` and one skid register) will be free after
this edge whatever E1 does, no port is at the credit limit, no flush is
requested or running, and ``rst_q`` is high. A FLUSH write lowers it from the
edge that takes the write.

``hash_reg`` keeps the target slice as a one-hot vector that is zero when the
stage is empty. ``req_valid[s]`` is that bit with ``slice_busy[s]`` masked out.
While the target slice is busy the descriptor stays in ``hash_reg``, ``in_reg``
stays full, and the skid fills, so the ingress stops behind it.
``req_key`` and ``req_set`` are broadcast from ``hash_reg``.

Credit margin
~~~~~~~~~~~~~

The outstanding count of a port is incremented by the registered issue pulse
(one cycle after E1) and decremented by ``rel_valid``. When ``in_ready`` is
computed from a count, these descriptors can still be added to it:

- one in the issue register, not yet counted,
- at most one in the buffer (two only if ``in_ready`` is already low),
- one accepted at this edge and one at the next, before the low ``in_ready``
  is seen.

That is four, so ``in_ready`` is held low while any port's count is above
252. Every port is stopped, not only the one at the limit, which is the
intended head-of-line blocking. The smoke run with releases stopped reached
254 outstanding, and a run with a margin of 1 reached 257 and failed.

Results and drops
-----------------

``result_reg`` takes the payload from the last delay stage and ORs the code
and core of the slices under their ``res_valid``. In the cycle after E7 the
core's full flag is read and the descriptor is delivered or dropped.

==================  ===================  ===========  ===========
slice result        core queue           status       drop core
==================  ===================  ===========  ===========
HIT or INSTALL      occupancy below 16   delivered
HIT or INSTALL      occupancy 16         11           chosen core
SET_FULL            any                  01           0
NO_CORE             any                  10           0
==================  ===================  ===========  ===========

A drop is registered at E8 into the drop notice to ``reseq`` (handle, length,
port, sequence number, status, core), which ``reseq`` never refuses. The
queue-full counter counts drop notices with status 11.

Core queues and dispatch
------------------------

Each of the four ``fakeregfile_64x64`` macros holds the 16-entry queues of
four cores (core *c* in macro *c*/4, row ``{c[1:0], index}``). Every core has
a head and tail pointer and a count of stored entries. The occupancy of a
core counts the stored entries, a read in flight and ``disp_reg``. It is
incremented for every delivery and decremented for every dispatch transfer,
so it is never above 16 and the queue itself never needs a 17th row.

- One result at most arrives per cycle, so each macro takes at most one write
  per cycle.
- The one read port of a macro serves its four cores. A core requests a read
  when it has a stored entry, no read in flight and its ``disp_reg`` is empty
  or completes a transfer at this edge. The requests are served round robin.
- Because a read is issued only when ``disp_reg`` is sure to be free at the
  edge the data arrives, one core refills at most every other cycle from its
  queue. Under uniform hashing a core receives one descriptor in 16 cycles.
- A write never hits the row being read in the same cycle, since a full queue
  is never written.

``below_mask[c]`` is registered from ``occupancy[c] < THRESHOLD``.

Register block
--------------

The AXI4-Lite slave runs on ``axi_clk`` and holds only the handshake state and
the holding registers for address, data and response. Configuration and
counters are on ``clk``. No synchronizer is used, because both clocks have
aligned rising edges and every crossing is a single-cycle path.

- A write is accepted once AW and W have both been taken. One cycle later the
  candidate TIMEOUT and PRESCALE values (the written value merged with its
  byte strobes, and the other register's current value) are captured into
  ``axi_clk`` registers. One cycle after that the response is registered with
  ``bvalid``, and for an OKAY write ``write_pulse`` is set for one ``axi_clk``
  cycle.
- ``write_pulse`` lasts two ``clk`` cycles. The ``clk`` side keeps a phase bit,
  cleared while ``rst_q`` is low, that is high in the first ``clk`` cycle after
  each ``axi_clk`` edge. The write is taken only in that cycle. Because
  ``rst_n`` changes only on common edges, ``rst_q`` always rises on a
  ``clk``-only edge, which lines the phase up.
- Read data is selected combinationally from the ``clk``-side registers by the
  captured read address and registered into ``s_axi_rdata`` at the next
  ``axi_clk`` edge.

The timeout rule ``TIMEOUT + floor(16384 / (PRESCALE+1)) + 1 < 2^STAMP_BITS``
is checked as ``(2^STAMP_BITS - 1 - TIMEOUT) * min(PRESCALE+1, 16385) > 16384``
together with ``TIMEOUT >= 1``, which needs a 7 x 15 bit multiplier and no
divider. A write that breaks it is answered SLVERR and changes nothing.

=============  =========  ===========  ========================================
register       bits kept  gated bank   note
=============  =========  ===========  ========================================
CTRL           none       no           reads the flush status
TIMEOUT        7          yes          to every slice as ``cfg_timeout``
PRESCALE       24         yes          reloads the tick counter
THRESHOLD      5          yes          compared with each occupancy
HASH_KEY0-4    135        5 banks      staged key, read back as written
live key       113        yes          ``K[112:0]``, loaded at the flush pulse
counters       37 x 32    37 banks     gate opened by the event pulse
=============  =========  ===========  ========================================

Every gated bank with a reset also has its gate open while ``rst_q`` is low,
because the reset is synchronous.

Responses: unmapped addresses give DECERR for reads and writes with read data
0, writes to counters are ignored with OKAY, and address bits [1:0] are
ignored. A byte lane whose strobe is 0 is not written.

Flush
-----

The flush control is a request bit, a sweep bit and a seen-busy bit per slice.

#. A CTRL write with bit 0 set sets the request. ``in_ready`` goes low.
#. When no descriptor is left in the skid, ``in_reg``, ``hash_reg`` or delay
   stages 1 to 5, the staged key is copied to the live key, ``flush`` is
   pulsed to all four slices and the sweep bit is set.
#. The sweep ends once every slice has been seen busy and none is busy. Then
   ``in_ready`` may rise again.

CTRL bit 0 reads the request or the sweep bit. The sweep bit is set by
``rst_q``, so the post-reset sweep is handled the same way. Descriptors
accepted up to and including the edge that takes the FLUSH write use the old
key and table. The smoke run measured 267 cycles from the release of
``rst_n`` to the first high ``in_ready`` with a 256-cycle slice sweep.

Resets
------

``rst_n`` is registered once on ``clk`` into ``rst_q``, which resets the whole
``clk`` side and is the ``rst_n`` of every partition. ``axi_rst_n`` is
registered on ``axi_clk``, and ``rst_n`` is sampled a second time on
``axi_clk``. The AXI ready outputs are the slave's own flags ANDed with both
``axi_clk`` samples, and ``bvalid`` and ``rvalid`` are ANDed with the
``axi_rst_n`` sample alone.

- ``axi_rst_n`` alone clears the slave's handshake state and response
  registers. Configuration, counters and traffic are not touched. A write
  whose pulse was already set is completed on the ``clk`` side, and its
  response is lost.
- ``in_ready``, ``disp_valid``, ``cpl_ready`` and ``eg_valid`` are ANDed with
  ``rst_q`` at the ports. The registers behind them clear one edge after
  ``rst_q`` falls (two inside the resequencer), and without the mask a port
  could complete a transfer into logic that is already in reset.
- ``rst_n`` alone resets configuration, counters, queues, credit counts and
  sequence numbers, and starts the slice sweep. The slave keeps its state,
  masks its ready outputs and holds back its write check and read load. A
  response already raised stays valid until it is taken, because the master
  is not in reset. A write accepted but not yet answered is answered after
  the release, against the reset values. A write pulse taken in the ``clk`` cycle
  in which ``rst_n`` is first sampled is overwritten by the reset.
- After ``rst_n`` is released, ``rst_q`` rises one ``clk`` edge later and the
  AXI ready outputs are enabled at the next ``axi_clk`` edge. A read waiting at the
  release is taken at the following ``axi_clk`` edge and returns the reset
  values. ``in_ready`` stays low until the post-reset sweep ends.
- After ``axi_rst_n`` is released the outputs are enabled from the first
  ``axi_clk`` edge that samples it, and an access waiting at the port is
  taken at the next edge with the configuration unchanged.

Where requests meet
-------------------

===============================================  ==============================================================
requests in one cycle                            outcome
===============================================  ==============================================================
FLUSH write during a flush or sweep              one more flush follows the current sweep
FLUSH write at the edge of the flush pulse       the request stays set, one more flush follows
HASH_KEY write taken at the flush pulse edge     not in the live key, it is used by the next flush
result and dispatch transfer on one core         occupancy unchanged, a result seen at 16 is dropped
result for a core whose ``disp_reg`` empties     bypass into ``disp_reg``, no queue write
refills for several cores of one macro           one read per cycle, round robin
issue and release of one port                    outstanding count unchanged
two ports' descriptors buffered at the limit     both are issued, ``in_ready`` is low for every port
AXI read and write                               a read whose ``rvalid`` rises after ``bvalid`` sees the write
counter event and read capture                   the read includes events counted before the capture edge
first access after ``rst_n``                     taken two ``axi_clk`` edges after release, reads reset values
first access after ``axi_rst_n``                 taken normally, configuration unchanged
===============================================  ==============================================================

Clock gating and scan
---------------------

Banks with an enable use ``clock_gate``: the skid and ``in_reg`` payloads,
``hash_reg``, the five delay stages, ``result_reg``, the drop notice, the 16
``disp_reg`` payloads, the configuration registers, the live key, the 37
counters and the AXI write, rule and read data registers. That is 75 gates.
``scan_en`` goes to every gate and every partition. Chains ``[12*s +: 12]``
go to slice *s*, ``[48 +: 8]`` to ``reseq``. Chains 56 to 65 are the top's own
and are stitched after synthesis, so their outputs are 0 in RTL.

Size
----

A Yosys synthesis with the ASAP7 RVT SS libraries, partitions and macros as
black boxes, gives 16,917 cells of the top's own, of which 4,048 are
flip-flops and 75 are clock gates. This is above the 13,000 planned. The
register block is 7,046 cells (37 counters with their incrementers and
synchronous reset, and the 46-way read multiplexer) and the dispatch block
5,627 (1,024 ``disp_reg`` bits with their input multiplexer). These are
generic estimates before placement.
