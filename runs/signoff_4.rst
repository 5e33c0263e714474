Fourth sign-off of both levels
==============================

Both levels were signed off whole with ``--record`` on the tree of commit
84172ef. It holds the layouts, RTL and configurations of the third sign-off
(commit 1edb697) and one new testbench case, ``window_room`` in
``test=rowrun`` (commit f282f9e). The slice ran first (``signoff run
signoff/mbr_slice.toml -j 8 --record``), then the top (``-j 8``). No stage of
either layout was rebuilt, since no input of one changed.

Both runs end in ``SIGNOFF PASS``. The slice was open in the third run only on
its mutant check, 25 of 30 in the draw ``all``. The new case catches survivor
28, a direct load that gives way to any load into half 1, so the draw now
stands at 26 of 30. With the slice passing, the top's ``levels`` check passes
too.

=============================== ==================== ====================
Check                           Sign-off 3 (1edb697) Sign-off 4 (84172ef)
=============================== ==================== ====================
slice mutants, draw ``all``     25 of 30, 83.3%      26 of 30, 86.7%
slice verdict                   OPEN (mutants)       PASS, 27 checks
top ``levels``                  fail (slice OPEN)    pass
top verdict                     OPEN (levels)        PASS, 29 checks
=============================== ==================== ====================

The case sweeps two row hits to empty queues of half 1 of slice 2, accepted
two edges apart, over ten offsets from the reopening of a half full of
misses. By the fill order of the window (*Specification of the memory
bandwidth regulator*, section Window), exactly one offset must show the first
hit waiting and the second issuing at 9 edges. The latencies of the sweep, as
first and second hit, were read from a simulation of the real RTL and of a
copy with mutant 28 written in by hand:

======== ===================================================================
RTL      Latencies (edges), offsets -7 to 2
======== ===================================================================
real     19/18 18/17 17/16 16/15 15/14 14/14 **14/9** 9/9 9/9 9/9
mutant   19/18 18/17 17/16 16/15 15/14 14/14 14/14 9/9 9/9 9/9
======== ===================================================================

Seeds 2 to 9 gave the same outcome on both. ``test=rowrun`` grew from 18,345
to 19,659 edges (1.22 s in the sign-off's bench).

The case has known limits. It runs on half 1 of slice 2 only, so the same
fault in half 0 would pass it. It relies on the reopened half issuing one
request per edge, which the controller's depth of 4 and a fixed credit delay
of 2 edges give, and it checks that only through the outcome of the sweep.
The sweep from -7 to 2 leaves six rounds ahead of the boundary and two after
it, and the hit counts of the two banks end at 9 of the batch limit of 15. It
classes each round as late or at 9 edges, and does not check how late.

=========================== ============= =============
Figure                      Slice         Top
=========================== ============= =============
setup slack at SS           +35.1 ps      +37.7 ps
hold slack (worst, FF)      +14.8 ps      +12.1 ps
clock-pin slew (TT)         31.6 ps       31.1 ps
static IR drop              0.25%         1.56%
power                       13.4 mW       68.4 mW
coverage, lines / branches  100 / 98.5%   99.5 / 98.7%
mutants, all / control      86.7 / 100%   90 / 75%
DRC, router violations      0, 0          0, 0
=========================== ============= =============

Every figure but the mutant count equals the third run's, as the layouts and
the RTL are the same.

The four survivors of the slice's draw have no test that tells them apart at
the top's ports. By reasoning, which no simulation has confirmed, none
exists. Survivor 22 resets the round-robin pointer of the head fetches to 4,
which acts only at the first fetch after a reset, and that fetch always has a
single requester, since loads come one per cycle and a refill waits only
behind a fetch. Survivor 26 resets a conflict counter's copy to 2, which the
first epoch loads over two edges before the top sums it. Survivor 7 leaves
the input register's data without reset, and that data is used only with its
valid bit. Survivor 6 keeps entry 105 off the free list, which changes an
outcome only with all 128 entries in use at once.

Lines of the slice's report, with the mutant items from its report.json::

    PASS  mutants      2 of 2 items passed, 728 s
        all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
        control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    SIGNOFF PASS mbr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Lines of the top's report, with the ``levels`` item from its report.json::

    PASS  ir           2 of 2 items passed, 1412 s
    PASS  drc          3 of 3 items passed, 2029 s
    PASS  mutants      2 of 2 items passed, 2255 s
    PASS  levels       1 of 1 items passed, 0 s
        mbr_slice build/signoff/mbr_slice/report.json says PASS
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS mbr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The reports are in runs/reports/mbr_slice_signoff_4.txt and
runs/reports/mbr_top_signoff_4.txt, written by the sign-off command. The
flat timing and the project's own checks on these runs are in
runs/own_checks_2.rst.

.. figure:: images/mbr_top_route.png

   Routed top, drawn by ``flow/image.tcl`` from the route DEF.

.. figure:: images/mbr_slice_route_m3.png

   Routed slice, drawn by ``flow/image.tcl`` from the route DEF.
