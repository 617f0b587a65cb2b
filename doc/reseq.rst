Resequencer
===========

The resequencer (``reseq``, placed once as ``u_reseq``) puts the cores'
completions back into ingress order. Each ingress port has a window of 256
slots, indexed by the low 8 bits of the sequence number. A completion is
written into its slot, a drop notice from the top into the slot of the
dropped descriptor, and the head of each window is released in order onto
the 64-bit egress. The top sends one issue pulse per accepted descriptor and
gets one release pulse back for every descriptor transferred on the egress,
which keeps its count of outstanding descriptors. Everything runs on ``clk``.

Ports
-----

=====================================  ===  =============================================================
port                                   dir  meaning
=====================================  ===  =============================================================
``clk``, ``rst_n``                     in   clock, and the top's registered reset, registered again here
``scan_en``, ``scan_in[7:0]``          in   scan enable and chain inputs, unused in RTL
``scan_out[7:0]``                      out  0 in RTL
``cpl_valid[15:0]``                    in   completion valid, bit c from core c
``cpl_ready[15:0]``                    out  completion ready, a register output
``cpl_data[1087:0]``                   in   completion word of core c at [68c+67:68c]
``eg_valid``, ``eg_data[63:0]``        out  egress word, register outputs
``eg_ready``                           in   egress ready
``issue_valid``, ``issue_port[1:0]``   in   one pulse per accepted descriptor, in sequence order per port
``drop_valid``                         in   drop notice, at most one per cycle and never refused
``drop_port[1:0]``, ``drop_seq[9:0]``  in   port and number of the dropped descriptor
``drop_handle``, ``drop_length``       in   fields of its egress word
``drop_status``, ``drop_core``         in   fields of its egress word
``rel_valid``, ``rel_port[1:0]``       out  one pulse per egress transfer, a register output
``ev_cpl_accepted``                    out  one pulse per completion written to a window
``ev_cpl_discarded``                   out  one pulse per completion discarded
``ev_released``                        out  the same pulse as ``rel_valid``
=====================================  ===  =============================================================

Windows
-------

A window is two fakeregfile_128x64 macros, interleaved on bit 0 of the
sequence number. Slot s is in bank s[0] at row s[7:1]. The eight macros are
``u_window_p<port>_b<bank>``. A valid bit per slot marks the filled slots
(1,024 flip-flops). Each port keeps its release head (10 bits), a copy of the
top's issue pointer (10 bits, incremented by every issue pulse of the port)
and a registered flag that says whether the head slot is filled. Each bank
keeps its own head row (7 bits), the first row of the bank at or after the
head, so the release never decodes the port head.

An entry uses 62 of the 64 bits:

=======  =======  ===============================================
bits     field    value
=======  =======  ===============================================
[37:0]   handle   from the completion or the drop notice
[51:38]  length   from the completion or the drop notice
[55:52]  verdict  ``cpl_data[67:64]``, 0 for a drop
[59:56]  core     the completing port index c, or ``drop_core``
[61:60]  status   00 for a completion, ``drop_status`` for a drop
[63:62]  unused   written 0
=======  =======  ===============================================

The egress word is the entry with the window index inserted as the port
field, ``eg_data`` = {entry[61:52], port, entry[51:0]}, which gives the
layout of the interface specification.

Pipeline
--------

A completion transferred at edge C0 goes through these registers:

====  ==================================  =========================================================
edge  register                            work in the cycle before the edge
====  ==================================  =========================================================
C0    input register of the port          target macro decoded from the port field and bit 0 of s
C1    write stage (grant, s)              round-robin among the ports that target each macro
C2    macro row, valid bit, head flag     window and slot check, entry written or discarded
C3    head, bank head row                 release arbitration among ports whose head slot is filled
C4    egress output register              word taken from the macro output
====  ==================================  =========================================================

