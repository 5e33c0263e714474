Own checks on the third sign-off's layouts
==========================================

The project's own checks ran on the layouts of commit 1edb697 (the RTL of
commit 21cbfb2) and on the third sign-off runs: ``make xcheck slvt-share
scan-shift``, ``make check-floorplan`` for each level and ``make
flat-timing``. All passed. Each check was seen to fail on a bad input
(``make own-checks-cases``, ``make check-floorplan-case``, ``make
flat-timing-slew-case``); the first two run in CI.

Two checks failed on their first run against the routed top, and both faults
were in the checks. The floorplan check stopped a scan chain at a
clock-class inverter (``CKINVDCx20``) that repair had put between two flops,
and now follows such inverters. The flat timing took the sign-off command's
extracted parasitics for estimated ones, since both name the same program,
and now looks for a mark that only the estimate script writes.

The floorplan check also gained the channel width and the copies'
orientations. Its first run on the mirrored top read 12.006 um: place_macro
had moved the east column by 18 nm onto its pin tracks. The channel went from
222 to 221 sites, and the check now reads 11.934 um.

=========================== ============================== ==============================
Check                       Slice                          Top
=========================== ============================== ==============================
four-state reset check      PASS on RTL, synthesis, final  PASS on RTL, synthesis, final
SLVT share, final netlist   385 of 22,153 cells, 1.7%      6,520 of 53,083 cells, 12.3%
SLVT share, synthesis       370 of 19,194 cells, 1.9%      3,068 of 43,337 cells, 7.1%
scan shift                  2 chains of 1,873 flops        11 chains, 8 through the slices
floorplan and scan targets  utilization 53.9% placed       channel 11.934 um, copies N,
                                                           MY, MX, R180
flat timing                 --                             setup +13.2 ps, hold +12.1 ps,
                                                           clock-pin slew 49.4 ps at SS
=========================== ============================== ==============================

Lines of the runs::

    slvt_share: PASS, build/mbr_top/final/final.v: SLVT 6520 of 53083 cells, 12.3% against at most 25%
    scan_shift mbr_top build/mbr_top/final/final.v build/mbr_slice/final/final.v: PASS, 11 chains
      of 1873, 1873, 1873, 1873, 1873, 1873, 1873, 1873, 4445, 4446, 69 flops shift through in 4542 cycles
    xcheck mbr_top netlist build/mbr_top/final/final.v build/mbr_slice/final/final.v: PASS,
      no control output X or Z in 3000 samples over 3000 ns after reset
    flat_timing: PASS, mbr_top: worst setup 13.2 ps (func SS), worst hold 12.1 ps (func FF),
      4 blocks, 156632 nets in 4 parasitics files
    FAILED: macro u_slice0: channel 12.006 um, wider than 12.0     (first run, 222 sites)

The clock-pin slew check of the flat timing holds the specification's 60 ps
at SS and FF, where the sign-off command judges it at TT only; the
constraints set no clock-path slew limit of their own.

.. figure:: images/mbr_top_route.png

   Routed top, drawn by ``flow/image.tcl`` from the route DEF.

.. figure:: images/mbr_slice_route_m3.png

   Routed slice, drawn by ``flow/image.tcl`` from the route DEF.
