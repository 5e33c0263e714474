Release 1.2
===========

Release 1.2 is commit b552f9c. ``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran
in a fresh clone of it with an empty build folder and a copy of the
specification's lock beside the clone. It built both levels from the RTL and
the ECO'd top from release 1.1's rebuilt database, ran the sign-off command on
the slice (15:51 to 16:16), on release 1.1's top (16:16 to 17:12) and on the
ECO's configuration with the release bars (17:12 to 18:06), and then the
project's own checks on both tops. It took 167 minutes 32 seconds (15:31 to 18:19) and ended with exit status
0. A dry run of CI and a mutant check of the testbench's patch shared the
machine with it in its first hour. The ECO's final DEF has the checksum of the
ECO's first run (``121fecc1``).

::

    SIGNOFF PASS mbr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mbr_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mbr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The sign-off command's printout of each configuration is kept in
runs/reports/mbr_slice_release_1_2.txt, runs/reports/mbr_top_release_1_2.txt
and runs/reports/mbr_top_eco_release_1_2.txt.

The slice and release 1.1's top were built again from their frozen RTL and
scripts. Their final DEFs have the checksums of release 1.1's (``dd573d4e``
and ``5ac1e94b``), and release 1.1's top is ``SIGNOFF OPEN`` on its own goal
of 44,000 cells at synthesis, as in release 1.1::

    OPEN  goals        7 of 8 items passed, 0 s
            fail synth_cells: 48391 (at most 44000) [open: 48,391 cells at synthesis ...]

ECO
---

The ECO stage found the same load and error nets as in its first run
(runs/eco_1.rst) and placed the 19 cells at the same sites::

    ECO: load net u_apb/_108_ with 3 buffers, apb_pslverr D net u_apb/_217_
    ECO: u_apb/eco_gate_load_decoded     AND2x2_ASAP7_75t_R at (1.674, 119.340)
    ECO: u_apb/eco_gate_error_next       AO21x1_ASAP7_75t_R at (1.998, 125.280)
    router violations: 0

The sign-off's ``frozen`` check compared the ECO's final layout with release
1.1's final top::

    PASS  frozen       6 of 6 items passed, 248 s
    PASS  goals        10 of 10 items passed, 0 s
            cells_moved 0 (at most 0), cells_added 19 (at most 40), nets_rerouted 32 (at most 120)

========================= ======== =========
Figure                    Estimate Result
========================= ======== =========
cells added               20       19
cells removed             --       0
cells resized             --       0
cells moved               0        0
nets rerouted             60       32
========================= ======== =========

The goals allow twice each estimate. The ports, pins, pin order, outline and
clock tree are unchanged.

.. image:: images/mbr_top_eco_final.png
   :width: 400

The ECO'd top as signed off, drawn by ``make eco-picture`` from the final GDS
of the release run. The window below shows the 19 new cells filled white in
the bridge at the band's west edge.

.. image:: images/mbr_top_eco_cells.png
   :width: 300

The slice's picture is that of release 1.0 (images/mbr_slice_final.png),
whose layout the slice still is.

Before and after
----------------

================================= ========================= =========================
Figure                            Release 1.1 (3fcf289)     Release 1.2 (b552f9c)
================================= ========================= =========================
verdicts                          slice PASS, top OPEN on   slice PASS, ECO'd top PASS
                                  the cell goal             (release bars), 1.1's top
                                                            OPEN on the cell goal
undecoded APB word                read 0, no error          error, read 0, 5 cycles
top's cells, final netlist        57,408                    57,427 (19 added)
top's cell area                   9,740 um2                 9,741.8 um2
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
mutants of the top                28 of 30, 17 of 20        29 of 30, 17 of 20
throughput, parked, latency       1,999, 1,998, 9           1,999, 1,998, 9
================================= ========================= =========================

The release 1.2 column is the ECO'd top (``mbr_top_eco``). Release 1.1's top,
rebuilt and signed off in the same run, gave its release 1.1 figures again,
with hold +10.2 ps and mutants 29 of 30 and 17 of 20 after the new tests.

The project's own checks of the run passed on both tops and the slice::

    xcheck mbr_top netlist build/eco/final/final.v build/mbr_slice/final/final.v: PASS, no control output X or Z in 3000 samples over 3000 ns after reset
    slvt_share: PASS, build/eco/final/final.v: SLVT 9620 of 57427 cells, 16.8% against at most 25%
    scan_shift mbr_top build/eco/final/final.v build/mbr_slice/final/final.v: PASS, 11 chains of 1873, 1873, 1873, 1873, 1873, 1873, 1873, 1873, 6735, 6736, 69 flops shift through in 6832 cycles
    flat_timing: PASS, mbr_top: worst setup 49.4 ps (func SS), worst hold 10.2 ps (func FF), 4 blocks, 165322 nets in 4 parasitics files
    BUDGET func: 24 of 24 within their shares
    BUDGET shift: 4 of 4 within their shares

with the failing cases failing as they should (``flat_timing_slew``,
``slice_budgets``).

Hand-off
--------

``make handoff`` then ran in the same clone in 49 s. It handed off the ECO'd
top as ``mbr_top`` and the slice, each level's SPEF from its sign-off run, and
a manifest with each file's SHA-256 and its level's verdict::

    mbr_slice: layout build/mbr_slice/final, sign-off run build/signoff/mbr_slice of 2026-12-25 16:11 UTC, verdict PASS. The run read the DEF handed off here and timed the SPEF of each corner.
    mbr_top: layout build/eco/final, sign-off run build/signoff/mbr_top_eco of 2026-12-25 18:06 UTC, verdict PASS. The run read the DEF handed off here and timed the SPEF of each corner.


Not run or not checked
----------------------

* The patched testbench's exhaustive set of mutants in the new lines is no
  check of the project. The sign-off's two draws held no mutant in them.
* The testbench's access task leaves an idle cycle between accesses, so the
  6-cycle count of back-to-back accesses (design review ECO-4) is not
  measured.
* The core reset after an answered access (design review ECO-3) is open.
