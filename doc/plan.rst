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
at 0.9 GHz.

The ports, the request and issue words, the registers and the outcome wherever
requests meet on one resource are given in *Interface of the memory bandwidth
regulator*. This document gives the structure and the rules behind them.

The design has two levels. The top level ``mbr_top`` contains four copies of
the hardened slice ``mbr_slice`` (``u_slice0`` to ``u_slice3``) and the logic
of a central band.

================== ====================== =========================================================
Level              Unit                   Contents
================== ====================== =========================================================
``mbr_top``        ingress                two-entry skid buffer per request port, parity and
                                          address checks
``mbr_top``        admission              32 token buckets, lane logic, occupancy counters
``mbr_top``        park queues            one queue per instance in flops and in ``u_park0`` and
                                          ``u_park1`` (``mbr_sp_256x64``)
``mbr_top``        crossbar               one FIFO and one credit counter per slice
``mbr_top``        egress                 one FIFO per slice and issue port, one arbiter and one
                                          credit counter per issue port
``mbr_top``        re-weighting           epoch counter, conflict sums, weight rule
``mbr_top``        APB bridge, registers  handshake between ``apb_clk`` and ``clk``, register file
``mbr_top``        reset control          reset synchronizers, registered core reset, core ready
``mbr_slice``      enqueue pipeline       input buffer, queue state, entry allocation
``mbr_slice``      window and selector    queue heads in flops, open-row table, batch selector
``mbr_slice``      queue store            ``u_bst0``, ``u_bst1``, ``u_qdat``, ``u_qlnk``
                                          (``mbr_rf_128x64``)
================== ====================== =========================================================

The ingress buffers, the checks, the buckets, the park queues, the throttle,
the lanes and the occupancy counters form one module, ``mbr_admission``
(instance ``u_admission``), whose ports are fixed so that it and the rest of
the top can be built apart.

Clocks and modes
----------------

============ ========== ======================================================
Clock        Period     Use
============ ========== ======================================================
``clk``      1.111 ns   core, both levels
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
synchronous reset of every core register at the top and the ``rst_n`` pin of
each slice. A slice uses its pin as the reset of its registers without a
further register, so both levels leave reset at the same edge. Every register
resets synchronously, since ASAP7 scan flops have no asynchronous reset. The
synchronizer flops are the only exception.

A register (``core_ready``, read as ``STATUS.ready``) samples the
synchronizer output and ``rst_core_n``. It falls at the first ``clk`` edge after
``rst_n`` falls, one edge before the core registers are reset, and rises at the
first edge at which they are out of reset. No initialization follows the reset.
Every SRAM word that the design reads is qualified by a flop (a non-empty bit,
a successor-valid bit, a slot valid bit or a park queue count), so no SRAM is
cleared.

Edges are counted from the rise of ``rst_n``, edge 1 being the first rising
edge of ``clk`` after it. If ``rst_n`` rises too close to edge 1 for the first
synchronizer stage, every event below happens one edge later.

=================== ========================================================
Edge                Event
=================== ========================================================
2                   synchronizer output high
3                   ``rst_core_n`` high
4                   first edge at which the core registers and the slices
                    run, ``core_ready`` rises, credits are counted from here
6                   ``req0_ready`` and ``req1_ready`` first sampled high,
                    since the ready registers load from ``core_ready``
8                   earliest edge at which the controller may return a credit
=================== ========================================================

The issue credit counters therefore count every credit from the 5th edge,
whatever the synchronizer does. The controller's first credit at the 8th edge
or later leaves three edges of margin for the controller's own reset
synchronizer on the same ``rst_n``.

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
* The slices' ports and the top's registers on the other side of them are
  reset at the same edge.
* While the core is not ready, the APB bridge ends every access with
  ``apb_pslverr`` high and read data 0 and raises no request to the core.
