Release 1.0
===========

Release 1.0 is commit 7768c26. ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` ran in a fresh clone of it with an empty build
folder, so the sign-off command judged each level with its release bars,
under which nothing may be open. It built both levels from the RTL, ran the
sign-off command on the slice (03:04 to 03:33) and then on the top (03:33 to
04:27), and then the project's own checks. It took 95 minutes 48 seconds and
ended with exit status 0, beside side tasks of at most four threads each.

Both levels end in ``SIGNOFF PASS`` with the release bars (``"release":
true`` in each report)::

    SIGNOFF PASS mbr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mbr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The sign-off command's printout of each level is kept in
runs/reports/mbr_slice_release_1_0.txt and runs/reports/mbr_top_release_1_0.txt.
The check ``lock`` has no copy of the specification's lock beside the clone.
``signoff lock`` in the working checkout gives ``LOCK PASS`` (0 of 2 locked
files missing or changed).

Commit 7768c26 holds the design of sign-off 7 (commit 0932039). Between the
two, CI runs its parts side by side, ``make signoff`` takes the sign-off
command's flags in ``SIGNOFF_FLAGS``, the layout pictures are drawn from the
final GDS, the reference model lost two unused constants, and the reset
tables of the specification and the interface now give the edges as measured,
with the park-flow test asserting them. No RTL, constraint or flow file
changed.

.. image:: images/mbr_top_final.png
   :width: 400

.. image:: images/mbr_slice_final.png
   :width: 400

The top and the slice as signed off, drawn by ``make pictures`` from the final
GDS of the same layout. The layout is that of sign-off 5.

Comparison with the README
--------------------------

Every figure of the README's targets table was compared with this run's
reports and own checks. None differs. The reports of the two runs differ only
in the simulator's time for the RTL bench (15.1 s and 15.5 s here, 15.2 s and
14.2 s in sign-off 7). The final DEF of each level has the checksum of
sign-off 7's and sign-off 5's (``fe0d2913`` for the top, ``dd573d4e`` for the
slice), so the three runs signed off one layout.

=============================== =================== =====================
Figure                          Slice               Top
=============================== =================== =====================
verdict, release bars           PASS, 28 checks     PASS, 29 checks
setup slack, func SS            +35.1 ps            +52.9 ps
hold slack, func FF             +14.8 ps            +12.0 ps
setup slack, shift SS           +5,754.9 ps         +4,662.6 ps
clock-pin slew                  31.6 ps             33.6 ps
static IR drop, worst net       0.25%, 1.73 mV      0.92%, 6.45 mV (VDD)
power, test=workload            13.4 mW             79.4 mW
cells, size check               19,190 of 30,000    58,686 of 66,000
die area                        8,265.5 um2         58,349 um2
utilization                     55.5%               80.2%
coverage, lines / branches      100 / 98.5%         98.8 / 97.7%
mutants, all                    26 of 30 (86.7%)    29 of 30 (96.7%)
mutants, control                20 of 20 (100%)     18 of 20 (90%)
DRC, router violations          0, 0                0, 0
=============================== =================== =====================

Before and after, against sign-off 7:

=============================== ======================== ========================
Both levels                     Sign-off 7 (0932039)     Release (7768c26)
=============================== ======================== ========================
sign-off command's bars         normal                   release
verdicts                        PASS, PASS               PASS, PASS
first request after core reset  table said edge 5        edge 6, asserted by test
first APB access after reset    table said 7 cycles      10 - k cycles, asserted
every signed-off figure         as in the table above    unchanged
=============================== ======================== ========================

The top's goals::

    goals bench_issue_per_kcycle pass 1999 (at least 1990)
    goals bench_parked_issue_per_kcycle pass 1998 (at least 1980)
    goals bench_latency_slice0 pass 9 (at most 11)
    goals die_area_um2 pass 58349 (at most 61300)

``test=latency`` gives 9 cycles at each of the four slices.

Own checks of the same run:

================================ ===============================================
Check                            Result
================================ ===============================================
four-state reset check           PASS on RTL, synthesis and final netlists
SLVT share                       top final 22.9%, slice 1.7% (at most 25%)
scan shift                       PASS, 11 chains (8 of 1,873, 6,859, 6,860, 69)
flat timing, both levels         setup +52.9 ps (func SS), hold +12.0 ps (func FF),
                                 clock-pin slew 49.4 ps (shift SS)
slice budgets                    24 of 24 groups in func and 4 of 4 in shift,
                                 worst ``u_slice1`` issue side 534.0 of 540 ps
bad cases                        each failed as it should
================================ ===============================================

Hand-off
--------

``make handoff HANDOFF=...`` then ran in the same clone from the release
run's routed databases in 69 seconds. Its manifest names commit 7768c26 for
every view that the hand-off made, and reads::

    mbr_slice: DEF and GDS are the files that the sign-off run of build/signoff/mbr_slice/report.json read, verdict PASS.
    mbr_top: DEF and GDS are the files that the sign-off run of build/signoff/mbr_top/report.json read, verdict PASS.

An earlier hand-off in the same clone, made while the sign-off still ran,
said that neither layout was signed off, and was made again.

After the release
-----------------

Commit 8fdb968 adds ``test=fetch`` to the slice bench's ``credits`` run. It
catches slice mutant 22. ``signoff run signoff/mbr_slice.toml --only
bench,coverage,mutants`` on that commit passed, with the draw ``all`` at 27 of
30 (90%) and ``control`` at 20 of 20. The release run did not include it, and
no layout input changed.

Commit 1680c90 tightens two windows of the testbench to the measured APB
reset timing: ``apb_pready`` must stay low from the second ``apb_clk`` edge of
an APB reset to the fifth after it, and a normal access must take at least 5
cycles. ``--only bench`` passed on both levels with it (16 of 16 and 15 of 15
items), and a copy with the window stretched to the ninth edge failed every
run of the top at the first access after the power-up reset.

Commit 7bc0273 adds an equivalence proof unit for top mutant 108 in which the
slices' input stages close the credit loop. The proof ends undecided after
about 470 s, while its control is found different in 4 s, so 108 stays a
survivor.

Open at the release
-------------------

These stand in signoff/pending as the project's own rows. The sign-off
command does not judge them.

* Mutants slice 6, slice 7 and top 108 survive (see the README). Slice 22
  survived in this run, and is caught since commit 8fdb968.
* The owed lane of the lanes' arbitration is a guard that no test reaches.

Not judged: the deck's DRC ran on 120 of the top's 600 windows and 36 of the
slice's 96. 134,606 and 14,219 markers lie in rules that stock blocks break
too. The kit has no LVS deck, so the GDS's metal was traced to the cells' and
blocks' pins. Paths through the SRAMs are timed with typical views.
