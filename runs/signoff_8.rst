Sign-off 8: the top after the area passes
=========================================

``signoff run signoff/mbr_top.toml -j 6 --record`` ran in the working
checkout on the layout of commit 244afcb (the same RTL, flow and layout as
commit 5df5fab), from 09:36 to 10:46. It judged the top alone, so that the
figures that the area passes moved could be recorded in runs/signoff.csv
before a release run compares them. The slice was not run again, and its
report in the build folder was that of release 1.0. The printout is kept in
runs/reports/mbr_top_signoff_8.txt.

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail mbr_slice: build/signoff/mbr_slice/report.json says PASS, but changed since: rtl/mbr_top.v, ...
    OPEN  goals        7 of 8 items passed, 0 s
            fail synth_cells: 48391 (at most 44000) [open: ...]
    SIGNOFF FAIL mbr_top (not signed off): 27 passed; failed: levels; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed. The check ``levels`` failed because the slice's
report was older than the top's RTL: the slice is tested through the top's
testbench, so its sign-off reads every RTL file, and it has to be run again on
the same commit. The release run does that. The goal of 44,000 cells at
synthesis is open, as signoff/pending says. The record check wrote 19 figures
and compared none.

=============================== ======================== ========================
Figure                          Release 1.0 (7768c26)    Sign-off 8 (244afcb)
=============================== ======================== ========================
cells at synthesis (size check) 58,686                   48,391
cells in the final netlist      74,732                   57,408
cell area                       11,378 um2               9,740 um2
utilization                     80.2%                    77.3%
SLVT share, final netlist       22.9%                    16.8%
setup slack, func SS            +52.9 ps                 +49.4 ps
hold slack, func FF             +12.0 ps                 +10.2 ps
setup slack, shift SS           +4,662.6 ps              +4,635.6 ps
clock skew, clock-pin slew (TT) --, 33.6 ps              17.8 ps, 31.3 ps
power, test=workload            79.4 mW                  72.4 mW
static IR drop, worst rail      0.92% (6.45 mV)          0.68% (4.77 mV)
routed signal wire              659,352 um               569,052 um
DRC, router violations          0, 0                     0, 0
coverage, lines and branches    98.8% and 97.7%          99.9% and 98.9%
mutants, all and control        29 of 30, 18 of 20       28 of 30, 17 of 20
issues per 1,000 cycles         1,999                    1,999
parked issues per 1,000 cycles  1,998                    1,998
latency, every slice            9                        9
=============================== ======================== ========================

Of the 72.4 mW, the 18 SRAMs at 2 mW each and the four slices take 57.6 mW as
macros, so the top's own cells went from about 21.8 mW to 14.8 mW at the
workload's activity.

Mutant survivors of the new draw, each listed in signoff/pending with its
reason: 16 and 26 of the draw ``all``, 98, 107 and 110 of ``control``. Mutant
16 sets bit 31 of a word that lands in the park window to 0; bit 31 is an
address bit above the partition, which only a request with an address error
carries, and no run parks such a request through the SRAMs. Mutants 98 and 107
are of the kinds that release 1.0's proofs settled (a reset of the refill word
register, and the crossbar FIFO room bit of another slice). The testbench is
held as released, so better tests follow after release 1.1.

Own checks on this layout, run from the working checkout: the four-state check
passed on the RTL, synthesized and final netlists (no control output X after
reset, chains 8 and 9 now ending on registers with a reset), the SLVT share is
16.8% (at most 25%), the scan shift passed through all 11 chains (8 of 1,873,
6,735, 6,736 and 69 flops), and ``make slice-budgets`` found 24 of 24 groups
within 540 ps, the worst ``u_slice1``'s issue side at 507.6 ps.
