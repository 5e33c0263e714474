Floorplan of the memory bandwidth regulator
===========================================

The top level is two rows of two slices with a band of the top's logic between
the rows and a channel between the columns. Each slice copy is mirrored so
that its pin window faces the band and the channel. Requests enter on the
north edge over the channel and issues leave on the south edge over it, while
APB, scan, clocks and resets enter on the west edge at the band. The slice's
own floorplan is given in *Specification of the memory bandwidth regulator*,
section Floorplan.

Coordinates are in micrometers from the lower-left corner of the die and give
the lower-left corner of each placed object. The figures of placement come
from the placement of the top with trial slice views, commit 7ce4d8e. The
trial views are the abstract and timing model of a placed slice at W = 16, and
the SRAMs have typical-only models, so every timing and route figure here is
an estimate. The figures from the routed top will replace them.

Die and core
------------

============== ==============================================================
Item           Value
============== ==============================================================
die            235.98 x 247.32
core           233.82 x 245.16 at (1.08, 1.08), 4,330 sites by 908 rows
core aspect    0.954 (width over height)
routing        M1 to M7 for signals, M8 and M9 for power
============== ==============================================================

The core is two slice widths and the channel wide, 2 x 110.916 + 11.988 =
233.82, and two slice heights and the band high, 2 x 74.52 + 96.12 = 245.16.
A margin of 1.08 (four rows) surrounds it.

Slices
------

========== ================= ============ ========= ======================================
Instance   Origin            Orientation  Corner    Pin window, in die coordinates
========== ================= ============ ========= ======================================
u_slice0   (1.08, 171.72)    N            NW        south edge, x 56.5 to 97.5
u_slice1   (123.98, 171.72)  MY           NE        south edge, x 138.4 to 179.4
u_slice2   (1.08, 1.08)      MX           SW        north edge, x 56.5 to 97.5
u_slice3   (123.98, 1.08)    R180         SE        north edge, x 138.4 to 179.4
========== ================= ============ ========= ======================================

Mirroring about y takes a copy to the east column and mirroring about x to the
south row. Every pin window therefore lies on the edge that faces the band and
in the half of the slice nearer the channel. The four copies carry 16 SRAMs in
four columns. The ``u_qdat`` and ``u_qlnk`` columns of the two slices beside
the channel stand next to it, and form the SRAM group that each channel's
bumps feed.

=================== ======================= ========================
SRAM group          x                       y
=================== ======================= ========================
north channel       102.55 to 133.43        176.04 to 244.20
south channel       102.55 to 133.43        3.12 to 71.28
=================== ======================= ========================

The ``u_bst0`` and ``u_bst1`` columns stand at the west and east edges of the
core.

Channel and band
----------------

The channel runs from x 112.00 to 123.98 (11.99 wide) north and south of the
band. It is the widest multiple of the 0.054 site within the specification's
limit of 12 um for a plain channel (222 sites), and it carries the request and
issue pin windows and a bump column of each rail. Soft placement blockages keep
the global placer out of it, since hard ones would leave the taps of its rows
without a place.

The band runs from y 75.60 to 171.72 (96.12 high, 356 rows) across the whole
core. Its content is about 9,150 um2 of cells after placement repair and the
two park SRAMs (1,404 um2). That content would fit a band of 84.8 (314 rows)
at 53%, but the height is set by the wiring north of the monitor site. The
pin window of ``u_slice1`` lies above the site, and the wiring to it and to
the ingress shares the strip between the site's north edge and the band's
north edge. With the site's north edge 26 above the die center, the strip is
half the band height less 26:

================ ============ ===========================================
Band height      Strip        Overflow at placement
================ ============ ===========================================
84.8 (314 rows)  16.4         163 tracks (trial placement, not kept)
96.12 (356 rows) 22.06        59 tracks, at the site's north-west corner
================ ============ ===========================================

The band holds its content at a density of 47.9%. The
remaining overflow is left to the router.

Monitor site
------------

The site is 20 x 20, from (129.99, 129.66) to (149.99, 149.66), with its
lower-left corner 12 east and 6 north of the die center (117.99, 123.66). It
blocks placement and routing on M1 to M7. The rows that cross it are split
into a west part and an east part, so that no tap cell lands in it. The M8 and
M9 straps pass over it.

Park SRAMs
----------

============ ================== ============ ===============================
Instance     Origin             Orientation  Size
============ ================== ============ ===============================
u_park0      (152.01, 104.76)   MY           16.72 x 42.0, ``fakeram_256x64``
u_park1      (218.16, 104.76)   R0           16.72 x 42.0, ``fakeram_256x64``
============ ================== ============ ===============================

