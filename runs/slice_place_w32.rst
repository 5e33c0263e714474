Slice placement at W = 32
=========================

The slice at W = 32 (commit 51ea511) was placed on a core sized from the
synthesized netlist with scan flops for 52% utilization at 3:2
(127.22 x 84.78 um core). The SRAM columns stand at the west and east edges
with their pins toward the logic, and the 306 signal pins sit on M3 and M5 in
the east half of the south edge.

=========================== =========================================
Figure (SS, 5% OCV, scan)   Value
=========================== =========================================
setup WNS / TNS             +55.1 ps / 0
hold WNS (ideal clock)      -4.2 ps (``scan_in[1]``, before the tree)
global route overflow       0 (27.9% of tracks, M4 34%)
utilization                 54.3%
cells                       31,305
SLVT share                  4.7%
=========================== =========================================

The worst path ran from the window's fetch pointer to the data entry
register (+55 ps). The state loop from ``u_bst0`` read data through the
row compare to the enqueue registers had +196 ps, and into the ``u_bst0``
write pins +312 ps. No RTL change was needed for the slice. The placed
netlist was proved equal to the RTL.

The window was then set to 16 (see the first synthesis record), and the
slice outline is resized from the new netlist.

.. figure:: images/mbr_slice_w32_place.png

   Placed slice at W = 32, drawn by ``flow/image.tcl`` from the placed DEF.