* While the APB domain is in reset, ``apb_pready`` is low. The APB registers
  are reset at the first ``apb_clk`` edge after ``apb_rst_n`` falls, and an
  access whose response was already registered can still complete at that
  edge. The bridge takes an access only from a setup phase (``apb_psel``
  high, ``apb_penable`` low) sampled out of reset, so an access that was in
  progress when the APB reset came gets no response.
* After an APB reset the bridge inserts wait states in an access until its
  synchronizer of ``core_ready`` has taken two samples, so that the first
  access after an APB reset is answered from the core's actual state.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A reset of the core domain alone clears every request in the regulator (ingress
buffers, park queues, crossbar and egress FIFOs, slice queues and window), sets
the token levels to the reset cap, and returns every counter and every
core-side register to its reset value. The issue credit counters are zero
until the controller returns its credits. The APB domain keeps running.

A reset of the APB domain alone ends the access in progress without a
response. A write whose request had reached the core may or may not take
effect. Nothing in the core domain is disturbed, and the core's side of the
handshake returns to idle once it sees the request fall.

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
  falls and every register is reset at the second. Clock gate enables are
  forced on while ``rst_core_n`` is low, so gated banks see that edge too.
* The pipelines. Every pipeline register is reset at that same edge, and an
  SRAM read in flight returns data that no valid flop accepts.
* The credit loops between the top and the slices. Both ends are reset by the
  same ``rst_core_n`` at the same edge, to full counts on the sender's side and
  empty buffers on the receiver's, so no credit is in flight afterwards.
* The APB handshake. The bridge must see ``core_ready`` low and drop its
  request before the core's request synchronizer leaves reset, or the core
  would take a stale request as a new access after the reset. ``core_ready``
  falls within one ``clk`` period of the assertion. The bridge then needs at
  most four ``apb_clk`` periods (up to one to the next edge, two for its
  synchronizer with one more for a metastable first stage) to drop the
  request. The core's request synchronizer first samples at edge 4, at least
  three ``clk`` periods after ``rst_n`` rises. With ``T_apb`` and ``T_clk``
  the periods, the reset must therefore last longer than
  ``4 T_apb + T_clk - 3 T_clk = 40 ns - 2 T_clk``. 40 ns is enough at every
  ``clk`` period, with 2.2 ns to spare at 1.111 ns.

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
queue            ``{instance, local bank}``      0 to 255 in each slice
================ =============================== ==================================

The XOR spreads a stream that walks the pseudo-channels at a fixed bank, and a
stream that walks the banks in one pseudo-channel, over all four slices. Each
slice owns four banks of each of the eight pseudo-channels, 32 of the
partition's 128 banks. Bank bits 1:0 of a request are the slice number XOR
``a[4:3]``, so a slice can rebuild the whole bank number from its local bank.
Local banks 0 to 15 belong to issue port 0 and 16 to 31 to port 1.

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

The admission register (edge 1) has two lanes. Lane ``k`` carries either a new
request from port ``k`` or a request released from a park queue. In each cycle
the candidates are judged in this order:

1. the release on lane 0,
2. the release on lane 1,
3. the head of the port 0 ingress buffer,
4. the head of the port 1 ingress buffer.

Every test of a candidate on a bucket, an occupancy counter or a crossbar FIFO
counts what the earlier candidates of the same cycle take. Releases come first
so that parked requests, which are older than any new request of their
instance, take slice room ahead of new traffic of other instances.

A new request and a release of one instance do not meet in a cycle, because a
new request of an instance with a non-empty park queue parks.

Outcome of a new request
~~~~~~~~~~~~~~~~~~~~~~~~

The head of an ingress buffer is a candidate in a cycle unless the age rule
below makes it wait. A candidate then has one outcome.

================ ============================================================
Outcome          Condition
================ ============================================================
parks            its instance's park queue is not empty, or an earlier
                 candidate of its instance parks in this cycle
parks            regulation is on and its token test fails
parks            its (instance, slice) occupancy has reached ``SHARE[i]``, its
                 (slice, issue port) occupancy has reached 64, or its slice
                 total has reached 128
