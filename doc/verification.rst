Verification
============

The top-level testbench ``fdr_tb`` drives ``fdr_top`` as the cluster does:
an ingress source, 16 packet cores that complete their descriptors out of
order, an egress sink and an AXI4-Lite master. It is written from
`Interface <interface.html>`__, the unit chapters and the plan, not from the
RTL, and it reaches into the design only through ``mem_inject_pkg`` to inject
ECC errors. Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and prints its
figures as ``FIGURE`` lines.

Bench
-----

==========================  ==============================================================
file                        contents
==========================  ==============================================================
``tb/fdr_tb_pkg.sv``        register addresses, record types, the Toeplitz hash and the
                            timeout rule
``tb/bench_core.sv``        one packet core: dispatch ready (always, random or held),
                            random completion delay and out-of-order completion or a
                            fixed delay in dispatch order, and injected completions,
                            which go out even while the core holds its own
``tb/fdr_tb.sv``            clocks, resets, scoreboard, AXI master and the runs
``model/fdr_model.py``      transaction-level reference model
``model/make_vectors.py``   writes the vector files in ``tests/cases``
==========================  ==============================================================

``clk`` is derived from ``+period_ns``, and ``axi_clk`` has twice its period
with rising edges on every other ``clk`` edge. The bench drives its inputs on
the falling edge of ``clk`` and samples everything on rising edges. Both
resets change just after an ``axi_clk`` edge, as the integration notes
require. The first reset lasts 16 cycles, and nothing is judged before it.
A descriptor can ask for idle ingress cycles ahead of it, which is how the
expiry run places single gaps in otherwise back-to-back traffic.

Every run has a watchdog in cycles (30,000, or 40,000 for the ``workload``,
``completions``, ``install_expiry``, ``steady_hits``, ``age_collision`` and
``resets`` runs, 60,000 for ``age_races``, 60,000 for ``flow_table``, 250,000 for ``expiry`` and
``churn_new`` and 300,000 for the other churn runs) and bounds every wait on a handshake or a drain. The ``queues``,
``completions`` and ``expiry`` runs go on after a fresh ``rst_n`` with the
bench's defaults, ``expiry`` twice.

Scoreboard
----------

These checks apply in every run and every cycle.

- Each accepted descriptor takes the next sequence number of its port. No
  port ever has more than 256 outstanding.
- A dispatch carries the handle, length, port and sequence number of a
  descriptor that is waiting for dispatch, and each core receives its
  descriptors in ingress order.
- A completion is counted as accepted only if it matches a dispatched,
  uncompleted descriptor from the same core. Every other completion is
  expected to be discarded. The second part of ``completions`` is the
  exception, described below.
- The egress releases each port's descriptors in ingress order, each exactly
  once. A completed descriptor leaves with status 00 and the verdict and core
  of its completion. A drop leaves with verdict 0, core 0 for status 01 and
  10, and is never a descriptor that was dispatched.
- A valid output with ready low keeps its valid and data until the transfer.
  On AXI4-Lite this holds for ``s_axi_bvalid`` and ``s_axi_rvalid`` through
  ``rst_n`` as well, and only ``axi_rst_n`` may withdraw a response, from the
  edge after the one that samples it low. Every response must belong to an
  access that is still outstanding.
- From the second ``clk`` edge that samples ``rst_n`` low, ``in_ready``,
  ``disp_valid``, ``cpl_ready`` and ``eg_valid`` are low. From the second
  ``axi_clk`` edge that samples either reset low, every AXI ready is low, and
  from the second that samples ``axi_rst_n`` low, every AXI valid too.
- No ingress transfer happens at an edge that samples ``rst_n`` low, except
  the first, nor at the 256 edges from the first one that samples it high
  again, since the sweep cannot end before. No completion transfer happens at
  those low edges nor at the first two high edges.
- At the end of a run the bench drains the design and compares every counter
  with its own tally since the last ``rst_n``: lookups and rejects per slice,
  hits plus installs against lookups, accepted, released, queue-full drops,
  and accepted and discarded completions. Where the bench places every ECC
  error itself, it also counts the lookups that read a set holding a single
  or a double error, and compares both ECC counters exactly.
- A flush requested with the pipeline empty must have ended, with ``CTRL``
  reading 0, within 400 cycles of its write response. One sweep takes 256.

Where the outcome of a lookup cannot depend on timing, the bench predicts it
exactly with its own copy of the flow table (lowest free way, round-robin
core per slice, set full, no core at ``THRESHOLD`` 0). That holds while every
core drains at once, so that the below-threshold mask is all ones, and no
flow can expire. The runs that break this (held or random dispatch ready,
short timeouts) use an invariant instead: a flow whose descriptors are closer
than ``TIMEOUT`` x (``PRESCALE`` + 1) cycles, less a margin for holds, must go
to the same core and must not miss.

