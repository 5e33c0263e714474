Park queue throttle 1: the mend, both tops laid out anew, sign-off
==================================================================

One instance at two requests per cycle stayed at 0.78 requests per cycle once
a stall of an issue port had spilled its park queue into the park SRAMs. A
spilled queue refills one entry per cycle, and a push enters the flop window
only when no entry lies beyond it and no refill of the queue is on its way.
The throttle fell at a count of 6 while entries still lay beyond the window,
so the requester's next requests parked behind the spill again and the queue
never returned to its flops.

``req_throttle[i]`` now falls only in a cycle in which no entry of the queue
lies beyond the window and no refill is on its way (``beyond`` and ``busy`` of
``mbr_park``, both decoded from registers), so a spilled queue drains into its
flops before the requester resumes (commit d44f218). The rise at 8, the fall
at 6 for a queue that has not spilled, the bound of 31 entries and the order
rules are unchanged.

Test
----

``test=stallrate`` (tb/mbr_tb_stall.svh) streams instance 1 on both request
ports after a core reset with nothing configured, port 0 with ``a[5]`` = 0 and
port 1 with ``a[5]`` = 1, each walking the four slices with random banks,
rows, masks, classes and write bits. The requester obeys the throttle and
offers again at the first edge after it samples the bit low. The controller
returns a credit one cycle after each issue and withholds every credit of
issue port 0 for 136 cycles from cycle 300. The test fails below 1,990
issues per 1,000 cycles over the 250 cycles before the stall and over 3,000
cycles from 1,500 cycles after it.

====================================== ================ ================
Seed 1, 1.111 ns                       before the mend  after the mend
====================================== ================ ================
issues per 1,000 cycles, before stall  2,000            2,000
issues per 1,000 cycles, after stall   780              2,000
cycles of the 3,000 with the bit high  2,346            0
verdict                                BENCH FAIL       BENCH PASS
====================================== ================ ================

Both columns were run in the simulator and in the sign-off's Verilator build
(the column before the mend on the RTL of 3ace834). The bench's L2 model had
waited ``l2_delay`` edges after the bit fell as well as after it rose, and
with that wait the old RTL recovered, so the test sets ``l2_prompt``, with
which the model offers again at the first edge after it samples the bit low,
as the interface allows.

Sources
-------

rtl/, tb/ and model/ now hold both releases' patches (commit 3ace834), applied
in the order that make had applied them to its copy; the result equals the
copy that 5405733 built in build/eco13/src, file for file. The top of both
grades is laid out from rtl/ with release 1.3's outline and pins
(flow/mbr_top/pins.def, written by scripts/def_pins.py from release 1.3's
final DEF, md5 4a70221e). The ECO stages of releases 1.2 and 1.3 and their
configurations stay in the tree, outside the build and CI, and run at
955c6fa.

Layouts
-------

``make all-levels`` and ``make GRADE=1ghz all-levels`` ran side by side at 8
threads each, on the tree of commits 3ace834 and d44f218. Both slices kept
their DEFs (dd573d4e and b56c2efa), so only the tops changed. Each top met
its period at every stage of the flow, and the router left no violation
(flow reports, SS setup, hold at the worst corner):

====================== ========= ========= ========= ========= ==========
Top, flow reports      place     cts       grt       route     overflow
====================== ========= ========= ========= ========= ==========
0.9 GHz setup (ps)     +31.4     +25.2     +17.4     +32.5     143
0.9 GHz hold (ps)      -8.7      +10.1     +7.3      +11.9
1.0 GHz setup (ps)     +25.3     +25.3     +14.1     +23.1     103
1.0 GHz hold (ps)      -6.9      +10.0     +9.5      +12.1
====================== ========= ========= ========= ========= ==========

The overflow is that of global route's last pass, in tracks (release 1.1's
top: 58, release 1.4's 1.0 GHz top: 142); detailed routing cleared it at both
grades. Synthesis gave 47,695 cells for the 0.9 GHz top (47,750 for release
1.3's RTL) and 48,136 at 1.0 ns (47,993 in release 1.4).

The 0.9 GHz top's ports, pins, pin order and outline were compared once with
release 1.3's final DEF (rebuilt at 5405733 in a folder of its own, md5
4a70221e), with the sign-off command's ``frozen`` check and that DEF as its
start: 4 of 4 items passed. The 1.0 GHz top's own ``frozen`` check compares
with the new 0.9 GHz final DEF. A ``frozen`` table against
flow/mbr_top/pins.def itself is not possible, since the check needs a DEF with
cells.

