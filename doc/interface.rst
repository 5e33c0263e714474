Interface of the memory bandwidth regulator
===========================================

The regulator (``mbr_top``) takes requests from the L2 slices on two
valid/ready ports, issues them to the DRAM controller on two credit-based
ports, and is configured over APB. It contains four copies of the bank slice
(``mbr_slice``, instances ``u_slice0`` to ``u_slice3``). All core ports are
synchronous to the rising edge of ``clk``; the APB ports are synchronous to
``apb_clk``, which is asynchronous to ``clk``.

Ports of mbr_top
----------------

=================== ===== ======= =====================================================
Port                Dir   Width   Function
=================== ===== ======= =====================================================
``clk``             in    1       core clock, 1.111 ns (1.0 ns in the 1.0 GHz grade)
``rst_n``           in    1       core reset, active low, asserted asynchronously
``apb_clk``         in    1       APB clock, 10 ns
``apb_rst_n``       in    1       APB reset, active low, asserted asynchronously
``req0_valid``      in    1       request port 0 valid
``req0_ready``      out   1       request port 0 ready (registered)
``req0_data``       in    72      request port 0 word (command and parity)
``req1_valid``      in    1       request port 1 valid
``req1_ready``      out   1       request port 1 ready (registered)
``req1_data``       in    72      request port 1 word
``req_throttle``    out   8       per-instance request to stop sending (registered)
``iss0_valid``      out   1       issue port 0 valid (registered)
``iss0_data``       out   64      issue port 0 command word (registered)
``iss0_credit``     in    1       issue port 0 credit return, one credit per cycle high
``iss1_valid``      out   1       issue port 1 valid
``iss1_data``       out   64      issue port 1 command word
``iss1_credit``     in    1       issue port 1 credit return
``apb_psel``        in    1       APB select
``apb_penable``     in    1       APB enable
``apb_pwrite``      in    1       APB write
``apb_paddr``       in    12      APB byte address (bits 1:0 ignored)
``apb_pwdata``      in    32      APB write data
``apb_prdata``      out   32      APB read data
``apb_pready``      out   1       APB ready
``apb_pslverr``     out   1       APB error
``scan_en``         in    1       scan shift enable
``scan_mode``       in    1       scan mode (bypasses reset synchronizers, enables clock gates)
``scan_in``         in    11      scan chain inputs
``scan_out``        out   11      scan chain outputs
=================== ===== ======= =====================================================

Scan chains 0 to 7 are the slices' (chain ``2s`` and ``2s+1`` of slice ``s``),
chains 8 and 9 the top's ``clk`` registers and chain 10 its ``apb_clk``
registers. In the functional mode ``scan_en`` and ``scan_mode`` are 0.

Request and issue words
-----------------------

A request is 72 bits. Bits 63:0 are the command word, and the issue word is
that command word, unchanged.

======== ==================================================================
Bits     Field
======== ==================================================================
31:0     line address ``a`` in the partition (128-byte lines)
35:32    sector mask (32-byte sectors)
38:36    instance
40:39    traffic class
41       write
63:42    tag, returned by the controller to the requester
71:64    even parity, bit ``64+k`` over bits ``8k+7:8k``
======== ==================================================================

The address maps as column ``a[2:0]``, pseudo-channel ``pc = a[5:3]``,
bank ``a[9:6]`` and row ``a[24:10]``. The target slice is
``a[7:6] ^ a[4:3]`` (bank[1:0] XOR pc[1:0]), the local bank in that slice is
``{pc, bank[3:2]}`` (0 to 31), and the issue port is ``pc[2]`` (``a[5]``).
A request with any of ``a[31:25]`` set is counted as an address error and
carried unchanged. A request whose parity is wrong is counted as a parity
error, its tag is recorded if it is the first since the counter was last
cleared, and it is carried unchanged.

The token cost of a request is the number of set bits of its sector mask,
and 1 for an empty mask.

Request ports
-------------

A request is accepted at a rising edge of ``clk`` where ``reqN_valid`` and
``reqN_ready`` are both high. ``reqN_ready`` is registered; it is low during a
core reset and until the core has initialized (``STATUS.ready``), and it is
low while the port's two-entry ingress buffer cannot take another request.
The requester must keep ``reqN_data`` stable only in the cycle of acceptance.
Port 0 is older than port 1 in the same cycle. Of two requests accepted in
different cycles, the earlier one is older, whatever its port.