In the second part of ``completions`` the bench is the only source of
completions from ``rst_n`` on, and nothing is dropped. It then models the
round-robin arbiter of each window macro as the resequencer chapter gives
it: a completion competes from the cycle after its transfer, one is granted
per cycle, and the grant goes to the first waiting core after the last
winner. Completions from any core are judged in grant order, so of two
completions for one slot the first granted is kept, and its verdict and core
must appear at the egress.

Reference model and vectors
---------------------------

``model/fdr_model.py`` is the executable form of the dispatch rules: the hash
with its bit order and reset key, slice and set selection, the table of each
slice with its round-robin pointer and ECC state, the sequence numbers, the
register rules and the counters. Its self test checks the hash routine
against the published RSS example (66.9.149.187:2794 to 161.142.100.80:1766
gives 0x51CCC178) under both the full 40-byte key and its first 135 bits.

``python3 model/make_vectors.py`` writes:

=================================  ==================================================
file                               contents
=================================  ==================================================
``tests/cases/hash_vectors.hex``   a second hash key and 64 keys with their hash
                                   under the reset key and the second key
``tests/cases/flow_table_w3.hex``  the directed flow-table program for ``WAYS`` 3
``tests/cases/flow_table_w4.hex``  the same for ``WAYS`` 4
``tests/cases/flow_table_w5.hex``  the same for ``WAYS`` 5
=================================  ==================================================

A program word holds an operation (send, idle, drain, write, check, arm an
ECC error, flush) and, for a send, the key, port and the status and core that
the model expects. The bench picks the file for the package's ``WAYS`` and
stops if the header disagrees. The vectors must be generated again after any
change to the model.

Runs
----

Error injection goes through ``mem_inject_pkg`` only. The bench arms one
address and mask, sends the one descriptor that installs into that set, and
waits until ``flip_count`` has moved before it arms the next, so no other
write can take the flip. Keys for a given slice and set are found by hashing
a few thousand random keys with the bench's own Toeplitz routine and sorting
them by slice and set.

