Slice sign-off, second whole run
================================

The slice was rebuilt from RTL with its signal pins on M3 alone (commit
9c0a3a1) and signed off whole with the configuration of that commit
(``signoff run signoff/mbr_slice.toml -j 4``). Every layout, timing,
equivalence, simulation and drop check passed, the static IR drop with the
grid of commit 60c347c included. The run failed only on mutants.

The pins moved because a copy mirrored in y keeps only one vertical layer's
tracks under its pins. The M3 tracks lie at odd multiples of 6 nm from the
copy's axis and the M5 tracks at even ones, so the top could not place the
north-east and south-east copies in MY and R180 while the pins alternated
between the two layers. On M3 alone the 306 pins take a little over half of
the 41 um window at one pin per two tracks.

=========================== ============= =============
Figure                      Run 1         Run 2
=========================== ============= =============
setup slack at SS           +36.0 ps      +35.1 ps
hold slack (worst, FF)      +14.3 ps      +14.8 ps
clock-pin slew at TT        26.5 ps       31.6 ps
clock skew                  8.2 ps        9.6 ps
static IR drop              0.57%         0.25%
router violations           0             0
utilization                 55.4%         55.5%
placed cells                22,118        22,153
mutants, all draw           17 of 30      21 of 30
mutants, control draw       12 of 20      19 of 20
=========================== ============= =============

Lines of the sign-off report::

    PASS  slack        36 of 36 items passed, 239 s
    PASS  clocks       10 of 10 items passed, 670 s
    PASS  ir           2 of 2 items passed, 1097 s
    PASS  drc          3 of 3 items passed, 1258 s
    FAIL  mutants      1 of 2 items passed, 1457 s
        fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL mbr_slice (not signed off): 27 passed; failed: mutants

The survivors of the draw ``all`` are a stuck bit of a pick mask, reset
values of the free list, a fetch pointer and a conflict counter, a missing
reset on the input register, two selector terms, a window holder bit and a
direct-load condition. They went to the testbench. The power figure, 33.3 mW,
still counts the kit's SRAM clock energy on top of the specification's 2 mW
per SRAM, which later configurations drop. The report is in
runs/reports/mbr_slice_signoff_2.txt, written by the sign-off command.

.. figure:: images/mbr_slice_route_m3.png

   Routed slice with its pins on M3, drawn by ``flow/image.tcl`` from the route DEF.
