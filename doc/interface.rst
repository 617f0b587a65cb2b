Interface
=========

This chapter specifies what is seen at the ports and registers of
``fdr_top``. A testbench built from it, with no view of the RTL, must be able
to predict or bound every output. Bit 0 is the least significant bit
everywhere.

Every data interface is valid/ready. A transfer happens at a rising edge of
its clock at which both valid and ready are high. A valid output, once
raised, stays high with its data unchanged until the transfer, and the block
expects the same of its inputs. A ready output may fall at any time without a
transfer. No port accepts a transfer while the logic behind it is in reset.

Ports
-----

Widths are in bits. The edge is the side of the die in the base revision. The
ECO revision moves the completion ports to the east edge and changes nothing
else at the ports.

===================  =====  =====  ===========  =====  =================================================
port                 dir    width  clock        edge   meaning
===================  =====  =====  ===========  =====  =================================================
``clk``              in     1                   south  main clock, 850 MHz
``rst_n``            in     1      ``clk``      south  reset of everything on ``clk``, active low
``axi_clk``          in     1                   south  AXI clock, ``clk``/2, rising edges aligned
``axi_rst_n``        in     1      ``axi_clk``  south  reset of the AXI4-Lite handshake, active low
``in_valid``         in     1      ``clk``      west   ingress descriptor valid
``in_ready``         out    1      ``clk``      west   ingress ready, a register output
``in_data``          in     160    ``clk``      west   ingress descriptor
``disp_valid``       out    16     ``clk``      north  dispatch valid, bit c for core c
``disp_ready``       in     16     ``clk``      north  dispatch ready, bit c from core c
``disp_data``        out    1024   ``clk``      north  dispatch word of core c at [64c+63:64c]
``cpl_valid``        in     16     ``clk``      north  completion valid, bit c from core c
``cpl_ready``        out    16     ``clk``      north  completion ready, bit c to core c, registered
``cpl_data``         in     1088   ``clk``      north  completion word of core c at [68c+67:68c]
``eg_valid``         out    1      ``clk``      east   egress valid
``eg_ready``         in     1      ``clk``      east   egress ready
``eg_data``          out    64     ``clk``      east   egress word
``s_axi_awvalid``    in     1      ``axi_clk``  south  write address valid
``s_axi_awready``    out    1      ``axi_clk``  south  write address ready
``s_axi_awaddr``     in     12     ``axi_clk``  south  write byte address
``s_axi_wvalid``     in     1      ``axi_clk``  south  write data valid
``s_axi_wready``     out    1      ``axi_clk``  south  write data ready
``s_axi_wdata``      in     32     ``axi_clk``  south  write data
``s_axi_wstrb``      in     4      ``axi_clk``  south  write byte strobes
``s_axi_bvalid``     out    1      ``axi_clk``  south  write response valid
``s_axi_bready``     in     1      ``axi_clk``  south  write response ready
``s_axi_bresp``      out    2      ``axi_clk``  south  write response
``s_axi_arvalid``    in     1      ``axi_clk``  south  read address valid
``s_axi_arready``    out    1      ``axi_clk``  south  read address ready
``s_axi_araddr``     in     12     ``axi_clk``  south  read byte address
``s_axi_rvalid``     out    1      ``axi_clk``  south  read data valid
``s_axi_rready``     in     1      ``axi_clk``  south  read data ready
``s_axi_rdata``      out    32     ``axi_clk``  south  read data
``s_axi_rresp``      out    2      ``axi_clk``  south  read response
``scan_en``          in     1      shift        south  scan enable, low in ``func``
``scan_in``          in     66     shift        south  scan chain inputs
``scan_out``         out    66     shift        south  scan chain outputs, 0 in RTL
===================  =====  =====  ===========  =====  =================================================

Words
-----

Ingress word ``in_data``:

=========  ===============================
bits       field
=========  ===============================
[31:0]     source IPv4 address
[63:32]    destination IPv4 address
[79:64]    source L4 port
[95:80]    destination L4 port
[103:96]   IP protocol
[141:104]  handle
[155:142]  length
[157:156]  ingress port
[159:158]  reserved, ignored
=========  ===============================

The flow key is ``in_data[103:0]``. Handle and length are carried through
unchanged and never interpreted.

