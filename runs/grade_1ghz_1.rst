1.0 GHz grade 1: first layouts of both levels
=============================================

Both levels of the 1.0 GHz grade were built with ``make GRADE=1ghz`` from the
grade's synthesis at 1.0 ns (commits 8e9645e to 903ce9e), at 8 threads, and
judged at placement and global route by the flow's own reports (SS setup with
ideal clocks at placement, propagated after the tree; hold at the worst
corner). The top read the 1.0 GHz slice's views.

Bench at 1.0 ns
---------------

Before any layout, ``signoff run signoff/mbr_top_1ghz.toml --only
lock,design,bench`` ran all twelve runs of the release 1.3 bench on the rtl
with both patches at ``period_ns = 1.0``. Every run printed BENCH PASS, with
1,999 requests issued and 1,998 parked per 1,000 cycles and a latency of 9
cycles at every slice, as at 1.111 ns. The figures are counted in cycles, and
the bench is a zero-delay simulation, so the period changes only the
interleaving with ``apb_clk``. No test failed, so the locked bench has no miss
at this period.

Slice
-----

The first slice met the period in the flow at once: +19.9 ps of setup and
+14.5 ps of hold after routing, with 1.7% SLVT. Its sign-off run failed
``frozen`` on 299 pin shapes and 294 pin places, because ``place_pins`` had
chosen the pins anew for the new netlist. The grade's floorplan now copies
every signal pin, shape for shape, from the 0.9 GHz grade's final DEF
(``flow/copy_pins.tcl``), after ``place_pins``. The floorplan's DEF then
equals the 0.9 GHz slice's in all 306 signal pins, and the same script gives
the top its 397 pins from release 1.3's final DEF.

======================== ========= ========= ========= ========= =========
Slice, pins copied       place     cts       grt       route     final
======================== ========= ========= ========= ========= =========
setup (ps)               +55.2     +18.5     +18.4     +32.8     +32.8
hold (ps)                +12.3     +10.0     +10.7     +10.6     +10.6
SLVT share               6.4%      4.9%      3.5%      3.5%      3.5%
======================== ========= ========= ========= ========= =========

The global route ended with 5 overflowed tracks on 5 edges (the 0.9 GHz
slice: 1), and the router left no violation.

Top, first run
--------------

The first top run took the 0.9 GHz grade's settings unchanged. It missed by
44.8 ps at global route, after a repair from -62.4 ps, and stopped at the
route entry check (-20 ps) with 24.6% SLVT.

==================== ========= ================================================
Slack at global      Paths     Cause
route (ps)
==================== ========= ================================================
-44.8 to -35.5       lanes to  the park window's row clock gates: the gate's
                     the row   clock pin is about 100 ps ahead of the launching
                     gates'    flop, since the gated branch below it is that
                     enables   long, and repair had sized the gates to the DC
                               variants, whose enable setup is 72 ps at SS
                               against 41 ps for ICGx1 to ICGx5
-44.4 (tree)         reweight  counts behind one gate to conflicts behind
                     counts to another, 48 ps of skew, into an RVT flop with
                     conflicts 36.5 ps of setup
-40.9 to -37.1       scan_mode flow constraints only: ``scan_mode`` at the
                     to the    request ports' 560 ps reaches the APB read data
                     APB read  through the reset bypass, within the 1,000 ps
                     data      crossing bound; sign-off holds the pin at 0
==================== ========= ================================================

Repair took the SLVT share from 14.6% at placement to 24.0% after the tree,
since only the placement stage sent SLVT cells with slack back to LVT.

Top, second run
---------------

The grade's settings (``flow/1ghz/mbr_top.tcl``) take every flop that
synthesis left in RVT to LVT at the scan swap (about 18 ps less from clock to
output and 10 ps less setup at SS, and LVT is not limited), bar the DC clock
gates, and return SLVT cells with over 40 ps of slack to LVT after the
repairs of the tree and the global route too. The grade's flow constraints
give ``scan_en`` and ``scan_mode`` no input delay, since both are constant in
the functional mode and are timed at 10 ns in shift.