held             it would park, and its park queue holds 64 entries, or it
                 would enter the park write buffer and the buffer is full
held             it would be admitted, and a release holds its lane or its
                 crossbar FIFO has no room
held             an earlier candidate of its instance is held in this cycle
admitted         none of the above
================ ============================================================

The rows that hold a request take precedence over those that park it. A held
request stays at the head of its buffer and is judged again in the next
cycle. ``req*_ready`` falls when both entries of the buffer are full. A request
that parks needs no lane. An admitted request is charged and enters the
admission register on its port's lane at the end of the cycle.

Ordering rules
~~~~~~~~~~~~~~

The slices keep order only within a queue, so every request of one instance
must reach the crossbar FIFOs in acceptance order. The following rules give
that order.

* Of two requests accepted at one edge, the port 0 request is the older.
  Otherwise the request accepted earlier is the older, whatever its port. Each
  ingress buffer head carries its age relative to the other port's head.
* A head that is younger than the other port's head of the same instance is a
  candidate only when that other head is on port 0 and is a candidate in the
  same cycle. A younger port 0 head behind an older port 1 head of the same
  instance therefore waits a cycle, and the judging order above is always the
  age order within an instance.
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
instances are not starved by new traffic. When a release takes lane ``k`` from
a port ``k`` candidate that would otherwise have been admitted, port ``k`` is
owed lane ``k``. In the next cycle in which its candidate could be admitted,
the port takes the lane, no release is offered on it, and the debt is cleared.
Under continuous releases and new traffic a lane thus alternates between the
two, and neither side starves.

Park queues
-----------

Structure
~~~~~~~~~

Each instance has one FIFO of 64 entries. Entry positions count modulo 64, and
the entry at position ``n`` of instance ``i`` has its word in ``u_park<n[0]>``
at address ``{i, n[5:1]}``, so the two macros hold 8 x 32 words each. The
capacity of 64 counts every entry wherever it is held, and an entry keeps its
SRAM word reserved while it is in flops.

========================= ====================================================
Storage                   Use
========================= ====================================================
two heads per instance    the two oldest entries, in flops, the release
                          candidates
write buffer              four entries in flops for all instances, ahead of
                          the SRAMs
``u_park0``, ``u_park1``  even and odd positions, one 64-bit command word each
========================= ====================================================

A parked request goes into a free head when every older entry of its queue is
in a head. Otherwise it enters the write buffer. Up to two requests can
park in one cycle.

SRAM port schedule
~~~~~~~~~~~~~~~~~~

Each park macro has one port and does one access per cycle.

========= ============================================================
Priority  Access
========= ============================================================
1         read of the next entry of a queue whose head was released
2         write of the oldest write buffer entry that belongs to this
          macro
========= ============================================================

When a head is released and its queue holds a third entry, that entry is
taken from the write buffer if it is still there, at the release edge.
Otherwise it is read from its macro and lands in the head at the edge after
the read. When two refills ask for one macro, the older release is served
first and the other waits a cycle.

Release
~~~~~~~

Up to two requests are released per cycle, one on each lane that is not owed
to its port. A head may be released when its token test passes, its slice
occupancy tests pass and its crossbar FIFO has room. A round-robin pointer over
the instances picks the head for lane 0. Lane 1 goes to the next instance in
round-robin order that has a releasable head, or else to the second head of the
lane 0 instance, which may follow only if the first is released. The pointer
then moves past the last instance served.

Deep-parking limit
~~~~~~~~~~~~~~~~~~

A request that reaches the SRAMs costs one write and one read, and the two
macros give two accesses per cycle. Parking into the SRAMs and release from
them together therefore run at one request per cycle at most, and a refill
from a macro leaves its head empty for one cycle. This is a limit of the
design. New requests that park faster than that fill the write buffer and are
then held in the ingress buffers.

Throttle
--------

