Specification of the memory bandwidth regulator
===============================================

Design
------

The memory bandwidth regulator sits between the L2 slices and the DRAM
controller of one GPU memory partition. The chip carries 24 copies, one per
partition. A copy keeps up to eight isolated GPU instances from taking each
other's bandwidth. It accepts up to two requests per cycle, charges each
against a token bucket of its instance and traffic class, parks a request that
may not go yet, and sends every admitted request by bank hash to one of four
bank slices. Each slice queues requests per instance and bank and issues them
through a batch selector that prefers row hits. Two credit-based issue ports,
one for each group of four pseudo-channels, feed the controller. Sustained
throughput is two requests per cycle in and out, or 230 GB/s of 128-byte lines
at 0.9 GHz, for requests spread over both issue ports, since each issue port
and each slice takes at most one request per cycle.

The ports, the request and issue words, the registers and the outcome wherever
requests meet on one resource are given in *Interface of the memory bandwidth
regulator*. This document gives the structure and the rules behind them. The
placement of both levels is given in *Floorplan of the memory bandwidth
regulator*, and what the chip must provide around the block in *Integration
notes for the memory bandwidth regulator*.

The design has two levels. The top level ``mbr_top`` contains four copies of
the hardened slice ``mbr_slice`` (``u_slice0`` to ``u_slice3``) and the logic
of a central band.

================== ====================== =========================================================
Level              Unit                   Contents
================== ====================== =========================================================
``mbr_top``        ingress                two-entry skid buffer per request port, parity and
                                          address checks
``mbr_top``        admission              32 token buckets, lane logic, occupancy counters
``mbr_top``        park queues            one queue per instance, its first 10 entries in flops,
                                          the rest in ``u_park0`` and ``u_park1``
                                          (``mbr_sp_256x64``)
``mbr_top``        crossbar               one FIFO and one credit counter per slice
``mbr_top``        egress                 one FIFO per slice and issue port, one arbiter and one
                                          credit counter per issue port
``mbr_top``        re-weighting           epoch counter, conflict sums, weight rule
``mbr_top``        APB bridge, registers  handshake between ``apb_clk`` and ``clk``, register file
``mbr_top``        reset control          reset synchronizers, registered core reset, core ready
``mbr_slice``      enqueue pipeline       input register, queue state, entry allocation
                                          (``u_input``, ``u_enqueue``)
``mbr_slice``      window and selector    queue heads in flops, open-row table, batch selector
                                          (``u_window``, ``u_rows``, ``u_selector``)
``mbr_slice``      queue store            ``u_bst0``, ``u_bst1``, ``u_qdat``, ``u_qlnk``
                                          (``mbr_rf_128x64``)
================== ====================== =========================================================

The ingress buffers, the checks, the buckets, the park queues, the throttle,
the lanes and the occupancy counters form one module, ``mbr_admission``
(instance ``u_admission``), whose ports are fixed so that it and the rest of
the top can be built apart. Its units are ``u_ingress0``, ``u_ingress1``,
``u_age``, ``u_buckets``, ``u_occupancy``, ``u_park``, ``u_release`` and
``u_lanes``. The SRAM macros sit one level below their wrappers, at
``<wrapper>.u_macro`` (for example ``u_admission.u_park.u_park0.u_macro`` and
``u_slice0.u_qdat.u_macro``).

Clocks and modes
----------------

============ ========== ======================================================
Clock        Period     Use
============ ========== ======================================================
``clk``      1.111 ns   core, both levels (1.0 ns in the 1.0 GHz grade, section
                        Grade of 1.0 GHz)
``apb_clk``  10 ns      APB side of the bridge, asynchronous to ``clk``
============ ========== ======================================================

========== ============== ============= ================================
Mode       ``scan_mode``  ``scan_en``   Clocks
========== ============== ============= ================================
``func``   0              0             ``clk`` 1.111 ns, ``apb_clk`` 10 ns
``shift``  1              1             both 10 ns
========== ============== ============= ================================

Setup is timed at SS, 0.63 V and 100 C, and hold at SS and FF. The clock
uncertainty is 35 ps for setup and 8 ps for hold.

================================== =============== ===============================
Ports                              External delay  Reason
================================== =============== ===============================
``req*_*``, ``req_throttle``       560 ps          L2 slices across the fabric
``iss*_*``                         450 ps          controller adjacent
``apb_p*``                         5 ns            half the APB period
================================== =============== ===============================

SLVT cells may make up at most 25% of the cells of each level. LVT is not
limited.

Resets
------

Reset sequence
~~~~~~~~~~~~~~

Both resets are active low and are asserted asynchronously. Each passes
through a two-stage synchronizer (``mbr_reset_sync``) in its domain, which
clears at once and releases on the second edge. The core's synchronized reset
is registered once more, and that register (``rst_core_n``) drives the
synchronous reset of the top's core registers that have a reset and the
``rst_n`` pin of each slice. A slice uses its pin as the reset of its
registers without a further register, so both levels leave reset at the same
edge. Registers with a reset are reset synchronously, since ASAP7 scan flops
have no asynchronous reset. The synchronizer flops, which have an asynchronous clear,
are the only exception.

A register of the top that holds only a command word or a field of one, and
is read only while a flop with a reset marks it as held, has no reset. These
registers are listed below.

================================= ==================================================
Register without reset            Read only
================================= ==================================================
park head slots and stage rows    while the slot's or row's valid bit is set
park write buffer words           while the buffer entry is valid
park copy registers               at the landing of a copy
crossbar FIFO entries             between the FIFO's read and write pointers
egress FIFO entries               between the FIFO's read and write pointers
ingress buffer entries            while the entry is valid
admission register lane data      while the lane's valid bit is set (the charge
                                  bits keep their reset)
re-weighting capture of           at ``E + 2`` by the sum, one edge after it loads
``cnt_conflict``                  at ``E + 1`` (see Re-weighting)
================================= ==================================================

Every valid bit, pointer, count, credit counter, configuration and statistics
register keeps its reset. So does every register on a port of the top
(``iss*_data`` included) and the crossbar output register on each slice's
``enq_data`` pins, since the slice's input register takes those pins at every
edge and they must stay known.

A register (``core_ready``, read as ``STATUS.ready``) samples the
synchronizer output and ``rst_core_n``. It falls at the first ``clk`` edge after
``rst_n`` falls, one edge before the core registers are reset, and rises at the
first edge at which they run. No initialization follows the reset. Every SRAM
word that the design reads, and every register without a reset, is qualified
by a flop with a reset (a non-empty bit, a successor-valid bit, a slot or entry
valid bit, a FIFO pointer or a park queue count), so no SRAM is cleared and
those registers may hold any value after the reset.

Edges are counted from the rise of ``rst_n``, edge 1 being the first rising
edge of ``clk`` after it. The table gives the edges as measured in simulation.
A signal that rises at edge ``n`` is loaded by that edge, so the first edge
that samples it high is ``n + 1``. The ready register of each ingress buffer
samples ``core_ready``, which opens the request ports one edge after
``core_ready`` rises. If ``rst_n`` rises too close to edge 1 for the first
synchronizer stage, every event happens one edge later (the first request is
then accepted at edge 7).

=================== ========================================================
Edge                Event
=================== ========================================================
2                   synchronizer output rises
3                   ``rst_core_n`` rises
4                   first edge at which the core registers and the slices
                    run, ``core_ready`` rises, the issue credit counters
                    count a credit sampled at this edge
5                   ``req0_ready`` and ``req1_ready`` rise
6                   ``req0_ready`` and ``req1_ready`` first sampled high,
                    the first request is accepted
8                   earliest edge at which the controller may return a credit
=================== ========================================================

The controller's first credit at the 8th edge or later leaves four edges of
margin (three when the synchronizer takes an extra edge) for the controller's
own reset synchronizer on the same ``rst_n``.

Ports in reset
~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

* ``req*_ready`` is the AND of the port's ready register and ``core_ready``.
  Since ``core_ready`` falls one edge before the core registers are reset, a
  request is not accepted at an edge at which the ingress buffer is reset.
  A request accepted before that edge is held and then cleared by the reset.
* ``iss*_valid`` resets low with the egress output registers. The controller
  is reset by the same ``rst_n``.
* ``iss*_credit`` is ignored while the core is in reset, since the credit
  counters are held at zero.
* The slices' ports and the top's registers with a reset on the other side of
  them are reset at the same edge.
* While the core is not ready, the APB bridge ends every access with
  ``apb_pslverr`` high and read data 0 and raises no request to the core. An
  access whose request is up when ``core_ready`` falls ends the same way.
* While the APB domain is in reset, ``apb_pready`` is low. The APB registers
  are reset at the first ``apb_clk`` edge after ``apb_rst_n`` falls, and an
  access whose response was already registered can still complete at that
  edge.
* The bridge starts a transfer from a setup phase (``apb_psel`` high,
  ``apb_penable`` low), and also from an access phase that it finds while it
  is idle. An access whose setup phase fell inside the APB reset synchronizer
  is therefore still answered. An access that was in progress when
  ``apb_rst_n`` fell gets no response during the reset, and is answered as a
  new access if the requester still holds its access phase afterwards.
* After an APB reset the bridge inserts wait states in an access until its
  synchronizer of ``core_ready`` has taken two samples, so that the first
  access after an APB reset is answered from the core's actual state.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A reset of the core domain alone clears every request in the regulator (ingress
buffers, park queues, crossbar and egress FIFOs, slice queues and window), sets
the token levels to the reset cap, and returns every counter and every
core-side register that has a reset to its reset value. The registers without
a reset keep their contents, which no valid bit then marks. The issue credit
counters are zero until the controller returns its credits. The APB domain
keeps running.

A reset of the APB domain alone leaves the access in progress without a
response while it lasts. A write whose request had reached the core may or may
not take effect. Nothing in the core domain is disturbed, and the core's side
of the handshake returns to idle once it sees the request fall.

Minimum lengths
~~~~~~~~~~~~~~~

=============== ======================================== ===============================
Reset           Minimum                                  Clock during it
=============== ======================================== ===============================
``rst_n``       40 ns and 8 edges of ``clk``             ``clk`` must run
``apb_rst_n``   4 edges of ``apb_clk``                   ``apb_clk`` must run
=============== ======================================== ===============================

The core reset must clear the following.

* The core registers. ``rst_core_n`` falls at the first edge after ``rst_n``
  falls and every register with a reset is reset at the second. The enables
  of the clock gates in front of those registers are forced on while
  ``rst_core_n`` is low, so gated banks see that edge too.
* The pipelines. Every valid bit and pointer of a pipeline is reset at that
  same edge. An SRAM read in flight then returns data that no valid flop
  accepts, and a data register without a reset is not read until a write
  marks it as held.
* The credit loops between the top and the slices. Both ends are reset by the
  same ``rst_core_n`` at the same edge, to full counts on the sender's side and
  empty buffers on the receiver's, so no credit is in flight afterwards.