=============================== ========= ========= ========= ========= =========
Top, second settings, pins      place     cts       grt       route     final
copied
=============================== ========= ========= ========= ========= =========
setup (ps)                      +34.4     -3.4      -5.8      +6.4      +6.4
hold (ps)                       -6.8      +10.0     +6.2      +12.0     +12.0
SLVT share                      25.3%     22.5%     22.1%     22.0%     22.0%
=============================== ========= ========= ========= ========= =========

The same settings with the pins that ``place_pins`` chose had reached +1.8 ps
at global route and +13.6 ps after routing, with 23.4% SLVT. At global route
the worst paths with the copied pins were the lanes' charge cost into
``lane_data_q`` (-5.8 ps), the row gates' enables (-3.7 ps) and a request
port into the ingress parity flags (-3.5 ps). The global route ended with 142
overflowed tracks (the 0.9 GHz top: 58), which the router cleared: no
violation was left.

Sign-off and own checks
-----------------------

Both configurations were then signed off on these layouts, each in a whole
run of the sign-off command with ``--record``, one at a time, at 8 cores: the
slice in 38 minutes (commit b5f2e1d), the top in 57 minutes (commit
63a85d9)::

    SIGNOFF PASS mbr_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mbr_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

An earlier run of the slice without ``--record`` had failed only ``record``,
since runs/signoff.csv had no row for the configuration. ``make GRADE=1ghz
own-checks`` then passed on the same layouts, every bad case failing as it
should::

    flat_timing: PASS, mbr_top: worst setup 14.5 ps (func SS), worst hold 6.1 ps (shift FF), 4 blocks, 168518 nets in 4 parasitics files
    slvt_share: PASS, build/1ghz/mbr_top/final/final.v: SLVT 13082 of 59363 cells, 22.0% against at most 25%
    scan_shift mbr_top ...: PASS, 11 chains of 1873, 1873, 1873, 1873, 1873, 1873, 1873, 1873, 6735, 6736, 69 flops shift through in 6832 cycles
    BUDGET func: 24 of 24 within their shares
    BUDGET shift: 4 of 4 within their shares

The worst top side of a slice port was 419.5 ps (``iss_data[5]`` of
``u_slice3``) against the 480 ps share. The clock-pin slew of the flat run was
49.7 ps at SS and 28.8 ps at FF (limit 60). The xcheck benches clock at
1.111 ns in a zero-delay simulation, so their pass makes no timing statement
at either period.