.. image:: images/mbr_top_throttle_final.png
   :width: 400

.. image:: images/mbr_top_1ghz_throttle_final.png
   :width: 400

The 0.9 GHz top (first) and the 1.0 GHz top, drawn from their final GDS by
``make LEVEL=mbr_top pictures``.

Sign-off of the 0.9 GHz grade
-----------------------------

``mbr_slice`` (run at 0c92d9d, ``-j 8``, 42 minutes beside a CI-style run of
the top): ``SIGNOFF PASS``, 29 checks, with the figures of release 1.3
(setup +35.1 ps, hold +14.8 ps, IR drop 0.25%, 13.4 mW).

``mbr_top``, first run (a8021d5, ``-j 14``, 42 minutes): ``SIGNOFF FAIL`` on
``record`` alone, since the new figure ``bench_stall_issue_per_kcycle`` was
not yet in runs/signoff.csv, and ``goals`` open. Its mutant check now caught
mutant 90 (below). Second run (dc9ab4d, ``--record``, 46 minutes)::

    OPEN  goals        7 of 8 items passed
            fail synth_cells: 47689 (at most 44000) [open: ...]
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mbr_top (not signed off): 28 passed; open: goals

Every other check passed: setup +40.9 ps and hold +11.8 ps at every corner
and mode, IR drop 0.68% (1.6% allowed), 72.8 mW, clock latency 286.4 ps and
skew 23.8 ps, 56,614 cells placed, 565,033 um of wire, DRC and router 0,
bench 16 of 16 (1,999 issued, 1,998 parked, 2,000 after the stall, latency 9
at every slice), coverage 99.9% of lines and 98.9% of branches, mutants 29 of
30 and 17 of 20, gate-level runs 24 of 24. Excerpts are in
runs/reports/mbr_top_park_throttle_1.txt.

Own checks of the 0.9 GHz grade (``make -k own-checks`` and
``own-checks-cases``, on the runs above): xcheck of the RTL and both netlists
of each level, SLVT 22.3% of the top's final cells (release 1.3: 16.8%) and
1.7% of the slice's, scan shift through all 11 chains, slice budgets 24 of 24
with the worst at 489.6 ps of 540 (``u_slice1`` issue side), flat timing +40.9
ps setup and +11.8 ps hold with a clock-pin slew of 49.4 ps at SS, and every
bad case failing on its own fault, the new derate case among them. ``make
handoff`` then handed off both levels, the manifest naming the slice's run
(``PASS``) and the top's (``OPEN``).

Mutant 90
---------

The first CI-style run of ``mbr_top`` (``--only
lock,design,bench,coverage,mutants``) left mutant 90 of the control draw
alive: ``link_refill`` of ``u_slice1``'s window taking ``link_yield`` as 0, so
that a slot refills from its queue where it should yield to a waiting one.
Run by hand with the sign-off's mutant bench at 1.111 ns, ``test=rowrun`` missed
it at seeds 1 and 3 and caught it at seeds 2, 4 and 5, always in the check of
slice 1's half 1. The test had checked the yield alone in four of the eight
halves; it now checks all eight and slice 1's half 1 again at a batch limit of
3 (a8021d5), and both later runs of ``mbr_top`` caught mutant 90. The
survivors left are 26, 98, 107 and 110, as at release 1.3.

Flat timing and the register files' derate
------------------------------------------

The flat run, with the 0.9 GHz runs' parasitics, was made with and without
constraints/mbr_top_flat.sdc, the second with ``FLAT_TOP_AFTER=`` and a copy
of the script that also reports the worst path through ``u_slice0/u_bst0``'s
read data:

================================== ============== ==============
0.9 GHz, func, SS                  5% (before)    10%
================================== ============== ==============
``u_bst0`` read arc, rclk to data  228.9 ps       239.8 ps
worst path through that read       +163.3 ps      +152.4 ps
worst setup, whole block           +40.9 ps       +40.9 ps
worst hold, whole block (FF)       +11.8 ps       +11.8 ps
================================== ============== ==============

