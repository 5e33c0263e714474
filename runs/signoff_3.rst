Third sign-off of both levels, and flat timing
==============================================

Both levels were signed off whole with ``--record`` on the tree of commit
1edb697, which holds the testbench of commit 6f9a1ae, the RTL frozen at
commit 21cbfb2 and the configurations of commit 813f660. The slice ran first
(``signoff run signoff/mbr_slice.toml -j 8 --record``), then the top
(``-j 6``). The flat timing ran after them on their netlists and
parasitics (``make flat-timing``).

The slice is open only on its mutant check, 25 of 30 in the draw ``all``
against 26. The top passes every check but ``levels``, which needs a whole
pass of the slice. A second whole run of the top, between the two records,
read the testbench while its new checks were being written. Its bench,
gate-level and mutant failures came from that edit, and the run is not used
beyond its timing, which the third run repeats.

=========================== ============= ============= =============
Figure                      Slice         Top           Flat
=========================== ============= ============= =============
setup slack at SS           +35.1 ps      +37.7 ps      +13.2 ps
hold slack (worst, FF)      +14.8 ps      +12.1 ps      +12.1 ps
clock-pin slew              31.6 ps (TT)  31.1 ps (TT)  49.4 ps (SS)
clock skew                  9.6 ps        26.1 ps       --
static IR drop              0.25%         1.56%         --
power                       13.4 mW       68.4 mW       --
coverage, lines / branches  100 / 98.5%   99.5 / 98.7%  --
mutants, all / control      83.3 / 100%   90 / 75%      --
DRC, router violations      0, 0          0, 0          --
=========================== ============= ============= =============

The top's IR drop fell from 3.86% in its first run to 1.56% once each SRAM
counted at the specification's 2 mW alone (the slice's power went from 33.3 to
13.4 mW). The check takes each slice as one load at the middle of its M6 strap
pins, so the figure is that model's, with 0.04 points of margin.

Lines of the top's report::

    PASS  slack        45 of 45 items passed, 414 s
    PASS  ir           2 of 2 items passed, 1283 s
    PASS  drc          3 of 3 items passed, 2483 s
    PASS  mutants      2 of 2 items passed, 2760 s
    OPEN  levels       0 of 1 items passed, 0 s
        fail mbr_slice: build/signoff/mbr_slice/report.json says OPEN
    SIGNOFF OPEN mbr_top (not signed off): 28 passed; open: levels

Lines of the slice's report::

    OPEN  mutants      1 of 2 items passed, 780 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN mbr_slice (not signed off): 26 passed; open: mutants

Lines of the flat timing::

    setup func   SS     13.2334 ps
    hold  func   FF     12.1272 ps
    clock slew func   SS      49.4 ps at u_slice2/u_bst0/u_macro/rclk (23966 pins)
    setup shift  SS   4640.2397 ps
    hold  shift  FF     12.4845 ps
    flat_timing: PASS, mbr_top: worst setup 13.2 ps (func SS), worst hold 12.1 ps (func FF),
      4 blocks, 156632 nets in 4 parasitics files

The flat setup slack is 24.5 ps below the top's own. Its worst path runs from
a conflict counter in ``u_slice3`` (``u_rows/cnt_conflict``) to the
re-weighting unit's copy of it (``u_reweight/conflicts``), the slice's
longest output path to the farthest register of the band. The top's own run
reads that path through the slice's timing view. The difference between the
two readings was not traced further.

The reports are in runs/reports/mbr_slice_signoff_3.txt and
runs/reports/mbr_top_signoff_3.txt, written by the sign-off command, and the
second top run's in runs/reports/mbr_top_signoff_2.txt.

.. figure:: images/mbr_top_route.png

   Routed top, drawn by ``flow/image.tcl`` from the route DEF.

.. figure:: images/mbr_slice_route_m3.png

   Routed slice, drawn by ``flow/image.tcl`` from the route DEF.