Both are centered in the band height on a 2.16 step, which keeps their pins on
M4 tracks. ``u_park0`` stands one halo (2.0) east of the monitor site and
``u_park1`` flush with the core's east edge. Their pins face each other, and
the park logic lies between them.

Pins
----

========================================= ======= ================== ====== ==================
Ports                                     Edge    Pins placed in     Pins   Layers as placed
========================================= ======= ================== ====== ==================
``req0_*``, ``req1_*``, ``req_throttle``  north   x 113.1 to 123.9   156    M3 91, M5 65
``iss0_*``, ``iss1_*``                    south   x 112.0 to 123.9   132    M3 78, M5 54
APB, scan, clocks, resets                 west    y 75.7 to 171.7    109    M4
========================================= ======= ================== ====== ==================

The request and issue windows are the channel's width (x 112.00 to 123.98). Pins alternate between
M3 and M5, so that neighbours lie on different layers, and each layer takes a
pin on every other track: one per 72 nm on M3 (36 nm pitch) and one per 96 nm
on M5 (48 nm pitch). The 11.99 window then holds 166 pins on M3 and 124 on
M5, 290 in all, and 249 when the two layers strictly alternate at a 48 nm
step. The north edge needs 156 and the south edge 132, so no margin strip is
needed to widen either window. The west window is the band's height on M4 and
holds about 1,000 pins at one per 96 nm.

Power grid and bumps
--------------------

========= ========= ======== =================================================
Layer     Width     Pitch    Use
========= ========= ======== =================================================
M1, M2    0.018     rows     rails in the band
M5        0.12      5.4      straps in the band, as in the slice
M6        0.288     5.4      straps in the band, as in the slice
M7        0.544     10.8     over the whole core, landing on the slices' M6
                             strap pins
M8        1.6       10.0     over the whole die, the monitor site included
M9        1.6       10.0     over the whole die, carrying the bumps' current
========= ========= ======== =================================================

The pitch is that of one net, VDD and VSS straps alternating. The park SRAMs'
supply pins on M4 are reached from the M5 straps over them.

Each rail has its own bump array at a 50 pitch, with 16 x 16 pads. The columns
are centered on the channel and the VSS rows on the band's middle, and the VDD
rows lie half a pitch from the VSS rows.

====== =============================================== ========================== =======
Rail   Rows (y)                                        Columns (x)                Bumps
====== =============================================== ========================== =======
VSS    23.66, 73.66, 123.66, 173.66, 223.66            17.99, 67.99, 117.99,      25
                                                       167.99, 217.99
VDD    48.66, 98.66, 148.66, 198.66                    same as VSS                20
====== =============================================== ========================== =======

The column at x 117.99 puts a VSS bump (y 23.66) and a VDD bump (y 48.66) over
the south SRAM group, and a VDD bump (y 198.66) and a VSS bump (y 223.66) over
the north one. The M9 straps are placed so that every pad lies over straps of
its own net, and the IR drop model feeds each pad at points every 4 along
those straps. No static IR drop run has been made yet.

Paths between ingress, slices and issue pins
--------------------------------------------

A register stage is a flop on the path. From ingress to a slice the path has
three: the ingress data register (edge 0), the admission lane register
(edge 1) and the crossbar output register on the slice's ``enq`` pins
(edge 2). No repeater stage was needed. From a slice to the issue pins it has
two: the egress FIFO entry (edge 7) and the egress output register on the
``iss*`` pins (edge 8). The route length is the sum of the Manhattan distances
between the cells of the path, pins included. For the issue side it is the
worst over the 64 data bits, the four FIFO entries and both ports, taken from
the placed DEF of the same run.

========== ============= ============ ============= ============
Slice      Ingress to slice           Slice to issue pins
---------- -------------------------- --------------------------
\          Stages        Route        Stages        Route
========== ============= ============ ============= ============
u_slice0   3             227          2             274
u_slice1   3             206          2             377
u_slice2   3             255          2             221
u_slice3   3             258          2             302
========== ============= ============ ============= ============

With the three edges through the slice, a request to any slice reaches the
controller at edge 9 without contention, within the specification's bound of
11. The timing of these paths
against the slice's port budgets is given in *Specification of the memory
bandwidth regulator*, section Budgets.

The same placement gave these figures for the whole top.

================================== =========================
Figure (SS, ideal clock)           Value
================================== =========================
setup WNS                          +43.8 ps
hold WNS                           +22 ps
overflowed tracks                  59
SLVT share                         24.5%
================================== =========================