Each run is one plusargs entry, ``+test=NAME``. Sign-off takes at most 12
runs, so some of the parts below share one: ``resets`` goes on with
``reset_ports`` and ``reset_responses`` after a restart each, and
``age_races`` runs ``install_expiry`` and then ``age_collision``. Every part
can still be run alone by its own name. The sign-off list has eleven runs.
The churn runs are kept out of it and are described under
`Throughput under flow churn`_.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - run
     - stimulus
     - checks
   * - ``workload``
     - ``TIMEOUT`` 2 at the smallest legal ``PRESCALE``, a pool of 256 flows
       with 5% new flows, every ready high, cores completing after 1 to 17
       cycles out of order. 3,000 cycles of warm-up, then a window of
       10,000 cycles.
     - ``FIGURE descriptors_per_kcycle`` from the window, at least 1,000;
       expiries seen; flow invariant; counters
   * - ``latency``
     - 24 isolated descriptors, misses then hits, every ready high
     - ``FIGURE latency_cycles``, the largest count from the ingress edge to
       the dispatch edge, at most 11; exact cores
   * - ``resets``
     - ``rst_n`` alone in mid-traffic with the cores reset too, a stale
       completion after the release, traffic again; ``axi_rst_n`` alone twice
       in mid-traffic
     - outputs low in reset, numbering from 0, configuration back to reset
       values after ``rst_n`` and unchanged after ``axi_rst_n``, a read and a
       write accepted at the first edge after R, the ingress waiting for
       ``in_ready``, one discarded completion, exact dispatch throughout
   * - ``flow_table``
     - the model's program: 16 keys one at a time, one flow on four
       consecutive cycles, ``WAYS`` + 2 flows of one set back to back,
       ``THRESHOLD`` 0, single and double ECC errors, a new key and a flush,
       16 keys under the new key. Second part: a single-bit error in each of
       the 117 used bits of every way of every slice (117 full sets per
       slice), then a lookup of every flow. A double-bit error in every way
       of one set per slice, each flow looked up twice, then four installs
       of another set, in eight rounds so that the corrupt installs pass
       through every write buffer entry.
     - status and core of every descriptor, the slice of each key through its
       lookup counter, every counter at two points, staged key read-back, the
       injections taking place. Second part: every corrupt flow still hits
       its own core, and both ECC counters match the bench's count of
       lookups that read a corrupt set
   * - ``queues``
     - per slice, 40 new flows back to back, most repeated two to six
       lookups later, and three groups of ``WAYS`` + 1 flows of one set
       among them; all-new flows into one slice; a held core fed 20 hits; a
       held core at ``THRESHOLD`` 4; completions held with all traffic on
       port 0. Second part: 2,400 descriptors on all ports at
       ``THRESHOLD`` 0, half of them new flows, with completions out of order;
       then 2 and 8 stale completions in one cycle, one per window macro.
       Then, on every port at once, the oldest descriptor held in its core
       while the next 238 are dropped (rows with an even number of ones) or
       completed (the other rows), a second completion for each of the 238,
       and the heads released. A second pass starts its heads 129 numbers
       later and swaps drops and completions
     - exact status and core while installs still wait in the write buffer;
       the ingress held while the write buffer is full; 16 queued and 4 drops
       with status 11 on the chosen core; no new flow on a core at its
       threshold; ``in_ready`` low for every port at the credit limit, port 0
       at 240 or more and never above 256. Second part: every drop and
       completion released in order with its own data, and all ten stale
       completions counted. Behind the held heads: nothing released, every
       second completion discarded, and while all four windows are full no
       port released twice before each other port with more than four
       descriptors left has been released once
   * - ``completions``
     - random dispatch ready and egress ready; a late duplicate of a released
       descriptor, a number never issued, a second completion into a filled
       slot with another verdict. Second part: 64 descriptors per port held
       in their cores, then 160 rounds in which two to four cores complete
       one slot of one window macro within two cycles (some of them a second
       slot or a number never issued), then the held completions. Then every
       number of every port, one per cycle, while all windows are empty at
       issue numbers 0x155 and 0x2AA
     - exactly three discarded completions, the original verdict released,
       stable egress under back-pressure, flow invariant. Second part: the
       kept completion of every slot by the arbiter model, its verdict and
       core at the egress, and all 8,192 numbers discarded and counted
   * - ``expiry``
     - the largest legal ``TIMEOUT`` at the smallest legal ``PRESCALE`` (1 and
       130 at ``WAYS`` 4); one flow per slice installed with a double-bit
       error and a no-core lookup into its set; 48 idle flows, among them a
       full set of each parity in every slice; 3,000 idle cycles; the flows
       again, then a hit of each, and idle again; 48 flows hit as their
       timeout falls, each hit again 40 cycles later. Second part at
       ``TIMEOUT`` 1: two full sets per slice hit every 60 cycles for 36
       ticks; then, per slice, one idle flow while eight flows of the same
       slice are looked up in every cycle. Third part at ``TIMEOUT`` 1: the
       expiry experiment below, 64 times
     - no expiry before ``TIMEOUT`` x (``PRESCALE`` + 1) cycles, all by
       (``TIMEOUT`` + T\ :sub:`s` + 1) ticks plus 83 cycles, each counted
       once, also for the corrupt way and after a hit, no ingress hold while
       idle, 48 new installs, a flow hit at the race keeps its core. Second
       part: exact cores and no expiry while flows are hit, and the idle flow
       expired within the same bound under steady lookups. Third part: see
       below
   * - ``registers``
     - every register and counter after reset, field widths, read-only
       writes, byte strobes, all three write orders, the timeout rule at both
       ends, unmapped addresses, address bits [1:0], the staged key with and
       without a flush, a second FLUSH during a sweep followed by a new key,
       ``CTRL`` during the sweep after ``rst_n``
     - reset values, OKAY, SLVERR and DECERR responses, read data, the key in
       use through the lookup counters, a single flush within 400 cycles, the
       second flush after the first sweep (512 cycles or more) and with the
       key written after its request
   * - ``reset_ports``
     - back-to-back ingress and completions, ``rst_n`` alone for 2 to 8
       cycles, eight times, half of the cores reset late and presenting
       completions through the reset and the release
     - no ingress transfer at a low edge after the first or in 256 edges
       after the release, no completion transfer at those low edges or the
       first two high edges, every late completion discarded and counted,
       exact dispatch and counters after each release
   * - ``reset_responses``
     - a write and a read response held, then ``rst_n`` alone for 1, 2 or 4
       ``axi_clk`` cycles while the master raises ``s_axi_bready`` and
       ``s_axi_rready`` for one cycle each at swept offsets, then the next
       write and read
     - the response and its payload still presented at the ready pulse and
       at every edge before it, no response without an outstanding access,
       the next write and read get their own responses and the reset values

Responses and transfers around ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``reset_responses`` run holds a write response and a read response with
``s_axi_bready`` and ``s_axi_rready`` low and then pulses ``rst_n`` alone for
1, 2 or 4 ``axi_clk`` cycles. The master raises each ready for exactly one
cycle, as a master may once it has seen the valid, and counts the response
as taken at that edge. The pulse is swept from the first edge that samples
``rst_n`` low to three edges after the release, the write pulse forward and
the read pulse backward, 19 rounds in all. The held and the following
accesses rotate through OKAY, SLVERR and DECERR, and the held read returns a
value written before the reset, so a stale response never passes for the
next one.

