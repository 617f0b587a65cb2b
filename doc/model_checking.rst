Model checking
==============

The sequence-number protocol between the top and the resequencer, and the
flow slice's read-then-write pipeline, are each checked by an explicit-state
Murphi model in ``formal/``. Both models are written at the smallest size at
which requests collide, and every message or input that a state does not
expect is an assertion. ``make model`` builds each model with Rumur
(Debian package ``rumur``), compiles the generated C with
``cc -O2 -mcx16 -lpthread``, and runs it with two threads in
``build/model/``. The target fails if Rumur or the compiler is missing, if a
model reports an error, if a run takes longer than 300 s, or if the log does
not end with Rumur's ``No error found`` and state count lines. It is not
part of CI.

=========================  ======================================================
target                     run
=========================  ======================================================
``model-sequence-window``  ``formal/sequence_window.m``
``model-slice-pipeline``   ``formal/slice_pipeline.m``
``model-slice-sustained``  the same with a lookup in every cycle that
                           ``slice_busy`` allows
``model-reset-alone``      the protocol with the cores left running through
                           ``rst_n``. It must fail with a stale completion
=========================  ======================================================

Sequence numbers, credits and windows
-------------------------------------

``sequence_window.m`` models the top's sequence counters and outstanding
counts, the path from the sequence number to the result, the cores, and the
resequencer's windows, release and egress buffer. One rule is one message or
one step of one unit, so every interleaving of the units is explored.

=======================  =============  =========================================
message                  direction      checked on arrival
=======================  =============  =========================================
issue pulse              top to reseq   window not full, number in order
dispatch                 top to core    none (a full core queue is a drop)
drop notice              top to reseq   number inside the window, slot empty
completion               core to reseq  written only inside the window into an
                                        empty slot, else discarded
late completion          core to reseq  must be discarded
never-issued completion  core to reseq  must be discarded
release pulse (credit)   reseq to top   outstanding count above zero
egress transfer          reseq out      next number of its port, current reset
=======================  =============  =========================================

Sizes:

=========================  =====  =========
item                       model  design
=========================  =====  =========
ports                      2      4
cores                      2      16
window slots and credits   2      256
sequence numbers           4      1,024
descriptors a core holds   2      16
sequence-to-result stages  2      6
egress buffer              2      2
=========================  =====  =========

Properties:

- Order. Every egress transfer is the next number of its port, and each
  issued number leaves once.
- Data. A window entry and an egress entry carry the number and the reset
  epoch of the descriptor whose completion or drop wrote it. A completion
  that fills a slot must be from the current epoch.
- Credit. Outstanding numbers never exceed the window, the resequencer's issue
  pointer never passes the top's counter, and the top's count equals
  outstanding plus release pulses in flight.
- Late completions. A duplicate of a number that was released, or whose slot
  is already filled, and a completion for a number that is not outstanding,
  are discarded.
- Progress. From every reachable state, a state with no port outstanding can
  be reached (a Rumur ``liveness`` property), and no state is stuck.

We had to decide the following:

- Sequence numbers count modulo two windows, not four. The range check needs
  only more numbers than can be outstanding, and at two windows the previous
  window's numbers are still distinct from the current ones. With four
  windows (8 numbers) the model has 4.9 million states and takes 477 s.
- Set-full, no-core and queue-full drops are one status, because they differ
  only in where the top decides them. Handle, length, verdict and core are
  left out. The data check rests on the ghost number and epoch.
- Release picks any port whose head slot is filled, which covers round-robin
  order. Completions are taken in any order, and a core completes its
  descriptors in any order.
- A result never overtakes its own issue pulse. The pulse is registered with
  ``hash_reg`` at E1 and the result reaches ``result_reg`` at E7, so the
  model holds a result until the pulse has arrived. The model does not check
  this timing.
- A late duplicate must reach the resequencer before its port issues the same
  number again, which is 1,024 issues later. After that it cannot be told
  from the live completion, and no range check can catch it.
