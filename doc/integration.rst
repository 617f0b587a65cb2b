Integration notes
=================

``fdr_top`` is delivered as a hard macro of about 556 x 219 um, an estimate
until the partitions are final. Its pins are on all four edges, it is routed
on M1 to M7, and its power grid is on M8 and M9. Two revisions are delivered:
the base, with the completion bus on the north edge, and the ECO revision,
with the completion bus on the east edge and tighter budgets. Each must sign
off against its own budgets. The ports and registers are specified in
`Interface <interface.html>`__.

Clocks and resets
-----------------

- ``axi_clk`` must be ``clk`` divided by two, with rising edges aligned at the
  block's ports. Data crosses between the two clocks on single-cycle paths
  with no synchronizers, so the chip must deliver both clocks from one source
  with the same insertion delay to the ports.
- ``rst_n`` must change only on ``clk`` edges that are also ``axi_clk``
  edges. The AXI slave samples it on ``axi_clk`` and the rest of the block on
  ``clk``, and both must see the same edge. It is constrained against both
  clocks.
- ``axi_rst_n`` is synchronous to ``axi_clk`` and may be asserted at any time.
  It resets only the AXI4-Lite handshake.
- Both resets must be asserted at power-up. ``rst_n`` alone neither clears
  the AXI4-Lite slave's handshake state nor masks its ``s_axi_bvalid`` and
  ``s_axi_rvalid``.
- The cores' dispatch and completion interfaces must be reset together with
  ``rst_n``. After ``rst_n`` sequence numbers restart at 0, so a core that
  keeps its old work could return a completion that matches a newly issued
  number, and a wrong descriptor would be released.
- After ``rst_n`` the block sweeps its flow table and accepts no ingress
  meanwhile (267 cycles in simulation). ``CTRL`` reads 1 until it is ready.

Pins and budgets
----------------

Budgets are the external delays given to the block, counted from the mean
clock arrival at the block's registers. Every input is driven by a
BUFx4_ASAP7_75t_R and every output sees 10 fF. In the ``shift`` mode every
port has 2.0 ns each way at 100 MHz.

==============  =============  =====  ===========  =====  ===========  ============
interface       ports          pins   clock        edge   input delay  output delay
==============  =============  =====  ===========  =====  ===========  ============
ingress         ``in_*``       162    ``clk``      west   470 ps       470 ps
dispatch        ``disp_*``     1,056  ``clk``      north  529 ps       529 ps
completion      ``cpl_*``      1,120  ``clk``      north  470 ps       470 ps
egress          ``eg_*``       66     ``clk``      east   470 ps       470 ps
AXI4-Lite       ``s_axi_*``    106    ``axi_clk``  south  1,176 ps     1,176 ps
scan            ``scan_*``     133    shift        south  2.0 ns       2.0 ns
clocks, resets                 4                   south
==============  =============  =====  ===========  =====  ===========  ============

In the ECO revision the completion ports move to the east edge with an input
delay of 588 ps, and the dispatch output delay becomes 612 ps. Every other
figure stays. The base is closed against the tighter figures as well, so the
ECO only changes wires and the completion pins.

Scan
----

Scan shift runs at 100 MHz with ``scan_en`` high, and both clock ports are
driven by the tester. There are 66 chains, each of at most 500 flip-flops,
and none mixes ``clk`` and ``axi_clk``. In the RTL every ``scan_out`` bit is
0, because the chains are inserted after synthesis.

==============  ==========================  =======================
chains          level                       clock
==============  ==========================  =======================
0 to 11         ``u_slice0``                ``clk``
12 to 23        ``u_slice1``                ``clk``
24 to 35        ``u_slice2``                ``clk``
36 to 47        ``u_slice3``                ``clk``
48 to 55        ``u_reseq``                 ``clk``
56 to 64        ``fdr_top`` own             ``clk``
65              ``fdr_top`` own             ``axi_clk``
==============  ==========================  =======================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Macros are not on the
chains.

ECO revision
------------

The ECO revision is built by a script on the routed base database. Clock tree
cells and nets are frozen, the slices are untouched, and at most 6% of the
routed cells of the top and of the ``reseq`` are added, resized or moved,
counted for each level alone. It moves the completion ports to the east edge
and rewires them to the ``reseq`` over the 15 um margin north of it, driving
each through one of the spare buffers that the base already holds. It is
proved equivalent to the base RTL and keeps the latency bound of 11 cycles.

Hand-off
--------

Each revision is delivered with its RTL and flow scripts and the following
views of ``fdr_top``:

=============  ===================================================
view           contents
=============  ===================================================
GDS            full layout, partitions merged
LEF            abstract with pins and routing blockages
Liberty        timing model at the slow and fast corners
netlist        Verilog of the top and of each partition
SPEF           extracted parasitics of each level
SDC            constraints of the ``func`` and ``shift`` modes
=============  ===================================================

These views will be built by ``make`` for both revisions from a clean
checkout with the installed tools. That target is not in place yet.