Dispatch word, ``disp_data[64c+63:64c]`` for core c:

=========  ===============================
bits       field
=========  ===============================
[37:0]     handle
[51:38]    length
[53:52]    ingress port
[63:54]    sequence number
=========  ===============================

Completion word, ``cpl_data[68c+67:68c]`` from core c. Bits [63:0] must equal
the dispatch word that it completes.

=========  ===============================
bits       field
=========  ===============================
[37:0]     handle
[51:38]    length
[53:52]    ingress port
[63:54]    sequence number
[67:64]    verdict
=========  ===============================

Egress word ``eg_data``:

=========  ==================================================================
bits       field
=========  ==================================================================
[37:0]     handle
[51:38]    length
[53:52]    ingress port
[57:54]    verdict from the completion, 0 for a drop
[61:58]    core: the completing core, the chosen core for a queue-full drop,
           0 for a set-full or no-core drop
[63:62]    status
=========  ==================================================================

For a completed descriptor the handle, length and verdict are those of the
completion word. For a drop they are those of the ingress word.

======  ===================  ==============================================
status  name                 meaning
======  ===================  ==============================================
00      done                 completed by a core
01      drop, set full       a miss found every way of its set taken
10      drop, no core        a miss found no core below ``THRESHOLD``
11      drop, queue full     the chosen core's queue held 16 descriptors
======  ===================  ==============================================

Flow hash
---------

The hash is the Toeplitz hash of the 104-bit flow key under a 135-bit key
K[134:0]. The key is fed most significant bit first, b\ :sub:`i` =
``in_data[103-i]`` for i = 0 to 103, and k\ :sub:`j` = K[134-j]. The 32-bit
hash h is the XOR, over every i with b\ :sub:`i` = 1, of the window
{k\ :sub:`i`, k\ :sub:`i+1`, ..., k\ :sub:`i+31`}, in which k\ :sub:`i` is
h[31]. Only h[9:0] is used: the slice is h[1:0] and the set h[9:2].

The reset key is the first 135 bits of the common 40-byte RSS key, with its
first bit in K[134]::

    6d5a56da 255b0ec2 4167253d 43a38fb0 d0ca2bcb
    ae7b30b4 77cb2da3 8030f20c 6a42b73b beac01fa

so ``HASH_KEY4`` resets to 0x36, ``HASH_KEY3`` to 0xAD2B6D12, ``HASH_KEY2``
to 0xAD876120, ``HASH_KEY1`` to 0xB3929EA1 and ``HASH_KEY0`` to 0xD1C7D868.
The key in use (the live key) changes only with a flush, as described under
``CTRL``.

Dispatch
--------

Each slice keeps the flows of its sets. A descriptor whose flow is in the
table goes to the flow's core (a hit) and renews the flow's stamp. A miss
installs the flow in the lowest free way of its set and sends the descriptor
to the first core, at or after the slice's round-robin pointer, whose bit is
set in the below-threshold mask. The pointer then moves to that core plus
one. Each slice has its own pointer, cleared only by ``rst_n``. A miss with every way taken is dropped with
status 01. A miss with no core below ``THRESHOLD`` is dropped with status 10,
and the flow is not installed. A descriptor for a core whose queue already
holds 16 is dropped with status 11, and its flow stays installed.

Queue occupancy counts every descriptor accepted for a core and not yet
transferred on its dispatch port, including the one in its dispatch
register. A result seen at an occupancy of 16 is dropped, even when a
dispatch transfer of that core happens in the same cycle. The mask that a
lookup uses is registered by the top at E4 (``occupancy`` < ``THRESHOLD``),
so a testbench can predict the core of an install only from the mask, not
from its own count. A testbench must check instead that a
flow's descriptors go to one core for as long as the flow stays installed,
that an installed core was below threshold when the mask was taken, and the
counters. The descriptors of one core are dispatched in the order in which
they were accepted.

The flow's stamp is the slice's tick count, which advances once every
``PRESCALE`` + 1 cycles. After a write to ``PRESCALE`` the next tick comes at
most ``PRESCALE`` + 1 cycles after the new value is in effect, so a small
value written after reset does not wait for the long reset period. A flow is expired no earlier than ``TIMEOUT`` + 1
ticks after its last hit or install, and no later than ``TIMEOUT`` +
floor(16384 / (``PRESCALE`` + 1)) + 1 ticks after it, plus at most
75 + 2 x ``WAYS`` cycles in which its row waits to push the expiry. A
descriptor of the flow after the expiry misses and installs it again,
possibly on another core.