The ``reset_ports`` run keeps ``in_valid`` high in every cycle with all cores
ready and completing after 1 to 7 cycles, and pulses ``rst_n`` for 2, 4, 6
and 8 cycles, eight rounds. In each round half of the cores take their reset
late. They keep presenting the completions that they hold, and each is given
one more at the first edge that samples ``rst_n`` low, so that
``cpl_valid`` is high at every edge in which ``cpl_ready`` must be low. The
run checks that those completions have been taken before the first
descriptor after the release, which the 256-cycle sweep allows, and that at
least one reset took an ingress transfer at its first edge. A transfer at
that first edge is allowed and lost with the rest of the traffic in flight.

   * - ``install_expiry``
     - ``TIMEOUT`` 1 at the smallest legal ``PRESCALE``, slice 0 only, a
       pattern of seven cycles repeated 512 times: three idle cycles, a new
       flow A, a second lookup B, and the two flows of the pattern eight
       earlier. B is A again, a new flow of A's set, or a flow idle for 224
       cycles. The pattern's own flows expire throughout
     - flow invariant: B on A's core when it is A, A and B each on their own
       core at the follow-up 56 cycles later; after the traffic, installs
       equal expiries in slice 0 (no way overwritten or lost); counters
   * - ``steady_hits``
     - ``TIMEOUT`` 1 at the smallest legal ``PRESCALE``; in slice 0 a full set,
       four single flows and nine new flows left idle, the nine sent back to
       back just before four hot flows take slice 0 in every cycle for
       17,500 cycles (the nine leave seven buffer entries free). A new flow
       of the full set every 100 cycles
     - every idle flow expired by (``TIMEOUT`` + T\ :sub:`s` + 1) ticks plus
       83 + 64 cycles after the last install, exactly one expiry each; every
       new flow of the full set after that bound installed or hit; hot flows
       keep their cores
   * - ``key_flush``
     - four rounds: a random staged key, then new flows of slice 0 back to
       back (flows of another slice under the new key) while ``CTRL``.FLUSH
       is written; after the flush, ``WAYS`` new flows under the new key
       into every set of slice 0 that the traffic installed into under the
       old key
     - every one of those new flows installed (status 00), and hits of them
       on one core; lookups add up per slice and to ``ACCEPTED``
   * - ``age_collision``
     - ``TIMEOUT`` 1 at the smallest legal ``PRESCALE``, one flow in each of 48
       consecutive age rows of slice 0, hit every other cycle in row order
       and again 96 cycles later, 40 passes 357 cycles apart. The second hit
       and the next pass are 261 cycles apart, so each flow is past its
       timeout and not yet read when the next pass reaches it
     - flow invariant: every second hit on the core of the first; installs
       equal expiries after the traffic; at least one pass must cross the
       scanner inside the band (some flows of the pass installed again, not
       all)

Expiry beside lookups in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow slice chapter allows an expiry to be pushed only at an edge with no
lookup in E5. If one slice gets a lookup in every cycle except single idle
ingress cycles, the push can therefore happen only at the edge where the
lookup right after an idle cycle is in E4, and the lookup after that one
reads the write buffer in the next cycle. Each idle cycle also drains exactly
one buffer entry. The experiment uses that to put a lookup on both sides of
the push while the idle flow's own install is still in the buffer:

- 16 to 47 flows in rows of their own and a neighbour set filled up to the
  chosen way are installed and written to the ways. The number of flows sets
  the buffer entry in which the idle flow's install will land, counted as
  installs plus expiries since ``rst_n``. Installing them can take longer
  than a tick, so they are all looked up again just ahead of the stream
  below, in the stream's order.
- Back to back: six new flows, then a full set whose way ``w`` is the idle
  flow, then hits of every flow but the idle one in turn. That leaves ten
  entries, with six or more ahead of the idle flow's install.
- From one tick after the install, every 57 cycles: one idle cycle, a hit of
  the neighbour (way ``w`` of another set) and a new key of the idle flow's
  set (the probe). The slice's expiry counter is read between idle cycles.

With six older entries the install is still in the buffer at the sixth idle
cycle, and the expiry must be pushed by then. The flow becomes eligible
within two ticks (262 cycles) of its install, and its row is visited within
128 cycles while no other row waits. The slice has had a lookup deciding at
every edge since the last idle cycle, so a push needs eight free entries,
which the buffer has at every idle cycle. The hits take turns apart from the
idle cycles, so no flow misses two rounds and times out. The 57-cycle spacing keeps a row that was
refused at one idle cycle under the scanner's 64-cycle wait, so the ingress
is never held. The experiment checks that

- exactly one expiry is counted, at one of the first six idle cycles,
- the probe is dropped as set full before that idle cycle, installed on the
  next round-robin core at it, and a hit after it,
