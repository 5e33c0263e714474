Design review of the memory bandwidth regulator
===============================================

Reviewers who had no part in the plan read the statement of work and the plan
before any design work. They worked concrete cases through the plan step by
step, recomputed its budgets and reported only faults that they could show
with a failing case (DR-1 to DR-10). A second set of cases (DR2-1 to DR2-5)
came later from reading the plan and the statement of work again. Nothing was
simulated or run by the reviewers. The fixes are part of *Specification of the
memory bandwidth regulator*, and the last column names the testbench run,
model or flow run that checks each of them.

A third round (DR3-1 to DR3-12) reviewed the redesign of the park queues
before its RTL. A reviewer who had no part in it read the statement of work
and the revised specification, worked cases through the park, release and
throttle path, and checked some of them on a cycle model of the
specification. The model was the reviewer's own and is not part of the
project.

A fourth round (DR4-1 to DR4-5) reviewed the area pass of release 1.1. A
reviewer who had no part in the change read the specification and the list of
area changes before the RTL, worked cases through them and reported five
faults. Nothing was simulated by the reviewer.

A fifth round (ECO-1 to ECO-4) reviewed the ECO plan of release 1.2 before
the ECO script first ran. A reviewer who had no part in it read the statement
of work and the plan, and worked cases through the bridge's RTL and the routed
netlist, with resets of either domain in the middle of an access, mode
changes and scan. The reviewer checked some cases in a small simulation of the
patched bridge with the register file and reset control, which is not part of
the project. Two of the four findings are behaviours of release 1.1 that the
plan had described wrongly.

A sixth round (ECO-5 to ECO-10) reviewed the ECO plan of release 1.3 after
its script had first run with a tie-high net. A reviewer who had no part in it
read the statement of work, the plan, the interface and the integration notes,
and tried the bridge, register file and reset control of both releases in a
zero-delay simulation, which is not part of the project: 36,000 accesses
with core resets of random length, 36,000 at exactly 40 ns, 18,000 with APB
resets alone and 36,000 with both resets overlapping, against the table's two
results. None broke the change. The reviewer also checked the routed
netlist's reset paths into the read data by script. Metastability, real
delays and crosstalk were reasoned about only.

A seventh round (SG-1 to SG-5) reviewed the plan of the 1.0 GHz grade after
it was committed and while the first layouts ran. A reviewer who had no part
in it read the statement of work, the plan's grade section and the sections
that it rests on, the constraints and flow settings of both grades, and the
timing of the 0.9 GHz layouts at 1.0 ns. The reviewer ran the timer with the
grade's constraints at SS and FF on the 0.9 GHz layouts, with cells moved
between threshold voltages to bound what that choice can give, and on the
grade's first routed layouts, to compare ideal and propagated clocks at the
slice pins and to time hold at FF flat inside the slices. The reset lengths,
the APB crossing bounds, the IR drop, the credit loops, flat hold inside the
slices and the slice's utilization showed no fault. Metastability at the new
ratio of the clocks was reasoned about only.