Sequence numbers and credits
----------------------------

Each ingress port has a 10-bit sequence counter that starts at 0 after
``rst_n``. Every accepted descriptor of port p takes the next number of
port p, modulo 1,024, in ingress order.

A descriptor is outstanding from its acceptance until its egress transfer,
and no port ever has more than 256 outstanding. ``in_ready`` falls early
enough to keep this limit, for every port at once, so a port at its limit
also holds the traffic of the other ports.

Every accepted descriptor appears on the egress exactly once, in ingress
order within its port, either completed (status 00) or dropped (status 01,
10 or 11). The ports interleave freely on the egress. A completed descriptor
is released only after its completion, and the ports whose oldest descriptor
is ready are served round-robin, one per cycle.

A completion from core c carrying port p and sequence number s is written to
slot s[7:0] of the window of port p only if s lies in [head, issue) of port p,
modulo 1,024, and the slot is empty. Here head is the number of the next
descriptor of port p to be released, and issue is the number of the next to
be accepted. Any other completion (a late duplicate, a number never issued,
or a second completion for a filled slot) is accepted on the port, discarded
and counted in ``CPL_DISCARDED``. A late duplicate is recognised only until
its port issues the same number again, 1,024 descriptors after the original,
so cores must not hold a completion for longer than that. The block never
checks that a completion comes from the core that the descriptor was sent
to.

Registers
---------

The AXI4-Lite slave decodes a 12-bit byte address with 32-bit data. Address
bits [1:0] are ignored. A write needs both its address and its data, which
may arrive in either order or together. The slave takes the next write's
address and data while a write response waits, and it takes a read address
only after the previous read's handshake. A byte lane whose ``s_axi_wstrb``
bit is 0 is not written. Registers and counters are on ``clk`` and are reset
by ``rst_n`` alone. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 12 42

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] FLUSH: writing 1 applies the staged key and flushes every slice's table. Reads 1 from the write, and after ``rst_n``, until every slice has finished its sweep.
   * - 0x004
     - ``TIMEOUT``
     - RW
     - 124
     - [6:0] idle timeout in ticks
   * - 0x008
     - ``PRESCALE``
     - RW
     - 0x0FFFFF
     - [23:0] one tick every ``PRESCALE`` + 1 cycles
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - 16
     - [4:0] a core is below threshold while its queue occupancy is less than this
   * - 0x010
     - ``HASH_KEY0``
     - RW
     - 0xD1C7D868
     - [31:0] staged K[31:0]
   * - 0x014
     - ``HASH_KEY1``
     - RW
     - 0xB3929EA1
     - [31:0] staged K[63:32]
   * - 0x018
     - ``HASH_KEY2``
     - RW
     - 0xAD876120
     - [31:0] staged K[95:64]
   * - 0x01C
     - ``HASH_KEY3``
     - RW
     - 0xAD2B6D12
     - [31:0] staged K[127:96]
   * - 0x020
     - ``HASH_KEY4``
     - RW
     - 0x36
     - [6:0] staged K[134:128]
   * - 0x100 + 0x20 s + 4 i
     - slice s counter i
     - RO
     - 0
     - [31:0] counter i of slice s (table below)
   * - 0x180 + 4 i
     - top counter i
     - RO
     - 0
     - [31:0] counter i of the top (table below)

``TIMEOUT`` is shown at ``WAYS`` = 4, where ``STAMP_BITS`` = 7. In general its
field is [``STAMP_BITS``-1:0] and it resets to 2\ :sup:`STAMP_BITS` - 4.

The slice counters, for slice s = 0 to 3:

===  =================  ====================================================  =======================
i    counter            counts                                                counted at
===  =================  ====================================================  =======================
0    lookups            descriptors looked up in the slice                    E7
1    hits               lookups that found their flow                         E7
2    installs           flows installed                                       E7
3    rejects, set full  misses dropped with status 01                         E7
4    rejects, no core   misses dropped with status 10                         E7
5    expiries           flows retired by the scanner                          the edge after the push
6    ECC corrected      lookups in which one or more ways had a single-bit    E5
                        error, corrected