- the neighbour hits its own core, installs are counted exactly and
  ``in_ready`` stays high,
- every flow left idle has expired by the slice's next experiment.

The 128 experiments put the idle flow's install in every buffer entry of
every slice and the idle flow in every way of every slice. In seeds 1 to 4
of ``+test=expiry`` the push came at the first to the sixth idle cycle.

Each experiment is run a second time with the idle flow's set installed
with the pool and written to the ways before the stream, and its idle
cycles starting at once. The probe at the push then finds the idle flow in
its way macro and must see the way free through the buffered expiry alone.
After every experiment the idle flow's own key is looked up once more and
must be dropped as set full, since the probe holds its way.

Throughput under flow churn
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The churn runs hold the ingress to the throughput rule of the plan while
nearly every descriptor installs a flow. After reset each sets ``TIMEOUT``
1 and ``PRESCALE`` 130, the fastest legal setting, and leaves
``THRESHOLD`` at 16. Every ready is high, and each core presents its
completions in dispatch order, 10 cycles after each dispatch transfer. From
then on ``in_valid`` is high in every cycle, with a random port, handle and
length.

- ``churn``, ``churn_6000`` and ``churn_10000`` draw each key uniformly
  from a fixed pool of 3,000, 6,000 or 10,000 random keys. A flow therefore
  comes back about a pool's length of cycles later, long after it has
  expired, and the scanner retires the flows of a pool's length before
  while the new descriptors install theirs again. Each key keeps the port
  drawn for it, so the flow invariant can rely on ingress order within a
  flow. They measure 200,000 cycles.
- ``churn_new`` gives every descriptor a new random key, so nearly every
  lookup installs and the scanner retires each flow a few hundred cycles
  after its install. It measures 150,000 cycles.

After 3,000 cycles of warm-up a run fails if ``in_ready`` is low in any
measured cycle and prints the count and the first ten such cycles. It also
reports the worst window of 1,000 consecutive cycles, which must hold 1,000
descriptors. The drain, the scoreboard, the flow invariant and the counter
comparison are those of the other runs, and every slice must count as many
expiries as installs once the traffic has stopped.

The runs are kept out of the sign-off list, because every run there is
repeated on the netlists and for every mutant. ``make bench-churn`` builds
the bench with Verilator into ``build/bench-churn`` and runs seeds 1 and 2
of each run and one seed more of each (``churn`` 15, ``churn_6000`` 18,
``churn_10000`` 19, ``churn_new`` 40), two at a time. Each passes only with
``BENCH PASS`` as its last line. CI runs it as a step of its own, and it is
one of the project checks of ``make signoff``. The build is unoptimised,
because the bench's main process takes about 20 minutes to compile with
optimisation. A seed then takes 35 to 67 s.

The same bench was run over many seeds, three at a time, on the RTL before
and after the 32-entry write buffer (logs in scratch folders, not kept):

==============  ======  =============================  ==============
run             seeds   d1a690a (16 entries): held     daee421: held
==============  ======  =============================  ==============
``churn``       1-64    1 (2 cycles)                   0
``churn_6000``  1-32    3 (1 to 3 cycles)              0
``churn_10000`` 1-32    8 (1 to 4 cycles)              0
``churn_new``   1-64    11 (1 to 5 cycles)             0
==============  ======  =============================  ==============

The worst windows on d1a690a held 995 to 999 descriptors. The seeds that
``make bench-churn`` adds are the ones of each run with the most held
cycles there, so the list fails on that design. On daee421 ``churn`` seed 1
installs 185,445 of 203,000 descriptors and ``churn_new`` seed 1 152,963 of
153,000.

The runs leave some things open:

- ``in_ready`` is the only view of the cause. The reserve and the scanner's
  wait can only be told apart with a probe inside the slice.
- A clean pass over a few hundred seeds does not prove that the ingress is
  never held. The flow slice chapter derives how far a burst must outrun the
  drain to meet the reserve.
- Each flow keeps one port. The load on every port is still uniform, but no
  flow changes port between its descriptors.
- Built with Debian's Verilator 5.032 instead of the 5.046 that the sign-off
  uses, ``workload`` and ``churn`` fail, with port 0 releasing an empty word
  at each wrap of its sequence numbers. ``make bench-churn`` takes the
  ``verilator`` found first on the path.

Design review findings
----------------------

====  ============================================================================
no.   covered by
====  ============================================================================
1     ``workload`` (throughput with new flows and expiries) and ``queues``
      (write buffer filled by installs into one slice)
2     ``expiry`` (each idle flow counted once, no hold while idle)
3     ``expiry`` (hits racing the scan, and lookups beside the push); the
      slice's Murphi model
4     ``expiry`` (largest legal timeout at the smallest prescaler), ``registers``
      (SLVERR at both ends of the rule)