``req_throttle[i]`` asks the L2 slices to stop sending requests of instance
``i``. It is a register and rises at the edge at which the free entries of
park queue ``i`` become 20 or fewer, counted after the entries parked at that
edge. The L2 samples it at the following edge.

============================================================ ==========
Requests that may still park after the bit rises             Count
============================================================ ==========
held in the two ingress buffers, two per port                 4
accepted at or after the edge at which the L2 samples the     16
bit, 8 cycles on two ports
total, and free entries when the bit rises                    20
============================================================ ==========

The bit falls at the edge at which the free entries become 32 or more. The
hysteresis of 12 entries keeps the bit from changing at every release. For an
L2 that keeps to its reaction time the park queue does not fill, an over-rate
instance stalls only itself, and ``req*_ready`` falls only for a requester
that ignores the throttle.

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

A counter is incremented at the edge at which a request enters the admission
register and decremented when the request leaves the egress output register.
A slice frees an entry at its issue, earlier than the top's decrement, so the
top's count is not below the slice's. The reset value of
``SHARE`` (16) gives each instance an eighth of every slice. Shares may add up
to more than 128, and then the slice total bounds them. An instance whose share
is 0 parks all its requests, and they are released only after the share is
raised.

Crossbar and credit loops
-------------------------

Each slice has a FIFO of four entries at the top that takes up to two writes
and gives one read per cycle, and a credit counter for the slice's input
buffer of 8 entries. The counter resets to 8, falls by one for each request
sent and rises by one for each cycle with ``enq_credit`` high. The FIFO output
register drives ``enq_valid`` and ``enq_data`` and is loaded only while the
counter is above zero. When the FIFO is empty an admitted request goes straight
into the output register at edge 2.

The admission keeps a count of entries in each crossbar FIFO, including
writes in flight, and does not overfill one. The credit round trip is about four
cycles, so 8 credits let a slice take a request in every cycle.

Egress and issue credits
------------------------

Each slice registers its issued request on ``iss_valid`` and ``iss_data`` at
the edge of its selection. The top writes it into the egress FIFO of that slice
and its issue port (four entries) at the next edge. Each issue port has a
round-robin arbiter over its four FIFOs and a registered output. The slice
holds 4 credits for each of its two egress FIFOs, and the top pulses
``iss_credit[p]`` of that slice when an entry of the FIFO is freed.

Each issue port has a credit counter for the controller's queue. It resets to
0, rises by one for each edge at which ``issP_credit`` is sampled high while
the core is out of reset, falls by one for each issue, saturates at 63 and is read as
``ISSUE_CREDITS``. A credit and an issue at one edge leave it unchanged. A
request is moved into the output register only while the counter is above
zero. The controller's queue must therefore be at most 63 deep for each port.

Slice
-----

Queues and entries
~~~~~~~~~~~~~~~~~~

A slice holds 256 queues, one for each instance and local bank, and 128
entries common to all of them. An entry is allocated from a free bitmap in
flops at enqueue and freed when its request issues. Each queue is a linked list
of entries.

================================ ===================================================
Flops                            Contents
================================ ===================================================
input buffer                     8 requests behind the ``enq_*`` pins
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
every such case below has a bypass.

=========== ========================= ========================= ================================
SRAM        Read port                 Write port                Contents
=========== ========================= ========================= ================================
``u_bst0``  enqueue state read        state write-back          tail, sequence number of the
                                                                tail and last row queued, per
                                                                queue
``u_bst1``  window load of a          enqueue (head of a queue  head of a queue that has no
            waiting queue             without a slot), else a   slot, per queue
                                      yielding slot
``u_qdat``  slot refill, else window  enqueue                   command word and its sequence
            load of a waiting queue                             number, per entry
``u_qlnk``  issue (link of the        enqueue (link of the old  next entry and same-row bit,
            issued head)              tail)                     per entry
=========== ========================= ========================= ================================