* The APB handshake. The core side's request-seen flag resets high, so a
  request left up across the core reset is never taken as a new access. The
  bridge must therefore see ``core_ready`` low and end the access with an
  error, or the access would wait for an acknowledge that never comes.
  ``core_ready`` falls within one ``clk`` period of the assertion and rises
  at edge 4, at least three ``clk`` periods after ``rst_n`` rises. The bridge
  needs at most four ``apb_clk`` periods to act on it (up to one to the next
  edge, one more for a metastable first stage and two through its
  synchronizer). With ``T_apb`` and ``T_clk`` the periods, the reset must
  therefore last longer than ``4 T_apb + T_clk - 3 T_clk = 40 ns - 2 T_clk``.
  40 ns is enough at every ``clk`` period, with 2.2 ns to spare at 1.111 ns.

The 8-edge rule applies when the ``clk`` period is above 5 ns, where 40 ns is
fewer than 8 edges. It gives four times the two edges that the registered
reset needs.

The APB reset must clear the bridge's request, and the core must drop its
acknowledge before the bridge samples it again. The APB registers are reset at
the first ``apb_clk`` edge of the reset, so the request falls then. The core
sees it fall within three ``clk`` edges and drops the acknowledge at the
fourth. For a reset of ``L`` edges, the synchronizer releases two edges after
it and the bridge's acknowledge synchronizer takes its first sample at edge
``L + 3``, so ``4 T_clk < (L + 2) T_apb`` is needed. With ``L`` = 4 this holds
for any ``clk`` period up to 15 ns, which includes the ``shift`` mode, where
both clocks run at 10 ns.

Address map and bank hash
-------------------------

A request carries a 32-bit line address ``a`` in the partition. The word
format is given in the interface.

============= ================================================
Bits of ``a`` Use
============= ================================================
2:0           column
5:3           pseudo-channel ``pc``
9:6           bank
24:10         row
31:25         above the partition, must be zero
============= ================================================

================ =============================== ==================================
Item             Function                        Range
================ =============================== ==================================
slice            ``a[7:6] ^ a[4:3]``             0 to 3
local bank       ``{a[5:3], a[9:8]}``            0 to 31 in each slice
issue port       ``a[5]``                        0 or 1
queue ``q``      ``{a[38:36], a[5:3], a[9:8]}``  0 to 255 in each slice
================ =============================== ==================================

The queue number is the instance (bits 38:36 of the command word) followed by
the local bank. The XOR spreads a stream that walks the pseudo-channels at a
fixed bank, and a stream that walks the banks in one pseudo-channel, over all
four slices. Each slice owns four banks of each of the eight pseudo-channels,
32 of the partition's 128 banks. Bank bits 1:0 of a request are the slice
number XOR ``a[4:3]``, so a slice can rebuild the whole bank number from its
local bank. Local banks 0 to 15 belong to issue port 0 and 16 to 31 to port 1.

Token arithmetic
----------------

Bucket ``b`` is ``4 * instance + class``. Every bucket is held in flops.

============== ======= ===================================================
Quantity       Bits    Meaning
============== ======= ===================================================
level          20      tokens in 1/256 sector
rate           16      refill per cycle in 1/256 sector
burst          12      burst limit in sectors, stored as 4 if written lower
cap            20      ``256 * burst``
cost           3       set bits of the sector mask, 1 for an empty mask
============== ======= ===================================================

In each cycle the candidates on one bucket are judged in a fixed order (see
Admission). With ``e = min(level, cap)``, a candidate passes its token test
when

``e >= 256 * (its cost + costs of the earlier candidates of this bucket admitted in the cycle)``

and the level at the next edge is

``level' = min(level + rate, cap) - 256 * (sum of the costs admitted in the cycle)``.

The sum ``level + rate`` is formed on 21 bits. A candidate is charged only when
it is admitted, so a request that parks is charged once, at its release. The
test uses ``e`` rather than the level itself because a write to
``BUCKET_BURST`` can leave the level above the new cap for one cycle. Since
``e`` is at most ``min(level + rate, cap)``, the level cannot go below
zero.

The charges are applied from the admission register, one edge after the
decision. Each bucket stores its level before those charges, and the level
that the test and ``BUCKET_LEVEL`` see is the stored value less the charges
still in the admission register, which is the level of the formula above. A
``BUCKET_LEVEL`` read forms that difference once, for the addressed bucket
alone, so one subtractor serves the 32 buckets without a change in the value
read or the cycle in which it is returned. A flop per bucket records whether
the stored value holds at least 16 sectors, which keeps the wide compare off
the token test.

While regulation is off (``CTRL[0]`` = 0, the reset value) every token test
passes, nothing is charged and every level is loaded with its cap at each
edge. Regulation therefore starts from full buckets. A rate ``r`` gives
``r / 256`` sectors per cycle, or ``0.1125 * r`` GB/s at 0.9 GHz.

Worked example
~~~~~~~~~~~~~~

Bucket 9 (instance 2, class 1) has a rate of 64 (a quarter sector per cycle), a
burst limit of 8 sectors (cap 2,048) and a level of 1,000 before edge 1.
Regulation is on. At edge 0 port 0 accepts a request of instance 2, class 1
with mask ``0011`` (cost 2) and port 1 one with mask ``1111`` (cost 4).

======= ====================================== ========================= ==============
Edge    Candidate and test                     Outcome                   Level after
======= ====================================== ========================= ==============
1       port 0: 1,000 >= 256 * 2 = 512          admitted                  552
1       port 1: 1,000 >= 256 * (4 + 2) = 1,536  parks, not charged
2 to 9  release: 552 to 1,000 >= 1,024          refused                   616 to 1,064
10      release: 1,064 >= 1,024                 released on lane 0        104
======= ====================================== ========================= ==============

At edge 1 the level becomes ``min(1,000 + 64, 2,048) - 512 = 552``. It then
rises by 64 at each refused edge, and at edge 10 it becomes
``min(1,064 + 64, 2,048) - 1,024 = 104``. Any new request of instance 2
accepted meanwhile parks behind the first, since its park queue is not empty.

Admission, parking and holding
------------------------------

Lanes and candidates
~~~~~~~~~~~~~~~~~~~~

The admission register (edge 1) has two lanes, each carrying a new request or
a request released from a park queue. In each cycle the candidates are judged
in this order:

1. the release offered for lane 0,
2. the release offered for lane 1,
3. the older ingress head (the port 0 head when both were accepted at one
   edge),
4. the other ingress head.

Every test of a candidate on a bucket, an occupancy counter or a crossbar FIFO
counts what the earlier candidates of the same cycle take. Releases come first
so that parked requests, which are older than any new request of their
instance, take slice room ahead of new traffic of other instances.

A new request and a release of one instance do not meet in a cycle, because a
new request of an instance with a non-empty park queue parks.

Lanes are filled in judging order. With two releases, both lanes carry
releases. With one, lane 0 carries it and lane 1 the first new request that
fits beside it. Without releases, the older new request takes lane 0 and the
other lane 1. A new request for which the releases leave no lane parks (see
Lane ownership).

Outcome of a new request
~~~~~~~~~~~~~~~~~~~~~~~~

The head of an ingress buffer is a candidate in a cycle unless the ordering
rules below make it wait. A candidate then has one outcome.

================ ============================================================
Outcome          Condition
================ ============================================================
parks            its instance's park queue was not empty at the start of
                 the cycle, or an earlier candidate of its instance parks in
                 this cycle
parks            regulation is on and its token test fails
parks            its (instance, slice) occupancy has reached ``SHARE[i]``, its
                 (slice, issue port) occupancy has reached 64, or its slice
                 total has reached 128, counting only the earlier candidates
                 of its own instance
parks            it would be admitted, but a release of this cycle takes its
                 lane, its crossbar FIFO room or a slice limit that it needs
held             it would park, and its park queue held 64 entries at the
                 start of the cycle (a release of the queue in the same cycle
                 makes no room), or it would enter the park write buffer and
                 the buffer is full
held             it would be admitted, and no lane is left for it or its
                 crossbar FIFO has no room, with no release in the cycle
held             it would be admitted alone, but a slice limit is exceeded
                 together with a new request of another instance in the
                 same cycle
held             an earlier candidate of its instance is held in this cycle
admitted         none of the above
================ ============================================================

The rows that hold a request take precedence over those that park it. A
request that loses to a release parks rather than waits, so that releases
cannot keep a port's head, and every request behind it, waiting for as long as
parked backlogs last. A held
request stays at the head of its buffer and is judged again in the next
cycle. ``req*_ready`` falls when both entries of the buffer are full. A request
that parks needs no lane. An admitted request is charged and enters the
admission register at the end of the cycle.

The park test uses the queue's count at the start of the cycle, so a queue
emptied by a release in the same cycle still takes a new request of its
instance. A test that also counted that release would let the new request
pass the request released on lane 1 (see Models).

Ordering rules
~~~~~~~~~~~~~~

The slices keep order only within a queue, so every request of one instance
must reach the crossbar FIFOs in acceptance order. The following rules give
that order.

* Of two requests accepted at one edge, the port 0 request is the older.
  Otherwise the request accepted earlier is the older, whatever its port. Each
  ingress buffer entry carries its age relative to the other port's entries.
* The younger head waits while the other buffer holds an older request of
  its instance behind that buffer's head. It can therefore follow the older
  head of its instance in the same cycle (park with it, or be admitted behind
  it) only when that head is the only older request of its instance in the
  other buffer.
* A candidate parks or is held with an earlier candidate of its instance
  (first and last rows of the table above).
* A new request cannot pass a parked request of its instance, since it parks
  while its park queue is not empty.
* Two releases of one instance take its two oldest entries, the older on
  lane 0.
* Both lanes bound for one slice are written into its crossbar FIFO in one
  cycle, lane 0 first. By the rules above, lane 0 never carries a younger
  request of an instance than lane 1.

Lane ownership
~~~~~~~~~~~~~~

A release takes precedence over a new request for a lane, so that parked
instances are not starved by new traffic. A new request that would be
admitted but loses its lane, its crossbar FIFO room or a slice limit to a
release parks.

Such a request can always park. A request that would be admitted has an empty
park queue, and an empty queue has no refill on its way, so both park tests
pass (the queue has room for one and the window has room). For the second
request of a cycle the same holds with room for two when the first request of
its instance parks. A request that loses to a release is therefore never
held. An owed mark, which would give a held request its lane ahead of the
releases in a later cycle, could never be set and is not part of the design.

Park queues
-----------

Structure
~~~~~~~~~

Each instance has one FIFO of 64 entries. Entry positions count modulo 64, and
each queue keeps three pointers: ``read`` (the oldest entry), ``fetch`` (the
first entry not yet in flops or on its way into them) and ``tail`` (the next
entry to be written). The count is ``tail - read``. The entries from ``read``
to ``fetch - 1``, at most 10, form the flop window. The entries from
``fetch`` to ``tail - 1`` lie in the write buffer or in the park macros.

========================= ==================================================== ========
Storage                   Use                                                  Bits
========================= ==================================================== ========
two heads per instance    the two oldest entries, the release candidates       61
stage of 8 per instance   the next 8 entries, position ``n`` at row            61
                          ``n[2:1]`` of bank ``n[0]`` (4 rows a bank)