5     ``expiry`` at ``WAYS`` 3, 4 and 5. The bench and vectors cover all three,
      but only the package's value runs in sign-off. The other two were built
      from a copy of the package with ``WAYS`` changed and run with
      ``flow_table``, ``expiry`` and ``registers``
6     ``completions`` (late duplicate, number never issued, filled slot),
      ``resets`` (``rst_n`` alone with a stale completion)
7     ``resets`` (``axi_rst_n`` alone in mid-traffic, read and write in the
      first cycle after it)
8, 9  not a bench matter: the global-route trial and the ECO's figures
====  ============================================================================

Second review of the plan
-------------------------

Two cases of the second review of the plan concern resets and have runs of
their own. They are described under `Responses and transfers around rst_n`_.

.. list-table::
   :header-rows: 1
   :widths: 6 16 39 39

   * - case
     - run
     - driven
     - checked
   * - 4
     - ``reset_responses``
     - a held write response and a held read response, ``rst_n`` alone for
       1, 2 or 4 ``axi_clk`` cycles, one-cycle ready pulses swept from the
       first reset edge to three edges after the release
     - each response and its payload stay presented until the pulse takes
       them, and the next write and read get their own responses
   * - 6
     - ``reset_ports``
     - ``in_valid`` high in every cycle, completions presented through
       ``rst_n`` pulses of 2 to 8 cycles and their release
     - no ingress or completion transfer at an edge where the logic behind
       the port is in reset, late completions discarded and counted,
       exact dispatch and counters after the release

We ran both with the sign-off's bench check at ``fdr_top``, first on the
design before the second review and then after its fixes.

=====================  ======  ======  =================================================
run                    result  cycles  first failing check
=====================  ======  ======  =================================================
``reset_ports``        pass    8,306
``reset_responses``    fail    913     before the slave's fix: cycle 305, read response
                                       00000007 (00) withdrawn or changed before its
                                       handshake; passes since
=====================  ======  ======  =================================================

``reset_responses`` failed from its first round on the slave as it stood
before the second review. The AXI valid outputs were masked with the
``axi_clk`` sample of ``rst_n``, so the held read response was gone at the
second edge of the reset, before the ready pulse. In the next round the write
pulse at edge 2 found ``s_axi_bvalid`` low, and the write after the release
was answered DECERR, the held write's response, instead of its own SLVERR.
The later rounds stayed one response behind. With the slave that keeps its
responses through ``rst_n`` (design review, row 17) the run passes, and all
fourteen runs pass in the bench check at ``fdr_top`` (18 of 18 items).

``reset_ports`` passes because ``in_ready`` and ``cpl_ready`` are masked with
``rst_q`` at the ports (`Top <top.html>`__, Resets), so neither is high after
the first edge that samples ``rst_n`` low. Every round took an ingress
transfer at that first edge, and the late cores kept a completion presented
at every closed edge.

Each new check was seen to fail on a bad input, in scratch copies of the
bench: with the closed window opened at the first low edge, the ingress and
completion transfers at that edge are reported in every round. With no core
reset late, the line-up check reports that no completion was presented at a
closed edge. With every write response counted twice, the next write's
response is reported as having no write outstanding. The withdrawn-response
check and the ready pulses fail on the design itself.

The checks leave some things open:

- A transfer at the first edge that samples ``rst_n`` low is allowed and
  lost, as Interface specifies. Closing that edge as well would need a ready
  output that depends on the ``rst_n`` port without a register.
- Under ``rst_n`` alone the bench no longer requires the AXI valid outputs
  to be low, only the ready outputs. A response that rises during the reset
  is accepted if it is then held and belongs to an outstanding access.
- The completion window ends at the second edge that samples ``rst_n`` high,
  and the ingress window at the 256th. A design that reopens the ports later
  passes, but one that keeps the logic behind them in reset for longer than
  that is not detected by these two checks alone. The counters and the exact
  dispatch after each release are what would catch a lost transfer there.
- The late cores break the rule that cores are reset with ``rst_n``. Their
  completions are all taken before the first descriptor after the release,
  which the run checks, so none can match a new number.

The runs below place the event line-ups of the second review of the plan.
Where the line-up depends on a cycle inside the slice that the ports cannot
set, the run sweeps the offset and says how in the bench.

====  ===================  ==========================================================
case  run                  what the line-up rests on
====  ===================  ==========================================================
1     ``install_expiry``   expiries of the pattern's own flows come at every phase of
                           the seven-cycle pattern, because their rows are taken in
                           order and the scan period is 128 cycles. A push at A's
                           decision edge, if the slice allowed one, would meet A in
                           about one push in seven
2     ``steady_hits``      a lookup for slice 0 in every cycle from the ports, with
                           seven buffer entries free when it starts
