Flow slice
==========

A slice holds one quarter of the flow table: 256 sets of ``WAYS`` ways, one
single-port fakeram_256x128 per way (``u_way0`` and up) and one
fakeregfile_128x64 for the age stamps (``u_age``). It looks up every
descriptor that the top steers to it, returns a hit, an install or a reject
with a fixed latency, and retires idle flows in the background. A slice takes
a lookup every cycle. Installs and expiries wait in a 32-entry write buffer
and are written to the way macros in cycles without a lookup.

Ports
-----

================================  =====  ==================================================================
port                              dir    meaning
================================  =====  ==================================================================
``clk``, ``rst_n``                in     clock, and the top's registered reset, registered again here
``scan_en``, ``scan_in[11:0]``    in     scan enable and chain inputs, unused in RTL
``scan_out[11:0]``                out    0 in RTL
``req_valid``                     in     lookup for this slice, from ``hash_reg`` (E1), sampled at E2
``req_set[7:0]``                  in     set (hash bits [9:2])
``req_key[103:0]``                in     flow key
``below_mask[15:0]``              in     bit c set while core c is below ``THRESHOLD``
``cfg_timeout[STAMP_BITS-1:0]``   in     ``TIMEOUT`` register
``tick``                          in     one-cycle pulse from the prescaler
``flush``                         in     one-cycle pulse, sent only while E1 to E6 are empty
``res_valid``                     out    result of the lookup sampled four edges earlier
``res_code[1:0]``                 out    ``RESULT_*`` code, 0 while ``res_valid`` is low
``res_core[3:0]``                 out    core of a hit or install, else 0
``slice_busy``                    out    a register output. The top sends nothing to this slice while it is high
``ev_*``                          out    one-cycle event pulses, listed under Events
================================  =====  ==================================================================

Pipeline
--------

=====  =============  ===========================================================================
edge   register       work in the cycle before the edge
=====  =============  ===========================================================================
E2     ``slice_in``   macro enable, write and address chosen from sweep, lookup or drain, key taken
E3     way read       way macros take the address (read data 218 ps after E3), key and set move on
E4     ``ecc``        SEC-DED correction of every way
E5     ``cmp``        104-bit key compare of every way and of the write buffer, merged per way
E6     ``decide``     hit or install, free way, core and result, install pushed to the buffer
=====  =============  ===========================================================================

A lookup sampled at E2 has its result in the ``decide`` register from E6, so
the top registers it at E7. Stage payloads (key, set, corrected way data and
the ``cmp`` outcome) are clock-gated on the valid bit of the stage before.

``cmp`` does everything that does not depend on the previous decision. It
builds, for each way, whether the way is taken and whether it holds the key,
newest source first:

#. the expiry that the scanner pushes at the same edge,
#. the newest visible write-buffer entry for the set and way,
#. the corrected macro word.

It also registers whether the lookup has the same set, and the same set and
key, as the lookup one stage ahead. ``decide`` then needs only that
lookup's outcome from the cycle before:

- same flow and the previous lookup installed: hit, with the previous way and
  core (the one-cycle loop),
- same set and the previous lookup installed: the previous way counts as
  taken.

The path through ``decide`` is a handful of gates from registers, and the
install decision drives the result, the buffer's valid bit, the round-robin
pointer and the last-decision register. The core choice depends only on the
pointer and the below-threshold mask, so it runs beside the hit logic. The
slice registers the mask again at its edge, so ``decide`` sees it one cycle
after the top's register.

========================================  =====================  ==============
condition at ``decide``                   ``res_code``           ``res_core``
========================================  =====================  ==============
a way holds the key                       ``RESULT_HIT`` (00)    way's core
no hit, every way taken                   ``RESULT_SET_FULL``    0
no hit, a way free, ``below`` all zero    ``RESULT_NO_CORE``     0
no hit, a way free, a core below          ``RESULT_INSTALL``     chosen core
========================================  =====================  ==============