- ``rst_n`` can arrive in any state. With the integration rule it clears the
  cores and their completion outputs too.

Left out: handle and payload widths, the round-robin pointers, window macro
write ports and the drop notice's priority, and ``axi_rst_n``.

Flow slice pipeline
-------------------

``slice_pipeline.m`` is a cycle model of the slice as the Flow slice
specification describes it. One rule is one clock edge, with the lookup (and
its flow), the tick and the core choice as free inputs. The state has the
registers ``slice_in`` (E2), the E3 stage and way read data, ``ecc`` (E4),
``cmp`` (E5) with its merged view, the last-decision register, the write
buffer with its latest bits and the drain and write stages, the way macros,
the age row, and the scanner's held and pending rows, touched masks and wait
count. The lookup is sent only while ``slice_busy`` is low.

Sizes:

=====================  =====  ======
item                   model  design
=====================  =====  ======
sets                   1      256
ways                   2      4
flows                  2
cores                  2      16
write buffer entries   6      32
expiry room            n + 4  n + 24
late expiry room       n + 3  n + 16
urgent or starved push 3      8
age rows swept         4      128
stamp bits             2      7
``TIMEOUT``            1
scanner wait limit     4      64
scanner early wait     2      16
lookup run             2      16
=====================  =====  ======

The expiry room is the free count that the scanner needs beyond the lookups
in flight, and the late room applies once its row has waited the early
wait. An urgent row, or a slice that has had a lookup deciding at as many
edges in a row as the lookup run, pushes at the last count.

Six entries is the smallest buffer at which a full pipeline (n = 4) with an
empty buffer leaves ``slice_busy`` low under the reserve rule F <= n + 1.

Properties, checked at every edge or in every state:

- Ownership. A lookup of a flow that holds a way hits that way and returns the
  core it was installed with. A lookup of any other flow misses. An install
  goes to a way that holds no flow, and set-full needs every way held.
- One way per flow. No flow holds two ways.
- Data. For each way, the youngest buffer entry (else the macro word) equals
  the flow that holds the way. Outside a pending age write, the age field's
  valid bit matches, and the stamp gives the flow's ticks since its last hit
  or install.
- Expiry. An expiry is pushed only for a way that holds a flow idle for more
  than ``TIMEOUT`` ticks.
- Buffer. At most one entry per way is visible to the compare, no push
  finds the buffer full, and no way macro is read and written in one cycle.
- Progress. From every state, states with ``slice_busy`` low and with an
  empty buffer can be reached. In ``model-slice-sustained`` only the slice's
  own hold can make an idle cycle, so this shows that the scanner's wait
  limit gives the buffer its drain cycles.

The flows are a symmetric type, and the ghost records each way's flow, core
and ticks since the last touch, saturated at ``TIMEOUT`` + 1. We had to
decide the following:

- The core is a free input at every decision (a core or none below
  threshold). That covers every sequence that the round-robin pointer and
  the mask can give.
- The tick count is held at zero, and a tick moves every stored stamp back
  by one. Every age is unchanged and the count leaves the state.
- Buffer entries are kept oldest first. The circular pointers of the RTL add
  only a rotation.
- The model needs at least four age rows. With three, a row is read again in
  the cycle that clears the valid bit of its expiry, the read returns the old
  word, and the same flow is expired twice. At 128 rows a row is read again
  at least 128 cycles later, so the design is not exposed.

Left out: more than one set (so the set compare and other sets' installs are
not exercised), ECC errors, ``flush`` and the reset sweep, the top's hold of
other slices, the sweep bound in cycles, and that every idle flow is
eventually expired. The last two are bench matters.

The model does not exercise the reserve rule or the scanner's push rule.
With one set of two ways every push needs a free way or room in the buffer,
so the buffer cannot overflow whatever the reserve is. A reserve of
F <= n, and a scanner that pushes at any free count, both pass (see Seeded
faults). The no-overflow result therefore does not carry to 256 sets, and
the reserve must be covered by the bench (many new flows to one slice).

