Slice sign-off, first whole run
===============================

The slice at W = 16 went through clock tree, routing and finishing with the
stages of commit 61bc33c and was signed off with the configuration of commit
e4fca8e (``signoff run signoff/mbr_slice.toml --record``, 8 cores). Every
layout, timing, equivalence and simulation check passed. The run failed on
static IR drop and on mutants.

Three layout runs led there. In the first, sign-off failed ``wgt_value[0]`` into
the selector's score register by 118 ps: the stages after the clock tree had
read the constraints without the built tree, so port budgets ignored about
150 ps of insertion delay, and hold repair had put 1,300 buffers on input
paths. Those stages now start from the built tree and read the constraints
with it. The second run met timing but failed the clock-pin slew limit at TT
(71.7 ps against 60, 156 pins): the SRAM clock pins hung on four leaf nets
20 um away. Each SRAM clock pin now has its own buffer at the level of the
register leaves.

=========================== ============= ============= =============
Figure                      Run 1         Run 2         Run 3
=========================== ============= ============= =============
setup slack at SS           -118 ps       met           +36.0 ps
hold slack (worst, FF)      met           met           +14.3 ps
clock-pin slew at TT        --            71.7 ps       26.5 ps
clock skew                  --            --            8.2 ps
router violations           0             0             0
utilization                 --            55%           55.4%
placed cells                --            --            22,118
=========================== ============= ============= =============

Lines of the sign-off report (run 3)::

    PASS  slack        36 of 36 items passed, 74 s
    PASS  clocks       10 of 10 items passed, 175 s
    PASS  routing      6 of 6 items passed, 145 s
    PASS  drc          3 of 3 items passed, 467 s
    FAIL  ir           0 of 2 items passed, 494 s
        fail drop/VDD: 0.56814 % (at most 0.4), 3.98 mV at u_bst0/u_macro (5.26, 21.264)
        fail drop/VSS: 0.566 % (at most 0.4), 3.96 mV at u_qdat/u_macro (105.646, 20.88)
    FAIL  mutants      0 of 2 items passed, 658 s
        fail all: 56.667 % (at least 85), 17 of 30 caught
        fail control: 60 % (at least 70), 12 of 20 caught

The power figure was 33.4 mW at the workload's activity, of which 27.9 mW is
in the four SRAMs: the SRAM models charge 1.345 pJ for each edge of each of
their two clock pins, about 4.8 mW a macro at 0.9 GHz, and the
specification's 2 mW per macro is added on top. The drop sits at the SRAMs,
which take their supply from M4 pins through the M5 straps. The grid was
taken up next. The survivors of the mutant run went to the testbench. The
full report is in runs/reports/mbr_slice_signoff_1.txt.

.. figure:: images/mbr_slice_route.png

   Routed slice, drawn by ``flow/image.tcl`` from the final DEF.
