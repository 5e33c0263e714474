Seventh sign-off, from a clean checkout
=======================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit
0932039 with an empty build folder, on 15 cores beside three side tasks of at
most four threads each and one CI dry run. It built both levels from the RTL,
ran the sign-off command on the slice (01:19 to 01:49) and then on the top
(01:49 to 02:43), and then the project's own checks. It took 100 minutes 4
seconds and ended with exit status 0. The top's final DEF has the same
checksum as that of sign-off 5, so the layouts are the same.

Commit 0932039 holds the design of sign-off 5 (commit 0eba60e), the six mutant
tests of 14fad22 and the records and documents since. No RTL, constraint or
flow file changed between the two.

Both levels end in ``SIGNOFF PASS``::

    SIGNOFF PASS mbr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mbr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The sign-off command's printout of each level is kept in
runs/reports/mbr_slice_signoff_7.txt and runs/reports/mbr_top_signoff_7.txt.
The check ``lock`` has nothing to compare in a clone with no copy of the
specification's lock beside it. ``signoff lock`` in the working checkout
gives ``LOCK PASS`` (0 of 2 locked files missing or changed).

=============================== =================== =====================
Figure                          Slice               Top
=============================== =================== =====================
verdict                         PASS, 28 checks     PASS, 29 checks
setup slack, func SS            +35.1 ps            +52.9 ps
hold slack, func FF             +14.8 ps            +12.0 ps
setup slack, shift SS           +5,754.9 ps         +4,662.6 ps
clock-pin slew                  31.6 ps             33.6 ps
static IR drop, worst net       0.25%, 1.73 mV      0.92%, 6.45 mV (VDD)
power, test=workload            13.4 mW             79.4 mW
cells, size check               19,190 of 30,000    58,686 of 66,000
die area                        8,265.5 um2         58,349 um2
utilization                     55.5%               80.2%
wire length                     122,840 um          659,352 um
coverage, lines / branches      100 / 98.5%         98.8 / 97.7%
mutants, all                    26 of 30 (86.7%)    29 of 30 (96.7%)
mutants, control                20 of 20 (100%)     18 of 20 (90%)
DRC, router violations          0, 0                0, 0
=============================== =================== =====================

.. image:: images/mbr_top_final.png
   :width: 400

.. image:: images/mbr_slice_final.png
   :width: 400

The top and the slice as signed off, drawn by ``make pictures`` from the GDS
of this run's clone.

The top's goals, from its report::

    goals bench_issue_per_kcycle pass 1999 (at least 1990)
    goals bench_parked_issue_per_kcycle pass 1998 (at least 1980)
    goals bench_latency_slice0 pass 9 (at most 11)
    goals die_area_um2 pass 58349 (at most 61300)

The latency is 9 at each of the four slices.

Before and after, against the fifth sign-off (the last fresh-clone run):

=============================== ======================== ========================
Top                             Sign-off 5 (0eba60e)     Sign-off 7 (0932039)
=============================== ======================== ========================
mutants, all / control          24 of 30 / 15 of 20      29 of 30 / 18 of 20
record                          FAIL (old figures)       PASS (figures of sign-off 6)
verdict                         FAIL (mutants, record)   PASS
every layout figure             as in the table above    unchanged
=============================== ======================== ========================

Own checks on the same run:

================================ ===============================================
Check                            Result
================================ ===============================================
four-state reset check           PASS on RTL, synthesis and final netlists
SLVT share                       top final 22.9%, slice 1.7% (at most 25%)
scan shift                       PASS, 11 chains (8 of 1,873, 6,859, 6,860, 69)
flat timing, both levels         setup +52.9 ps (func SS), hold +12.0 ps (func FF),
                                 clock-pin slew 49.4 ps (shift SS)
slice budgets                    24 of 24 groups in func and 4 of 4 in shift
                                 within their shares, worst ``u_slice1`` issue
                                 side 534.0 of 540 ps
bad cases                        each failed as it should
================================ ===============================================

Survivors, as the reports give them: slice 6, 7, 22 and 26 in the draw
``all``, and top 26 (``all``), 99 and 108 (``control``). Slice 26, top 26 and
top 99 are proved equivalent (tools/mutant_proofs). Slice 6 needs all 128
entries of a slice's queue store, which the top never allows. The proof of
slice 7 ends undecided. Slice 22 and top 108 move a fetch or an admission by
one cycle, and no test pins that cycle.

Not judged: the deck's DRC ran on 120 of the top's 600 windows and 36 of the
slice's 96, and 134,606 and 14,219 markers lie in rules that stock blocks
break too. The kit has no LVS deck, so the GDS's metal was traced to the
cells' and blocks' pins. Paths through the SRAMs are timed with typical views.
