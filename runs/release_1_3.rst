Release 1.3
===========

Release 1.3 is commit 68a481c. ``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran
in a fresh clone of it with an empty build folder and a copy of the
specification's lock beside the clone. It built both levels from the RTL,
release 1.2's ECO'd top from release 1.1's rebuilt database and release 1.3's
from release 1.2's, ran the sign-off command on the slice, release 1.1's top,
release 1.2's top and release 1.3's top, the last two with the release bars,
and then the project's own checks on release 1.3's top. It took 186.6 minutes
(20:42 to 23:49) and ended with exit status 0. Nothing else ran on the
machine meanwhile.

::

    SIGNOFF PASS mbr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mbr_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mbr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mbr_top_1_3: 31 passed; not applicable: antenna, rebuilt, faults

The sign-off command's printout of each configuration is kept in
runs/reports/mbr_slice_release_1_3.txt, runs/reports/mbr_top_release_1_3.txt,
runs/reports/mbr_top_eco_release_1_3.txt and
runs/reports/mbr_top_1_3_release_1_3.txt.

An earlier start of the same run, at 20:11, stopped 20 minutes in, when the
slice's DRC found the disk full (``No space left on device``, errno 28) while
writing its windows. Old build folders outside the project were deleted, and
the run started again from a fresh clone.

The final DEFs of the slice, release 1.1's top and release 1.2's top have
the checksums of their releases (``dd573d4e``, ``5ac1e94b`` and
``121fecc1``), and release 1.3's has that of the ECO's second run
(``4a70221e``, runs/eco_2.rst).

ECO
---

The ECO stage found the same two pins and made the same change as in its
second run::

    ECO: fan-in cone of 3421 gates, 2 pins on the reset tree
    ECO: u_registers/_05912_/B from net5115 to net6899, the net of its pin A
    ECO: u_registers/_06557_/B from net11059 to _06536_, the net of its pin A
    ECO: nets touched: net5115 net6899 net11059 _06536_

The sign-off's ``frozen`` check compared the final layout with release 1.2's
final top, with the base layers among the items::

    PASS  frozen       7 of 7 items passed, 192 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

========================= ======== =========
Figure                    Estimate Result
========================= ======== =========
cells added               0        0
cells removed             --       0
cells resized             --       0
cells moved               0        0
nets rerouted             6        4
========================= ======== =========

The goals allow twice each estimate. The ports, pins, pin order, outline,
clock tree, placement and base layers are unchanged, so the change is one of
metal alone.

.. image:: images/mbr_top_1_3_final.png
   :width: 400

Release 1.3's top as signed off, drawn by ``make eco13-picture`` from the
final GDS of the release run. The window below shows the two AND2 gates whose
B pins now take their own A input, filled white.

.. image:: images/mbr_top_1_3_gates.png
   :width: 300

The slice's picture is that of release 1.0 (images/mbr_slice_final.png),
whose layout the slice still is.

Equivalence
-----------

In the same clone after the run, ``make eco13-eqcheck`` proved the ECO's
netlist equal to the RTL with both patches, with the 32 read data flops
renamed in the proof's copy as the patched RTL's synthesis names them, and
``make eco13-eqcheck-case`` found release 1.2's netlist different from that
RTL, with a verdict of difference rather than no answer.

Before and after
----------------

================================= ========================= =========================
Figure                            Release 1.2 (b552f9c)     Release 1.3 (68a481c)
================================= ========================= =========================
verdicts                          slice PASS, ECO'd top     slice PASS, 1.3's top PASS
                                  PASS (release bars),      and 1.2's top PASS (release
                                  1.1's top OPEN on the     bars), 1.1's top OPEN on
                                  cell goal                 the cell goal
core reset during an APB access   0 or undefined data       the core's answer or an
                                  without an error possible error, by the interface's
                                                            table