A completion for the head of an idle window is therefore in the output
register at C4, and its egress transfer can complete at C5. ``rel_valid`` is
high in the cycle after C5 at the earliest. ``ev_cpl_accepted`` pulses after
C3 at the earliest. A drop notice sampled at edge D0 claims its macro in the
cycle after D0, is moved to the write stage at D1 and is written at D2.

Each stage is kept to one job, because a cycle at the SS corner holds only
about 25 to 30 gate levels.

- The input register stores the target macro one-hot, so a request to a
  macro is one AND gate.
- The arbitration stage runs eight 16-input round-robin arbiters and
  registers the winner one-hot together with its sequence number, so the
  write stage starts its checks from registers.
- The write stage compares s with head and issue in parallel (tree
  comparators), looks up the slot's valid bit, and selects the entry from
  the input register with the registered grant. The valid bit is set
  without waiting for the slot lookup, because a filled slot is already set.
  Only the macro write enable waits for the lookup.
- The release loop closes in one cycle through the registered head flags,
  the 4-input arbiter and the head pointers. The head flag is computed a
  cycle ahead from both banks' head rows, and the release only chooses which
  bank's result to keep.

Writes
------

A completion port's input register takes a new completion when it is empty,
or when the completion it holds is written or discarded in that cycle.
``cpl_ready`` is high exactly in those cycles, outside reset. A completion is
held at least from C0 to C2, so a port takes at most one completion every two
cycles.

Each window macro takes one write a cycle. A drop notice takes its macro
first, and the ports that target the same macro are served round-robin. The
winner of the arbitration is written or discarded in the next cycle, and
leaves its input register either way.

A completion from core c carrying port p and number s is written to slot
s[7:0] of window p only if s lies in [head, issue) of port p, modulo 1,024,
and the slot is empty. Head and issue are taken as they are in the write
cycle. Every other completion is discarded and counted, and never holds up
its port. The written entry has the verdict from the completion, core c and
status 00.

A drop notice is written without a check. The top sends one only for an
issued descriptor that will never be completed, so its number is always in
the window and its slot is empty.

Release and egress
------------------

The ports whose head slot is filled are served round-robin, one per cycle. A
release reads the macro at the bank's head row, clears the valid bit and
advances the head at the next edge. The read data arrives in the following
cycle.

The egress has an output register and a skid register. A word that finds
both full waits at the macro output, which holds its data until the next
read, and no release starts while it waits. A release is allowed while fewer
than three words are held, counted from registers alone, so ``eg_ready``
reaches only the two egress registers and never the release loop. With
``eg_ready`` high the egress carries one word a cycle. With ``eg_ready`` low,
three descriptors leave the windows and wait at the egress.

``rel_valid`` is raised in the cycle after each egress transfer, and
``rel_port`` is the port field of the transferred word. The words waiting
behind a stalled egress therefore still count as outstanding at the top.

Events
------

Up to eight completions can be written or discarded in one cycle, while the
event outputs carry one pulse a cycle. Each event output therefore has a
backlog count of 11 bits, which is pulsed down one per cycle.

- At most 1,024 completions (four windows of 256) can be accepted before
  they are released, and issues add at most one a cycle while the backlog
  drains one a cycle. The accepted backlog therefore never exceeds about
  1,032, and ``CPL_ACCEPTED`` is exact.
- Discards have no such bound. The discarded backlog saturates at 2,047, so
  ``CPL_DISCARDED`` can count short only when cores send stale completions
  faster than one a cycle for a long time.

Both counters lag the completion ports and should be compared after the
traffic has drained.

Reset
-----

``rst_n`` is registered once more at the partition edge. ``cpl_ready`` and
``eg_valid`` are cleared at the same edge that sets this register and stay
low while it is set. The reset is synchronous and takes one cycle of the
register. It leaves every valid bit clear, the head, issue pointer, bank head
rows and head flags at 0, the input registers, write stage and egress empty,
and the event backlogs at 0. The macro contents are not cleared, because the
valid bits decide what is read.

