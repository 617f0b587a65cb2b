Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported only faults that they could show. Each of the nine findings was
fixed in the plan, and the table keeps the failing case, its severity, the
fix and the run that covers it. Field widths between all interfaces, the
9-cycle latency through the bypass, the one-cycle loop for the same flow,
and the completion, release and credit loop in normal traffic were checked
and found to close.
Rows from 10 on are faults found later, in the unit chapters, the first
synthesis counts and the first bench runs. Rows 17 and 18 come from a second
reading of the plan against the requirements, and row 19 from the bench's
runs under flow churn.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With an 8-entry write buffer the slice had to hold the ingress once
       fewer than 7 entries were free. Two installs in one slice within 4
       cycles, which is likely with new flows, held every port, and a cycle
       model gave 55% to 77% of line rate with all-new flows.
     - high
     - 32 entries (row 19). Only the busy slice's descriptors are held at
       ``hash_reg``, the reserve counts only its own descriptors in E2 to E5,
       and the scanner enqueues an expiry only with room beyond its slice's
       lookups in flight (the flow slice's expiry push rule).
     - bench ``+test=workload``: 5% new flows with expiries, at least 1,000
       descriptors per 1,000 cycles, and ``+test=queues`` (installs into one
       slice fill the buffer); the churn runs of row 19
   * - 2
     - The age row held only stamps, so a free way looked like an old flow.
       An expired way was expired again on every sweep, and after reset
       every row could yield 8 expiries, which kept the buffer full and the
       ingress held.
     - high
     - Each age field is a valid bit and a stamp. The reset sweep clears the
       age rows, the scanner clears the bit when it enqueues an expiry, and
       hits and installs set it.
     - bench ``+test=expiry``: every idle flow expires exactly once and the
       ingress is never held while idle
   * - 3
     - The scanner read a row, a hit on one of its ways decided one cycle
       later after the cancel check, and the stale expiry then removed the
       live flow. Its next descriptor was installed on another core.
     - medium
     - An expiry is dropped if a ``decide`` touched its set and way after the
       row read. A written expiry is the newest entry for its way, so a
       lookup in flight sees the way as free.
     - slice pipeline model (``make model``), bench ``+test=expiry``
       (hits racing the scan at the timeout)
   * - 4
     - With one tick per cycle, a timeout of 200 and 8-bit stamps, the
       128-cycle sweep saw an idle flow at ages 60 and 188 in turn and never
       above 200, so most idle flows were never retired.
     - medium
     - The register rule ``TIMEOUT`` + sweep ticks < 2\ :sup:`STAMP_BITS`, with
       the worst sweep of 16,384 cycles, enforced with SLVERR.
     - bench ``+test=expiry`` at the largest legal timeout for the smallest
       prescaler, each flow expired between the timeout and the timeout
       plus one sweep, and ``+test=registers`` (SLVERR at both ends of the
       rule)
   * - 5
     - At five ways the age row needed 80 bits of a 64-bit row, and the
       168 um slice held only four 84 um way macros.
     - medium
     - Each age field is 32/``WAYS`` bits. The fifth way macro stands in the
       centre column, and the outline is derived again from 56%.
     - elaboration and ``+test=flow_table`` and ``+test=expiry`` at
       ``WAYS`` 3, 4 and 5, each a build with the package changed.
       ``flow_table`` passes at all three, ``expiry`` fails as in row 11
   * - 6
     - With 8-bit numbers a late duplicate of a released descriptor filled
       its old slot and was released again, the outstanding count underflowed
       and ``in_ready`` stayed low. After ``rst_n`` alone, old completions
       filled the new windows the same way.
     - high
     - 10-bit sequence numbers with a 38-bit handle. A completion outside
       [head, issue) or into a filled slot is discarded and counted. The
       cores are reset with ``rst_n`` as an integration rule.
     - bench ``+test=completions`` (late duplicate, number never issued,
       filled slot) and ``+test=resets`` (``rst_n`` alone in mid-traffic
       with a stale completion)
   * - 7
     - ``axi_rst_n`` in mid-traffic returned key, threshold and timeout to
       their reset values. Flows moved to other cores, a threshold of 0
       dropped every miss, and a timeout of 0 emptied the table.
     - high
     - Configuration and counters on ``clk``, reset by ``rst_n`` alone. A
       write reaches ``clk`` as a pulse taken once, and a new key takes effect
       with a flush.
     - bench ``+test=resets`` (``axi_rst_n`` alone in mid-traffic, a read
       and a write in the first cycle after it)
   * - 8
     - All 1,120 completion nets end on the ``reseq``'s north pins. A 5 um
       margin gave 321 horizontal tracks, and the other 799 nets needed 82%
       of the free M7 tracks over the ``reseq``.
     - high
     - A 15 um margin (about 960 tracks), M7 over the ``reseq`` at most 20%
       used, and the ECO's nets global-routed on the base floorplan before it
       is frozen.
     - the global-route trial's run record and the ECO's sign-off: open
       until the base floorplan exists
   * - 9
     - The ECO allowance was taken as 6% of the top's and the ``reseq``'s
       cells together. Every moved port needs its own buffer, 1,120 in all,
       or 8.6% of the top's cells against an allowance of 780.
     - medium
     - About 1,150 spare buffers with tied inputs along the east edge of the
       base, and 6% counted from each level's own routed cells.
     - the ECO's frozen-cell figures against each level's routed count:
       open until the ECO is run
   * - 10
     - The top's first synthesis gives 4,048 flip-flops, about 3,915 of them
       on ``clk``. Chains 40 to 46 can hold only 3,500 at 500 per chain, so
       each would need about 560.
     - medium
     - The top gets ten chains of its own, nine on ``clk`` (about 435
       flip-flops each) and one on ``axi_clk``, so the scan ports grow to 50.
     - the scan chain check on the top's scan-inserted netlist: open until
       the top's scan is stitched
   * - 11
     - In the first bench runs no idle flow was expired: none of 48 idle
       flows within 16,832 cycles at ``TIMEOUT`` 1 and ``PRESCALE`` 130, and
       no expiry in the workload.
     - high
     - The prescaler counted down from its reset period of 1,048,576 cycles
       and took a new ``PRESCALE`` only at 0. It now counts up against the
       live value, so the next tick comes within ``PRESCALE`` + 1 cycles of
       a write.
     - ``+test=expiry`` and ``+test=workload``: pass
   * - 12
     - ``in_ready``, ``disp_valid``, ``cpl_ready`` and ``eg_valid`` stayed high
       for one edge after ``rst_n`` was sampled low, so a port could
       complete a transfer into logic that was already in reset.
     - medium
     - The four outputs are masked with the registered reset at the top's
       ports, so they are low in every cycle after the first edge that
       samples ``rst_n`` low.
     - ``+test=resets`` and ``+test=registers``: pass; ``scripts/check_reset_x.sh``;
       ``tests/port_reset/run.sh`` (no ingress or completion transfer at an
       edge where the register taking it is in reset, over six resets in
       traffic; fails with either mask removed)
   * - 13
     - The ``reseq`` reports accepted and discarded completions to the top
       one per cycle from a backlog, and up to eight are accepted per cycle.
       A backlog of 9 bits saturated at 511, so cores that return held
       completions together made ``CPL_ACCEPTED`` count short.
     - low
     - The backlogs are 11 bits. No more than 1,024 completions can be
       accepted before they are released, so ``CPL_ACCEPTED`` is exact. A
       core that floods the ports with stale completions can still pass
       2,047, and ``CPL_DISCARDED`` may then count short, as the interface
       states.
     - ``+test=queues`` (8 stale completions in one cycle); the saturation
       of ``CPL_DISCARDED`` itself is not reached by any run
   * - 14
     - Under sustained lookups to one slice every cycle has a lookup in E5,
       so no idle cycle drains the write buffer. A scanner that only waits
       for half the buffer to be free would then hold its first expiry for
       ever, idle flows would never retire, and once their sets filled every
       new flow of that slice would be dropped as set-full.
     - high
     - When a pending row has waited 64 cycles, the slice raises
       ``slice_busy`` until that row is done. The worst sweep is then
       75 + 2 x ``WAYS`` cycles a row, at most 10,880 cycles at five ways,
       within the 16,384 that the timeout rule assumes.
     - ``+test=expiry`` (second part: an idle flow expires while its slice
       gets a lookup every cycle); the slice pipeline model's sustained run
   * - 15
     - The resequencer returned a port's credit when a descriptor left its
       window. Up to three released words can wait behind a stalled egress,
       so with ``eg_ready`` low a port reached 257 descriptors between
       ingress and egress.
     - medium
     - The credit returns when the descriptor is transferred on the egress.
     - ``+test=completions``: pass
   * - 16
     - The slice's scanner compared the age with ``cfg_timeout`` straight from
       the top, and the resequencer incremented its issue pointer straight
       from ``issue_valid``. Both paths took a partition input budget of
       600 ps plus a full compare or increment, and placed at +4.2 ps and
       -123 ps.
     - medium
     - ``cfg_timeout`` and the issue pulse are registered at the partition
       edges. A completion trails its issue by at least seven cycles, so the
       range check never misses an issue.
     - runs 4 and 5 (+145.0 ps and +75.3 ps placed); all bench runs pass
   * - 17
     - ``rst_n`` alone forced ``s_axi_bvalid`` and ``s_axi_rvalid`` low while
       the AXI master kept running, so a pending response vanished without
       a handshake, which AXI forbids. The slave still held it and showed it
       again after the release. A master that trusts a raised valid to stay
       could take it in between and then pair every later response with the
       wrong access.
     - medium
     - ``rst_n`` masks only the three ready outputs and holds back the write
       check and the read load. A raised response stays valid with its
       payload until its handshake, and only ``axi_rst_n`` clears it.
     - ``+test=reset_responses`` and the slave's unit check
       ``tests/axi_reset/run.sh`` (responses held over ``rst_n`` and taken
       in it); both fail on the old masking
   * - 18
     - The scanner read an age row at the same edge at which a hit wrote its
       stamp, and took the other fields of the row from that read. The age
       macro does not define the read data of a row written at the same edge,
       so an idle-looking field could retire a live flow of that row. A flow
       that hits every cycle collides with every read of its row.
     - medium
     - A row is not read at an edge that writes a stamp to it. The visit
       waits and the read is repeated, and the wait counts towards the
       64 cycles after which ``slice_busy`` is raised, so the sweep bound is
       unchanged.
     - slice pipeline model (``make model``: a read of a written row fails
       the model) and the scanner unit check ``tests/slice_scanner/run.sh``
       (one flow hitting every cycle, no collision, its idle neighbour
       expired once). All bench runs pass
   * - 19
     - Under flow churn every lookup brings an install and, later, an
       expiry. With 16 entries the reserve holds the ingress once 15 are
       held or promised, and a slice that is sent about 15 lookups in 19
       cycles gets there from a nearly empty buffer. The ingress was held
       for 1 to 5 cycles in 23 of 192 seeds of the bench's churn runs,
       whatever rule placed the expiries.
     - high
     - 32 entries, with expiries pushed only while at most 8 entries are
       held or promised (16 once the row has waited 16 cycles), so that a
       burst has 23 more lookups than drain cycles to go before the
       reserve. Urgent rows still push at 8 free entries, so the sweep
       bound is unchanged. The slice's 5,116 flip-flops take 12 scan chains.
     - ``make bench-churn`` (``churn``, ``churn_6000``, ``churn_10000`` and
       ``churn_new``, seeds 1 and 2 of each, and seeds 15, 18, 19 and 40,
       which held the ingress before the change); seeds 1 to 64 of
       ``churn`` and ``churn_new`` and 1 to 32 of the other two pass