An install takes the lowest free way. The core is the first core at or after
the slice's round-robin pointer whose mask bit is set, and the pointer moves
to that core plus one. Only ``rst_n`` clears the pointer.

Entry format
------------

================  ======================================================
way word bits     field
================  ======================================================
[103:0]           flow key
[107:104]         core
[108]             valid
[116:109]         SEC-DED check bits over [108:0]
[127:117]         written as 0, never read
================  ======================================================

An age row holds sets 2r and 2r+1 (row r = set[7:1]). Field f = set[0] x
``WAYS`` + way occupies bits [f x ``AGE_FIELD_BITS`` +: ``AGE_FIELD_BITS``],
with the valid bit at its top and the ``STAMP_BITS`` stamp below it. At three
and five ways bits [63:60] are unused. Writes use the macro's bit mask, so a
field is written alone.

========  ==================  ==============  ===========
``WAYS``  ``AGE_FIELD_BITS``  ``STAMP_BITS``  bits used
========  ==================  ==============  ===========
3         10                  9               [59:0]
4         8                   7               [63:0]
5         6                   5               [59:0]
========  ==================  ==============  ===========

Every hit and install writes its field with the valid bit set and the
slice's tick count, one edge after ``decide`` (from the last-decision
register). A pushed expiry clears its field one edge after the push. The two
never meet on the write port, because the scanner pushes only at an edge
without a decision.

Write buffer
------------

Each entry holds a valid bit, a latest bit, the kind (install or expiry),
set, one-hot way, key and core, in a circular queue with tail and drain
pointers.

- A decision that installs pushes at the ``decide`` edge. The key and set
  come from the ``cmp`` register, so the entry's clock gate is enabled by
  any valid ``cmp`` stage and only the valid bit waits for the decision.
- The scanner pushes an expiry only at an edge at which no lookup decides, so
  at most one entry is pushed per edge.
- A push clears the latest bit of every older entry with the same set and
  way at the next edge. Until then the compare masks those entries, so
  exactly one entry per set and way is visible and the newest match wins.
- At an edge that samples no lookup, the oldest pending entry is drained.
  Its encoded word is registered at that edge together with the macro
  address, and its way macro writes it at the next edge. Expiries write the
  all-zero word, which is a codeword with the valid bit clear.
- An entry written at edge W leaves the buffer at W+1. The last lookup that
  read the old word read at W-1 and compares the buffer in ``cmp`` during
  the cycle after W, so it still finds the entry. Lookups that read later see
  the macro.

Superseded entries are still written, in order, so the macro ends with the
newest word.

The reserve
~~~~~~~~~~~

``slice_busy`` is set at an edge when, before it, the registered free count F
and the number n of valid stages among E2 to E5 give

    F <= n + 1

The descriptors that can still push an install after that edge are the n in
E2 to E5, the one sampled at the edge, and, if the flag stays low, one more
sent in the next cycle. The flag stays low only while F >= n + 2, which
covers all of them. By induction F never falls below the number of own
lookups in E2 to E5, so every ``decide`` finds a free entry. With n at most 4
the flag rises at F = 5 at the latest. The scanner pushes only while F >= 8
and never at an edge with a decision, so it never takes the reserve.

Expiry push rule
~~~~~~~~~~~~~~~~

The scanner pushes an expiry only at an edge without a decision, so n there
counts the own lookups in E2 to E4. It needs

==========================================================  ==============
condition                                                   push while
==========================================================  ==============
row has waited fewer than 16 cycles                         F >= n + 24
row has waited 16 cycles or more                            F >= n + 16
row urgent (64 cycles), or a lookup decided at each of      F >= 8
the last 16 edges
==========================================================  ==============

Under uniform hashing a slice samples a lookup in one cycle in four and
drains an entry in each of the other three. Under flow churn each lookup
brings an install and, a few hundred cycles later, an expiry, so the drain
has two entries to write for each lookup and is busy two cycles in three.
Take C = (32 - F) + n, the entries that are held or promised to lookups in
flight. The reserve holds the ingress once C reaches 31. C rises by one for
each lookup sampled, falls by one for each drain, and rises for an expiry
only where the rule allows it. The first rule pushes only while C <= 8, so
expiries enter the buffer between bursts of installs, and counting n keeps
them out of the start of a burst whose lookups are still in E2 to E4.