write buffer              four entries in flops for all instances, ahead of    64
                          the SRAMs
``u_park0``, ``u_park1``  entry ``n`` of instance ``i`` at word                64
                          ``{i, n[5:1]}`` of ``u_park<n[0]>``
========================= ==================================================== ========

Head slot ``b`` of a queue holds the oldest entry whose position has
``n[0] = b``, so the two heads hold ``read`` and ``read + 1``. The stage holds
the positions from ``read + 2`` to ``read + 9``, which fall on 8 different
rows. The capacity of 64 counts every entry wherever it is held. An entry
keeps its SRAM word reserved while it is in flops.

The last column gives the bits of the command word that each entry keeps.
Every entry of queue ``i`` carries instance ``i``, so the head slots and stage
rows do not store bits 38:36, and the slot outputs supply ``i``. The write
buffer and the park SRAMs keep the whole word.

Each of the 64 stage rows (8 queues, 2 banks, 4 rows) loads through its own
clock gate. The gate's enable is the row's write, which is asserted when the
row is free and a write of the cycle, pushed or landing, is addressed to it.
The enable does not depend on the park decision, so a row may load a word
that does not enter the window, and only the row's valid bit marks it as
held.

Parking
~~~~~~~

A parked request goes into the flop window when the queue has no entry beyond
it (``fetch = tail``), the window holds fewer than 10 entries (9 for the
second of two requests of one instance in a cycle), and no refill of the
queue is on its way. Otherwise it enters the write buffer. Up to two requests
can park in one cycle. A request that enters the window goes into its head
slot when its position is the slot's oldest, else into its stage row.

The refill condition keeps one write per bank of a queue in each cycle: a
push and a refill landing of one queue never meet in a bank, and the two
pushes of one instance fall on consecutive positions, in different banks.

When a head is released, its slot takes at the same edge the entry two
positions on (``n + 2``) from the stage. Where that entry is not yet in the
stage, the slot takes it at the edge at which it arrives, whether it is
pushed or lands from a refill. A head therefore never waits for a stage entry
that is already in flops, and one instance can release two entries in every
cycle from the flop window.

SRAM port schedule
~~~~~~~~~~~~~~~~~~

Each park macro has one port and does one access per cycle.

========= ============================================================
Priority  Access
========= ============================================================
1         refill read of the next entry (``fetch``) of a queue that has
          an entry beyond the window and fewer than 10 entries in it,
          one per macro, instances in round-robin order, unless the
          write buffer is crowded (below)
2         write of a write buffer entry that belongs to this macro
========= ============================================================

The refill choice is registered and advances ``fetch``. In the next cycle
the entry is copied from the write buffer into a register of its macro if it
is still there, which leaves the macro free for a write, or else the macro
reads it. Both kinds are written into the window at the second edge after the
choice register, which is the third edge counted from the cycle of the choice,
so each macro lands at most one entry per edge, in the order of its choices. A buffer entry stays
valid until it is written or copied. A landing entry goes into its head slot
if it is that slot's oldest at the landing edge, else into its stage row.

A macro gives up its refill in a cycle in which the write buffer holds three
entries or more and one of them belongs to that macro, so that the write can
go ahead. Without that rule a run of refills on both macros kept the buffer
full, and ready low, for over 20 cycles. The stage covers a refill delayed by
a cycle or two.

Release
~~~~~~~

Up to two requests are released per cycle. A head may be released when it is
the oldest entry of its queue, or the second with the oldest released in the
same cycle, its token test passes, its slice occupancy tests pass and its
crossbar FIFO has room. A round-robin pointer over the instances, at instance 0 after a
core reset, picks the first two instances whose heads pass these tests on
their own, the first for lane 0. Lane 1 takes the head of the second instance
if it fits beside lane 0's release (on one slice, the slice has room for
both). Otherwise lane 1 takes the second head of the lane 0 instance if that
passes, which follows only if the first is released, and otherwise releases
nothing. No third instance is tried. The pointer then moves past the last
instance served.

Sustained throughput with parked traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A memory-bound GPU under regulation keeps every instance backlogged, so in
the normal state every request passes through its park queue. A request that
reaches the SRAMs costs one write and one read, and the two macros give two
accesses per cycle. Two requests per cycle therefore need at least half of
the traffic to pass through flops alone. The flop window and the throttle are
sized so that the steady backlog stays in flops and the SRAMs take only the
overshoot of a burst.

The throttle rises at a count of 8 and falls at 6 (see Throttle). Two pushes
in one cycle can take the count from 7 to 9, so the bit can rise at 9, and a
queue that the L2 keeps supplied therefore swings between 5 and 9 entries
while its bit rises and falls. The window of 10 holds that swing, so the
steady backlog of every instance is in flops, and a stage of 8 behind the
two heads is the smallest that does so.

Only the requests that the L2 sends after the bit rises, before its reaction
takes effect, can spill. Their number depends on how the L2 shares its two
requests per cycle among the instances in those 11 cycles:

======================================= ============ ========== ===========
L2 in the 11 cycles after a rise         Overshoot    Spill      Share
                                                      (at most)  spilled
======================================= ============ ========== ===========
one instance alone on both ports         22           21         84%
shared by 2 instances                    11           10         71%
shared by 4 instances                    6            5          56%
shared by 8 instances                    3            2          33%
======================================= ============ ========== ===========

The share is the spill over the entries that the instance releases between
two rises of its bit (the overshoot plus 3, from 9 down to 6). An L2 that
serves one instance at a time in bursts of 11 cycles would spill most of its
traffic. A spilled queue refills one entry per cycle, so its instance issues
at most one request per cycle until the spill has drained, and the throttle
stays high until then (see Throttle). New requests of the instance therefore
never park behind a spill, and the queue returns to its flops and to two
releases per cycle. An L2 that spreads its requests over the
instances that it may send, as the L2 slices of a memory partition do,
spills a third or less, and less still since the figures leave out the
releases during the 11 cycles. ``test=parked`` measures the sustained rate with
such an L2.

A new request that loses its lane to a release parks (see Outcome of a new
request), so a port's head never waits behind the releases. Every cycle in
which both ports offer a request and two releases or admissions are possible
therefore moves two requests.

The bit falls at a count of 6, or 5 when two releases leave the same cycle,
so that the queue does not run empty before new requests arrive. A queue
that has spilled holds the bit until its spill has drained, by which time it
holds at most the 10 entries of its window. After the
fall the L2 samples the bit at the next edge, resumes within 8 cycles, and its
requests park two edges after acceptance, about 11 cycles in all. A queue that
releases at up to 5 / 11 (0.45) requests per cycle does not run empty
meanwhile. An instance whose rate is above that can lose a few releases in
each throttle period. Its count falls at its own rate, so it is throttled only
when the L2 sends it faster still. This is a limit of the design.

``test=parked`` measures the sustained rate. Eight instances have token rates
that add up to two requests per cycle, none above 0.45, and each is offered
on both ports faster than its rate by a testbench L2 that obeys the throttle
with an 8-cycle reaction. The rate is counted over at least 8,000 cycles from
the first cycle in which every park queue holds a request, and must be at
least 1,980 per 1,000 cycles.

Throttle
--------

``req_throttle[i]`` asks the L2 slices to stop sending requests of instance
``i``. It is a register loaded from the count of park queue ``i`` after the
cycle's pushes and releases, so it rises at the edge at which the count
reaches 8 or more and falls at the edge at which the count drops to 6 or
below. It falls only in a cycle in which no entry of the queue lies beyond the
flop window (``fetch = tail``) and no refill of the queue is on its way, and
otherwise stays high. A queue that has spilled refills at most one entry per
cycle, so while the bit stays high the queue drains back into its flops, and
the next requests of the instance enter the window rather than park behind
the spill. The L2 samples it at the following edge. It is 0 during a core reset
and after it, until a queue fills again.

============================================================ ==========
Requests that may still park once the count reaches 8 or 9    Count
============================================================ ==========
held in the two ingress buffers, two per port                 4
accepted at the next edge, before the L2 samples the bit      2
accepted at or after the edge at which the L2 samples the     16
bit, 8 cycles on two ports
total, against 55 free entries                                22
============================================================ ==========

With the L2's reaction of 8 cycles the count therefore stays at 31 or below,
and the queue never fills. An over-rate instance stalls only itself. The
cases in which ``req*_ready`` can still fall for a requester that obeys the
throttle are listed in *Interface of the memory bandwidth regulator*, section
Request ports.

Shares and limits
-----------------

The top counts the queue entries that each slice holds, so that a slice's
queue store cannot overflow and a stalled issue port cannot take the whole of
it.

=========================== ========================== ====================
Counter                     Limit                      Count
=========================== ========================== ====================
per (instance, slice)       ``SHARE[i]``, 0 to 128     32
per (slice, issue port)     64                         8
per slice                   128                        4
=========================== ========================== ====================

A counter is incremented from the admission register, one edge after the
decision, and every test adds the entries still in that register. It is
decremented when the request leaves the egress output register. A slice frees
an entry soon after its issue, earlier than the top's decrement, so the top's
count is not below the slice's. The reset value of ``SHARE`` (16) gives each
instance an eighth of every slice. Shares may add up to more than 128, and
then the slice total bounds them. An instance whose share is 0 parks all its
requests, and they are released only after the share is raised.

Crossbar and credit loops
-------------------------

Each slice has a FIFO of four entries at the top that takes up to two writes
and gives one read per cycle, and a credit counter for the slice's input
register. The counter resets to 8, falls by one for each request sent and
rises by one for each cycle with ``enq_credit`` high. The FIFO output
register drives ``enq_valid`` and ``enq_data`` and is loaded only while the
counter is above zero. When the FIFO is empty the first lane bound for the
slice goes straight into the output register at edge 2.

The slice's input is a single register. Its enqueue pipeline never stalls, so
every request moves on at the next edge, and the slice raises ``enq_credit``
one edge after that. A credit leaves with its request at edge 2 and is back in
the counter at edge 5, so at most three are out at a time and the 8 credits
are never all used. The admission keeps a count of entries in each crossbar
FIFO, the admission register included, and does not overfill one.

Egress and issue credits
------------------------

Each slice registers its issued request on ``iss_valid`` and ``iss_data`` at
the edge of its selection. The top writes it into the egress FIFO of that slice
and its issue port (four entries, chosen by ``a[5]``) at the next edge. Each
issue port has a round-robin arbiter over its four FIFOs, starting after the
slice served last (slice 0 first after reset), and a registered output. The
slice holds a 3-bit credit counter for each of its two egress FIFOs, reset to
4, and the top pulses ``iss_credit[p]`` of that slice from a register for each
entry of the FIFO freed.

Each issue port has a credit counter for the controller's queue. It resets to
0, rises by one for each edge at which ``issP_credit`` is sampled high while
the core runs, falls by one for each issue, saturates at 63 and is read as
``ISSUE_CREDITS``. A credit and an issue at one edge leave it unchanged. A
request is moved into the output register only while the counter is above
zero. The controller's queue must therefore be at most 63 deep for each port.