7    ECC uncorrectable  lookups in which one or more ways had a double-bit    E5
                        error; such a way reads as free
===  =================  ====================================================  =======================

The top counters:

===  =====================  =========================================  ==================================
i    counter                counts                                     counted at
===  =====================  =========================================  ==================================
0    ``ACCEPTED``           ingress descriptors accepted               E1
1    ``DROP_QUEUE_FULL``    descriptors dropped for a full core queue  E9
2    ``CPL_ACCEPTED``       completions written to a window            from a backlog, C4 at the earliest
3    ``CPL_DISCARDED``      completions discarded                      from a backlog, C4 at the earliest
4    ``RELEASED``           descriptors transferred on the egress      the edge after the egress transfer
===  =====================  =========================================  ==================================

A counter counts its event at the ``clk`` edge given in the tables. Edges
are named as in the Pipeline sections of the Top level and Resequencer
chapters, where E0 is the ingress transfer of the descriptor and C0 the
transfer of the completion.

Counters are 32 bits wide, wrap, and are cleared only by ``rst_n``. The
window macros can accept or discard up to eight completions in one cycle,
and the ``reseq`` reports them to the top one per cycle from a backlog.
``CPL_ACCEPTED`` and ``CPL_DISCARDED`` therefore lag the completion ports,
and a testbench compares them only after the traffic has drained. Every
accepted completion must be counted (finding 13 of the
`design review <design_review.html>`__). ``CPL_DISCARDED`` may count short
only when a core floods the ports with stale completions.

The responses are:

- OKAY for every access to a mapped register, including a write to a
  read-only register, which is ignored.
- DECERR for a read or write of an unmapped address. A read returns 0 and a
  write changes nothing.
- SLVERR for a write to ``TIMEOUT`` or ``PRESCALE`` whose new value, after
  the byte strobes are applied, would break the rule
  ``TIMEOUT`` + floor(16384 / (``PRESCALE`` + 1)) + 1 < 2\ :sup:`STAMP_BITS`
  with the other register's current value, or would set ``TIMEOUT`` to 0.
  The write is ignored. The reasoning behind the rule is in the
  `plan <plan.html>`__.

A write is checked and answered two ``axi_clk`` cycles after the latest of
its address transfer, its data transfer and the handshake of the previous
write response. It reaches the ``clk`` side as a pulse one ``axi_clk`` cycle
long, raised with ``s_axi_bvalid``, which the ``clk`` side takes in its first
cycle only. The new value is in effect one ``clk`` cycle
after ``s_axi_bvalid`` rises, so a read issued after the response returns it.
A read samples the register at the ``axi_clk`` edge after its address
transfer, and ``s_axi_rvalid`` rises at that edge.

Resets
------

``rst_n`` alone
~~~~~~~~~~~~~~~

``rst_n`` is registered once at the top (``rst_q``) and again in each
partition. Call the first ``clk`` edge that samples ``rst_n`` low S1.
``in_ready``, ``disp_valid``, ``cpl_ready`` and ``eg_valid`` are masked with
``rst_q``, so they are low in every cycle after S1 and no transfer completes
at any later edge while the reset lasts. A transfer that completes at S1
itself is lost with the rest of the traffic in flight.

The AXI4-Lite master is not in reset, so the slave keeps to the AXI rules
towards it. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low
in every cycle after the first ``axi_clk`` edge that samples either reset
low. A write or read response that is valid at that edge, or is raised at
it, stays valid with its ``s_axi_bresp`` or ``s_axi_rdata`` and
``s_axi_rresp`` unchanged until its handshake, which may take place while
``rst_n`` is low. No other response is raised before the release. Only
``axi_rst_n`` withdraws a response. The slave's own state is not reset by
``rst_n``, so an access in progress is held and completes after the release,
against the reset values. A read whose data was loaded before the reset
returns that data, and so does a read loaded at the first ``axi_clk`` edge
that samples ``rst_n`` low, which returns the values from before the reset.
A write taken on the ``clk`` side in the cycle in which ``rst_n`` is first
sampled low is overwritten by the reset, although its response is OKAY.