``req_throttle[i]`` asks the L2 slices to stop sending requests of instance
``i``. The bit is a register loaded from the count of the park queue of
instance ``i``. It rises at the edge at which the queue holds 8 entries or
more, and falls at the edge at which it holds 6 or fewer, all of them in the
queue's flops. A queue that has spilled into the park SRAMs keeps the bit high
until those entries are back in flops. It is 0 during a
core reset. An L2 that samples the bit high at edge ``x`` must offer no
request of the instance after edge ``x + 8``, and may offer again once it
samples the bit low. Up to 16 requests of the instance can therefore be
accepted after the edge at which the L2 samples the bit, and the queue holds
at most 31 of its 64 entries, so it never fills for a requester that obeys
the bit.

``reqN_ready`` can fall for a requester that obeys the throttle in these
cases, each while its cause lasts:

* the ingress buffer's head is held because its crossbar FIFO (four entries,
  counting requests in the admission register) has no room,
  or no lane or slice room is left by the other port's request, with no
  release in the cycle (back-pressure from a slice or an issue port),
* the park write buffer is full during a spill into the park SRAMs, which
  lasts a few cycles,
* an older request of the same instance waits behind the other port's head.

A requester that ignores the throttle fills the queue, and its further
requests of the instance wait at the head of their ingress buffer until a
release frees an entry, with ready low on their port meanwhile.

Issue ports
-----------

Issue port ``p`` carries every request whose ``a[5]`` is ``p``. The
controller samples ``issP_data`` at a rising edge where ``issP_valid`` is high;
there is no back-pressure other than credits. Each issue uses one credit. The
credit counter of each port resets to 0, and the controller returns a credit
by holding ``issP_credit`` high for one cycle for each entry it frees,
including its full queue depth after reset. Credits are ignored while the core
is in reset. The controller must share ``rst_n`` and may return its first
credit no earlier than the 8th rising edge of ``clk`` after ``rst_n`` rises;
the regulator takes credits from the 4th edge on. A counter saturates at 63.

Ordering
--------

Requests of one instance to one bank (same slice and local bank) are issued
in the order of acceptance. Requests of one instance keep their order from
acceptance to the crossbar FIFOs. Requests of different instances, or of one
instance to different banks, may be issued in any order. The regulator never
drops, duplicates or changes a request.

Ports of mbr_slice
------------------

All ports are synchronous to ``clk``. Outputs are registered.

==================== ===== ====== ======================================================
Port                 Dir   Width  Function
==================== ===== ====== ======================================================
``clk``              in    1      core clock
``rst_n``            in    1      synchronous reset, active low, registered at the top
``enq_valid``        in    1      request from the crossbar
``enq_data``         in    64     command word
``enq_credit``       out   1      one cycle high for each request that leaves the input register
``iss_valid``        out   1      issued request
``iss_data``         out   64     command word of the issued request
``iss_credit``       in    2      one cycle high on bit ``p`` for each egress FIFO entry of port ``p`` freed
``epoch``            in    1      one-cycle pulse every 4,096 cycles
``cnt_conflict``     out   128    conflict counts of the last epoch, instance ``i`` in bits ``16i+15:16i``
``wgt_value``        in    32     selector weight of instance ``i`` in bits ``4i+3:4i``
``cfg_batch``        in    4      row hits per bank before a waiting miss takes the bank (1 to 15)
``scan_en``          in    1      scan shift enable
``scan_mode``        in    1      scan mode
``scan_in``          in    2      scan chain inputs
``scan_out``         out   2      scan chain outputs
==================== ===== ====== ======================================================

The slice's input is a single register, and a request leaves it at the next
edge, so ``enq_credit`` is high one edge after each ``enq_valid``. The top
holds 8 credits for each slice, of which at most three are in use at a time,
and the slice holds 4 credits for each of its two egress FIFOs at the top.
Both counters reset to their full count, since both ends are reset by
``rst_n``. The top never sends a slice more requests than its queue store
holds (128) or more than 64 for one issue port.

APB registers
-------------

Registers are 32 bits wide and are selected by the word address
``apb_paddr[11:2]``, so the byte offset ``apb_paddr[1:0]`` is ignored. Reserved
bits read 0 and writes to them are ignored. ``RW`` registers are read back as
written, ``RO`` registers ignore writes, and ``RC`` counters are cleared by a
write of any value. None of these ends with an error.