Slice
-----

Queues and entries
~~~~~~~~~~~~~~~~~~

A slice holds 256 queues, one for each instance and local bank, and 128
entries common to all of them. An entry is allocated from a free bitmap in
flops at enqueue (``u_allocate``, the lowest free entry) and freed the cycle
after its issue, once its link has been read. Each queue is a linked list of
entries. The slice keeps no occupancy of its own, so it stores no sequence
numbers, and the top's counters bound every queue.

================================ ===================================================
Flops                            Contents
================================ ===================================================
input register                   one request behind the ``enq_*`` pins
non-empty vector                 256 bits, one per queue
free bitmap                      128 bits, one per entry
successor-valid                  128 bits, one per entry
window                           W slots, each the head of one queue
open-row table                   valid bit, row (15 bits), owner instance and hit
                                 count (4 bits) for each of the 32 banks
conflict counters                8 x 16 bits, saturating
egress credit counters           2 x 3 bits
================================ ===================================================

SRAM contents and ports
~~~~~~~~~~~~~~~~~~~~~~~

Each of the four macros has one read port and one write port on ``clk``, with
a 64-bit write mask. Read data appears after the edge that samples the read
address. A read and a write of one word at one edge return the old data, so
every such case below has a bypass. ``u_bst0`` and ``u_bst1`` hold two queues
in each word at address ``q[7:1]``, and a write touches only its own queue's
half through the mask. ``u_qdat`` and ``u_qlnk`` are addressed by entry. Bits
not named in the table are written as zero.

=========== ======================================== ==========================================
SRAM        Word                                     Bits
=========== ======================================== ==========================================
``u_bst0``  queue state, ``q[0]`` = 0 in 21:0,       tail entry in 6:0 (38:32), last row queued
            ``q[0]`` = 1 in 53:32                    (``a[24:10]``) in 21:7 (53:39)
``u_bst1``  head of a queue that has no slot,        head entry in 6:0 for ``q[0]`` = 0, in
            two queues per word                      38:32 for ``q[0]`` = 1
``u_qdat``  one entry                                command word in 63:0
``u_qlnk``  one entry                                next entry in 6:0, same-row bit in 7
=========== ======================================== ==========================================

=========== ============================================== ==============================================
SRAM        Read port                                      Write port
=========== ============================================== ==============================================
``u_bst0``  state of the request in the input register,    state write-back of every enqueue, edge 5
            sampled at edge 4
``u_bst1``  head of a waiting queue loaded into a free     a new head that found no free slot, else the
            slot, one per cycle                            successor of a yielding slot
``u_qdat``  entry of a waiting slot's fetch (round-robin   command word of every enqueue, edge 5
            over slots), else the refill of the head
            issued the cycle before
``u_qlnk``  link of the picked head, sampled at the issue  link of the old tail when an enqueue appends
            edge and used the next cycle                   behind it, edge 5
=========== ============================================== ==============================================

The enqueue pipeline is the only user of every write port it needs, so it
never stalls. The two writers of ``u_bst1`` never meet, because a slot does not
yield in a cycle in which the enqueue stage may write a new head. A refill
that loses ``u_qdat`` to a fetch fetches its entry in a later cycle.

Enqueue pipeline
~~~~~~~~~~~~~~~~

A request enters the input register at edge 3. At edge 4 ``u_bst0`` samples
the address of its queue's state and an entry is allocated. Between edges 4
and 5 the row of the request is compared with the last row queued, and the
queue's non-empty bit decides whether the queue was empty. At edge 5 the state
is written back (new tail and its row), the command word is written into
``u_qdat``, and for a queue that was not empty the old tail's link (next
entry and same-row bit) is written into ``u_qlnk``. A request to an empty
queue becomes its head, either in a free slot of its half at edge 5 or in
``u_bst1``.

The state loop runs from ``u_bst0`` read data through the row compare and the
empty test to the write data, and it must close in one cycle. A bypass
register holds the state written at each edge, and a request of the same
queue at the next edge uses the register instead of the read data.
Back-to-back requests to one queue therefore see each other. This loop must
close within the SLVT limit.

Queue ends
~~~~~~~~~~

The non-empty vector marks queues with at least one entry. Each entry has a
successor-valid flop (``entry_linked``), cleared when the entry is allocated
and set when its own link is written. Each slot keeps a copy of the flop of
its head, set when an enqueue appends behind that entry, so that the issue
path needs no 128-to-1 multiplexer. At an issue the link of the issued head is
read from ``u_qlnk`` and qualified by that copy. When the link is written at
the same edge as it is read, a bypass register supplies it. An issue whose
head has no valid successor clears the queue's non-empty bit. The enqueue
reads the vector with a same-cycle bypass, and an enqueue whose old tail issued
between its state read and its write-back treats the queue as empty, so the
request becomes the head.

A generation bit per entry would not do, because a stale link passes as valid
when its target entry has been reused an even number of times (see Models).

Window
~~~~~~

The window has W = 16 slots in flops, in two halves of 8. Half ``p`` holds
only queues of issue port ``p``. A slot holds the head entry of its queue, its
command word, the successor-valid copy, the number of issues of its queue in
a row and its age (cycles since it was loaded, saturating at 127). Each slot's
command word is loaded through its own clock gate (``u_gate``).

A queue that is not empty and has no slot waits. In each half a registered
pick chooses the waiting queue to load next: instances that hold no slot in
the half first, then round-robin over instances, then round-robin over the
chosen instance's banks. The pick lags the queues by one cycle. A free slot is
filled in this order:

1. the picked waiting queue, into the highest free slot of its half,
2. a request to an empty queue from the enqueue pipeline at edge 5, into the
   lowest free slot left after that load.

A request to an empty queue that finds no slot left is written to ``u_bst1``
like any other head. Loading a waiting queue reads its head from ``u_bst1``
and then the entry from ``u_qdat``, which takes three cycles. When both halves
load, they take turns at the ``u_bst1`` read port. With W/2 = 8, every
instance can hold exactly one slot in each half.

When a slot issues and its head has a valid successor, the slot is refilled
with that successor: the link is read at the issue edge and the entry from
``u_qdat`` at the next, so one queue issues at most once every three cycles.
Otherwise the slot is freed.

A slot whose queue has issued ``cfg_batch`` requests in a row yields, instead
of refilling, when a queue without a slot waits in its half, no slot of that
half is free and the enqueue stage cannot write ``u_bst1`` in that cycle. Its
successor is written to ``u_bst1`` as the queue's head and the slot is freed.

Selector
~~~~~~~~

At each edge the selector registers at most one issue. A slot is eligible when
it is loaded, the egress credit counter of its half is above zero and it is
not held.

* A slot hits when its row equals the open row of its bank, with the row
  opened by the issue in the selector's output register forwarded. A hit is
  preferred while the bank's hit count, after that issue, is below
  ``cfg_batch`` (0 acts as 1).
* The key of a slot is ``{preferred, score}``, with
  ``score = wgt_value[instance] + age[6:3]`` on 5 bits. The highest key
  wins, and a tie goes to the lowest slot index.
* A refill hold starts on any issue whose successor is in the open row,
  including a miss that opens the row, while the bank's count is below
  ``cfg_batch``. In the cycle after the issue a miss to that bank is held
  if the issued head has a successor, whose row is not yet known. In the
  cycle after that it is held if the link's same-row bit is set and the slot
  did not yield. The refilled head therefore keeps the row.
* The open-row table is updated one edge after the issue. An issued hit adds
  one to its bank's hit count (saturating at 15). An issued miss loads the
  bank's row and owner, sets its valid bit and clears its hit count.

Only queue heads are candidates, so two requests of one instance to one bank
are never reordered.

Conflict counters
~~~~~~~~~~~~~~~~~

An issued miss by instance ``i`` to a bank whose valid row is owned by instance
``j`` (``j`` not ``i``) adds one to the conflict counter of ``i``. Misses to
one bank are judged in issue order, so a miss issued in the cycle after
another miss to its bank counts against the owner that the first one set. At the edge
at which the slice samples ``epoch`` high, ``cnt_conflict`` is loaded with the
counters and the counters are cleared. An increment at that edge counts into
the new epoch.

Re-weighting
------------

The top's epoch counter starts at 1 and drives ``epoch`` high for one cycle in
every 4,096. The slices first sample it high at the 4,096th edge counted from
the first edge at which the core runs, and ``EPOCH_COUNT`` increments at the
same edge. With ``E`` that edge:

========= ==============================================================
Edge      Event
========= ==============================================================
E         slices load ``cnt_conflict`` and clear their counters,
          ``EPOCH_COUNT`` increments
E + 1     the top captures ``cnt_conflict``
E + 2     ``CONFLICTS[i]`` is loaded with the sum over the four slices
          (18 bits)
E + 3     ``WEIGHT[i]`` and ``wgt_value`` are loaded
E + 4     first selection that uses the new weights
========= ==============================================================

The weight rule, with ``S`` = ``REWEIGHT[3:0]``, is

``WEIGHT[i] = max(1, WEIGHT_BASE[i] - min(15, CONFLICTS[i] >> S))``

with the difference taken as a signed number. An instance that causes many
conflicts in an epoch thus loses selector weight in the next. ``WEIGHT``
changes only at an epoch, so a write to ``WEIGHT_BASE`` takes effect at the
next one. ``WEIGHT`` resets to 8.

Latency
-------

Latency is counted in ``clk`` edges from the edge at which ``req*_valid`` and
``req*_ready`` are sampled high to the edge at which the controller samples
``iss*_valid`` high for that request, without contention and with tokens
available. The bound is 11 edges for every slice.

====== =================================================== ========
Edge   Stage                                               Level
====== =================================================== ========
0      ingress register (acceptance)                       top
1      admission register (bucket decision)                top
2      crossbar output register, FIFO bypassed when empty  top
3      slice input register                                slice
4      state read (``u_bst0`` samples the address)         slice
5      state write-back, slot loaded                       slice
6      selector output register on ``iss_*``               slice
7      egress FIFO                                         top
8      egress output register on ``iss*_*``                top
9      sampled by the controller                           controller
====== =================================================== ========

A request takes three edges through the slice (edge 3 to edge 6), as measured
in simulation. The two spare edges may take a repeater stage toward the slice
farthest from the crossbar and any stage that timing adds. The route length
and the stage count from ingress to each slice are given in *Floorplan of the
memory bandwidth regulator*.

Ordering and hazards
--------------------

The outcome at the ports wherever requests meet is given in *Interface of the
memory bandwidth regulator*, section Where requests meet. Inside the design
these hazards have fixed resolutions:

* two ports and up to two releases on one bucket, judged in lane and age order,
* an older request on port 1 and a younger one on port 0 of the same instance
  (age rule),
* a younger head while an older request of its instance waits behind the
  other port's head (follow rule),
* a release and a new request on one lane, crossbar FIFO room or slice limit
  (the new request parks, see Lane ownership),
