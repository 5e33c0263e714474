Closure, first pass: park queue redesign and slice budgets
==========================================================

This record covers the work after sign-off 4 on the deep-parking limit and
the slice budgets. None of it reached a sign-off run. The RTL, tests, model
and scripts stand in commit c8473b8, which the next commit takes out of the
main line again, since four existing tests fail on it.

Park queues
-----------

The specification now holds each queue's oldest entries in a flop window of
two heads and a stage, with the throttle at 8 and 6, and a request that loses
its lane to a release parks (*Specification of the memory bandwidth
regulator*, section Park queues; design review DR3-1 to DR3-12). Three layouts
of the top were made from the new RTL at 8 threads, each from synthesis to
GDS in about five minutes.

=============================== ======== ========== ========== =========
Window, stage rows              Cells    Global     Route      Route
                                         route      setup      hold
                                         setup
=============================== ======== ========== ========== =========
18, rows behind clock gates     61,166   -659.8 ps  not run    not run
18, rows with load enables      73,125   +14.3 ps   +45.2 ps   +12.7 ps
10, rows with load enables      59,018   +17.6 ps   +35.4 ps   +11.8 ps
=============================== ======== ========== ========== =========

The figures are the flow's own reports (SS setup, worst hold), and the cells
are those of synthesis, which the size check allows up to 66,000. In the first
layout, hold repair at the clock tree stage added 5,957 buffers and the
global route overflowed by 15,657 tracks in the band east of the monitor
site, with one detoured net costing 534 ps on the release path. The likely
cause, read from the clock tree report (latency 148 to 289 ps), is the 128
clock gates of the stage rows, whose rows were clocked late against the
ungated push data. Loading the rows through an enable left 1,221 hold buffers at that stage, and the top then routed, and the smaller window brought the size back within
the limit.

The bench on the last RTL (``signoff run ... --only bench``) passed 12 of 16
items, with 1,999 issues per 1,000 cycles in ``test=workload`` and a latency of
9 at every slice. ``test=order``, ``test=bucket``, ``test=park`` and
``test=starve`` failed, each with ``directed requests were not accepted``. The
cause was not found before the end of this pass. The sustained test
``test=parked`` was written but not run to a figure.

Slice budgets
-------------

A script (``scripts/slice_budgets.tcl`` in c8473b8) measures the top's side of
every slice port group in every copy at SS with an ideal clock on the routed
top. On the routed top of 84172ef the issue side is 341.3 to 490.5 ps, and the
549 ps of the floorplan note could not be reproduced, since it came from an
earlier layout. The script found the ``cnt_conflict`` group over its share in
every copy, at 773 to 836 ps, through the adder tree of ``u_reweight``, which
no earlier measurement covered.

Not run
-------

No sign-off run, flat timing or own check was made on the new RTL. The top's
whole sign-off under the corrected limits was not rerun.
