Release 1.4
===========

Release 1.4 is commit 955c6fa. One run of every configuration of both grades
would take about five hours at eight sign-off jobs by the runs so far (187
minutes for the 0.9 GHz configurations in release 1.3, 38 and 57 minutes for
the two 1.0 GHz sign-off runs), so the release is run in two clean clones of
the same commit. This record gives the first: the 1.0 GHz configurations with
what they depend on. The second, the released configurations' sign-off runs
and the hand-off of the 0.9 GHz grade, is still to be made.

1.0 GHz configurations
----------------------

A fresh clone of 955c6fa with an empty build folder and a copy of the
specification's lock beside it ran, with nothing else on the machine:

======================================================= ============= ====
Command                                                 Time          Exit
======================================================= ============= ====
``make all THREADS=8``                                  12 minutes    0
``make GRADE=1ghz SIGNOFF_FLAGS=--release``             67 minutes    0
``SIGNOFF_JOBS=12 signoff-levels``
``make GRADE=1ghz -k own-checks``                       6 minutes     0
``make GRADE=1ghz handoff``                             1 minute      0
======================================================= ============= ====

``make all`` built both levels of both grades and release 1.3's ECOs, since
the 1.0 GHz floorplans copy their pins from the 0.9 GHz final DEFs and the
``frozen`` checks compare with them. The final DEFs are those of the
development runs (runs/grade_1ghz_1.rst), which were signed off, and of the
released configurations:

============================== ==========
Final DEF                      MD5, first
                               8 digits
============================== ==========
slice, 0.9 GHz                 dd573d4e
release 1.1's top              5ac1e94b
release 1.2's top              121fecc1
release 1.3's top              4a70221e
slice, 1.0 GHz                 b56c2efa
top, 1.0 GHz                   59673ef2
============================== ==========

Both sign-off runs had the release bars::

    SIGNOFF PASS mbr_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mbr_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

The runs' printouts are kept in runs/reports/mbr_slice_1ghz_release_1_4.txt
and runs/reports/mbr_top_1ghz_release_1_4.txt. Every figure equals that of the
development runs, and ``record`` compared 20 and 21 of them with
runs/signoff.csv.

The project's own checks of the 1.0 GHz top passed, each bad case failing as
it should::

    flat_timing: PASS, mbr_top: worst setup 14.5 ps (func SS), worst hold 6.1 ps (shift FF), 4 blocks, 168518 nets in 4 parasitics files
    slvt_share: PASS, build/1ghz/mbr_top/final/final.v: SLVT 13082 of 59363 cells, 22.0% against at most 25%
    slvt_share: PASS, build/1ghz/mbr_slice/final/final.v: SLVT 749 of 21893 cells, 3.4% against at most 25%
    BUDGET func: 24 of 24 within their shares
    BUDGET shift: 4 of 4 within their shares

The worst top side of a slice port was 419.5 ps (``iss_data`` of ``u_slice3``)
against 480 ps, scan shifted through all 11 chains, and the xcheck of the RTL
and of both netlists passed. ``make GRADE=1ghz handoff`` wrote build/1ghz/handoff
with the sign-off's own SPEF of each corner; its manifest gives ``PASS`` for
both levels, each run having read the DEF handed off, and each level's LEF is
the same file as the 0.9 GHz grade's hand-off LEF of the release 1.3 run, its
header aside.

Both final layouts are those of the development runs, whose pictures are
runs/images/mbr_slice_1ghz_final.png and runs/images/mbr_top_1ghz_final.png.

Two grades
----------

The 0.9 GHz grade from the release 1.3 run (commit 68a481c, release 1.3's
top), the 1.0 GHz grade from this run. The SLVT share is the own check's on
the final netlist.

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

What failed or went unchecked
-----------------------------

* The sign-off runs of the slice, release 1.1's, 1.2's and 1.3's tops at this
  commit, the own checks of release 1.3's top and the hand-off of the 0.9 GHz
  grade belong to the second clone and have not run yet. The 0.9 GHz DEFs
  above match the released ones, and the shared scripts' changes were made
  under settings that only the 1.0 GHz grade sets.
* The top's global route ends with 142 overflowed tracks, which the router
  clears (row ``grt-overflow``).
* Hold inside the slice is 8.6 ps at its own sign-off and 6.1 ps in the flat
  timing of both levels, under the 10 ps that repair aims at.
* The xcheck bench clocks at 1.111 ns in a zero-delay simulation; its pass
  makes no timing statement at 1.0 ns.