* a new request of an instance whose park queue empties in the same cycle
  (count at the start of the cycle),
* a head refill that finds its entry in the park write buffer (taken from the
  buffer),
* a released head whose successor is pushed or lands in the same cycle (taken
  into the head slot at that edge),
* a push and a refill landing of one queue in one cycle (the push goes to the
  write buffer while a refill of its queue is on its way),
* back-to-back enqueues to one queue (state bypass register),
* an issue that reads the link of a tail written at the same edge (link
  bypass),
* an enqueue whose old tail issues between its state read and write-back
  (queue treated as empty),
* reuse of an entry whose earlier link is still in ``u_qlnk`` (successor-valid
  flop).

Models
------

Two Murphi models (``make model``) check ownership, data, order and deadlock
at the smallest size at which requests collide. Both ran to completion without
an error in every configuration given here.

Message model
~~~~~~~~~~~~~

The message model follows every request from acceptance to issue, and an
unexpected message in any state is an error. It has two instances, two request
ports and every request on issue port 0. Its park queues have the structure
of the design at a smaller size: two heads and one stage row per bank, a
write buffer shared by the instances, two single-port macros that hold the
even and the odd positions, and per macro a choice register and a landing
register.

=================================== ==============================================
Part                                Size in the model
=================================== ==============================================
ingress buffers                     2 entries per port, 1 with the sink
crossbar FIFOs                      2, with input credits
slice input buffer                  2 entries
slice queues                        2 per instance
egress FIFOs                        1
controller                          depth 2, starting with 0 credits
park queues                         window of 4 (2 heads, 2 stage rows), depth 4
                                    or 6
park write buffer                   2 or 3 entries
park macros                         2, one access per cycle
=================================== ==============================================

It contains the follow rule, the acceptance age, the lane choice of the design
(with the owed mark, see below), two releases per cycle (also from one
instance) and the share counters. A request that loses its lane or its FIFO room to a release
parks. A push enters the window only when no entry is beyond it and no refill
of its queue is on its way, and the second push of an instance needs a second
free place. The second request of a cycle parks in the write buffer only with
two free entries when the first could need one. Each macro chooses at most
one refill per cycle, of a queue whose next entry it holds, from the
registered counts, and yields while fewer than two buffer entries are free
and the buffer holds an entry for that macro. A chosen entry is copied if it was in the buffer
at the start of the cycle, also when it is written to its macro in that
cycle, and read otherwise. Copies and reads are written into the window at
the second edge after the choice is registered. The write buffer drains on
every macro that no refill reads. Token tests and release choices are left
free.

The model checks order per instance at the crossbar write and per queue at
issue, no loss or duplication, the share counters, closed credit loops, one
write per bank of a queue in each cycle, heads and stage rows in position
order, the window, queue and buffer limits, overflow assertions and liveness.
It runs in three configurations.

=================== ======== ============== ====== ======== ========= =======
Configuration       Slices   Requests       Park   Write    States    Time
                                            depth  buffer
=================== ======== ============== ====== ======== ========= =======
``messages``        2        3 per          4      2        145,491   34 s
                             instance, 4
                             in all
``messages_spill1`` sink     7 and 1        6      2        8,826     2 s
``messages_spill2`` sink     6 and 6        6      3        462,550   90 s
=================== ======== ============== ====== ======== ========= =======

The sink takes a request from the crossbar FIFO and issues it at once, in
place of the slices. In ``messages`` no request reaches the write buffer. In
``messages_spill2`` the second queue may start at either bank, so that both
macros refill in one cycle. The times are with four threads, and ``make
model`` takes about three minutes with both models and their variants.

The model was written with the owed mark and never reached it, because a
request that would be admitted has an empty park queue and can always enter
its window when it loses to a release (see Lane ownership). This is why the
mark was taken out of the RTL.
A variant in which both macros may refill one queue in one cycle must fail
(counterexample 4), and ``make model`` checks that it does.

It leaves out longer runs than the table gives, credit return delay, round-robin
order (a fixed order stands in for releases, refills and drains), the
throttle (the requesters ignore it, which only adds traffic), the 64 and 128
limits, more than one stage row per bank, the numbering of buffer entries (so
the data of a copy from a freed entry is not checked), resets, row hits, APB
and starvation.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model steps the slice's enqueue and issue pipelines one edge per
rule, with three queues, four entries and two slots. It contains the
``u_bst0`` read that returns the data from before a write at the same edge,
with the bypass register, the non-empty bypass, the free bitmap, the
successor-valid flops, the link bypass, ``u_bst1`` heads with a one-cycle read
and the refill two cycles after the issue. It checks that no stale link is
followed, no successor is lost, order per queue, that every request issues
exactly once, that no entry leaks, one slot per queue, and liveness. It
explores 62,896 states in 3 s.

It leaves out rows and same-row bits, the selector's priorities, yield,
the two halves and the slot guaranteed to each instance, credits and the input
register. A variant with a one-bit generation per entry in place of the
successor-valid flops must fail, and ``make model`` checks that it does.

Counterexamples
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 12 50 33

   * - No.
     - Model
     - Trace
     - Decision
   * - 1
     - message
     - Port 1 accepts A0 (slice 1) and then A1 (slice 0) of one instance, and
       port 0 accepts A2 (slice 0) of the same instance. A0 parks, A2 follows
       the parked head of port 1 and is admitted ahead of A1.
     - A head follows the other port's head only when that head is the only
       older request of its instance in the other buffer.
   * - 2
     - message
     - In a copy of the model in which a new request tested its park queue
       after the cycle's releases, a new request was admitted ahead of the
       request released on lane 1.
     - The park test uses the count at the start of the cycle.
   * - 3
     - pipeline
     - With a one-bit generation per entry, the stale link of an entry to an
       entry reused twice passes the check, and another queue's request
       issues twice.
     - Successor-valid flops, cleared at allocation and set when the entry's
       own link is written.
   * - 4
     - message
     - In a copy of the model in which both macros may refill one queue in
       one cycle, each on the queue's registered count, a queue with 3 of its
       4 window places in use and two entries written to the macros takes a
       refill on each macro, and the second overflows the window. With the
       first refill counted in the test of the second, the copy passes,
       since copies and reads land at the same edge.
     - One refill per queue and cycle, on the macro that holds its next
       entry.
   * - 5
     - message
     - In a copy in which a push enters the window while a refill of its
       queue is on its way, a push two positions behind a landing refill
       writes the same bank of the queue at the same edge.
     - A push goes to the write buffer while a refill of its queue is on
       its way.
   * - 6
     - message
     - In a copy in which the second of two pushes of one instance is tested
       against the same window limit as the first, two pushes into a window
       with one free place overflow it.
     - The second push of an instance enters the window only when two places
       are free.
   * - 7
     - message
     - In a copy in which the second request of a cycle parks in the write
       buffer whenever one entry is free, both requests of one instance
       enter the buffer with one entry free.
     - The second request needs two free entries whenever the first could
       need one.

Clocking
--------

================= ============================================================
Tree              Structure
================= ============================================================
``clk``, top      one tree for the top's registers, the park SRAMs and the four
                  slice clock pins, balanced to the slices' insertion delay
                  taken from their timing views
``clk``, slice    one tree in each slice, built with the slice
``apb_clk``       a small tree at the west end of the band
================= ============================================================

Register banks that load together are gated through the clock gate wrapper
(``mbr_clock_gate``): the configuration registers, the window slots' command
words, the crossbar and egress FIFO entries, and the park write buffer, head
slots and stage rows (one gate per row). Its test enable is ``scan_en``, so
every gated flop shifts in the ``shift`` mode. The enable of a gate in front of
registers with a reset is forced on while ``rst_core_n`` is low. The gates of
the registers without a reset (see Reset sequence) open only when those
registers load.

The APB bridge crosses between ``apb_clk`` and ``clk`` with a four-phase
handshake (request rises, acknowledge rises, request falls, acknowledge falls).
The request and acknowledge levels and ``core_ready`` each pass through a
two-flop synchronizer (``mbr_sync2``). The address, write data and read data
of an access are held stable from the request until the acknowledge has been
seen, so they need no synchronizer. No other signal crosses between the
domains.

Test and scan
-------------

Scan chains are stitched by clock domain and by location. Every level has its
scan ports in the RTL, where ``scan_out`` is tied low until the flow stitches
the chains. The flops of a domain are sorted from west to east and split into
equal halves, and each chain runs up the west part of its half and down the
east part, so that it starts and ends near the south edge.

======= ================ =========== ====================================
Chain   Level            Domain      Registers
======= ================ =========== ====================================
2s      ``u_slice<s>``   ``clk``     west half of the slice's flops
2s + 1  ``u_slice<s>``   ``clk``     east half of the slice's flops
8       ``mbr_top``      ``clk``     west half of the top's ``clk`` flops
9       ``mbr_top``      ``clk``     east half of the top's ``clk`` flops
10      ``mbr_top``      ``apb_clk`` APB registers
======= ================ =========== ====================================

The top passes each slice's ``scan_in`` and ``scan_out`` to its own scan pins.
The reset synchronizer flops have an asynchronous clear and are not scanned.
In scan mode ``mbr_reset_sync`` passes the reset pin straight to its output,
so the tester controls the reset, and ``rst_n`` and ``apb_rst_n`` are held high
during shift. No other register has an asynchronous reset. A register with a
reset takes it through its data input, which the scan multiplexer bypasses
while ``scan_en`` is high, and the others have none, so shifting is not
disturbed by the reset logic. ``scan_en`` enters on the west edge and is
buffered as a tree to every scan flop and clock gate. The sign-off modes hold
``scan_en`` and ``scan_mode`` by case analysis, at 1 in ``shift`` and at 0 in
``func``, so no sign-off mode times the scan-enable tree. The layout's own
constraints leave both pins free so that their trees get repair.

Each of the top's chains 8 to 10 ends on a register with a reset. In the
``func`` mode ``scan_out`` is still the output of the chain's last flop, and it
must be known after the reset. The flops behind each clock gate are stitched
one after another, because a chain that steps between gated and ungated flops
needs a hold buffer at each step.

Budgets
-------

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every signal that crosses the slice boundary runs from a register on one side
to a register on the other within one ``clk`` period. After the setup
uncertainty, 1,076 ps of the 1,111 ps period remain, and they are split about
evenly. The top's side is given 540 ps as the input or output delay of the
slice's ports, counted from the mean clock arrival of the slice's tree, which
leaves the slice 536 ps. The minimum delay is 0, since the slice meets hold
by itself.

=============================================== ========================================== ===========
Slice ports                                     Register at the top                        Top's side
=============================================== ========================================== ===========
``enq_valid``, ``enq_data``                     crossbar output register (edge 2)          540 ps
``enq_credit``                                  crossbar credit counter                    540 ps
``iss_valid``, ``iss_data``                     egress FIFO entries (edge 7)               540 ps
``iss_credit``                                  egress credit pulse register               540 ps
``epoch``, ``wgt_value``, ``cfg_batch``,        re-weighting, register file, reset         540 ps
``rst_n``, ``cnt_conflict``                     control
``scan_in``, ``scan_out``                       neighbouring chain flops                   540 ps in ``func``,
                                                                                           4,000 ps in ``shift``