``u_bst0`` and ``u_bst1`` hold two queues in each of their 128 words, and a
write touches only its own queue's half through the mask. Where two users ask
for one port in a cycle, the one named first in the table wins and the other
waits a cycle. The word layouts of the four macros are fixed with the slice
RTL and are added to this section then.

Enqueue pipeline
~~~~~~~~~~~~~~~~

A request enters the input register at edge 3. At edge 4 ``u_bst0`` samples
the address of its queue's state and an entry is allocated. Between edges 4
and 5 the row of the request is compared with the last row queued, and the
queue's non-empty bit decides whether the queue was empty. At edge 5 the state
is written back (new tail, its sequence number, its row), the command word is
written into ``u_qdat``, and for a queue that was not empty the old tail's link
(next entry and same-row bit) is written into ``u_qlnk``. A request to an empty
queue becomes its head, either in a free slot of its half at edge 5 or in
``u_bst1``.

The state loop runs from ``u_bst0`` read data through the row compare and the
empty test to the write data, and it must close in one cycle. A bypass
register holds the state written at each edge with its queue, and a request
whose state read meets a write-back of the same queue at the same edge uses
the register instead of the read data. Back-to-back requests to one queue
therefore see each other. This loop is the slice's critical path and must
close within the SLVT limit.

Queue ends
~~~~~~~~~~

The non-empty vector marks queues with at least one entry. Each entry has a
successor-valid flop, cleared when the entry is allocated and set when its own
link is written. At an issue the link of the issued head is read from
``u_qlnk`` and qualified by that flop. When the link is written at the same
edge as it is read, the written link and a set flop are used. An issue whose
head has no valid successor clears the queue's non-empty bit. The enqueue
reads the vector with a same-cycle bypass, and an enqueue whose old tail issued
between its state read and its write-back treats the queue as empty, so the
request becomes the head.

A generation bit per entry would not do, because a stale link passes as valid
when its target entry has been reused an even number of times.

Window
~~~~~~

The window has W slots in flops (W = 32, any even number from 16 to 40), in two
halves of W/2. Half ``p`` holds only queues of issue port ``p``. A slot holds
the head entry of its queue, its command word, its sequence number, the
number of issues of its queue in a row and its age (cycles since it was
loaded, saturating at 127).

A free slot of a half is filled in this order:

1. a waiting queue (non-empty, without a slot) whose instance holds no slot in
   that half, round-robin,
2. a request to an empty queue from the enqueue pipeline at edge 5, when no
   queue of the half waits,
3. any waiting queue of the half, round-robin.

A request to an empty queue while a queue of its half waits is written to
``u_bst1`` like any other head. Loading a waiting queue reads its head from
``u_bst1`` and then the entry from ``u_qdat``. With W/2 at least 8, every
instance can hold a slot in each half.

When a slot issues and its link has a valid successor, the slot is refilled
with that successor two edges after the issue (link read, then entry read).
Otherwise the slot is freed. A slot whose queue has issued ``cfg_batch``
requests in a row yields when a queue without a slot waits in its half. Its
head is written back to ``u_bst1`` and the slot is freed.

Selector
~~~~~~~~

At each edge the selector registers at most one issue. A slot is eligible when
it is valid, not being refilled, its issue port's egress credit counter is
above zero and no refill hold excludes it.

* A slot hits when its bank's open row is valid and equals its row. A hit is
  preferred while the bank's hit count is below ``cfg_batch`` (0 acts as 1).
* The key of a slot is ``{preferred, score}``, with
  ``score = wgt_value[instance] + (age >> 3)`` on 5 bits. The highest key
  wins, and a tie goes to the lowest slot index.
* A preferred hit whose link has the same-row bit set and a valid successor
  starts a refill hold. At the two selections that follow, slots of that bank
  that do not hit are not eligible, so the refilled head keeps the row. The
  hold applies only while the bank's hit count is below ``cfg_batch``.