A serious fault loses, duplicates or reorders requests, starves a port or an
instance, or misses a target of the statement of work. A medium fault costs
throughput in a case outside the targets, or makes a flow step fail until the
floorplan is changed.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - In one cycle port 0 carries a four-sector write of an instance whose
       bucket is short, and port 1 a one-sector read of the same instance and
       line that still fits. The write parks, the read is admitted, and the
       read issues ahead of the write.
     - serious
     - A port 1 request parks or is held whenever a port 0 request of its
       instance parks or is held in the same cycle. Crossbar FIFOs are written
       in acceptance order.
     - ``test=order`` (this pair), ``test=bucket``, message model
   * - DR-2
     - An instance far over its rate fills its 64-entry park queue in about 32
       cycles. Its next request can be neither admitted nor parked, ready falls,
       and both ports then carry every instance at that instance's rate.
     - serious
     - ``req_throttle`` stops the instance at the L2 while its park queue
       still has room for every request in flight. Burst limits never go below
       the largest cost. Ready low stays as the last resort.
     - ``test=throttle`` (one instance far over its rate while the others'
       throughput is measured)
   * - DR-3
     - Eight parked instances whose rates add up to two per cycle get one,
       since one release per cycle was allowed. Two parks and a head refill
       can ask one single-port park SRAM for three accesses in a cycle.
     - serious
     - Two releases per cycle. The two oldest entries of each park queue are
       in flops, and a four-entry write buffer ahead of the SRAMs is searched
       on each refill, which has priority. Deep parking is stated as limited
       to one request per cycle.
     - ``test=park`` (release rate under parking stress), message model (park
       buffer)
   * - DR-4
     - An entry once linked to another and then freed is reused as the only
       request of a queue and goes straight to a slot. At its issue the stale
       link loads another queue's request, which then issues twice. Writing
       occupancy decrements also needed an SRAM port that one enqueue per
       cycle leaves no room for.
     - serious
     - Stale links read as no successor (now through the successor-valid flop
       of DR2-1). An issue without a successor clears the queue's non-empty
       bit. Occupancy is the tail's sequence number minus the head's, so
       nothing is decremented. An enqueue whose old tail issued between its
       state read and its write-back treats the queue as empty.
     - pipeline model, ``test=order`` (an enqueue to a queue whose only entry
       issues at the same edge and at the edge before)
   * - DR-5
     - Four instances keep all 32 slots of a slice busy, so a fifth never gets
       a slot, its share fills and in-order parking stops all its traffic.
       With the credits of issue port 0 withheld, port 0 queues take every
       slot and port 1 stops too.
     - serious
     - The window is split into a half per issue port, each instance is given
       a slot in each half, and a queue that has used its batch yields its
       slot to a waiting queue. A slice holds at most 64 entries per issue
       port.
     - ``test=starve``, ``test=credits`` (one port's credits withheld while
       the other keeps its rate)
   * - DR-6
     - A slot refills two cycles after its issue. A queue with eight hits to
       one row loses the bank to another instance's miss in that gap, and
       16 requests turn into 16 activates.
     - serious
     - Each link carries a same-row bit. While a hitting queue refills with
       that bit set, misses to its bank wait, up to the batch limit.
     - ``test=rowrun`` (two instances' row runs in one bank, issue order
       checked)
   * - DR-7
     - An issue credit counter loaded over APB after reset lets 16 requests
       reach a controller that holds 8 before the write lands. Credits
       returned during a reset of the core alone are lost.
     - serious
     - Credit counters reset to zero and the controller returns its depth as
       credits after reset. Credits are ignored during a core reset, and the
       controller is reset by the same ``rst_n``.
     - ``test=credits``, ``test=reset`` (credits pulsed during and after the
       core reset)
   * - DR-8
     - At about 1.6 W/mm2 over the slices, a model with one source point per
       bump at a 50 um pitch gives an estimated 2.7% drop in this kit, above
       the top's share of 1.5% at the time and above the whole 2%.
     - serious
     - Each bump is modeled as its pad's footprint on the M9 straps, a VDD and
       a VSS bump stand over each channel's group of four slice SRAMs, and
       the split is 1.6% for the top and 0.4% for the slice.
     - static IR runs of both levels: slice 0.25% and top 1.56% in the
       third and fourth sign-off runs (runs/signoff_3.rst,
       runs/signoff_4.rst), the slice's first in
       runs/mbr_slice_ir.rst; top 0.92% with the park window and the
       revised grid in the fifth (runs/signoff_5.rst) and in the release
       run (runs/release_1_0.rst)
   * - DR-9
     - A near-square die forces a band of at least 84 um. At 102 um the top's
       content filled about a quarter of the band, and nothing stood east of
       the monitor site, which left a plain gap of about 100 um between the
       northeast and southeast slices.
     - medium
     - The die is about 232 x 232 um with an 84 um band. The park SRAMs and
       the park logic stand east of the monitor site, and the floorplan note
       gives the band's density.
     - floorplan check in CI (channel widths, keep-out)
   * - DR-10
     - The north edge has 156 pins for a 12 um window over the channel. On M5
       at every other track the window has 125 slots, so the first pin
       placement fails.
     - medium
     - Request and issue pins alternate on M3 and M5, which gives 250 slots,
       and a margin strip between the die edge and the slices widens the
       window where needed.
     - pin placement run, floorplan check in CI (pin sides and layers)
   * - DR2-1
     - Entry 5 is linked to entry 9, and both issue. Entry 9 is then allocated
       twice, so its one-bit generation is back to its old value, and it
       waits in another queue. Entry 5 is allocated as the only request of a
       queue and issues. Its stale link to 9 passes the generation check, and
       the other queue's request is loaded and issues twice.
     - serious
     - One successor-valid flop per entry, cleared when the entry is allocated
       and set when its own link is written, with a bypass when the link is
       written at the edge of the issue.
     - pipeline model, ``test=order``
   * - DR2-2
     - Port 1 accepts a request of an instance while port 0 is idle, and the
       request is held because a release takes lane 1. At the next edge port 0
       accepts a request of the same instance to the same bank, which the plan
       ranks older because it is on port 0. It is admitted first and issues
       ahead of the older request.
     - serious
     - Each ingress head carries its acceptance age relative to the other
       port's head, and a head waits while the other port holds an older
       request of its instance.
     - ``test=order``, message model
   * - DR2-3
     - The controller, released from the same ``rst_n`` through a shorter
       synchronizer, returns its queue depth as credits from the 2nd edge after
       ``rst_n`` rises. The regulator's counters leave reset at the 4th or 5th
       edge, so those credits are lost for good and the port runs short of
       credits, or stops.
     - serious
     - The controller returns no credit before the 8th edge after ``rst_n``
       rises, and the regulator counts credits from the 4th (5th if the first
       synchronizer stage resolves late).
     - ``test=reset`` (first credit at exactly the 8th edge), ``test=credits``
   * - DR2-4
     - Releases had to come from different instances, so a single parked
       instance whose rate allows two requests per cycle drains at one. Once
       parking reaches the SRAMs every request costs a write and a read on two
       single-port macros, so eight instances with deep backlogs also drain at
       one per cycle in all.
     - medium
     - Fixed in two steps. Two releases per cycle may come from one instance,
       from its two heads in order, the older on lane 0. Later each queue got
       an 8-entry flop stage behind its heads and a throttle at 8 and 6, so
       that the steady backlog stays out of the SRAMs (DR3 below).
     - ``test=park``, ``test=parked`` (1,998 per 1,000 cycles in
       runs/signoff_5.rst and runs/release_1_0.rst), message model
   * - DR2-5
     - A release takes precedence over new traffic for its lane. While parked
       backlogs are released on both lanes in every cycle, both ports keep
       ready low, and new requests of instances with tokens and empty park
       queues wait for as long as the backlogs last.
     - serious
     - A port whose admissible request loses its lane to a release is owed the
       lane and takes it in the next cycle in which its request can proceed,
       so the lane alternates between releases and new traffic.
     - ``test=starve``, message model
   * - M-1
     - Message model counterexample. Port 1 accepts A0 (slice 1) and then A1
       (slice 0) of one instance, and port 0 accepts A2 (slice 0). A0 parks,
       A2 follows the parked head of port 1 and is admitted ahead of A1.
     - serious
     - A head follows the other port's head only when that head is the only
       older request of its instance in the other buffer.
     - message model, ``test=order`` (the follow case at several gaps)
   * - M-2
     - Message model counterexample. A new request that tests its park queue
       after the cycle's releases is admitted ahead of the request released
       on lane 1.
     - serious
     - The park test uses the queue's count at the start of the cycle.
     - message model, ``test=order`` (a refill around the release's cycle)
   * - M-3
     - Pipeline model counterexample with a one-bit generation per entry: the
       history of DR2-1, in which a stale link passes the check and a request
       issues twice.
     - serious
     - Successor-valid flops, as for DR2-1.
     - pipeline model, and its generation variant, which must fail;
       ``test=order`` (an entry reused twice across the halves)
   * - DR3-1
     - Instances B, C and D send all their traffic to slice 0 and stay
       backlogged. Each cycle a release takes the one free entry of slice 0's
       crossbar FIFO. Port 0's head, a request of instance A with tokens and
       an empty queue, is held on FIFO room in every cycle, which is not a
       lost lane, so the port is never owed, and every request behind it on
       port 0 waits too.
     - serious
     - A request that would be admitted but loses its lane, its FIFO room or
       a slice limit to a release parks instead of waiting. The owed mark
       stays for a request that cannot park. The message model later showed
       that such a request always can, since its park queue is empty, so the
       mark is not reached.
     - ``test=starve``, ``test=parked``, message model
   * - DR3-2
     - Every held request costs a port cycle, and with token rates from 0.10
       to 0.40 per cycle the reviewer's model gave 1.70 to 1.72 requests per
       cycle with the hold rule, 2.00 with parking.
     - serious
     - As for DR3-1.
     - ``test=parked``
   * - DR3-3
     - Seven instances hold 30 entries each after an issue-credit stall, and
       releases resume. Both macros carry refill reads in every cycle, the
       write buffer stays full, and ready is low on both ports for 24 cycles
       for an eighth instance that obeys its throttle.
     - medium
     - A macro gives up its refill while the write buffer holds three entries
       or more and one of them belongs to it.
     - ``test=parkflow`` (spill and return)
   * - DR3-4
     - The specification said ready falls only for a requester that ignores
       the throttle, while lost lanes, a full crossbar FIFO and the write
       buffer also drop it.
     - medium
     - The interface lists every cause of ready low for a requester that obeys
       the throttle. Losing to a release now parks (DR3-1).
     - ``test=parked`` (ready checks of the testbench)
   * - DR3-5
     - An instance at one request per cycle sees its bit fall at a count of 6
       (or 5, with two releases in the cycle) and runs empty about 6 cycles
       before the L2's requests reach it again, losing those releases.
     - medium
     - None in the RTL. The specification states the limit (rates above 5 / 11
       per cycle) and the corrected figure, and the sustained test keeps every
       rate below it.
     - ``test=parked`` (rates within the limit)
   * - DR3-6
     - Equal rates of 0.25 with a round-robin L2 never park a request, and
       offering each instance faster than its rate is impossible when the
       rates add up to the ports' capacity, so the sustained test was not
       defined.
     - medium
     - The specification defines the test: rates that add up to two per cycle,
       none above 0.45, each instance offered on both ports faster than its
       rate, an L2 that obeys the throttle, a window of 8,000 cycles from the
       first cycle in which every queue holds a request.
     - ``test=parked``
   * - DR3-7
     - The message model still had two flop heads and one-cycle macro
       reads, so the stage, the landing rules and the push rule were not
       model-checked.
     - medium
     - The message model was extended to the new storage.
     - message model
   * - DR3-8
     - Two pushes can take the count from 7 to 9, so the bit can rise at 9,
       the peak is 31 and 13 entries spill from a window of 18, not 12.
     - minor
     - The figures were corrected. The window was later cut to 10 entries
       (8 in the stage), which holds the swing from 5 to 9 and spills more of
       a one-instance burst, as the specification's table gives.
     - ``test=parkflow``
   * - DR3-9
     - The throttle's reaction rule was ambiguous for a testbench (which edge
       counts, when the L2 may resume).
     - minor
     - The interface states it: after sampling the bit high at edge x the L2
       offers no request of the instance after edge x + 8, and may resume once
       it samples the bit low.
     - ``test=throttle``, ``test=parked``
   * - DR3-10
     - The value of ``req_throttle`` during a core reset was not given.
     - minor
     - It is 0 during a core reset, as the testbench checks.
     - the testbench's reset checks
   * - DR3-11
     - Question: if the owed mark stays with a port after its request parks,
       could the port's next head pass an older request of its instance on
       the other port?
     - none
     - No. A younger head of an instance is ready only when the older one is
       ready (follow rule), and a head that parks clears its port's mark.
     - ``test=order``, message model
   * - DR3-12
     - Question: in which cycle does a refill use the macro, and does a copy
       from the write buffer leave the macro free?
     - none
     - The specification states it: the macro is used in the cycle after the
       choice, a copy leaves it free for a write, and both kinds land three
       edges after the choice.
     - message model
   * - DR4-1
     - Chains 8 and 9 end near the south edge, where the last flop could be a
       bit of an egress FIFO entry, which has no reset. ``scan_out[9]`` would
       then be X in a four-state run after reset, and would differ from seed
       to seed.
     - medium
     - Each chain of the top ends on a register with a reset (flow setting
       ``scan_end_reset``).
     - four-state check on the final netlist in ``make own-checks``
   * - DR4-2
     - With the reset of the crossbar output register removed, ``enq_data`` is
       X from reset to the first request, and the slice's input register
       takes it at every edge. Whether that X reaches a slice output had not
       been shown.
     - medium
     - The register keeps its reset and loads only at a send.
     - four-state check on the RTL, synthesized and final netlists, the top's
       testbench
   * - DR4-3
     - The change list said that the count capture is read two edges after it
       loads. It loads at E + 1 and the sum reads it at E + 2, and a capture
       loaded at E would hold the epoch before the last.
     - minor
     - Wording. The RTL loads the capture at E + 1.
     - ``test=reweight``
   * - DR4-4
     - The change list counted 128 row gates of 64 bits. There are 64 rows,
       each of 61 bits once the instance field is dropped.
     - minor
     - Count corrected.
     - synthesis report (226 clock gates, from 162)
   * - DR4-5
     - Removing the owed mark rests on a request that loses to a release
       always parking, while the interface's row on slice limits made such a
       request wait.
     - minor
     - The interface follows the specification's outcome table, and the
       specification gives the argument that the mark can never be set.
     - the top's testbench, all 16 items passing on the RTL without the mark
       (``test=park``, ``test=parked`` and ``test=starve`` included)
   * - ECO-1
     - The plan patched the RTL alone. The testbench's APB test still writes
       and reads 18 undecoded addresses expecting no error, so the ECO's
       bench fails at its first undecoded write, and no test reaches the new
       decode.
     - serious
     - The ECO's patch in eco/ changes the testbench and the reference model
       too: undecoded words are expected to end with an error, read data 0
       and the cycles of a normal access, with nothing changed.
     - the ECO's bench (``test=credits,apb``) and mutant check
   * - ECO-2
     - *Interface of the memory bandwidth regulator* still said that an
       undecoded access reads 0 without an error, and gave 2 cycles for any
       access ended with an error, while the ECO's error comes in the normal
       5.
     - medium
     - The interface states release 1.2's behaviour, what 1.1 did, and a row
       of its own for errors while the core is not ready.
     - the ECO's bench, which counts the cycles of undecoded accesses
   * - ECO-3
     - A core reset that starts after the core has acknowledged a read of
       CTRL, but before the bridge responds, clears the register file's read
       data while the bridge takes it. The access ends without an error and
       with 0, or with undefined data. Release 1.1 does the same, and the plan
       had said that the response then follows the decode.
     - medium
     - Release 1.2 stated the behaviour and asked that ``rst_n`` stay high
       during an access whose result is needed. Release 1.3 removes the reset
       of the read data register, so the bridge takes the core's answer
       whenever it sees the acknowledge.
     - ``test=corereset`` in release 1.3's bench, which fails on release
       1.2's register file
   * - ECO-4
     - An access whose setup phase is sampled at the edge after the previous
       access ended takes 6 cycles, since the previous acknowledge is still in
       the synchronizer. The interface and the plan said 5.
     - minor
     - Wording. The interface gives both counts.
     - ``test=backtoback`` in release 1.3's bench, which checks 6 cycles
       without an idle cycle and 5 after one
   * - ECO-5
     - The plan named no change to the testbench, the reference model, the
       interface or the integration notes, which still described release
       1.2, and the interface's table of meeting cases still gave an error
       for every access during a core reset.
     - medium
     - The plan names the bench's tests, the interface gives the result for
       each place of the reset's fall and what releases 1.1 and 1.2 did, and
       the integration notes drop the restriction on ``rst_n``.
     - ``test=corereset``
   * - ECO-6
     - The chosen tie-high net also holds the asynchronous set pins of the
       four reset synchronizer flops. A 30 um branch of it through the logic
       would expose those pins to coupling, which the sign-off does not
       judge.
     - medium
     - Each reset pin joins the net of its own AND gate's other input, which
       gives the same logic with under a micron of wire and no tie net.
     - the sign-off's ``equiv`` and ``frozen`` checks of release 1.3
   * - ECO-7
     - The three tie-high cells stand within a micron of each other, so the
       nearest one was a fragile choice, and the plan's distances were off.
     - minor
     - Gone with ECO-6; the distances are corrected.
     - the ECO stage's own checks
   * - ECO-8
     - ``request_seen`` resets high, but the core's synchronizer of
       ``request`` is cleared by the same reset, so ``request_seen`` is 0
       again at the first running edge. A request still held then would be
       taken again. What prevents it is the reset's minimum length: the
       bridge drops the request about 31 ns after the fall, and the core runs
       again 43 ns after it at the earliest. Resets of 12 to 20 ns, below
       the minimum, took 292 of 10,800 accesses twice in the reviewer's
       simulation. The bridge's comment gives the wrong reason.
     - minor
     - The plan states the bound as a condition of the result table. The
       comment stays in the frozen RTL of release 1.1.
     - ``test=corereset``, whose resets are of minimum length
   * - ECO-9
     - A fall of ``rst_n`` within the setup window of a ``clk`` edge can
       make that edge the first of the reset or not, which moves the clear of
       the acknowledge by a period, so a second boundary exists besides the
       one that the plan named.
     - minor
     - The plan states both boundaries, and the interface says that either
       result can occur at them.
     - none; the testbench places every fall away from the ``clk`` edges
   * - ECO-10
     - A write that ends with an error after the core performed it acts on
       the traffic for up to six ``clk`` cycles before the reset clears it,
       so "no effect" holds only once the reset has cleared the core.
     - minor
     - The interface and the plan say so.
     - none; no test observes the traffic ports in those cycles
   * - SG-1
     - The plan expected mostly RVT paths, where LVT gains about 120 ps.
       Timed at 1.0 ns on the 0.9 GHz layout, the top's worst path
       (``lane_charge_cost_q[6]`` into the park window's ``head_full``,
       -61.6 ps) has 33 SLVT cells, 5 LVT cells and no RVT cell in 38
       stages. With every RVT cell moved to LVT the top still misses on
       1,025 endpoints (-61.1 ps) and the slice on 5 (-29.2 ps), and with
       every data cell in SLVT the top still misses on 315. The top missed
       on 1,677 endpoints, where the plan said more than 400.
     - serious
     - The plan names what binds the top's groups besides the threshold:
       the RVT flops, which repair leaves at the capturing end, and the
       clock gates (SG-2). The top's settings of the grade place the RVT
       flops in LVT, bar the DC gates and return SLVT with slack to LVT
       after every repair before routing. The first top with them met in
       the flow by 6.4 ps with 22.0% SLVT.
     - runs/grade_1ghz_1.rst, the sign-off of ``mbr_top_1ghz`` with the
       release bars in release 1.4's run (runs/release_1_4.rst)
   * - SG-2
     - 80 of the top's failing endpoints are enables of the park window's
       row and head gates, which repair had sized to the DC variants,
       whose enable setup is about 30 ps longer at SS than that of
       ``ICGx1`` to ``ICGx5``. The gates' clock pins are reached before the
       registers behind them (260.5 ps late-derated against a register
       mean of 286 ps), and the plan's skew figure counts registers only.
     - medium
     - The top bars the DC gates; its final netlist has none. The slice
       keeps them (its 16 gates are ``ICGx8DC``), since it met by 32.8 ps
       after routing with its gates' enables off its worst paths. The plan
       states the gates' lead.
     - the sign-off of both configurations of the grade
   * - SG-3
     - The split of 480 ps for the top and 485 ps for the slice fills the
       period and leaves nothing for the clocks between the levels. On the
       grade's first routed top every slice pin group lost 40 to 71 ps from
       ideal to propagated clocks (``rst_n`` of ``u_slice1`` from 157.7 to
       112.8 ps of slack), since the core reset register is clocked about
       50 ps after the slice's registers. Both budget checks can pass while
       flat timing misses.
     - medium
     - The plan states that the shares are planning figures for each
       level's layout, measured with ideal clocks, and that the flat
       timing of both levels with both trees signs off the boundary.
     - the own flat timing at 1.0 ns (``make GRADE=1ghz flat-timing``)
   * - SG-4
     - The plan said SLVT goes back to LVT after each repair at the top, as
       in the 0.9 GHz grade, which does so after placement alone, and
       neither grade after the repair on extracted wires. Nothing applies
       the slice's 15%, and the own check holds both levels to 25%, so the
       aims of 15% and 22% are never checked. The grade's top had 25.3%
       after placement and ended routed at 22.0% with 6.4 ps of slack.
     - medium
     - The plan states the recovery as built: at the top after placement,
       the tree and global route, and not after routing. It states that
       15% and 22% are aims of the layout, read from each stage's cell
       report, and that the checks hold the limit of 25%. The slice ended
       at 3.5%.
     - the own SLVT check, the cell report of each stage
   * - SG-5
     - No timing path runs from the ``u_bst0`` read data to its write
       data, since the written state comes from the input register and
       the allocator. The loop closes at ``u_qlnk``'s same-row bit
       (217.7 ps) and at the selector's ``iss_successor`` register
       (41.4 ps, setup 28.4 ps), so the plan's 670 ps describes no path.
       The SRAM clock pins are reached 26 to 29 ps after the slice's mean
       register arrival, which that path loses, and the 10% derate acts on
       the read delay, not on the 50 ps setup.
     - minor
     - The plan names the loop's endpoints, the reach of the derate and the
       lag of the SRAM's clock pin.
     - the sign-off of ``mbr_slice_1ghz`` (slack at every corner)
