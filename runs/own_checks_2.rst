Own checks on the fourth sign-off's layouts
===========================================

The project's own checks ran on the tree of commit 84172ef and on the fourth
sign-off runs (runs/signoff_4.rst): ``make own-checks`` (the four-state
reset check, the SLVT share, the scan shift, the flat timing and its
clock-pin slew case) and ``make check-floorplan`` for each level. All passed.
The layouts and the RTL are those of the first record
(runs/own_checks_1.rst), and every figure came out the same.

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
      clock slew func   SS      49.4 ps at u_slice2/u_bst0/u_macro/rclk (23966 pins)
      clock slew func   FF      28.6 ps at u_slice1/u_bst1/u_macro/rclk (23966 pins)
    flat_timing: PASS, mbr_top: worst setup 13.2 ps (func SS), worst hold 12.1 ps (func FF),
      4 blocks, 156632 nets in 4 parasitics files
    flat_timing: FAIL, mbr_slice: 4 faults in 4 sessions       (the slew case, as intended)
    floorplan and scan targets met                             (each level)

The flat timing's worst setup path is the one named in runs/signoff_3.rst,
from a conflict counter of ``u_slice3`` to the re-weighting unit's copy.

.. figure:: images/mbr_top_route.png

   Routed top, drawn by ``flow/image.tcl`` from the route DEF.

.. figure:: images/mbr_slice_route_m3.png

   Routed slice, drawn by ``flow/image.tcl`` from the route DEF.