Results
-------

Rumur 2025.02.02, two threads, on a shared 15-core machine.

=======================  =========  ===========  ======  ==================
run                      states     rules fired  time    result
=======================  =========  ===========  ======  ==================
``sequence_window``      1,233,456  13,321,008   77 s    pass
``slice_pipeline``       1,832,820  9,508,924    151 s   pass
``slice_sustained``      665,095    2,491,308    39 s    pass
``reset_alone``          1,032      5,651        0 s     error, as expected
=======================  =========  ===========  ======  ==================

The two slice runs were made again for the scanner's present push rule
(``make model-slice-pipeline model-slice-sustained``), and the other two are
from the last whole ``make model``, which took 280 s with compilation. About
half of each pipeline run is the liveness pass after the search.

Counterexample: reset of the main domain alone
----------------------------------------------

With the cores left running through ``rst_n``, Rumur finds this trace in
eight steps:

#. Port 0 accepts a descriptor, number 0, and its issue pulse arrives.
#. The descriptor is dispatched to a core, which completes it and holds
   ``cpl_valid`` with (port 0, number 0).
#. ``rst_n`` resets the top and the resequencer. The core keeps its
   completion.
#. Port 0 accepts a new descriptor, again number 0, and its issue pulse
   arrives.
#. The old completion arrives. Number 0 is inside the window and the slot is
   empty, so it is written, and the new descriptor would leave with the old
   descriptor's verdict and core.

The rule that prevents it is the integration rule: the cores' dispatch and
completion interfaces are reset together with ``rst_n``. Until the first new
issue of a port, such a completion is discarded. With the rule in place the
model finds no error.

Seeded faults
-------------

Each property was seen to fail by changing one rule in a copy of the model.
The last column gives the shortest trace, one lookup or idle cycle per clock
edge for the slice.

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
     - shortest trace
   * - completion accepted without the range check
     - late completion accepted
     - 3 states searched
   * - top loses a release pulse
     - credit limit
     - 1,231 states searched
   * - top takes one credit beyond the window
     - range of the credit count
     - 35 states searched
   * - ``decide`` ignores the way of the install one ahead
     - install over a valid flow
     - new flow B, then new flow A on the next cycle
   * - no same-flow bypass
     - lookup of a valid flow missed
     - one new flow on consecutive cycles
   * - entry leaves the buffer when it is written
     - lookup of a valid flow missed
     - a new flow five cycles running, two idle cycles, the flow again
   * - latest bits not masked after a push
     - two visible buffer entries for one way
     - install, expiry and install again of one way
   * - scanner ignores touches after its row read
     - expiry of a flow that is not idle
     - a hit in the cycles around the row read
   * - expiry not merged into ``cmp``
     - hit on a way that does not hold the flow
     - expiry pushed while a lookup of that flow is in E4
   * - three age rows
     - expiry of a free way
     - not reachable at 128 rows
   * - reserve F <= n
     - not caught
     - the buffer cannot fill at one set
   * - scanner pushes at any free count
     - not caught
     - the buffer cannot fill at one set

Bench tests
-----------

These directed tests follow from the traces above:

- ``rst_n`` alone while a core holds a completion, presented before any new
  descriptor of its port: it is discarded and counted in ``CPL_DISCARDED``.
- The same new flow on two consecutive cycles: one install and one hit, same
  way and core.
- Two new flows of one set on consecutive cycles: installs in two ways.
- A new flow on five consecutive cycles, two idle cycles, then the flow again:
  every lookup after the first hits with the first core.
- Install, expiry and install again of one way within a few cycles, with
  lookups of the old flow in flight: they miss once the expiry is pushed.
- An expiry pushed while a lookup of that flow is in flight: the lookup misses
  and installs again.
- Many new flows to one slice with no idle cycle: ``slice_busy`` holds the
  top before the buffer overflows, which the model cannot show.
