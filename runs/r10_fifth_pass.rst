Fifth pass: the top rebuilt on the reseq of run 34, its clock leaves, the reseq's ECO route
==========================================================================================

Runs 39 to 41. The RTL did not change. ``flow_slice`` keeps run 29 and the
``reseq`` keeps run 34; the top was rebuilt from synthesis twice on their
views.

The top on run 34's ``reseq`` (run 39)
--------------------------------------

Run 39 rebuilt the top from synthesis on run 34's ``reseq`` abstract and
views, with the tree step of runs 33 to 38, at c8b3e13. Its route converged
(7,702, 744, 392, 7, 0 markers), and ``signoff run --record`` ended in
SIGNOFF FAIL with 26 checks passed::

    FAIL  slack        33 of 36 items passed
          fail setup/func/SS: -0.018684 ns (at least 0),
          u_registers.g_key_word[3].word[4]$_SDFFE_PN1P_/QN to u_axi.s_axi_rdata[4]$_DFF_P_/D
          fail hold/func/FF: -0.001605 ns (at least 0),
          u_dispatch.below_mask[2]$_SDFF_PN0_/QN to u_registers.g_key_word[3].word[1]$_SDFFE_PN1P_/SI
    FAIL  macros       15 of 16 items passed
          fail pending/*: nothing fails under the pending row fdr_top:macros: remove the row
    OPEN  drc          3 of 4 items passed
          fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (485.22, 198.46) ...
    OPEN  levels       1 of 2 items passed

The macros check now finds the ``reseq``'s abstract in the database equal to
its LEF. The drc markers are the ``reseq``'s own two, as in run 38. The top's
own clock registers spread from 598.8 to 827.9 ps at SS in its final report
(229.0 ps; run 38: 138.2 ps): the tree step that had served run 33's
placement left this one's leaves far apart, and the setup miss is a
configuration register's read path into the AXI slave between a late ``clk``
leaf and an early ``axi_clk`` one.

The ``reseq``'s ECO with its route drawn again (run 40)
-------------------------------------------------------

Run 40 took run 34's detailed route through the ECO with slew repaired 20%
inside the limit and hold 5 ps inside it (47 buffers, 7 cells resized), and
drew the whole route again to 40 iterations. By iteration 14 it stood at
137 markers, where run 34's own route had 31, and from iteration 18 to 26 it
held at 53 to 72 (one rise to 170), about four minutes an iteration. It was
stopped there. A whole new route after the repair ends worse than the route
it would replace, so the ``reseq``'s ECO reports only
(``flow/reseq/eco.mk``), and its 58 slow pins stay open with its routing.

The top's clock leaves (trials on run 39's placement)
-----------------------------------------------------

On run 33's tree (placement wires, SS) the top's ``clk`` registers arrived
636 to 785 ps (5% to 95%: 675 to 700 ps): leaves near the clock port and one
configuration gate's leaves 25 to 55 ps early, and at the late end the
clones of the tree step's slew fix, fed from their driver's source over up
to 226 um (one clone for a driver's slow pins wherever they lay), up to 96 ps
late. ``axi_clk``'s registers came in two groups 80 ps apart, because the
branch step looked for its ungated root under the name ``clkbuf_regs_0_``
and the tree builder numbers the roots across clocks
(``clkbuf_regs_1_axi_clk``). Trials of the tree step alone (variant
``ctsprobe``, two threads, each measured by a probe of every leaf's mean
arrival, driver, input slew and feed length):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - top's ``clk`` registers (ps, SS, placement wires)
   * - 1
     - ``axi_clk``'s root found; early leaves get a ``BUFx4``; a clone fed over more than
       80 um gets a repeater at a free point half way
     - 706.7 to 860.1: the slew step's pin buffers at the ends of two clones whose pins lay
       140 um apart
   * - 2
     - one clone for each group of slow pins within 20 um; repeaters also ahead of late leaves
       with a slow input
     - 706.7 to 828.0: the leaves given repeaters came out 27 to 33 ps later than their
       neighbours without
   * - 3
     - no repeaters
     - 706.7 to 838.8
   * - 4
     - clones fed from the nearest net of their source's level, repeaters every 70 um on feeds
       over 120 um
     - 706.7 to 819.4: the repeaters again added more than they saved
   * - 5
     - trial 3, early leaves only where a leaf drives registers alone
     - 706.7 to 838.8
   * - 6 to 8
     - a leaf more than 25 ps late is hung on the net of its own tree, among the eight nearest
       that drive buffers only, whose measured arrival comes nearest the median; twice; early
       leaves again after it
     - 682.7 to 749.9 (trial 6, which also took leaf nets as sources: a clone hung there
       made its leaf 35 ps early); 702.4 to 768.0 (trial 7, once); 706.7 to 754.7 (trial 8)

Trial 8 went into ``flow/fdr_top/clock_balance.tcl``. One ``axi_clk``
register stayed 137 ps late in every trial: ``axi_rst_q``, placed beside the
``axi_rst_n`` pin in the middle channel, 220 um from the rest of its tree.
That pin now enters with the AXI pins. The ECO's clock step
(``flow/fdr_top/eco_clock.tcl``) is set again without its repeater, inside
an incremental global route of its own: a trial on the ``reseq``'s routed
database showed a net made inside such a route getting guides, also in a
second incremental route of the same session, and run 37's new nets had
been made before the ECO's incremental route started.

The top with its clock leaves balanced (run 41)
-----------------------------------------------

Run 41 rebuilt the top from synthesis with these steps, on the same views as
run 39. On its own placement the tree step found more late leaves than in
the trials, and hung 42 of them, 25 to 171 ps after their clock's median,
on other nets of their trees, several on the branch step's delay chains. After
the tree its ``clk`` registers arrived 725.8 to 802.2 ps (placement wires,
SS), the last four leaves of the ungated tree at the east end (x 415 um),
fed over 127 to 142 um, 47 ps after the median; the ``axi_clk`` register
``axi_main_rst_q``, which ``rst_n`` pulls to the middle channel, stayed 88
ps late. On the extracted route the ECO's clock step read the top's ``clk``
registers at 643.3 to 721.0 ps, put 139 delay buffers ahead of early leaves
and 3 ahead of the ``reseq``'s and two slices' clock drivers (the ``reseq``
34.8 ps and ``u_slice0`` 31.3 ps before the top's mean), and left them at
673.9 to 721.0 ps. All its new nets were routed and extracted: the flat
timing found none without parasitics.

``scripts/flat_timing.sh`` on run 41::

    corner  skew (ps)  setup (ps)  hold (ps)  top's registers  slices' means   reseq's mean
    SS      89.7       -4.7        +2.5       639.9 to 684.4   636.2 to 670.5  662.2
    FF      66.4       +234.8      +0.2       380.6 to 419.1   384.2 to 404.1  408.7

The skew across the hierarchy meets its 100 ps limit at both corners (run
38: 128.3 and 110.3 ps). The setup miss is a configuration read from a
``clk`` register behind a clock gate whose branch carries nine delay
buffers, into ``u_axi.s_axi_rdata[2]`` on ``axi_clk``, over about 0.9 ns of
logic and repeaters; the slice's ``slice_busy`` loop that missed in run 38
now has +7.0 ps.

``signoff run --record`` at ac51d4b::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.006255 ns (at least 0),
          disp_ready[2] to u_dispatch.g_core[2].u_disp_gate.u_icg/ENA;
          3 of 10257 endpoints miss, by 0.01255 ns in all
    FAIL  macros       15 of 16 items passed
          fail pending/*: nothing fails under the pending row fdr_top:macros: remove the row
    OPEN  drc          3 of 4 items passed
    OPEN  levels       1 of 2 items passed
    SIGNOFF FAIL fdr_top (not signed off): 26 passed; failed: macros, slack; open: drc, levels

Electrical (worst 0.31 ns against 0.32), clocks (pin slew 36.5 ps), routing,
IR (1.73% VDD, 1.79% VSS) and lvs pass; the drc markers are the ``reseq``'s
two, as in runs 38 and 39.
Hold is met at every corner, by 0.2 ps at FF; the ECO had aimed 8 ps inside.
Three clock gate enables behind the ``disp_ready`` inputs miss setup by up to
6.3 ps: the ports' budgets count from the registers' mean clock arrival,
and a gate's clock pin lies about 300 ps earlier in the tree. The macros row
was removed and a slack row added after the run. The latest register of the
hierarchy is ``axi_main_rst_q`` (``rst_n`` on ``axi_clk``, 707.2 ps at SS),
which ``rst_n`` holds in the middle channel 220 um from the rest of its
clock's tree; the earliest are ``u_slice3``'s flip-flops (617.5 ps).

Next: a scripted ECO on the routed top for the three enables; the
``axi_main_rst_q`` register kept beside the AXI slave (or ``rst_n``'s
``axi_clk`` copy taken from ``axi_rst_n``'s side); and for the ``reseq``, a
route that converges (its 31 markers) before its slow pins are repaired.
