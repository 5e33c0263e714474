First synthesis and the window size
===================================

Both levels were synthesized at the slow corner (SS, LVT first with RVT and
SLVT allowed) with registers kept as written and flops restricted to those
with a scan twin (``make synth-mbr_slice``, ``make synth-mbr_top``; commit
7bb2641 for the slice at W = 32, 273686a for the top). The slice was then
synthesized at W = 24, 20 and 16 from the same scripts, each in a copy of the
checkout.

================ ======== ========= =========== ==========================
Netlist          Cells    Registers Area (um2)  Four slices and top
================ ======== ========= =========== ==========================
slice, W = 32    28,978   5,350     5,188       164,841
slice, W = 24    23,775   4,550     4,462       144,029
slice, W = 20    21,429   4,150     4,095       134,645
slice, W = 16    19,198   3,746     3,768       125,721
top, own logic   48,929   8,932     8,237
================ ======== ========= =========== ==========================

The area includes the SRAMs (1,101 um2 in a slice, 1,376 um2 of park SRAMs at
the top). Each pair of window slots costs about 580 cells. The planned total
is about 112,000 cells, so the window was set to its smallest accepted size,
W = 16, which gives the nearest total (12% over). With W = 16 each half of the
window has exactly one slot for each instance, the guaranteed minimum.

The excess sits in the top, whose own logic came to 48,929 cells against the
planned 16,000: the admission unit (about 29,000 cells in a trial of its own,
with 1,024 flops of park queue heads, 640 of bucket levels and the four-way
token test) and the egress (8,000), crossbar (5,200) and register file
(7,600). This is over the specification's size limit for the top's
synthesized netlist (1.5 times 32,000, buffers aside). It is listed as open,
and an area pass on the top's own logic followed.