An access to a word that no register of the table decodes ends with
``apb_pslverr`` high and read data 0, and changes no register and no traffic.
The undecoded words are 0x00C, 0x024 to 0x0FC, the fourth word of each bucket
(0x10C + 16b), 0x360 to 0x3FC and 0x480 to 0xFFC. This is the behaviour of
release 1.2. In releases 1.0 and 1.1 such an access read 0 and ended without
an error.

=============== ======================== ==== ======= ===================================================
Address         Name                     Type Reset   Contents
=============== ======================== ==== ======= ===================================================
0x000           CTRL                     RW   0x80    [0] regulation enable, [7:4] batch limit (0 reads as written, acts as 1)
0x004           STATUS                   RO   --      [0] core ready, [1] any park queue non-empty
0x008           EPOCH_COUNT              RO   0       epochs since core reset, wraps
0x010           PARITY_ERRORS            RC   0       [15:0] parity errors, saturating
0x014           PARITY_TAG               RO   0       [21:0] tag of the first parity error, [31] valid; cleared with PARITY_ERRORS
0x018           ADDRESS_ERRORS           RC   0       [15:0] requests with a[31:25] not zero, saturating
0x01C           ISSUE_CREDITS            RO   0       [5:0] credits of issue port 0, [13:8] of port 1
0x020           REWEIGHT                 RW   0x4     [3:0] conflict shift ``S`` of the weight rule
0x100+16b       BUCKET_RATE[b]           RW   0       [15:0] refill per cycle in 1/256 sector
0x104+16b       BUCKET_BURST[b]          RW   0x40    [11:0] burst limit in sectors; a value below 4 is stored as 4
0x108+16b       BUCKET_LEVEL[b]          RO   --      [19:0] level in 1/256 sector
0x300+4i        SHARE[i]                 RW   0x10    [7:0] queue entries per slice that instance ``i`` may hold (0 to 128); a value above 128 reads back as written and acts as 128
0x320+4i        WEIGHT_BASE[i]           RW   0x8     [3:0] base selector weight of instance ``i``
0x340+4i        WEIGHT[i]                RO   0x8     [3:0] weight in use for instance ``i``
0x400+16i       ADMITTED[i]              RC   0       requests of instance ``i`` admitted without parking, wraps
0x404+16i       PARKED[i]                RC   0       requests of instance ``i`` parked, wraps
0x408+16i       ISSUED[i]                RC   0       requests of instance ``i`` issued, wraps
0x40C+16i       CONFLICTS[i]             RO   0       [17:0] conflicts caused by instance ``i`` in the last epoch, all slices
=============== ======================== ==== ======= ===================================================

Bucket ``b`` is ``4 * instance + class`` (0 to 31). The level of every bucket
resets to its burst limit (64 sectors).

The register file lives in the core domain and is reached through a
request/acknowledge handshake, and ``apb_pready`` stays low until the core has
answered. An access is counted in ``apb_clk`` edges from the edge that samples
its setup phase to the edge that samples ``apb_pready`` high, both included.
The figures hold at the ``clk`` periods of both grades, 1.111 ns and 1.0 ns,
where the testbench checks them.

=========================================== ====================
Access                                      ``apb_clk`` cycles
=========================================== ====================
normal access, decoded or not               5
normal access whose setup phase is sampled  6
at the edge after a previous access to the
core (decoded or not) ended
access while the core is not ready, ended   2
with an error
first access after an APB reset, with its   9
setup phase sampled at edge 1
=========================================== ====================

An access to an undecoded word passes through the handshake like any other,
so it takes the cycles of a normal access and its error comes with the
response. An access ended with the not-ready error never reaches the core, so
the next access is a normal one (5 cycles) even when its setup phase is sampled
at the edge after it.

While the core domain is in reset, the access completes with ``apb_pslverr``
high and read data 0, and changes nothing. An access whose setup phase is
sampled at the first or second ``apb_clk`` edge after ``rst_n`` rises still
finds the core not ready and ends so in 2 cycles.

A core reset that starts during an access ends it with one of two results:
the read data and effect that the core answered, without an error, or
``apb_pslverr`` high, read data 0 and no effect. Which one follows from the
time at which ``rst_n`` falls, counted from edge ``R``, the ``apb_clk`` edge
at which the bridge passes the access to the core. ``R`` is edge 1 of a normal
access (the edge that samples the setup phase), edge 2 of an access whose
setup phase is sampled at the edge after a previous access to the core ended,
and later after an APB reset. After an access ended with the not-ready error,
``R`` is edge 1.