=============================================== ========================================== ===========

The share was sized on the request side. The crossbar output register of the
farthest copy is about 110 um from its slice's pins, which takes about 70 ps
from clock to output and 180 ps of buffered wire at SS with the 5% derate,
well within 540 ps. The slice's pins lie in the east half of its south edge,
and the four orientations (N, MY, MX, R180) turn that window toward the band
and toward the die center for every copy. The top-side path of every copy is
therefore no longer than the worst one, and one budget holds in all four
orientations.

Measured top side
~~~~~~~~~~~~~~~~~

The figures below come from the routed top of commit 9c0a3a1 (SS, ideal
clock, extracted wires, ``make slice-paths-final``). The SRAMs have
typical-only timing views, so they are estimates. The issue side includes the
setup time of the egress register.

========== ========================== =============================
Slice      Crossbar to ``enq`` pins   ``iss`` pins to egress
========== ========================== =============================
u_slice0   162 ps                     461 ps
u_slice1   131 ps                     433 ps
u_slice2   241 ps                     354 ps
u_slice3   257 ps                     549 ps
========== ========================== =============================

The issue side of ``u_slice3`` takes 549 ps, 9 ps over its 540 ps share, on
the path from ``iss_data[5]`` through the write-pointer decode of egress
FIFO 0. The share is a planning figure with an ideal clock. With the
propagated clocks of the routed top the same path has 318 ps of slack, and
the sign-off run of the top meets setup by 44.8 ps over all paths, so the
budget was left as it is.

Floorplan
---------

Slice
~~~~~

The slice is a 3:2 block with its four SRAMs in two columns at its west and
east ends, pins toward the logic: ``u_bst0`` and ``u_bst1`` beside the enqueue
pipeline, ``u_qdat`` and ``u_qlnk`` beside the window. Coordinates are in
micrometers from the slice's lower-left corner and give the lower-left corner
of each macro.

================== ============================================================
Item               Value
================== ============================================================
outline            110.916 x 74.52 (2,054 sites by 276 rows)
core               108.756 x 72.36, 1.08 from every edge
routing            M1 to M6
SRAMs              four ``fakeregfile_128x64``, 8.36 x 33.6 each
``u_bst0``         (1.08, 4.32), MY
``u_bst1``         (1.08, 38.88), MY
``u_qdat``         (101.466, 4.32), R0
``u_qlnk``         (101.466, 38.88), R0
signal pins        306, on the south edge from x 55.52 to 96.42, M3
power              M1 and M2 rails, M5 straps (0.12 wide) and M6 straps
                   (0.288 wide) at a 5.4 pitch, the M6 straps as pins
================== ============================================================

The core was sized from the synthesized netlist at W = 16 with scan flops:
2,940 um2 of cells, 1,124 um2 of SRAMs and about 28 um2 of taps make 4,092
um2, which is 52% of a 108.756 x 72.36 core (aspect 1.50). Each SRAM column
holds two macros with a 0.96 gap and is centered in height on a 2.16 step,
which keeps the SRAM pins on M4 tracks and the macros on row edges. The pin
window runs from the middle of the south edge to 3 um short of the halo of
the east column. Its 41 um hold about 570 pins on every other M3 track, so the
306 pins use a little over half of it. The pins are on M3 alone because a
copy mirrored in y keeps the tracks of only one vertical layer under its pins:
the M3 tracks lie at odd and the M5 tracks at even multiples of 6 nm.

Top
~~~

The top places the four slices in two rows and two columns, mirrored so that
every slice's pin window faces the band between the rows and the channel
between the columns. The band carries the top's logic, placed by the global
placer without regions, and the two park SRAMs, which stand one above the
other at the band's east edge with their pins west, so that the park logic
lies between the monitor site and them. Requests enter over the channel
on the north edge and issues leave over it on the south edge, so the northern
slices' issue traffic crosses the band to the egress. The monitor site lies
12 um east and 6 um north of the die center and blocks cells and M1 to M7.

The coordinates, the derivation of the main sizes, the pin windows, the power
grid, the bumps and the paths from ingress to each slice are given in
*Floorplan of the memory bandwidth regulator*.

Power and IR drop
~~~~~~~~~~~~~~~~~

The top adds M7 straps that land on the slices' M6 strap pins, and M8 and M9
straps over the whole die, the monitor site included. Each rail is fed from an
array of bumps at a 50 um pitch, with each bump modeled as its pad's footprint
on the M9 straps. A VDD and a VSS bump stand over each channel's group of four
slice SRAMs (``u_qdat`` and ``u_qlnk`` of the two slices beside it). Each SRAM
macro is counted at 2 mW.

The static IR drop limit of 2% per rail is split into 1.6% for the top and 0.4%
for the slice. The drops of the two levels add, since a slice's cells see the
drop at its pins plus the drop inside it. The top carries the current of the
whole die from the bumps over long M9, M8 and M7 paths, while a slice carries
only its own over the short way from its M6 pins down to its rails, so the top
takes the larger share. The static IR drop of each level is given in the
README with the run that measured it. The sign-off counts each SRAM at the
2 mW above alone, from timing views whose power tables are removed, since the
kit's views charge about 4.8 mW a macro for their clock pins.

Size
----

The window sets the slice's size. W was planned at 32 and was set after the
first synthesis of both levels (commit 7bb2641 for the slice at W = 32, 273686a
for the top, the smaller windows from the same scripts) to the even value from
16 to 40 that brings the total nearest the planned 112,000 cells.

================ ======== ========= =========== ==========================
Netlist          Cells    Registers Area (um2)  Four slices and top
================ ======== ========= =========== ==========================
slice, W = 32    28,978   5,350     5,188       164,841
slice, W = 24    23,775   4,550     4,462       144,029
slice, W = 20    21,429   4,150     4,095       134,645
slice, W = 16    19,198   3,746     3,768       125,721
top, own logic   48,929   8,932     8,237
================ ======== ========= =========== ==========================

The areas include the SRAMs. Each pair of window slots costs about 580 cells,
and even the smallest window leaves the total 12% over the plan, so W = 16.
The excess sits in the top, whose own logic came to about three times the
16,000 cells planned, mostly in the admission unit (park queue heads, bucket
levels and the token test). After the timing fix in the admission the top's
own logic had 48,802 cells, and after the egress, crossbar and re-weighting
registers were clock-gated 43,337 (commit 21cbfb2). The design has 18 SRAM
macros: four in each slice and the two park SRAMs.

The planned sizes were then corrected to these results. The cell counts of the
specification's limits are the corrected plan, and the size check allows 1.5
times each.

============== ============== ==============================================
Level          Planned cells  Synthesized
============== ============== ==============================================
slice, W = 16  20,000         19,194 at the RTL freeze
top, own logic 44,000         43,337 at the RTL freeze
total          124,000        120,113 at the RTL freeze, four slices and top
============== ============== ==============================================

In release 1.0 the top's own logic synthesized to 59,018 cells and 13,792
registers, after the park window added its flops. The area passes of release
1.1, which change nothing at the ports, bring it to 48,397 cells and 13,544
registers (commit 40c5272): the command-word registers lose their resets, the
stage rows load through clock gates, the window keeps 61 bits of each word and
the token flags come from one subtraction. The plan for the top remains 44,000
cells. Most of what is left is storage that this specification asks for and
the multiplexers over it (the window, the FIFOs, the statistics and the APB
read path).

RTL freeze
----------

The RTL was frozen at commit 21cbfb2, the last change that a sign-off report
asked for (the scan bypass of the reset synchronizer). From then on, an RTL
change needs a reason from a report, a review or a failing test, named in its
commit.

ECO of release 1.2
------------------

Release 1.2 makes an APB access to an address that no register decodes end
with an error. The change is an ECO on the routed top of release 1.1: the RTL,
scripts and database of release 1.1 stay as they are, the RTL change is a
patch applied to a copy, and a scripted stage after the final stage edits the
routed database. The slices are unchanged.

The RTL in the tree now holds this patch and release 1.3's, and the top of
each grade is laid out from it (see Park queues, Throttle). The ECO stages of
releases 1.2 and 1.3 described here and in the next section are no longer part
of the build, and run at commit 955c6fa.

Change at the ports
~~~~~~~~~~~~~~~~~~~

An access whose word address ``apb_paddr[11:2]`` is none of the 160 words of
the register table ends with ``apb_pslverr`` high and ``apb_prdata`` 0, and
changes no register and no traffic. Every other access behaves as in release
1.1, including reserved bits of a decoded register and writes to ``RO``
registers, which end without an error. In release 1.1 an undecoded access
read 0 and ended without an error.

The undecoded access still passes through the request and acknowledge
handshake, so it takes the cycles of a normal access (5 ``apb_clk`` cycles, 6
when its setup phase is sampled at the edge after a previous access to the core
ended, and ``10 - k`` for an access set up at edge ``k`` after an APB reset).
After an access ended with the not-ready error the next one is a normal access. The
register file in the core decodes nothing at such a word, so the access
changes nothing there, and a read has no side effect. Accesses while the core
is in reset end with an error in 2 cycles, as before.

The bridge makes the decision, because it holds the word address in the APB
domain for the whole transfer. ``request_address`` is loaded with the setup
phase and stays unchanged until the response, since the APB protocol gives no
new setup phase before the response, and an access phase found while the
bridge is idle keeps it busy from then on. The decode is therefore stable when
the synchronized acknowledge arrives, and the change needs no new register and
no new crossing. The bridge's RTL gains the decode and two lines at the
acknowledge:

::

    apb_pslverr <= !decoded;
    apb_prdata <= decoded ? read_data : 32'd0;

Gate-level change
~~~~~~~~~~~~~~~~~

In the routed top of release 1.1 the bridge's response logic has this form.
The net ``load`` (``u_apb/_108_``, the APB reset synchronizer's output AND the
request AND the synchronized acknowledge) drives, through three buffers, the
two load pins of the AO32 gate ahead of each ``apb_prdata`` flop, whose third
term holds the old value while no response is made. ``apb_pslverr``'s D pin
is driven by one AND3 gate, which is low whenever the acknowledge is seen.
The ECO leaves every existing cell in place and adds 19 cells:

* a decoder of the ten ``request_address`` bits, taken from the flops' QN
  pins, in 16 gates (AND2, AND3, AND4, AND5, OR2, OR4, NOR2, NAND3, XOR2 and
  INV), whose output ``decoded`` is high at the 160 decoded words;
* an AND2 of ``load`` and ``decoded``, which drives the three buffers in place
  of ``load``, so that an undecoded response loads 0 into ``apb_prdata``;
* an INV of ``decoded``, and an AO21 that makes ``apb_pslverr``'s D pin the
  old AND3 output OR ``load`` AND NOT ``decoded``.