Above C = 8 only lookups raise C. Each step up is a lookup (one cycle in
four) and each step down a drain (three in four), so every further entry is
about three times less likely to be reached than the one before. A burst
has to outnumber its slice's drain cycles by 23 to reach the reserve, about
3^-23 (10^-11) against an excursion from C = 8. With 16 entries the same
walk from C = 4 met the reserve at C = 15, 11 steps up, and it held the
ingress for 1 to 5 cycles in 23 of 192 seeds of the testbench's churn runs.
No rule on the expiries alone mends that, since a burst of installs needs
the room even with no expiry in the buffer.

A row that is refused for 16 cycles takes the second rule, which pushes
while C <= 16, and at 64 cycles the sweep bound below takes over. The third
rule serves a slice that is sent a lookup in nearly every cycle. Its buffer
drains only where its own traffic pauses, and a pending row that waited for
room beyond three lookups in flight would hold the ingress at 64 cycles.

Scanner
-------

The scanner walks the 128 age rows in order over the read port. A held row
is in the macro's read data, and a pending row has the fields that it found
expired. Each cycle in which the pending row has nothing left to push, the
held row becomes the pending row and the next row is read. That transfer is
the row's visit, and without expiries it happens every cycle.

- A field is expired when its valid bit is set and (tick count - stamp) mod
  2^``STAMP_BITS`` is greater than ``TIMEOUT``.
- The age macro does not define the read data of a row that is written at
  the same edge. A row is therefore not read at an edge that writes a hit or
  install stamp to it. The visit waits a cycle and the read is repeated, and
  the waiting cycles count towards the 64 below. Expiry writes go to the
  pending row, which is never the row read.
- A hit or install decided at the row read edge or later is not in the read
  data. Its field is masked in the held row and removed from the pending
  row, so such an expiry is dropped and not counted.
- The lowest remaining field is pushed under the expiry push rule above.
  The push is ``ev_expiry``, and the field's valid bit is cleared one edge
  later.
- A lookup in E4 at the push edge takes the expiry into its ``cmp`` merge,
  and later lookups find it in the buffer, so no lookup can hit the way once
  the expiry is pushed.

Sweep bound
~~~~~~~~~~~

Sustained lookups to one slice leave no cycle without a lookup in E5 and no
drain cycle, so a pending expiry could wait for ever. A flow that hits in
every cycle also writes its age row at every edge, so that row could never
be read. The scanner therefore counts the cycles since the last visit, and
at 64 cycles it raises ``slice_busy`` until the next visit. With the pending
row loaded at edge L:

- the count reaches 64 in the cycle before L+65, and the flag is high from
  L+65. The row is urgent, so it pushes at F >= 8,
- the last lookup sent was sampled at L+65 and decides at L+69, so no lookup
  is in E5 from the cycle before L+70 on, and the last stamp is written at
  L+70. A read held for that row is taken at L+71 at the latest,
- drain writes start at L+67, one per edge, and free an entry one edge
  later. At L+67 at most two own lookups are still in flight, so the reserve
  leaves at most 30 entries and at most 32 with their installs. After 8
  frees (edges L+68 to L+75) at least 8 entries are free,
- the first expiry is pushed at L+76, and the rest follow one per cycle,
  because the drain frees one entry for every entry pushed. The last of at
  most 2 x ``WAYS`` expiries is pushed at L+75+2 x ``WAYS``, and the next row
  is loaded at that edge.

Two visits are therefore at most 75 + 2 x ``WAYS`` cycles apart, and two
visits of the same row are at most 128 such periods apart:

========  ===================  ===========================
``WAYS``  longest pending row  longest time between visits
========  ===================  ===========================
3         81                   10,368
4         83                   10,624
5         85                   10,880
========  ===================  ===========================