* An issued hit adds one to its bank's hit count (saturating at 15). An issued
  miss opens its row, which loads the bank's row and owner, sets its valid bit
  and clears its hit count.

Only queue heads are candidates, so two requests of one instance to one bank
are never reordered.

Conflict counters
~~~~~~~~~~~~~~~~~

An issue by instance ``i`` that closes a valid row owned by instance ``j``
(``j`` not ``i``) adds one to the conflict counter of ``i``. At the edge at
which the slice samples ``epoch`` high, ``cnt_conflict`` is loaded with the
counters and the counters are cleared. An increment at that edge counts into
the new epoch.

Re-weighting
------------

The top's epoch counter drives ``epoch`` high for one cycle in every 4,096.
The slices first sample it high at the 4,096th edge counted from the first
edge at which the core is out of reset, and ``EPOCH_COUNT`` increments at the
same edge. With ``E`` that edge:

========= ==============================================================
Edge      Event
========= ==============================================================
E         slices load ``cnt_conflict`` and clear their counters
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
2      crossbar FIFO output register, bypassed when empty  top
3      slice input register                                slice
4      state read (``u_bst0`` samples the address)         slice
5      state write-back, slot loaded                       slice
6      selector output register on ``iss_*``               slice
7      egress FIFO                                         top
8      egress output register on ``iss*_*``                top
9      sampled by the controller                           controller
====== =================================================== ========

The two spare edges may take a repeater stage toward the slice farthest from
the crossbar and any stage that timing adds. The floorplan note gives the
route length and the stage count from ingress to each slice.

Ordering and hazards
--------------------

The outcome at the ports wherever requests meet is given in *Interface of the
memory bandwidth regulator*, section Where requests meet. Inside the design these hazards have fixed
resolutions:

* two ports and up to two releases on one bucket, judged in lane and age order,
* an older request on port 1 and a younger one on port 0 of the same instance
  (age rule),
* a release and new traffic on one lane (lane ownership),
* a head refill that finds its entry in the park write buffer (taken from the
  buffer),
* back-to-back enqueues to one queue (state bypass register),
* an issue that reads the link of a tail written at the same edge (link
  bypass),
* an enqueue whose old tail issues between its state read and write-back
  (queue treated as empty),
* reuse of an entry whose earlier link is still in ``u_qlnk`` (successor-valid
  flop).

Two Murphi models (``make model``) check ownership, data, order and deadlock at
the smallest size at which requests collide. The message model covers the
ports, lanes, buckets, park queues and credit loops, with an unexpected message
in any state as an error. The pipeline model covers the enqueue and issue
pipelines cycle by cycle, with all their tables and only the stalls and bypasses
stated here. Each counterexample becomes a testbench case.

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
(``mbr_clock_gate``). Its test enable is ``scan_en``, so every gated flop shifts
in the ``shift`` mode, and its enable is forced on while ``rst_core_n`` is
low.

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
the chains.

======= ================ =========== ====================================
Chain   Level            Domain      Registers
======= ================ =========== ====================================
2s      ``u_slice<s>``   ``clk``     west half of the slice
2s + 1  ``u_slice<s>``   ``clk``     east half of the slice
8       ``mbr_top``      ``clk``     top registers west of the die center
9       ``mbr_top``      ``clk``     top registers east of the die center
10      ``mbr_top``      ``apb_clk`` APB registers
======= ================ =========== ====================================

The top passes each slice's ``scan_in`` and ``scan_out`` to its own scan pins.
The reset synchronizer flops have an asynchronous clear and are not scanned.
In scan mode ``mbr_reset_sync`` passes the reset pin straight to its output,
so the tester controls the reset, and ``rst_n`` and ``apb_rst_n`` are held high
during shift. Because every other register resets synchronously, shifting is
not disturbed by the reset logic. ``scan_en`` enters on the west edge and is
buffered as a tree to every scan flop and clock gate. It is timed in the
``shift`` mode at 10 ns and held at 0 in the ``func`` mode.