3     ``key_flush``        installs wait in the write buffer at any time during the
                           back-to-back traffic, so some are waiting when the flush
                           starts. The bench cannot see how many
5     ``age_collision``    the scanner gains a row every two cycles on the hits, so
                           where it overtakes them every hit-to-read distance occurs
                           one cycle apart. The run counts the passes that cross
                           (37 of 40 in our run)
====  ===================  ==========================================================

All four pass on the RTL of e1ee4d3, in 4,517, 18,203, 13,019 and 15,075
cycles, and on the RTL after the second review, where they ran in the
sign-off's bench check at ``fdr_top`` with the other ten runs (18 of 18
items). None of their checks has been seen to fail on a bad input, because
no design or bench fault was made to show it. Case 5 did hold on the design
(design review, row 18), but ``age_collision`` can't show it: the memory
model returns the old row when a row is read and written at one edge, so the
collision is invisible at the ports. The scanner's unit check
(``tests/slice_scanner/run.sh``) and the slice pipeline model show it
instead, and both failed on the scanner before its fix. In
``install_expiry`` and ``age_collision`` a flow that moves to a new core can
land on its old core by chance, one time in 16, and the counter balance
does not see a hit whose way was then retired, so one such event may pass
unseen. In ``age_collision`` the exact crossing is argued, not observed.

Results
-------

In the whole sign-off runs of the second pass (``flow_slice`` at c659214,
``reseq`` at dcce2b6, ``fdr_top`` at de435de) the eleven runs passed at every
level (14 or 15 bench items), with 1,000 descriptors per 1,000 cycles and a
latency of 9 cycles. Coverage was 100% and 100% (``flow_slice``), 98.9% and
98.1% (``reseq``) and 99.7% and 99.6% (``fdr_top``) of lines and branches,
and mutants 100% and 95%, 100% and 100%, and 96.7% and 100% (all and
control). The gate-level runs of the ``reseq`` and the top first stopped at a
simulation check of the slice that did not wait for reset; armed only after
a reset, it passed in all 22 gate-level runs at both levels.

The figures below come from the working tree of 364c593 with the bench
changes described here, not yet committed. We ran the function checks at each
level::

    signoff run signoff/<level>.toml --only bench,coverage,mutants \
        --out build/signoff/mut-<level> -j 2

for ``fdr_top``, ``flow_slice`` and ``reseq``. The bench is the same at all
three levels. All eight runs pass at 1.176 ns and take about 5 s together.

===============  ======  ======  ====================================================
run              result  cycles  note
===============  ======  ======  ====================================================
``workload``     pass    13,693  1,000 descriptors per 1,000 cycles
``latency``      pass    1,123   9 cycles
``resets``       pass    4,893
``flow_table``   pass    25,089  1,872 single-bit and 16 double-bit injections
``queues``       pass    14,889
``completions``  pass    18,705
``expiry``       pass    51,639  64 expiry experiments
``registers``    pass    4,337
===============  ======  ======  ====================================================

Only the package's ``WAYS`` was run. The ``WAYS`` 3 and 5 builds of the
review finding 5 predate the new parts of ``queues``, ``completions`` and
``expiry``, which are written for any ``WAYS`` but have not been run at 3 or
5.

Mutants and coverage
--------------------

The draw is the sign-off's default one, which depends only on the RTL, so the
same mutants were drawn before and after the new tests.

==============  ======================  ======================  ===================
level           before, all / control   after, all / control    bar
==============  ======================  ======================  ===================
``fdr_top``     28 of 30 / 19 of 20     29 of 30 / 20 of 20     26 of 30, 14 of 20
``flow_slice``  29 of 30 / 19 of 20     30 of 30 / 19 of 20     26 of 30, 14 of 20
``reseq``       27 of 30 / 16 of 20     30 of 30 / 20 of 20     26 of 30, 14 of 20
==============  ======================  ======================  ===================