No register is added, removed or renamed, and no scan chain changes. The
script finds every net by query from the register names (the ``request_address``,
``apb_prdata`` and ``apb_pslverr`` flops of ``u_apb``), checks that the
structure is the one described above, and stops otherwise.

The new cells stand in free sites near their fan-in, the ``request_address``
flops and the response logic in the bridge at the west end of the band, where
the placement density is about half. Each cell starts at the middle of the
pins that it connects to, fillers are taken out of the rows, and the detailed
placer legalizes the new cells alone, with every start cell locked. The rows
are filled again afterwards.

Routing and timing
~~~~~~~~~~~~~~~~~~

Twelve existing nets change their pins (the ten ``request_address`` QN nets,
``load`` and the AND3 output) and 19 nets are new. The global route is
updated incrementally, the touched nets lose their wires, and the detailed
router routes them again. The router can also rip up a few neighbours where
the new wires pass, so the estimates of the ECO's own goals are 20 cells
added and 60 nets rerouted, and the goals allow twice as many. No cell moves.

Every new path starts and ends in the ``apb_clk`` domain (from
``request_address``, the request flop and the synchronized acknowledge to
``apb_prdata`` and ``apb_pslverr``), through at most eight gates on a path of
10 ns. The paths from ``request_address`` are new, and have at least five
gates against a hold check of about 20 ps. The crossing from
``u_registers.read_data`` into ``apb_prdata`` keeps its AO32 gate and its
bound. The ``request_address`` QN nets also start the bounded crossing to
``access_address`` and scan links, which gain only the load of up to four
gate inputs. In the shift mode the new gates feed D pins that the scan enable
deselects.

Resets and modes
~~~~~~~~~~~~~~~~

An APB reset clears ``request`` and ``request_address``, so ``load`` is low and
the new gates drive the same values as before. A core reset in the middle of
an access ends it with an error through the existing path, because the
acknowledge never comes. A core reset that starts after the core has answered
can end the access without an error and with undefined read data, because the
register file's read data is cleared while the bridge takes it. That is the
behaviour of release 1.1, which the ECO keeps, and *Interface of the memory
bandwidth regulator* asks that ``rst_n`` stay high during such an access. Scan shift and the
functional mode see the same netlist, with the new gates combinational.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration, which includes the top's locked
limits, and the same modes, views, crossings and power sources as the top of
release 1.1. Its synthesized netlist is the synthesis of the patched RTL, and
its equivalence check compares the ECO's netlist with it. A ``[frozen]``
table compares the ECO's final layout with release 1.1's final top: ports,
pins, pin order, outline and clock tree unchanged, and no start cell moved or
removed. Its own goals are no cell moved, at most 40 cells added and at most
120 nets rerouted.

ECO of release 1.3
------------------

Release 1.3 gives every APB access in which ``rst_n`` is asserted a defined
result. It is a second ECO, on the routed top of release 1.2, made the same
way: release 1.2's RTL, scripts, patches and database stay as they are, the
change is a further patch applied after release 1.2's to a copy, and a
scripted stage edits release 1.2's final database. The slices are unchanged.

Cause
~~~~~

Edges are counted as in *Interface of the memory bandwidth regulator*:
``apb_clk`` edge 1 samples the setup phase and, for a normal access to a ready
core, raises the bridge's ``request``. ``c1`` to ``c4`` are the following
``clk`` edges, 1.111 ns apart, and the first comes within one ``clk`` period
of edge 1.

* ``c1``, ``c2``: the core's synchronizer of ``request`` takes it;
  ``request_sync`` is high after ``c2``.
* ``c3``: ``access_valid`` rises (``request_sync`` high, ``request_seen``
  low), with the address, write flag and data.
* ``c4``: the register file loads ``read_data``, a write takes effect, and
  ``acknowledge`` rises. ``c4`` comes at most 4.44 ns after edge 1, so always
  before edge 2.
* edge 2 and edge 3: the bridge's synchronizer of ``acknowledge`` takes it.
* edge 4: the bridge sees the synchronized acknowledge, loads ``apb_prdata``
  from ``read_data`` and raises ``apb_pready``, which edge 5 samples.

A fall of ``rst_n`` at time ``t`` clears the core reset synchronizer at once.
At the next ``clk`` edge, ``E1``, the reset control loads 0 into
``rst_core_n`` and into ``core_ready``; from ``E2``, one ``clk`` edge later,
every core register with a reset takes it, among them ``access_valid``,
``acknowledge`` and, in release 1.2, ``u_registers.read_data``. The bridge's
synchronizer of ``core_ready`` sees the fall two ``apb_clk`` edges after the
edge that first samples it, and the bridge then ends a transfer that has had
no acknowledge with an error.

Where the acknowledge was raised and stays up across edge 2 (``E2`` after
edge 2), the bridge takes the response at edge 4, but ``read_data`` was
cleared at ``E2``: before edge 4 the access ends without an error and with
0; at edge 4 the flops change while the bridge samples them, and the data are
not defined. That is design review ECO-3, and the row ``apb-core-reset``.

Change at the ports
~~~~~~~~~~~~~~~~~~~

``u_registers.read_data`` loses its reset. It changes only at a ``clk`` edge
at which ``access_valid`` is high, and ``access_valid`` is high for one cycle
in each transfer, one edge before the acknowledge rises. Once the core has
answered, its answer therefore stays in ``read_data`` through a core reset
until the next access, and the bridge takes it whenever it sees the
acknowledge. Where the reset clears the acknowledge before the bridge's
synchronizer samples it, the bridge sees ``core_ready`` fall and ends the
access with an error and read data 0, as for a core reset earlier in the
access. ``read_data`` is read by nothing but the bridge, and only at an
acknowledge, so its value after power-up is never seen.

Let ``R`` be the ``apb_clk`` edge at which the bridge raises ``request``: edge
1 of a normal access, edge 2 of one whose setup phase is sampled at the edge
after a previous access to the core, decoded or not, ended (design review
ECO-4), later after an APB reset. After an access ended with the not-ready
error, the next one is a normal access with ``R`` at edge 1. For a fall of ``rst_n`` at time ``t`` during the access:

========================================= =============================================
``rst_n`` falls                           Result
========================================= =============================================
before ``R``                              error, read data 0, no effect
between ``R`` and ``R + 1``, with two or  error, read data 0, no effect
more ``clk`` edges after the fall up to
edge ``R + 1``
between ``R`` and ``R + 1``, with at most the read data that the core answered, and
one ``clk`` edge after the fall up to     its effect, without an error
edge ``R + 1``
after ``R + 1``                           the read data and effect that the core
                                          answered, without an error
========================================= =============================================

A fall before ``c3`` gives no answer at all; a fall between ``c3`` and the last
two ``clk`` periods before ``R + 1`` gives an answer whose acknowledge is
cleared before the bridge's synchronizer samples it. Where ``E2`` comes with
edge ``R + 1`` itself, the synchronizer may resolve either way, and the
access ends with one of the two results, never with other data. A write that
the core answered took effect before the reset, which then returns the
register, like every other core register, to its reset value; a write ended
with an error was not performed or was cleared by the same reset, so after the
reset both leave the register file at its reset values. An access to an
undecoded word ends with an error either way. An access whose setup phase is
sampled at the first or second ``apb_clk`` edge after ``rst_n`` rises still
finds the core not ready and ends with an error in 2 cycles. A reset of the
APB domain alone, and the error response to undecoded words, are as in
release 1.2. The cycle counts of every access are unchanged.

Gate-level change
~~~~~~~~~~~~~~~~~

In release 1.2's routed top the reset reaches the D logic of the 32
``u_registers.read_data`` flops at two pins, both B inputs of AND2 gates whose
A input is ``access_valid``:

* ``u_registers/_05912_``, ``access_valid`` AND ``rst_core_n``, the load term,
  whose B pin is driven by the inverter ``rebuffer5115`` from the QN pin of
  the ``rst_core_n`` flop, and which drives eight gates of the read data's
  load logic;
* ``u_registers/_06557_``, NOT ``access_valid`` AND ``rst_core_n``, the hold
  term, whose B pin is on ``net11059``, a net of the core reset's buffer tree
  with ten loads.

The fan-out of both gates, through 1,194 and 127 nets, ends at the D pins of
the 32 ``read_data`` flops and nowhere else, and no other pin of the flops'
fan-in cone is on the core reset's tree. With both B pins tied high, the D
logic is the RTL's ``if (access_valid) read_data <= read_value``. The script
finds the flops by name, the reset tree from the ``rst_core_n`` flop's QN pin
through inverters and buffers, the fan-in cone of the flops' D pins up to
registers, and every pin of the cone on the tree; it checks that each such
pin's net, counted through the inverters, is ``rst_core_n`` itself (so that
a constant 1 replaces it), that each gate with such a pin reaches no other
register, and stops otherwise.

Metal alone
~~~~~~~~~~~

The change needs a constant 1 on one input of each AND2 and no new logic, so
it can be made in metal alone. On an AND gate a 1 at one input equals the
other input there, so each B pin joins the net of its own gate's A pin:
``_05912_``/B joins ``net6899`` (``access_valid`` from its inverter) and
``_06557_``/B joins ``_06536_`` (the QN pin of the ``access_valid`` flop). The
wires are under a micron long and need no tie cell. The layout has three
tie-high cells at the band's west edge, 10 to 18 um away, but the net of the
only one that is not a synchronizer's D input also holds the asynchronous set
pins of the four reset synchronizer flops, and a long branch of it through
the logic would expose those pins to coupling (design review ECO-6). The
script checks that each gate is an AND gate with another input off the reset
tree, and stops otherwise. No cell is added, removed, resized or moved, the
fillers stay, and the base layers are unchanged; the ``[frozen]`` table keeps
``base_layers``. ``rebuffer5115`` is left in place with no load, as a spare
inverter.

Routing and timing
~~~~~~~~~~~~~~~~~~

Four nets change their pins: ``net6899`` and ``_06536_``, which gain one pin
each on a gate that they already reach, ``net11059``, which loses one of ten
loads, and ``net5115``, which loses its only load. They lose their wires, the
global route is updated incrementally, and the detailed router routes them
again; the router may rip up a few neighbours. The estimates for the ECO's own
goals, stated with the first form of the change (a tie-high net and three
nets), are 0 cells added and 6 nets rerouted, and the goals allow 0 and 12. No
cell moves.

The timing arcs from ``rst_core_n`` into ``read_data`` go away, and the other
paths keep their cells. ``access_valid`` and its complement drive one more
gate input each, on the way into the same gates. The crossing from
``read_data`` to ``apb_prdata`` keeps its gates and bound.

