Release 1.1
===========

Release 1.1 is commit 3fcf289. ``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran
in a fresh clone of it with an empty build folder. It built both levels from
the RTL, ran the sign-off command on the slice (10:50 to 11:13) and then on
the top (11:13 to 12:09), and then the project's own checks. It took
91 minutes 57 seconds (10:46 to 12:18), with the flat timing check of the
working tree running beside it in its first ten minutes, and ended with exit
status 0. The release bars
(``SIGNOFF_FLAGS=--release``) were not used, because the top has an open item
and those bars pass nothing that is open.

::

    SIGNOFF PASS mbr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mbr_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The top's one open check is ``goals``, on the release's own goal of at most
44,000 cells at synthesis::

    OPEN  goals        7 of 8 items passed, 0 s
            fail synth_cells: 48391 (at most 44000) [open: 48,397 cells at synthesis against the plan's 44,000 ...]

The sign-off command's printout of each level is kept in
runs/reports/mbr_slice_release_1_1.txt and runs/reports/mbr_top_release_1_1.txt.
The check ``lock`` has no copy of the specification's lock beside the clone.
``signoff lock`` in the working checkout gives ``LOCK PASS``.

The final DEF of the slice has the checksum of release 1.0's (``dd573d4e``),
and that of the top the checksum of sign-off 8's (``5ac1e94b``), so the run
read the layouts that sign-off 8 and the slice's release 1.0 sign-off read.

.. image:: images/mbr_top_final.png
   :width: 400

The top as signed off, drawn by ``make pictures`` from the final GDS of the
same layout. The slice's picture is that of release 1.0
(images/mbr_slice_final.png).

Before and after
----------------

================================= ======================== ========================
Figure                            Release 1.0 (7768c26)    Release 1.1 (3fcf289)
================================= ======================== ========================
verdicts                          PASS, PASS (release      slice PASS, top OPEN on
                                  bars)                    the cell goal (normal bars)
top's cells at synthesis          59,012 (58,686 counted)  48,397 (48,391 counted)
top's registers                   13,792                   13,544
top's cells, final netlist        74,732                   57,408
top's cell area                   11,378 um2               9,740 um2
SLVT share, top's final netlist   22.9%                    16.8%
power, test=workload (top)        79.4 mW                  72.4 mW
static IR drop, top, worst rail   0.92% (6.45 mV)          0.68% (4.77 mV)
setup slack, top, func SS         +52.9 ps                 +49.4 ps
hold slack, top, func FF          +12.0 ps                 +10.2 ps
flat timing, setup and hold       +52.9 ps, +12.0 ps       +49.4 ps, +10.2 ps
overflow after global route, top  246 tracks               58 tracks
density of the band               57.9%                    50.5%
utilization of the top            80.2%                    77.3%
worst slice budget                534.0 ps, ``u_slice1``   507.6 ps, ``u_slice1``
                                  issue side               issue side
whole block, cells at synthesis   135,446                  125,063
DRC, router violations            0, 0                     0, 0
coverage of the top               98.8% and 97.7%          99.9% and 98.9%
mutants of the top                29 of 30, 18 of 20       28 of 30, 17 of 20
throughput, parked, latency       1,999, 1,998, 9          1,999, 1,998, 9
================================= ======================== ========================

The "counted" cells are those of the size check, which leaves the six macros
out. The band's density is the area of the top's cells and of the park SRAMs
over the band's area less the monitor site (doc/floorplan.rst, section Die
and core), and the top's utilization is the sign-off's figure.

The top's goals::

    goals bench_issue_per_kcycle pass 1999 (at least 1990)
    goals bench_parked_issue_per_kcycle pass 1998 (at least 1980)
    goals bench_latency_slice0 pass 9 (at most 11), and the same at slices 1 to 3
    goals die_area_um2 pass 58349 (at most 61300)
    goals synth_cells fail 48391 (at most 44000), open

Own checks of the same run:

================================ ===============================================
Check                            Result
================================ ===============================================
four-state reset check           PASS on RTL, synthesis and final netlists of
                                 both levels
SLVT share                       top final 16.8%, slice final 1.7% (at most 25%)
scan shift                       PASS, 11 chains (8 of 1,873, 6,735, 6,736, 69)
flat timing, both levels         setup +49.4 ps (func SS), hold +10.2 ps (func FF),
                                 clock-pin slew 49.4 ps (SS)
slice budgets                    24 of 24 groups in func and 4 of 4 in shift,
                                 worst ``u_slice1`` issue side 507.6 of 540 ps
bad cases                        each failed as it should
================================ ===============================================

Hand-off
--------

``make handoff`` then ran in the same clone from the release run's routed
databases in 94 seconds. Its manifest names commit 3fcf289 for every view
that the hand-off made, and reads::

    mbr_slice: DEF and GDS are the files that the sign-off run of build/signoff/mbr_slice/report.json read, verdict PASS.
    mbr_top: DEF and GDS are the files that the sign-off run of build/signoff/mbr_top/report.json read, verdict OPEN.

The manifest also notes that the top's SS parasitics, extracted again at 4
threads for the hand-off, differ from the layout's own SPEF in their nets from
one line on, and the TT ones in 121 of 3,137,905 lines by up to 9.8% of a
value. The hand-off's timing views rest on its own extraction.

Open at the release
-------------------

These stand in signoff/pending. The first is the sign-off command's, and
keeps the top's verdict at ``SIGNOFF OPEN``. The others are the project's
own rows, which the command does not judge.

* ``mbr_top:goals:synth_cells``: 48,391 cells at synthesis against 44,000,
  after three attempts (runs/area_1.rst).
* ``grt-overflow``: 58 tracks after the top's global route, which the router
  clears.
* ``mutant-survivors``: slice 6, 7 and 26, and top 16, 26, 98, 107 and 110.
  Both draws of both levels pass their bars.

Not judged: the deck's DRC ran on a sample of windows and does not judge the
rules that stock blocks break too (125,120 markers at the top, 14,219 at the
slice). The kit has no LVS deck, so the GDS's metal was traced to the cells'
and blocks' pins. Paths through the SRAMs are timed with typical views.