After a reset of ``rst_n`` alone, head equals issue in every window, so every
completion that arrives is discarded until new descriptors of its port are
issued. A completion that a core still holds from before the reset can carry
a number that has just been issued again, and would then be written as the
new descriptor. The cores' completion interfaces must therefore be reset
together with ``rst_n``.

Where requests meet
-------------------

========================================================  ==============================================================
case                                                      outcome
========================================================  ==============================================================
a completion and a drop notice on one macro in one cycle  the drop notice is written. The completion stays in its input
                                                          register with ``cpl_ready`` low and is arbitrated again. A
                                                          drop notice takes a given macro at most every other cycle,
                                                          since consecutive numbers of a port alternate banks
two or more completions on one macro in one cycle         one is written per cycle, round-robin. A waiting port is
                                                          served within 16 grants of its macro
two completions for the same slot                         the first written is kept, the later one finds the slot filled
                                                          and is discarded
a completion for a slot in the cycle it is released       the slot is filled, so the completion is a duplicate. It is
                                                          discarded, the entry written first leaves, and the slot ends
                                                          empty
a late duplicate of a released number                     out of the window and discarded, until the port issues the
                                                          same number again 1,024 descriptors later
a completion for a number not yet issued                  out of the window and discarded, also when its issue pulse
                                                          arrives in the same cycle
a write to the slot after the head in a release           the head flag includes the write, so the next release follows
                                                          in the next cycle
a drop notice for a slot filled by a stale completion     the drop notice overwrites the entry. If the slot is released
                                                          in the same cycle, the release clears it and the stale entry
                                                          leaves. This needs a break of the reset rule above
========================================================  ==============================================================

Window size
-----------

The 16 cores are parallel paths between the dispatcher and the resequencer,
and each path buffers at most 16 descriptors in its queue. "Resequencing
Worst-Case Analysis for Parallel Buffered Packet Switches" gives in
Section I the simple bound of the resequencing queue, the number of paths
times the buffering of one path, here 16 x 16 = 256. Section III derives the
exact worst case, one path fewer (15 x 16 = 240), which counts the entries
waiting behind the one blocking descriptor. Our window is indexed by
sequence number, so it needs a slot for the blocking descriptor too, and for
every descriptor still in a core. The simple bound of 256 is the size we
use.

A core can hold a descriptor for any time, so the queue bound alone does not
hold the window. The top's credit limit of 256 outstanding descriptors per
port does, and with 10-bit numbers a late completion from the previous 256
numbers always falls outside [head, issue).

Clock gating and scan
---------------------

There are 18 clock gates, all through ``clock_gate``: one per completion
input register (enabled by the transfer), one for the egress output register
and one for the skid register. ``scan_en`` drives their SE pins. The drop
notice and write stage registers load every cycle and need no gate. The scan
ports are declared and ``scan_out`` is 0. Chains are inserted after
synthesis.

Size and timing estimates
-------------------------

We synthesized the RTL with Yosys 0.69 against the ASAP7 RVT SS libraries,
with the macros as black boxes, and placed the netlist roughly in OpenROAD
(global placement only, ideal clocks, no routing). The macro timing model is
typical-only, so these figures are estimates.

=============================================  ==========================================
item                                           result
=============================================  ==========================================
cells after synthesis                          16,589, of which 3,064 flip-flops and 18
                                               clock gates
buffers added by ``repair_design``             986 (and 637 cells resized)
tie cells after the floorplan's tie repair     about 540 (write masks, unused data bits,
                                               ``scan_out``)
worst setup slack after ``repair_timing``      0 ps, with 111 cells upsized and no VT swap
=============================================  ==========================================

That is about 18,100 cells against the plan's 19,000. The paths that set the
limit are the arbitration stage (request to winner number), the write stage
(window and slot check to the macro write enable, which has a 50 ps setup)
and the release loop. None of this replaces the flow's own synthesis and
timing.
