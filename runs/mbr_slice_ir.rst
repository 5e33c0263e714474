Slice power grid for the drop share
===================================

The slice's first sign-off failed its share of the static drop, 0.568% on VDD
and 0.566% on VSS against 0.4%, at the SRAMs (run record
mbr_slice_signoff_1.rst). The drop map of that run put almost all of the drop
in the short path from each SRAM's M4 supply pins up to the M6 pins, where
the check feeds the slice. Only two core M5 straps per net crossed each SRAM,
so about 10 mA per macro went through 88 two-cut V4 vias, up to 3.7 um of
0.096 um M4 pin row and 0.12 um M5 straps. The worst standard cell dropped
only 1.36 mV.

Commit 60c347c adds seven pairs of M5 straps at a 1.08 um pitch over each SRAM,
tied down to its M4 pins and up to the M6 pins, and clear of the SRAM's
signal-pin edge. The grid halo above and below the SRAMs fell from 2.0 to
0.48 um, because the SRAMs of a column stand 0.96 um apart and the
neighbour's halo cut the new straps short. The outline, signal pins and M6
pin shapes are unchanged, and so is the LEF.

================================ ============================= =================================
Figure                           Before                        After
================================ ============================= =================================
drop VDD                         0.568%, 3.98 mV at u_bst0     0.204%, 1.43 mV at u_bst0
drop VSS                         0.566%, 3.96 mV at u_qdat     0.195%, 1.36 mV at a clock buffer
router violations                0                             0
setup at SS (flow, final)        +32.3 ps                      +40.2 ps
hold at FF (flow, final)         +14.6 ps                      +14.8 ps
utilization                      55%                           56%
power                            33.42 mW                      33.43 mW
================================ ============================= =================================

Lines of the sign-off run (--only power,ir,grid,routing,drc)::

    PASS  ir       drop/VDD pass 0.204 % (at most 0.4), 1.43 mV at u_bst0/u_macro (5.26, 21.264)
                   drop/VSS pass 0.19471 % (at most 0.4), 1.36 mV at clkbuf_leaf_16_clk (30.294, 52.92)
    PASS  routing  0 of 22602 signal nets open, 0 violations, 0 shorts
    PASS  drc      ran 258 rules; 14497 markers lie in 11 rules that stock blocks break too, and are not judged

Sign-off timing was not rerun with the new grid; the slack figures are the
flow's. The DRC check samples 36 of 96 windows, none over the SRAM columns.
The same deck run on cut-outs of both columns found markers only in rules
that the check does not judge (V4.M5.AUX.2 on every V4 cut of the grid, as
on the core grid, and three spacing markers of signal wires beside the
SRAMs). That run was not part of the sign-off command.