top's cells, final netlist        57,427                    57,427 (none added)
top's cell area                   9,741.8 um2               9,741.8 um2
synthesis of the patched RTL      48,010                    47,750
SLVT share, top's final netlist   16.8%                     16.8%
setup slack, top, func SS         +49.4 ps                  +49.4 ps
hold slack, top, func FF          +10.2 ps                  +10.2 ps
setup slack, top, shift SS        +4,635.6 ps               +4,635.6 ps
flat timing, setup and hold       +49.4 ps, +10.2 ps        +49.4 ps, +10.2 ps
power, test=workload (top)        72.4 mW                   72.4 mW
static IR drop, top, worst rail   0.68% (4.77 mV)           0.68% (4.77 mV)
worst slice budget                507.6 ps, ``u_slice1``    507.6 ps, ``u_slice1``
                                  issue side                issue side
DRC, router violations            0, 0                      0, 0
coverage of the top               99.9% and 98.9%           99.9% and 98.9%
mutants of the top                29 of 30, 17 of 20        29 of 30, 17 of 20
throughput, parked, latency       1,999, 1,998, 9           1,999, 1,998, 9
wire length, top                  569,120 um                569,087 um
================================= ========================= =========================

The release 1.3 column is release 1.3's top (``mbr_top_1_3``). Release 1.2's
top and release 1.1's, rebuilt and signed off in the same run, gave their
release 1.2 figures again. The top's surviving mutants are 26, 98, 107 and
110, as before; no mutant of either draw fell in the changed lines of the
register file.

The project's own checks of the run passed on release 1.3's top::

    xcheck mbr_top netlist build/eco13/final/final.v build/mbr_slice/final/final.v: PASS, no control output X or Z in 3000 samples over 3000 ns after reset
    slvt_share: PASS, build/eco13/final/final.v: SLVT 9620 of 57427 cells, 16.8% against at most 25%
    scan_shift mbr_top build/eco13/final/final.v build/mbr_slice/final/final.v: PASS, 11 chains of 1873, 1873, 1873, 1873, 1873, 1873, 1873, 1873, 6735, 6736, 69 flops shift through in 6832 cycles
    flat_timing: PASS, mbr_top: worst setup 49.4 ps (func SS), worst hold 10.2 ps (func FF), 4 blocks, 165320 nets in 4 parasitics files
    BUDGET func: 24 of 24 within their shares
    BUDGET shift: 4 of 4 within their shares

The four-state check also passed on the RTL and the synthesized netlist with
both patches.

Hand-off
--------

``make handoff`` then ran in the same clone in about a minute. It handed off
release 1.3's top as ``mbr_top`` and the slice, each level's SPEF from its
sign-off run, and a manifest with each file's SHA-256 and its level's
verdict::

    mbr_slice: layout build/mbr_slice/final, sign-off run build/signoff/mbr_slice of 2026-12-25 21:11 UTC, verdict PASS. The run read the DEF handed off here and timed the SPEF of each corner.
    mbr_top: layout build/eco13/final, sign-off run build/signoff/mbr_top_1_3 of 2026-12-25 23:43 UTC, verdict PASS. The run read the DEF handed off here and timed the SPEF of each corner.

Not run or not checked
----------------------

* No mutant of the sign-off's draws fell in the changed lines. Four hand-made
  mutants of them (the load enable held at 1, held at 0 and inverted, and a
  load of 0) were run in scratch copies with ``test=corereset`` in the
  simulator, and each made the bench fail; this is no check of the project.
* The testbench places every fall of ``rst_n`` away from the ``clk`` edges,
  so the boundary where the fall meets a ``clk`` edge (design review ECO-9)
  is not exercised, and no test observes the traffic ports in the cycles in
  which an error-ended write was performed (ECO-10).
* The equivalence tool proves the netlist only with the read data flops renamed in its
  copy; without it the proof ended without an answer (runs/eco_2.rst).
* CI's dry run ran after the release run, from a fresh clone of this
  record's commit b7b79e5, alone on the machine: 933 s, exit 0. An earlier
  one of commit d7a709d took 936 s with an equivalence job of 3 threads beside
  it in its first six minutes.