At each level the sign-off proved one drawn mutant equivalent and replaced
it, and at ``fdr_top`` it also set one aside (a clock gate's test pin).
Coverage over the eight runs did not change:

==============  ======================  =====================
level           lines                   branches
==============  ======================  =====================
``fdr_top``     99.7 % (683 of 685)     99.6 % (253 of 254)
``flow_slice``  100 % (241 of 241)      100 % (101 of 101)
``reseq``       98.9 % (180 of 182)     98.1 % (53 of 54)
==============  ======================  =====================

The only code not reached is the saturation of a resequencer event backlog
at 2,047, which needs stale completions to outrun the backlog's drain of one
a cycle by more than 2,047.

Mutants answered by the new tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 56 16 28

   * - mutant
     - level
     - caught by
   * - ``slice_compare``, set compare of the expiry merge inverted for way 3
       of slice 2
     - ``fdr_top``
     - ``expiry``, third part
   * - ``slice_write_buffer``, ``!superseded`` stuck at 1 for entry 0
     - ``flow_slice``
     - ``expiry``, third part
   * - ``reseq_bank``, an equal term of the ``below_issue`` window check stuck
       at 1 (four mutants, banks 1 and 5)
     - ``fdr_top``, ``reseq``
     - ``completions``, number sweep
   * - ``reseq_bank``, ``cpl_select`` of row 73 in bank 4 stuck at 0
     - ``reseq``
     - ``queues``, held heads
   * - ``reseq_bank``, bit 4 of the drop row inverted in the decode of row 21
       in bank 7
     - ``reseq``
     - ``queues``, held heads
   * - ``reseq``, ``release_fire`` stuck at 0
     - ``reseq``
     - ``queues``, release order
   * - ``round_robin`` of bank 3, mask always loaded from the lowest requester
     - ``reseq``
     - ``completions``, rounds

Each check was seen to fail once on a bad input: an expected core changed in
the program, a corrupted hash vector, missing vector files, and a model self
test with one key bit flipped. The checks added for earlier mutants were each
seen to fail on the mutant they answer: the ECC sweep on lost corrections of
single bits, the bursts on a write-buffer entry that is never visible, the
flush bound on a doubled write pulse, the second flush on a flush that starts
during a sweep, the expiry parts on the pending kill mask and the age write
enable and data, the steady lookups on a scanner that never waits out its
limit, and the drop traffic on a drop that does not block its window macro
and on wrong window rows.

Each new check was also seen to fail on the mutant it answers in a scratch
copy of the RTL with the mutant applied by hand, and to pass on the clean
RTL, with the bench built by Verilator outside the sign-off. The bench
before these changes passed on all of them, the two expiry mutants even when
applied to every way and every entry, except the drop row, which the old
``queues`` traffic caught in our build but not in the sign-off's.

An earlier form of the expiry experiment, with the idle flow always in way
0, passed on the sign-off's own ``slice_compare`` mutant, which touches way 3
only. The ``slice_write_buffer`` mutant likewise touches entry 0 only, so
the experiment now goes through every way and every entry. A first form of
the held-head part, with every slot behind the heads dropped, missed the
drop-row mutant in the sign-off. A drop into the row that wrongly sets the
valid bit hides the missing bit as long as both rows are dropped before the
head moves, so the rows are now filled in two different ways.

Survivors
~~~~~~~~~

Two survivors are left, one in the full draw at ``fdr_top`` and one in the
control draw at ``flow_slice``, and neither can change a port.

``core_queues`` (``fdr_top``), read enable of the queue macro of cores 4 to 7
with grant bit 3 stuck at 1. The macro then reads in every cycle, also
without a grant. A read has no effect but to load the macro's read data. The
dispatch register of core c loads ``read_word`` only when ``refill[c]`` is
set, which is the grant of core c registered at the edge of the granted
read, so what it loads is always the data of that read. The read address
comes from the grant and the head pointers, which the mutant does not touch,
and a bypass load takes ``deliver_word``, never ``read_word``. The extra
reads therefore change ``read_word`` only in cycles in which nothing loads
it. We checked this against ``core_queues``, ``top_dispatch`` and the
register-file model.

``flow_slice`` (``flow_slice``), ``!clear`` stuck at 1 in the age write
enable. This adds age writes only in cycles with ``clear`` (a flush or
``rst_n``). Every such cycle sets ``sweep_active`` and restarts ``sweep_set``
at 0, and the sweep that follows writes all 128 age rows with zeros and the
full mask before it ends. The scanner is held by ``clear`` or
``sweep_active`` all that time, so the age macro is not read before every
row has been rewritten, and nothing else uses the write port. We checked this
against ``flow_slice`` and ``slice_scanner``.

Tests from the model-checking traces
------------------------------------

The model-checking notes list directed tests that follow from their traces.
The table gives the run that makes each one.

.. list-table::
   :header-rows: 1

   * - trace
     - run
   * - ``rst_n`` alone while a core holds a completion, presented before
       any new descriptor of its port
     - ``+test=resets``: exactly one stale completion is discarded and counted
   * - the same new flow on consecutive cycles, two new flows of one set on
       consecutive cycles, a flow repeated from the write buffer
     - ``+test=flow_table`` and ``+test=queues`` (bursts of new flows repeated
       two to six lookups later, same-set groups, exact cores)
   * - many new flows to one slice with no idle cycle
     - ``+test=queues``: the ingress is held and no install is lost
   * - install, expiry and install again of one way with lookups in flight,
       and an expiry pushed while a lookup of that flow is in flight
     - ``+test=expiry``, third part: install, expiry and install again of one
       way with lookups of its set on both sides of the push. A lookup of the
       expiring flow itself at the push edge is not placed, because any
       earlier lookup of it would renew the flow
