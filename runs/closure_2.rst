Closure 2: layout of the smaller top
====================================

The area passes of release 1.1 (runs/area_1.rst) took the top's synthesis from
59,018 to 48,397 cells. Each attempt was laid out from synthesis to global
route with the slice views of release 1.0, and judged there by the flow's own
reports: the cells at global route, the hold buffers that repair put in, the
overflow that the global route ends with, and setup at SS and hold at the
worst corner. The last layout was then routed. Every trial ran at 8 threads.

Trials
------

===== =========== ======================================= ======== ======= ======= ======== ======== =======
Trial Commit      Change                                  Synth    Cells   Hold    Overflow Setup    Hold
                                                          cells    at GRT  buffers (tracks) (ps)     (ps)
===== =========== ======================================= ======== ======= ======= ======== ======== =======
1.0   7768c26     release 1.0                             59,018   72,706  3,209   246      +22.0    -9.0
1     88854be     first area pass                         53,911   70,803  about   589      -4.2     -21.9
                                                                           8,000
2     88854be*    chains grouped by clock gate, ended on  53,911   63,545  1,091   955      +23.2    +1.2
                  a register with a reset
3     026b754     enq_data reset kept, park cells padded  50,785   59,554  1,085   288      +18.2    +4.2
4     40c5272     token flags by subtraction              48,397   58,731  1,265   692      +11.8    +7.1
5     da0a0d5*    park SRAMs stacked at the east edge     48,397   57,596  1,077   115      +19.9    +5.6
6     da0a0d5     soft ring of 3 um around the site       48,397   56,580  --      112      +27.6    +10.1
7     da0a0d5*    soft channels east and north of the     48,397   57,416  1,143   138      +23.2    +9.1
                  site
8     da0a0d5*    channels, no padding of the park cells  48,397   57,214  --      118      +6.0     +8.3
9     da0a0d5*    the park logic held in a region east    48,397   --      --      331,351  --       --
                  of the site
10    after       placement density 0.52                  48,397   57,404  1,002   58       +24.5    +10.5
      da0a0d5
===== =========== ======================================= ======== ======= ======= ======== ======== =======

Commits marked * are working copies on top of that commit, with the change of
the row. The release 1.0 row is that release's own layout; its hold buffers
are those of the clock tree and global route stages (another 2,026 came at
detailed routing).

Hold buffers on the scan path
-----------------------------

In trial 1 hold repair put 3,339 buffers in at the clock tree stage and about
4,700 more at global route. Nearly all of them were on SI pins. The chains are
stitched by location, and a chain stepped between flops behind different clock
gates, or between gated and ungated flops, every few flops. Their clocks
arrive tens of ps apart, and a flop-to-flop shift path has no logic to absorb
that at the FF corner. Release 1.0 had the same fault on a smaller scale:
4,171 of its 5,235 hold buffers were on SI pins, mostly before the heads,
FIFO entries and crossbar entries, which were already gated. The stitching
now keeps the flops of each clock gate together at the place of the first of
them (trial 2), which cut the hold buffers to about 1,100.

Overflow around the monitor site
--------------------------------

With ``u_park0`` between the monitor site and the park logic (trials 1 to 4),
the site's obstruction of every layer and the SRAM's of the lower layers left
the park logic's wires to the west of the band only the strip between the
site and the north slices, and the global route overflowed there and over
``u_park0``, by 288 to 955 tracks from one trial to the next. Stacking both
SRAMs at the east edge of the band, their pins west toward the logic
(trial 5), brought the overflow to about 115 tracks, all at the corners of the
site. Soft channels beside the site (trial 7), a larger ring (5 um, 136
tracks) and a lower density (0.50, 102 tracks) only moved it. A region that
held the park logic east of the site (trial 9) left the placer with most of
the park cells crowded against the region's west edge and the route failed,
so it was dropped. A placement density of 0.52 (trial 10), which the smaller
design leaves room for, gave the lowest figure, 58 tracks around the site: 26
below its south-east corner, 11 below its middle and south-west corner, 13 at
and north of its north-west corner and 8 scattered. The target of no overflow before detailed routing is not met, and
stands as a row of signoff/pending. The router clears the rest.

Routed top
----------

Trial 10 was routed (commit after da0a0d5 with density 0.52). The flow's own
reports, with extracted wires:

.. code-block:: text

   ss setup wns 38.03028869628906 tns 0.0
   ff hold wns 10.243244171142578 tns 0.0
   router violations: 0

make slice-budgets on the routed top found all 24 groups within 540 ps, the
worst being ``u_slice1``'s issue side at 507.6 ps, through the enable of an
egress FIFO entry's clock gate, and its control group at 502.2 ps (release
1.0: 534.0 ps on the issue side). On the routed top of trial 6 the worst had
been 463.3 ps.

======================================== ============ ============
Figure                                   Release 1.0  Trial 10
======================================== ============ ============
cells at synthesis                       59,018       48,397
registers                                13,792       13,544
cells in the final netlist               74,732       57,404
buffers in the final netlist             9,128        4,297
inverters in the final netlist           16,055       11,758
SLVT share of the final netlist          22.9%        16.8%
overflow after global route              246          58
setup at SS, routed (flow)               +44.8 ps     +38.0 ps
hold, routed (flow)                      +12.0 ps     +10.2 ps
======================================== ============ ============

Cells added by the layout
-------------------------

Of the 9,015 cells that the layout adds to the 48,389 of the floorplan, 7,458
come at placement: 350 port buffers, then the timing repair of the
placement, which rebuilds about 600 cones of logic and adds about 2,200
buffers and 4,700 inverters to meet setup on the paths that synthesis left
at up to 200 ps short by its estimate. The clock tree stage adds 831 (the
tree's 969 buffers and about 500 hold buffers, less the inverters that
resizing takes out) and global route 726 (about 500 hold buffers, the rest
repair). No buffering against crosstalk is added at the top, since no limit
calls for it. The scan path's hold buffers were the one group that no limit
called for, and went with the stitching by clock gate.

Not run
-------

The trials were judged by the flow's reports. The sign-off command's checks
were run on the routed top of trial 10 in sign-off 8 and the release run.
