Fifth sign-off, from a clean checkout
=====================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit
0eba60e with an empty build folder, on 15 cores beside two side tasks of
four threads each. It built both levels from the RTL (the slice to its views,
then the top to GDS), ran the sign-off command on the slice and then on the
top, and then the project's own checks. It took 95 minutes 45 seconds. The
layouts are those that the top's trial runs of this RTL had given: both flows
repeat exactly at 8 threads, and the slice budget table below is equal to the
one read on the working copy's layout.

Commit 0eba60e holds the park queue window (cf20337), the slice budget check
(9333ce1), the top's new power grid (2807f4d) and the slice views timed with
their extracted wires (0eba60e).

The slice ends in ``SIGNOFF PASS``. The top ends in ``SIGNOFF FAIL`` on two
checks:

* ``mutants``: 24 of 30 in the draw ``all`` (80%, bar 85%). The control draw
  passes at 75% (bar 70%).
* ``record``: the figures that the design change moved (cells, cell area,
  power, timed endpoints, wire length) lie outside 2% of the recorded ones,
  and the new figure ``bench_parked_issue_per_kcycle`` was not recorded.

Every other check of the top passed, its goals included. The own checks
passed, and each of their bad cases failed as it should. ``make`` therefore
ended with exit status 2.

=============================== =================== =====================
Figure                          Slice               Top
=============================== =================== =====================
verdict                         PASS, 28 checks     FAIL (mutants, record)
setup slack, func SS            +35.1 ps            +52.9 ps
hold slack, func FF             +14.8 ps            +12.0 ps
setup slack, shift SS           +5,754.9 ps         +4,662.6 ps
clock-pin slew                  31.6 ps             33.6 ps
static IR drop (VDD)            0.22%, 1.57 mV      0.92%, 6.45 mV
static IR drop (VSS)            0.25%, 1.73 mV      0.85%, 5.92 mV
power, test=workload            13.4 mW             79.4 mW
cells, size check               19,190 of 30,000    58,686 of 66,000
die area                        8,265.5 um2         58,349 um2
utilization                     55.5%               80.2%
wire length                     122,840 um          659,352 um
coverage, lines / branches      100 / 98.5%         98.8 / 97.7%
mutants, all / control          86.7 / 100%         80 / 75%
DRC, router violations          0, 0                0, 0
=============================== =================== =====================

Before and after, against the fourth sign-off (commit 84172ef, RTL before the
park window, old grid):

=============================== ======================== ========================
Top                             Sign-off 4               Sign-off 5
=============================== ======================== ========================
issues per 1,000 cycles, parked no test                  1,998
setup / hold slack              +37.7 / +12.1 ps         +52.9 / +12.0 ps
static IR drop (VDD)            1.56%                    0.92%
worst slice budget group        836 ps (cnt_conflict)    534.0 ps (iss)
cells, size check               43,190                   58,686
power                           68.4 mW                  79.4 mW
verdict                         PASS (old limits)        FAIL (mutants, record)
=============================== ======================== ========================

The top's goals, from its report::

    goals bench_issue_per_kcycle pass 1999 (at least 1990)
    goals bench_parked_issue_per_kcycle pass 1998 (at least 1980)
    goals bench_latency_slice0 pass 9 (at most 11)
    goals die_area_um2 pass 58349 (at most 61300)

and the lines of its failures::

    FAIL  mutants      1 of 2 items passed, 3575 s
        fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    FAIL  record       14 of 20 items passed, 0 s
        fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_parked_issue_per_kcycle
        fail synth_cells: 59012, recorded as 43337 (within 867)
        fail power_mw: 79.406, recorded as 68.392 (within 1.37)
    SIGNOFF FAIL mbr_top (not signed off): 27 passed; failed: mutants, record

The IR drop, 0.92% of the top's 1.6% share, leaves 0.68 points of margin at
the workload's activity. The worst point moved from the slices to the root
clock buffer of the park logic (x 156.7, y 125.0), which the new window's
8,000 or so flops load. The slices' own drop stays at 0.25%.

Survivors of the top's draw ``all``, as the report gives them:

==== ======================================================================
No.  Mutation
==== ======================================================================
0    ``rtl/mbr_buckets.v:35``, bit 15 of the refill sum of bucket 18 stuck at 1
4    ``rtl/mbr_slice_first.v:25``, a valid bit of the free-slot tree of
     ``u_slice1`` stuck at 0
5    ``rtl/mbr_slice_rows.v:66``, bit 13 of the open row of ``u_slice3``
     stuck at 1
10   ``rtl/mbr_slice_window.v:123``, ``~queue_slotted`` of a pick stuck at 0
22   ``rtl/mbr_ingress_age.v:22``, ``pop0`` stuck at 1 in the age of the
     ingress buffers
26   ``rtl/mbr_rf_128x64.v:12``, bit 32 of the write mask of ``u_slice3``'s
     head store inverted
==== ======================================================================

Own checks on the same run:

================================ ===============================================
Check                            Result
================================ ===============================================
four-state reset check           PASS on RTL, synthesis and final netlists
SLVT share                       top final 22.9%, slice 1.7% (at most 25%)
scan shift                       PASS, 11 chains (8 of 1,873, 6,859, 6,860, 69)
flat timing, both levels         setup +52.9 ps (func SS), hold +12.0 ps (func FF),
                                 clock-pin slew 49.4 ps (SS)
slice budgets                    24 of 24 groups in func and 4 of 4 in shift
                                 within their shares, worst ``u_slice1`` issue
                                 side 534.0 of 540 ps
================================ ===============================================

Not run or not judged: the deck's DRC ran on 120 of the top's 600 windows,
and 134,606 markers lie in 16 rules that stock blocks break too, which the
check does not judge. Among them ``V7.M8.AUX.2`` (57,308) and ``V6.M7.AUX.2``
(11,405) grew with the new grid's via arrays, from 31,286 and 2,302 on the
grid of the fourth sign-off. The antenna check is not
applicable on this kit. The SRAMs have typical-only views.