Floorplan
---------

The figures below are estimates from the planned cell counts and from the
abstract SRAM models of the kit, and they are replaced after the first
synthesis. Coordinates are in micrometers, with the origin at the lower-left
corner of the level, and give the lower-left corner of each placed object.

Slice
~~~~~

================== ============================================================
Item               Plan
================== ============================================================
outline            110 x 74 (3:2), 8,140 um2
utilization        52%, cells and macros over the outline
routing            M1 to M6
SRAMs              four ``fakeregfile_128x64``, 8.36 x 33.6 each
``u_bst0``         west end, x 2.0, y 2.0, MY
``u_bst1``         west end, x 2.0, y 38.4, MY
``u_qdat``         east end, x 99.64, y 2.0, R0
``u_qlnk``         east end, x 99.64, y 38.4, R0
signal pins        south edge, east half (x 55 to 110), alternating M3 and M5
power              M2 rails, M5 and M6 straps, M6 straps as pins
================== ============================================================

The macros have their pins on one long edge and are turned so that the pins
face the logic. ``u_bst0`` and ``u_bst1`` stand beside the enqueue pipeline,
``u_qdat`` and ``u_qlnk`` beside the window. The outline holds the planned
24,000 cells at an average of 0.13 um2 (3,120 um2) and the macros (1,124 um2)
at 52%. The pins are placed so that in each of the four orientations they lie
on the edge that faces the band and in the half nearer the die center.

Top
~~~

================== ============================================================
Item               Plan
================== ============================================================
outline            232 x 232
routing            M1 to M7, with M8 and M9 for power
slices             SW (0, 0) MX, SE (122, 0) R180, NW (0, 158) R0,
                   NE (122, 158) MY
band               y 74 to 158, the whole width
channels           x 110 to 122 between the columns, north and south of the band
monitor site       (128, 122) to (148, 142), blocks cells and M1 to M7
``u_park0``        x 152, y 95, MY
``u_park1``        x 213, y 95, R0
request pins       north edge, x 110 to 122, alternating M3 and M5
issue pins         south edge, x 110 to 122, alternating M3 and M5
APB, scan, clocks  west edge, in the band, M4, with ``rst_n`` and
                   ``apb_rst_n``
================== ============================================================

The width is two slices and one channel, and a near-square outline then sets
the band at 232 - 2 x 74 = 84. The band holds, from west to east, APB and
configuration, the ingress (north center), the admission and the crossbar west
of the monitor site, and the park logic between the two park SRAMs east of it.
The egress sits at the south center. No stretch of the band between two slices
is left empty. The top's content (16,000 cells at 0.13 um2 and two park
SRAMs of 702 um2) fills about 18% of the band.

The monitor site lies 12 east and 6 north of the die center. It pushes the
crossbar west and south of the center, which makes the northeast slice the
farthest from it. The issue traffic of the northern slices crosses the band to
the egress around the site.

The north edge carries 156 pins (two request ports of 74 and ``req_throttle``)
and the south edge 132 (two issue ports of 66). In the 12 um window over a
channel, pins on every other track of M3 (36 nm pitch) and M5 (48 nm pitch)
alternate, which gives room for 250 pins. Where a window needs more than the
channel's width, a margin strip between the die edge and the slices widens it.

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
takes the larger share.

Size estimates
--------------

=============== ============ ======= ======== ===============
Level           Cells        SRAMs   Copies   Cells in total
=============== ============ ======= ======== ===============
``mbr_slice``   24,000       4       4        96,000
``mbr_top``     16,000       2       1        16,000
total                        18               112,000
=============== ============ ======= ======== ===============

The window sets the slice's size. W is planned at 32 and is set after the first
synthesis to the even value from 16 to 40 that brings the total nearest
112,000 cells. Throughput stays at two requests per cycle for any W in that
range. Cell counts and areas here are estimates until that synthesis.