============================================== ===========================================
``rst_n`` falls                                Result
============================================== ===========================================
before edge ``R``                              error, read data 0, no effect
after edge ``R``, with two or more rising      error, read data 0, no effect
edges of ``clk`` from the fall up to edge
``R + 1``
after edge ``R``, with at most one rising      the core's answer, without an error
edge of ``clk`` from the fall up to edge
``R + 1``
after edge ``R + 1``                           the core's answer, without an error
============================================== ===========================================

With ``clk`` at 1.111 ns, an access answers in this way when ``rst_n`` falls
in the last 1.1 to 2.2 ns before edge ``R + 1`` (by the phase of the clocks) or later,
and at 1.0 ns in the last 1.0 to 2.0 ns. Where the second
``clk`` edge after the fall coincides with edge ``R + 1``, or the fall itself
coincides with a ``clk`` edge, either result can occur. The table holds for a
core reset of at least its minimum length. A write that the core answered has
taken effect when the reset returns every core register to its reset value,
so after the reset the register file reads its reset values after either
result. A write that ends with an error can still have been performed, and
act on the traffic for up to six ``clk`` cycles, before the reset clears it. An access to an undecoded word
ends with an error in every case. The cycle counts of the table above are
unchanged. In releases 1.1 and 1.2 the register file's read data was cleared
by the core reset, so an access that the core had answered and whose reset
fell after edge ``R + 1`` could end without an error and with read data 0 or
undefined.

While the APB domain is in reset, ``apb_pready`` is low and no
access is taken. The bridge starts a transfer from a setup phase, and also
from an access phase that it finds while it is idle, so an access whose setup
phase fell inside the APB reset synchronizer is still answered.

A write that clears an ``RC`` counter in the cycle of an event leaves that
event counted. Of two parity errors in one cycle, the one on port 0 counts as
the first.

Resets
------

``rst_n`` must be held low for at least 40 ns and at least 8 ``clk`` edges;
``apb_rst_n`` for at least 4 ``apb_clk`` edges. Both are asserted
asynchronously and released through a two-stage synchronizer in their own
domain. The core's synchronized reset is registered once more before it
reaches the slices and the top's core registers.

A reset of the core domain alone clears every request held in the regulator,
the token levels (to their burst limits), all counters and the core-side
configuration registers to their reset values; the APB domain keeps running,
and its accesses complete with an error until the core is ready again. A
reset of the APB domain alone leaves any access in progress without a
response while it lasts; if the requester still holds the access phase after
the reset, the access is answered as a new one. A write whose request had
reached the core may or may not take effect. The core domain and the traffic
through it are not disturbed.

After an APB reset, edges are counted from the rise of ``apb_rst_n``, edge 1
being the first rising edge of ``apb_clk`` after it. The bridge runs from
edge 3 and holds every access until its synchronizer of ``core_ready`` has
taken two samples, so the earliest edge that samples ``apb_pready`` high is
edge 9 (edge 6 for an error while the core is in reset). An access to a ready
core whose setup phase is sampled at edge ``k`` of 1 to 5 therefore takes
``10 - k`` cycles, and one that starts later takes the normal 5. If
``apb_rst_n`` rises too close to edge 1 for the first synchronizer stage, every
edge is one later.

Where requests meet
-------------------

=================================================== ======================================================================
Case                                                Outcome
=================================================== ======================================================================
both request heads on one bucket in one cycle       both are charged; the older head (port 0 if both were accepted at one
                                                    edge) is judged first, the other on what is left
two releases and new requests on one bucket         releases are judged first, lane 0 before lane 1, then the older head
                                                    and the other head
the older head parks or waits, the younger head     the younger head parks or waits too
of the same instance
port 1 waits, later port 0 of the same instance     the port 0 request waits behind the older one
a head, and an older request of its instance        the head waits until that request is at the head of its buffer
behind the other port's head
new request of an instance whose park queue is      the request parks
emptied by a release in the same cycle
a request that fits a slice limit alone but not     the request waits at the head of its ingress buffer and does not park
together with another instance's new request in
the same cycle
a release takes the lane, crossbar FIFO room or     the new request parks
slice limit that a new request needs to be
admitted
two lanes to one slice                              both are written into that slice's crossbar FIFO, lane 0 first
enqueue and issue on one queue in one cycle         the issue takes the old head; the enqueue sees the updated queue
issue reads the link of a tail being written        the new link is used (bypass)
enqueue to a queue whose last entry just issued     the queue is treated as empty; the request becomes its head
APB access during a core reset                      error response and no effect, or the core's answer (section APB registers)
APB access during an APB reset                      not accepted
=================================================== ======================================================================