All are below ``SWEEP_CYCLES`` = 16,384. In that window at most
T\ :sub:`s` = floor(16384 / (``PRESCALE`` + 1)) + 1 ticks pass, so an idle
flow is visited while its age lies between ``TIMEOUT`` + 1 and
2^``STAMP_BITS`` - 1 if

    ``TIMEOUT`` + T\ :sub:`s` < 2^``STAMP_BITS``

which is the rule that the register block enforces. A hold costs the
ingress about 20 cycles, and it needs a row that has waited 64 cycles. Past
16 cycles the row is pushed whenever C <= 16, so it waits that long only
while C stays above 16 for 48 cycles, which takes a lookup for this slice in
at least half of them. A single flow that hits its slice in every cycle
costs about 7 cycles of hold each time the scanner reaches its row, which is
3.5% of line rate. Under uniform hashing a held read is usually taken in the
next cycle.

Where requests meet
-------------------

=============================================  ==============================================================
case                                           outcome
=============================================  ==============================================================
the same new flow on consecutive cycles        the second lookup hits through the one-cycle loop, with the
                                               first one's way and core. One install, one hit
two new flows of one set on consecutive        the second sees the first one's way as taken and installs
cycles                                         in the next free way, on the next core
an install and an expiry on one way            the newer entry is the visible one and is written last. An
                                               install goes only to a way that reads free, so it follows
                                               the expiry and the new flow stays
a hit racing the scan                          the row is not read at the edge that writes the hit's stamp.
                                               A hit or install decided at the row read edge or later drops
                                               the expiry (not counted). A pushed expiry hides the way from
                                               every later lookup, so no hit can follow it
an expiry and a pending install of that way    the expiry is newer and wins. The install is still written
                                               first
``flush``                                      the buffer, the pending expiries and the scanner are dropped
                                               and both macros are swept. Lookups after the sweep miss
=============================================  ==============================================================

ECC
---

The check bits form a Hsiao code over the 109 data bits of the way word.
Column i of data bit i is the i-th 8-bit pattern of weight 3 (all 56) and
then of weight 5 (the first 53), each group in ascending order. The check
bits have weight-1 columns. Every way is decoded in the cycle after E3:

- zero syndrome: no error,
- odd syndrome: one bit flipped, corrected (a check bit, or the data bit
  whose column matches),
- even non-zero syndrome: double error, and the way reads as free. An
  install into it writes a clean word.

Events
------

====================================  ==========  ============================================================
pulse                                 edge        meaning
====================================  ==========  ============================================================
``ev_lookup``                         E6          a result (same flop as ``res_valid``)
``ev_hit``, ``ev_install``            E6          result codes 00 and 01
``ev_reject_full``                    E6          result code 10
``ev_reject_nocore``                  E6          result code 11
``ev_expiry``                         push        an expiry entered the write buffer
``ev_ecc_corrected``                  E4          one or more ways of the lookup had an odd syndrome
``ev_ecc_uncorrectable``              E4          one or more ways of the lookup had a double error
====================================  ==========  ============================================================

Reset and flush
---------------

``rst_n`` is registered at the slice edge and all resets are synchronous.
While the registered reset or a registered ``flush`` is high, the buffer,
the pipeline valid bits, the last-decision register and the scanner are
cleared. For the next 256 cycles every set of the way macros is written with
the zero word and every age row with zero under a full mask, and
``slice_busy`` stays high. It falls in the cycle in which set 255 is written,
so the first lookup reads after the sweep. Only ``rst_n`` clears the tick
count and the round-robin pointer.

Clock gating and scan
---------------------

These register banks are clocked through ``clock_gate``, with ``scan_en`` on
its scan enable:

- the E2 key, the E3 key and set, the E4 key, set and corrected way words,
- the ``cmp`` payload,
- each write-buffer entry's payload,
- the drain word.

The macros are reached only through ``sram_sp_256x128`` and
``sram_1r1w_128x64``. ``scan_in`` is not used in RTL and ``scan_out`` is 0.
