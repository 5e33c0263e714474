ECO of release 1.2, first run
=============================

The ECO stage (``make eco``, flow/eco.tcl) ran on release 1.1's final top,
rebuilt by make from the frozen RTL and scripts with the DEF checksum of
release 1.1 (``5ac1e94b``), at commit 1837c95 and 8 threads. It took 94 s. The
stage found the response's load net and the D net of ``apb_pslverr`` by query
and added the 19 cells of the plan (*Specification of the memory bandwidth
regulator*, section ECO of release 1.2)::

    ECO: load net u_apb/_108_ with 3 buffers, apb_pslverr D net u_apb/_217_
    ECO: u_apb/eco_gate_page_low         AND2x2_ASAP7_75t_R at (3.780, 125.550)
    ...
    ECO: u_apb/eco_gate_load_decoded     AND2x2_ASAP7_75t_R at (1.674, 119.340)
    ECO: u_apb/eco_gate_error_next       AO21x1_ASAP7_75t_R at (1.998, 125.280)
    [INFO DRT-0199]   Number of violations = 0.
    router violations: 0

The detailed router needed three passes over the touched nets and ended with
no violation. The first try named each new cell after its net, and the
sign-off's netlist reader refused a cell and a signal of one name
(``Cannot add cell `\u_apb/eco_bucket' because a signal with the same name was
already created``), so the cells are now named ``eco_gate_*``.

.. image:: images/mbr_top_eco_cells.png
   :width: 360

The 19 new cells, filled white, beside the ``request_address`` flops in the
bridge at the west edge of the band (window 0 to 16 um by 114 to 132 um),
drawn by ``make eco-picture`` from the ECO's GDS.

The proof of the ECO's final netlist against the synthesis of the patched RTL
(``make eco-eqcheck``) ended ``EQUIVALENT`` in 44 s. The same proof of release
1.1's final netlist (``make eco-eqcheck-case``) ended ``NOT-EQUIVALENT`` with
its first difference at ``apb_prdata[0]``.

Sign-off
--------

The sign-off command then ran the ECO's configuration whole, with
``--record``, from 13:20 to 14:15 at 8 jobs (``build/signoff/mbr_top_eco``)::

    PASS  frozen       6 of 6 items passed, 289 s
    PASS  slack        45 of 45 items passed, 361 s
    PASS  equiv        6 of 6 items passed, 663 s
    FAIL  bench        15 of 16 items passed, 1321 s
            fail run/test=credits,apb,seed=1: BENCH FAIL apb write of ffffffff to 00c failed (error 1)
    PASS  drc          3 of 3 items passed, 2920 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL mbr_top_eco (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim

Every failure is the same run of the testbench as released in 1.1, whose APB
test still expects an undecoded write to end without an error. This is review
finding ECO-1, and the testbench's part of the ECO's patch answers it. Every
other check passed, the layout checks and timing among them.

==================================== ====================== ======================
Figure                               Release 1.1 top        ECO, first run
==================================== ====================== ======================
cells added, removed, moved          --                     19, 0, 0
cells resized                        --                     0
nets rerouted                        --                     32 (estimate 60)
cells of the final netlist           57,404                 57,423
cell area                            9,739.8 um2            9,741.7 um2
SLVT share                           16.8%                  16.8%
setup slack, func SS                 +49.4 ps               +49.4 ps
hold slack, func FF                  +10.2 ps               +10.2 ps
setup slack, shift SS                +4,635.6 ps            +4,635.6 ps
clock-pin slew, TT                   31.3 ps                31.3 ps
power, test=workload                 72.4 mW                72.4 mW
static IR drop, worst rail           0.68% (4.77 mV)        0.68% (4.77 mV)
DRC, router violations               0, 0                   0, 0
==================================== ====================== ======================

The release 1.1 column is the final top of release 1.1's run
(runs/release_1_1.rst), whose cell report counts 57,404 cells without the six
macros, and the ECO's cell report counts 57,423. The worst paths of both modes
are those of release 1.1. The worst path through a new cell in the flow's own
report runs from ``scan_mode`` to ``apb_prdata[22]`` at +33.1 ps against the
flow's bound of one ``clk`` period; the sign-off holds ``scan_mode`` at 0 in
the functional mode, so that path does not exist there.

The project's own checks on the ECO'd top (``make own-checks-eco``, 14:15 to
14:27) all passed, with the same figures as release 1.1's top::

    xcheck mbr_top netlist build/eco/final/final.v build/mbr_slice/final/final.v: PASS, no control output X or Z in 3000 samples over 3000 ns after reset
    slvt_share: PASS, build/eco/final/final.v: SLVT 9620 of 57427 cells, 16.8% against at most 25%
    scan_shift mbr_top build/eco/final/final.v build/mbr_slice/final/final.v: PASS, 11 chains of 1873, 1873, 1873, 1873, 1873, 1873, 1873, 1873, 6735, 6736, 69 flops shift through in 6832 cycles
    flat_timing: PASS, mbr_top: worst setup 49.4 ps (func SS), worst hold 10.2 ps (func FF), 4 blocks, 165322 nets in 4 parasitics files
    BUDGET func: 24 of 24 within their shares
    BUDGET shift: 4 of 4 within their shares

The flat timing read the slice's netlist and parasitics of an earlier sign-off
run of the same slice layout. The worst slice budget is ``u_slice1``'s issue
side at 507.6 ps, as in release 1.1.

Not run here: the testbench's new tests and the mutant check on the patched
testbench.