The two grades, each level from its sign-off run: the 0.9 GHz grade from the
release 1.3 run (commit 68a481c, release 1.3's top), the 1.0 GHz grade from the
runs above. The SLVT share is the own check's on the final netlist.

=============================== ============ ============ ============ ============
Figure                          Slice        Slice        Top          Top
                                0.9 GHz      1.0 GHz      0.9 GHz      1.0 GHz
=============================== ============ ============ ============ ============
setup slack, SS                 +35.1 ps     +41.0 ps     +49.4 ps     +14.5 ps
hold slack, worst corner        +14.8 ps     +8.6 ps      +10.2 ps     +11.9 ps
cells at synthesis              19,194       19,390       47,750       47,993
cells in the final layout       22,153       21,893       57,427       59,363
cell area                       3,215.8 um2  3,198.4 um2  9,741.8 um2  9,962.4 um2
SLVT share, final netlist       1.7%         3.4%         16.8%        22.0%
clock latency, SS               135.9 ps     131.0 ps     286.2 ps     268.9 ps
clock skew, SS                  9.6 ps       10.8 ps      17.8 ps      31.4 ps
power at the workload           13.4 mW      14.0 mW      72.4 mW      76.5 mW
static IR drop                  0.25%        0.24%        0.68%        0.71%
routed wire                     122,840 um   126,570 um   569,087 um   569,960 um
=============================== ============ ============ ============ ============

The top's mutant checks drew a few mutants of their own, since the grade's
configuration reads the patched RTL from another folder: 28 of 30 and 15 of
20 caught, with 2, 90 and 106 beside the known survivors 26, 98, 107 and 110.
The slice caught 26 of 30 and 20 of 20: its 22 survived because the run list
that the grade took from release 1.3's top has no ``test=fetch``. Each new
survivor was run alone against every test of the bench: ``test=rowrun`` alone
catches 90 and 106 (after ``test=reweight`` in one run it does not), and
``test=fetch`` catches 22. The grade's run list now has ``test=rowrun`` alone
and ``test=fetch`` beside ``test=credits``, with ``test=order`` joined to
the latency run to stay at twelve runs (24 s of simulation in all at 1.0 ns,
every run passing). No test run alone caught 2.

With that list (commit df66c80), ``signoff run ... --only
bench,coverage,mutants,gatesim`` of both configurations passed every check::

    slice  PASS  bench 15 of 15, coverage 3 of 3, mutants 2 of 2, gatesim 24 of 24 (27 of 30, 20 of 20)
    top    PASS  bench 16 of 16, coverage 3 of 3, mutants 2 of 2, gatesim 24 of 24 (29 of 30, 17 of 20)

The run ``test=latency,batches,order`` caught top 2, ``test=rowrun`` caught
90 and 106, and ``test=credits,fetch,apb`` slice 22. The survivors left are
those of the 0.9 GHz grade: top 26, 98, 107 and 110 and slice 6, 7 and 26,
whose reasons signoff/pending gives. Coverage is unchanged (slice 100% of
lines and 98.5% of branches, top 99.9% and 98.9%).

Released configurations
-----------------------

The shared scripts changed (``open.tcl``, ``floorplan.tcl``,
``scan_swap.tcl``, ``cts.tcl``, ``grt.tcl`` and the Makefile), each new step
under a setting that only the grade sets. ``make all-levels`` of the 0.9 GHz
grade at commit 903ce9e, in a build folder of its own, gave the final DEFs of
the slice, release 1.1's top, release 1.2's top and release 1.3's top with
the checksums ``dd573d4e``, ``5ac1e94b``, ``121fecc1`` and ``4a70221e``, as
released.

Layout pictures: ``runs/images/mbr_slice_1ghz_final.png`` and
``runs/images/mbr_top_1ghz_final.png``.

Hand-off
--------

``make GRADE=1ghz handoff`` on these layouts and sign-off runs wrote
build/1ghz/handoff. Its manifest gives ``PASS`` for both levels, and each run
read the DEF handed off and timed the SPEF of each corner. Each level's LEF
abstract is the same file as the one that the release 1.3 run's hand-off
wrote for the 0.9 GHz grade, its header aside. The ``clk`` ports count from
``u_registers/g_bucket[23].u_burst.value[8]$_SDFF_PP0_/CLK``, reached at
269.0, 202.7 and 166.0 ps at SS, TT and FF (the 0.9 GHz grade: 286.1, 216.1
and 177.4 ps at another register).

What failed or went unchecked
-----------------------------

* The first slice failed ``frozen`` on its pins, and the first top stopped at
  global route 44.8 ps short; both are described above.
* The first sign-off run of the slice failed ``record``, since the
  configuration had no figures yet.
* The grade's run list changed after both whole sign-off runs. Its bench,
  coverage, mutant and gate-level checks were run again with it, the other
  checks were not.
* The top's global route ends with 142 overflowed tracks, more than the
  0.9 GHz top's 58, which the router clears; the row ``grt-overflow`` lists
  both.
* Hold inside the slice is 8.6 ps at its own sign-off and 6.1 ps in the flat
  timing of both levels (shift mode, FF), above 0 but below the 10 ps that
  repair aims at.
* The top's SLVT share ends at 22.0%, the plan's aim, and repair after
  detailed routing has no SLVT recovery.
* None of these runs is the release run: the release of both grades from a
  clean clone, with the released configurations' sign-off runs, is still to
  be made.