The worst paths of the block do not pass a register file, so the figures of
the whole block stay. ``make flat-timing-derate-case`` reads the derate on two
flops alone and fails, as it must, on "no fakeregfile_128x64 among the linked
libraries".

Sign-off of the 1.0 GHz grade
-----------------------------

``mbr_slice_1ghz`` (dc9ab4d, ``--release``, ``-j 14``, 34 minutes):
``SIGNOFF PASS``, 30 checks, the record compared, with release 1.4's figures
(setup +41.0 ps, hold +8.6 ps, IR drop 0.24%, 14.0 mW, survivors 6, 7 and
26).

``mbr_top_1ghz`` (dc9ab4d, ``--record``, ``-j 14``, 60 minutes beside the
grade's other own checks): ``SIGNOFF PASS``, 30 checks, ``record`` not
applicable since the run wrote the new stall figure. A run with
``--release`` would have compared that figure with a record that did not
hold it, and the sign-off command refuses ``--record`` with ``--release``.
Setup +31.3 ps and hold +12.0 ps, IR drop 0.71%, 76.3 mW, clock latency 262.7
ps and skew 32.6 ps, 58,631 cells placed, 564,801 um of wire, frozen 4 of 4
against the new 0.9 GHz top, bench 16 of 16 (2,000 after the stall), coverage
99.9% and 98.9%, mutants 29 of 30 and 17 of 20 (26, 98, 107 and 110 left),
gate-level runs 24 of 24. Excerpts are in
runs/reports/mbr_top_1ghz_park_throttle_1.txt and
runs/reports/mbr_slice_1ghz_park_throttle_1.txt.

Own checks of the grade: xcheck, SLVT 22.8% of the top's final cells (release
1.4: 22.0%) and 3.4% of the slice's, scan shift through 11 chains, slice
budgets 24 of 24 with the worst at 465.3 ps of 480 (``u_slice1`` credit
return; release 1.4: 419.5 ps), flat timing +31.3 ps setup and +10.1 ps hold
with the register files' derate, clock-pin slew 49.7 ps at SS. ``make
GRADE=1ghz handoff`` passed, and each level's LEF equals the 0.9 GHz
hand-off's, its header aside.

========================= ============ ============ ============ ============
Top, sign-off             0.9 GHz,     0.9 GHz,     1.0 GHz,     1.0 GHz,
                          release 1.3  this run     release 1.4  this run
========================= ============ ============ ============ ============
setup slack               +49.4 ps     +40.9 ps     +14.5 ps     +31.3 ps
hold slack                +10.2 ps     +11.8 ps     +11.9 ps     +12.0 ps
cells at synthesis        48,391       47,689       47,993       48,130
cells placed              57,427       56,614       59,363       58,631
SLVT share                16.8%        22.3%        22.0%        22.8%
power                     72.4 mW      72.8 mW      76.5 mW      76.3 mW
IR drop                   0.68%        0.68%        0.71%        0.71%
wire                      569,120 um   565,033 um   569,960 um   564,801 um
========================= ============ ============ ============ ============

Release 1.3's synthesis count is that of release 1.1's netlist, which both
ECOs kept; the RTL with both patches gave 47,750.

What failed or went unchecked
-----------------------------

* ``mbr_top``'s first sign-off run failed ``record`` on the new figure, and
  ``mbr_top_1ghz`` was then run with ``--record`` at once, so neither top has
  a run with the release bars since the change. ``mbr_top`` stays
  ``SIGNOFF OPEN`` on the cell goal in any case.
* ``mbr_slice``'s first whole run was made at 0c92d9d, before test=rowrun
  grew (a8021d5). A partial run of its bench on the final tree, beside the
  1.0 GHz top's run, was stopped unfinished after an hour; a whole run alone
  at 09c7eb0 then gave ``SIGNOFF PASS`` again (runs/reports/mbr_slice_park_throttle_1.txt),
  and ``make handoff`` was made again on it.
* A Verilator build of the mutant bench with the new test=rowrun, meant to
  show the catch of mutant 90 before the sign-off runs, was stopped after an
  hour of compiling; the sign-off runs' own mutant checks showed it instead.
* The 0.9 GHz top's SLVT share rose from 16.8% to 22.3% with the fresh layout,
  within the 25% limit; no recovery after detailed routing was tried.
* No clean-clone release run was made of these commits.