Conditions of the result table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table holds for a core reset of at least its minimum length (40 ns and 8
``clk`` edges). A request that the reset cut off is not taken again because
the bridge ends the access with an error, and drops ``request``, at most three
``apb_clk`` edges after ``E1``, about 31 ns after the fall, while the core's
first running edge comes at least 3 ``clk`` edges after ``rst_n`` rises, 43 ns
after the fall at the earliest. The reset of ``request_seen`` does not stop it,
since the core's synchronizer of ``request`` is cleared by the same reset.
Besides ``E2`` meeting edge ``R + 1``, a fall of ``rst_n`` within the setup
window of a ``clk`` edge can make that edge ``E1`` or not, which moves ``E2``
by a period, so either result can occur there too. A write ended with an
error may have been performed at ``c4`` and act on the traffic for up to six
``clk`` cycles before ``E2`` clears it with every other core register.

Resets and modes
~~~~~~~~~~~~~~~~

An APB reset and the scan shift mode see the same logic as before: the scan
enable deselects the D pins in shift mode, the chains keep their order, and
the reset synchronizers keep their tie-high net. A core reset no longer
clears ``read_data``; every other register keeps its reset. Because
``read_data`` has no reset, a four-state simulation holds X in it until the
first access, which reaches no output.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration with the top's locked limits and
release 1.2's modes, views, crossings and power sources. Its synthesized
netlist is the synthesis of the RTL with both patches, and the equivalence
checks compare the ECO's netlist with it; release 1.2's netlist against it
must fail. The ``[frozen]`` table compares the final layout with release 1.2's
final top: ports, pins, pin order, outline, clock tree, placement and base
layers. Its own goals are no cell moved, no cell added and at most 12 nets
rerouted. The testbench and reference model are patched too: ``test=corereset``
puts a core reset of minimum length in each cycle of an access, at places
that give both results, for RW reads and writes, RO and RC reads and undecoded
words, over the whole ``clk`` phase, and checks each result by the table;
``test=backtoback`` measures accesses without an idle cycle.

Grade of 1.0 GHz
----------------

Release 1.4 adds a second speed grade of release 1.3's function, with ``clk``
at 1.0 ns. Both levels are implemented again from the RTL with both releases'
patches, in the 0.9 GHz grade's outlines and with its ports, pin shapes and
pin order, so that the chip's floorplan takes either grade. Everything else
stays as in the rest of this specification: the corners, the 5% derates, the
uncertainties of 35 ps and 8 ps, the port delays of 560 ps, 450 ps and 5 ns,
``apb_clk`` and the ``shift`` mode at 10 ns, the SLVT limit of 25% of each
level's cells, the IR drop shares and every figure counted in cycles. The grade
is reached by synthesis, placement, the clock tree, sizing and the choice of
threshold voltage; neither the RTL nor the testbench changes.

Budgets at 1.0 ns
~~~~~~~~~~~~~~~~~

After the setup uncertainty, 965 ps of each period remain between two
registers. The port delays are fixed, so the paths inside the top lose the
whole 111 ps.

========================================= ============= ============= ================
Path                                      At 1.111 ns   At 1.0 ns     Inside the level
========================================= ============= ============= ================
``req*_valid``, ``req*_data`` to register 560 ps out    560 ps out    405 ps
register to ``req*_ready``, throttle      560 ps out    560 ps out    405 ps
register to ``iss*_valid``, ``iss*_data`` 450 ps out    450 ps out    515 ps
``iss*_credit`` to register               450 ps out    450 ps out    515 ps
slice port, top's side                    540 ps        480 ps
slice port, slice's side                  536 ps        485 ps
APB ports                                 5 ns          5 ns          5 ns of 10 ns
``rst_n`` assertion, clock crossings      1,111 ps      1,000 ps
========================================= ============= ============= ================

The slice boundary is split again about evenly. In the 0.9 GHz grade the top's
side of the slice ports took at most 507.6 ps (``iss_data`` of ``u_slice1``
into an egress FIFO's clock gate enable) and 502.2 ps (``rst_n`` of
``u_slice1`` from the core reset register), and the slice's side at most
about 500 ps (``wgt_value`` into the selector's score registers). Both sides
must therefore gain about 20 ps, and 480 ps for the top with 485 ps for the
slice keeps the two gains alike. The share holds in all four orientations for
the reason given in the slice port budgets. The own budget check measures the
top's side against 480 ps.

The two shares fill the period, so they leave nothing for the clock between
the levels, and both are measured with ideal clocks. With propagated clocks a
slice pin group of the grade's first routed top lost 40 to 71 ps (for
example, ``rst_n`` of ``u_slice1``, whose launching register is clocked about
50 ps after the slice's registers). The shares are therefore planning figures
for each level's layout. The boundary is signed off by the flat timing of both
levels together, with both trees and extracted wires, which the project's own
check runs at 1.0 ns.

The slice's state loop starts at the ``u_bst0`` read, 218 ps from the clock
in the register file's typical view and 240 ps with its 10% derate, which
acts on the read delay and not on the timing checks. The written state (the
new tail and its row) comes from the input register and the allocator, so
the loop closes through the row compare and the empty test at the registers
that hold their result, not at the write data: the same-row bit written into
``u_qlnk`` and the selector's ``iss_successor`` register. The latter is the
tighter (setup 28 ps). Of the 965 ps, about 700 ps remain for the compare,
the test and their wires, less the lead of the SRAM's clock pin over the
register's: in the 0.9 GHz slice the SRAM clock pins were reached 26 to 29 ps
after the mean register arrival, which this path loses. Timed at 1.0 ns on
the 0.9 GHz layout, ``iss_successor`` met by 41 ps and the same-row bit by
218 ps. The worst path into the write data (76 ps) is the allocator's, from
``entry_free``.

Both trees keep the 0.9 GHz grade's structure. The slice's tree is built for a
skew of 30 ps, which the slice's 0.9 GHz tree met (9.6 ps at SS, insertion
136 ps), and the top balances its registers to the insertion delay that the
slice's views give. Hold is repaired at SS and FF with a margin of 10 ps at
both levels, since the top reads hold inside a slice a few ps worse than the
slice alone, and faster cells shorten the hold paths as much as the setup
paths.

Worst paths of the 0.9 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both final layouts of the 0.9 GHz grade were timed at 1.0 ns with the grade's
constraints, on the parasitics of their sign-off runs (SS, propagated clocks).

======= ================================================== ========= =========================
Level   Path group                                         At 1.0 ns Cells on the path
======= ================================================== ========= =========================
slice   selector issue register to the rows' conflict      -44 ps    mostly RVT, 23 stages
        counters
slice   window pick candidate registers                    -36 ps    mostly RVT
slice   selector issue entry, run and credit registers     -36 ps    mostly RVT
slice   ``u_qlnk`` read address from the issue register    -34 ps    mostly RVT
slice   ``wgt_value`` into the score registers (480 ps in) -16 ps    mostly RVT
slice   ``u_bst1`` write data                              -9 ps     mostly RVT
top     lanes into the park window's stage and head        -62 ps    mostly RVT
        flags and row clock gate enables
top     request data into the ingress parity flags         -61 ps    mostly RVT
        (560 ps in)
top     reweight conflict counters, bucket levels,         -51 to    mostly RVT
        lane data registers                                -49 ps
======= ================================================== ========= =========================

The slice misses on 85 endpoints (total -1.2 ns) and the top on 1,677 (total
-31.5 ns). No group is bound by a macro or by wire. 90% of the slice's cells
and 64% of the top's are RVT (SLVT 1.8% and 16.8%), and in the kit's SS
libraries an LVT gate is about a fifth faster than its RVT twin and an SLVT
gate about a third (``NAND2xp5`` and ``AND2x2`` at a mid slew and load). The
level's mix does not hold for its worst paths, though. The top's worst path,
from the lanes' charge cost into the park window's ``head_full``, has 33 SLVT
cells, 5 LVT cells and no RVT cell in its 38 stages, and with every RVT cell
of the top in LVT it still misses on 1,025 endpoints by up to 61 ps. What
else binds the top's groups:

* The flops. Synthesis maps nearly all of them to RVT, and repair changes the
  launching flop of a failing path but not the capturing one. An RVT
  ``SDFHx1`` takes about 18 ps longer from clock to output than its LVT twin
  and needs about 10 ps more setup at SS.
* The clock gates. 80 of the top's failing endpoints are enables of the park
  window's row and head gates, which repair had sized to the DC variants
  (``ICGx6p67DC`` and ``ICGx8DC``). Their enable setup is about 72 ps at SS in
  SLVT, against about 41 ps for ``ICGx1`` to ``ICGx5``. A gate's clock pin is
  also reached ahead of the registers behind it, by the depth of the gated
  branch (about 100 ps at the top), and its enable loses that lead.

The slice's groups are RVT-bound as the level's mix says: with every RVT cell
in LVT it misses on 5 endpoints by at most 29 ps.

How the grade is reached
~~~~~~~~~~~~~~~~~~~~~~~~

* Synthesis at 1.0 ns with the grade's constraints, so that the logic is
  mapped for the shorter period (the slice: 19,394 cells against 19,198 at
  1.111 ns; the top: 47,999 against 47,750).
* The floorplan, pins, SRAM places, power grid and scan stitching of the
  0.9 GHz grade, unchanged.
* Timing repair after placement, after the tree and at global route, as in
  the 0.9 GHz grade, which sizes, swaps threshold voltage and buffers with the
  grade's constraints.
* At the top, every flop that synthesis left in RVT is placed in LVT, the DC
  clock gates are barred, and SLVT cells with more than 40 ps of slack go back
  to LVT after the repairs of the tree and the global route too. The 0.9 GHz
  grade does so after placement alone, and neither grade after the repair on
  extracted wires. The slice keeps the 0.9 GHz grade's settings while its
  SLVT share stays under 15%.
* The last misses after detailed routing are repaired on extracted wires, and
  a route that leaves setup more than 20 ps short at global route stops before
  detailed routing, as in the 0.9 GHz grade.

SLVT budget: at most 15% of the slice's cells and at most 22% of the top's,
against the limit of 25%, so that a later repair can still use some. These
are aims of the layout, read from each stage's cell report. The own SLVT
check and the sign-off hold each level to the limit of 25%.

The grade's settings are kept in files of their own, which the layout reads
after the level's settings, and the grade builds in a folder of its own. The
0.9 GHz grade's configurations are built by the same scripts and keep their
final DEF checksums.

Checks that follow from the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Reset lengths: the core reset must last longer than
  ``40 ns - 2 T_clk``, which is 38 ns at 1.0 ns, so the 40 ns minimum holds.
  The APB reset's bound, ``4 T_clk < (L + 2) T_apb``, holds more easily.
* The APB handshake crosses at a ratio of 10 instead of 9. Each flag still
  lands on a two-flop synchronizer, and the held address, data and read data
  are bounded by 1,000 ps.
* Power rises with the clock: at the workload's activity the slice's cells
  drew 5.4 mW and the top's whole die 72.4 mW at 1.111 ns, besides the SRAMs'
  fixed 2 mW each. About 11% more gives an IR drop of about 0.27% in the slice
  (0.4% allowed) and 0.75% at the top (1.6% allowed).
* Utilization: the threshold choice keeps the cells' footprints, so the slice
  stays near its 0.9 GHz final 55% unless repair adds buffers.
* The testbench runs at ``period_ns = 1.0`` in RTL and on both netlists.