When ``rst_n`` is released, everything on ``clk`` is in its reset state:

- Descriptors in flight are lost. They are neither dispatched nor released.
- Sequence counters, outstanding counts, window pointers and queues are 0
  and every window slot is empty.
- Configuration registers, the staged and live keys and every counter hold
  their reset values.
- Every slice sweeps its table invalid (256 cycles). ``in_ready`` stays low
  and ``CTRL`` reads 1 until every sweep has finished, which takes 267
  cycles from the release in the top's simulation. A testbench should allow
  up to 400.

``cpl_ready`` is high again after the second ``clk`` edge that samples
``rst_n`` high. Completions that arrive then
are accepted and discarded, because head equals issue, until new descriptors
of their port have been issued. ``eg_valid`` stays low until the first
release.

The cores' dispatch and completion interfaces must be reset together with
``rst_n``. Numbering restarts at 0, so a completion that a core still holds
from before the reset could carry a number that has just been issued again,
and would then be released as the new descriptor.

``axi_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

``axi_rst_n`` resets only the handshake state of the AXI4-Lite slave. Its
ready and valid outputs are low from the first ``axi_clk`` edge that samples
it low, and an access in progress is abandoned without a response. A write
whose pulse has already been raised, or whose response would rise at the
first ``axi_clk`` edge that samples ``axi_rst_n`` low, takes effect on the
``clk`` side, and its response is lost. A write whose pulse has not been
raised is lost. Configuration, counters and traffic are not affected, and no
descriptor is lost.

After a reset
~~~~~~~~~~~~~

The AXI ready outputs stay low until both resets are released.
Take edge R as the first ``axi_clk`` edge that samples both resets high. The
ready outputs are high in the cycle after R, so an access presented in that
first cycle transfers at the next edge and completes normally, after
``rst_n`` against the reset values. A descriptor presented on the ingress in the
first cycle after ``rst_n`` ends waits for ``in_ready``, and a completion for
``cpl_ready``.

Where requests meet
-------------------

=============================================  ==============================================================
case                                           outcome
=============================================  ==============================================================
the same new flow on consecutive cycles        the second descriptor sees the first one's install and hits,
                                               so both go to the same core (one install, one hit)
two new flows of one set on consecutive        the second sees the first one's way as taken and installs in
cycles                                         the next free way, on the next core below threshold
an install and an expiry on one way            the later write wins. An install goes only to a way that reads
                                               free, so it follows a written expiry and the new flow stays
a hit racing the scan                          a hit or install decided at the edge before the scanner's
                                               row read, or later, drops that way's expiry, which is not
                                               counted. Once an expiry is pushed no lookup can hit the
                                               way, and the next descriptor of the flow installs it again
an expiry of a flow whose install is still in   the expiry is newer and wins. Both are written, the install
the write buffer                               first, so the way ends free
a completion and a drop notice on one window   the drop notice is written first. The completion waits with
macro                                          ``cpl_ready`` low and is written in a later cycle
two completions on one window macro            served round-robin, one per cycle. If both are for the same
                                               slot, the first written is kept and the other is discarded
an AXI write and a table flush                 a write to ``TIMEOUT``, ``PRESCALE`` or ``THRESHOLD`` takes
                                               effect at once. A FLUSH write taken before a requested flush
                                               starts merges with it into one flush. A write of FLUSH during
                                               a flush or the post-reset sweep requests one more flush,
                                               which starts when the current sweep ends. Several such
                                               writes give one flush
an ingress transfer and a FLUSH write          descriptors accepted up to and including the ``clk`` edge that
                                               takes the write use the old key and table, later ones the new
                                               key and an empty table
a write to a key word during a flush           the word is staged. The live key is copied when the flush
                                               starts (the pipeline is empty), so a key write that arrives
                                               before that is applied by this flush, and a later one by the
                                               next flush
an AXI read and a counter event in one cycle   the read returns the count at the ``axi_clk`` edge that loads
                                               ``s_axi_rdata``, without an event counted at that same edge
an AXI read and write of one register          a read whose ``s_axi_rvalid`` rises after ``s_axi_bvalid``
                                               returns the new value
an access in the first cycle after a reset     accepted at the end of that cycle, completes normally
=============================================  ==============================================================
