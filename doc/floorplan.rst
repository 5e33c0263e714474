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
the lower-left corner of each placed object. The figures come from the routed
top of commit 9c0a3a1, which reads the views of the routed slice. The SRAMs
have typical timing views only, which stand at every corner, so every timing
figure here is an estimate.

Die and core
------------

============== ==============================================================
Item           Value
============== ==============================================================
die            235.926 x 247.32
core           233.766 x 245.16 at (1.08, 1.08), 4,329 sites by 908 rows
core aspect    0.954 (width over height)
routing        M2 to M7 for signals, M8 and M9 for power
============== ==============================================================

The core is two slice widths and the channel wide, 2 x 110.916 + 11.934 =
233.766, and two slice heights and the band high, 2 x 74.52 + 96.12 = 245.16.
A margin of 1.08 (four rows) surrounds it.

Slices
------

========== ================= ============ ========= ======================================
Instance   Origin            Orientation  Corner    Pin window, in die coordinates
========== ================= ============ ========= ======================================
u_slice0   (1.08, 171.72)    N            NW        south edge, x 56.59 to 97.51
u_slice1   (123.93, 171.72)  MY           NE        south edge, x 138.42 to 179.33
u_slice2   (1.08, 1.08)      MX           SW        north edge, x 56.59 to 97.51
u_slice3   (123.93, 1.08)    R180         SE        north edge, x 138.42 to 179.33
========== ================= ============ ========= ======================================

Mirroring about y takes a copy to the east column and mirroring about x to the
south row. Every pin window therefore lies on the edge that faces the band and
in the half of the slice nearer the channel. Each window holds the copy's 306
signal pins, all on M3. The four copies carry 16 SRAMs in four columns. The
``u_qdat`` and ``u_qlnk`` columns of the two slices beside the channel stand
next to it, and form the SRAM group that each channel's bumps feed.

=================== ======================= ========================
SRAM group          x                       y
=================== ======================= ========================
north channel       102.55 to 133.38        176.04 to 244.20
south channel       102.55 to 133.38        3.12 to 71.28
=================== ======================= ========================

The ``u_bst0`` and ``u_bst1`` columns stand at the west and east edges of the
core.

Channel and band
----------------

The channel runs from x 111.996 to 123.93 (11.934 wide, 221 sites) north and
south of the band. It carries the request and issue pin windows and a bump
column of each rail. Its width must stay within the specification's limit of
12 um for a plain channel, and the pins of each east copy must land on M3
tracks. The M3 tracks lie at 0.009 plus a multiple of 0.036, and the slice's
pins lie at the same offsets from its own origin. A copy mirrored about y
therefore has its pins on tracks only when its origin lies 0.018 off the
0.036 grid. The west edge of the channel (111.996) lies on that grid and a
site is 0.054 wide, so the channel must be an odd number of sites. 221 sites
(11.934) is the widest odd count within 12 um. With 222 sites (11.988) the
east copies had to move to x 124.002 to put their pins on tracks, which
widened the channel to 12.006.

Soft placement blockages keep the global placer out of the channel, since hard
ones would leave the taps of its rows without a place. Port buffering and
timing repair later place cells in its rows, 201 in the north half and 315 in
the south half.

The band runs from y 75.60 to 171.72 (96.12 high, 356 rows) across the whole
core. Its content is 7,991 um2 of cells after routing (7,417 after placement)
and the two park SRAMs (1,404 um2). That content would fit a band of 84.78
(314 rows) at 48%, but the height is set by the wiring north of the monitor
site. The pin window of ``u_slice1`` lies partly above the site, and the
wiring to it and to the ingress shares the strip between the site's north edge
and the band's north edge. With the site's north edge 26 above the die center,
the strip is half the band height less 26:

================ ============ ==================================================
Band height      Strip        Overflow
================ ============ ==================================================
84.78 (314 rows) 16.39        163 tracks at placement (trial placement of
                              commit 7ce4d8e, not kept)
96.12 (356 rows) 22.06        43 tracks at placement, 197 after global route
================ ============ ==================================================

The band holds its content at a density of 42.6%, the monitor site excluded.
At this height the overflow no longer lies north of the site. At placement it
lies along the site's south edge and on toward the park SRAMs (x 130 to 185, y
128 to 135). After global route most of it lies in the band's south strip on
both sides of the channel (x 98 and x 120 to 145, y 77 to 95), where the egress
logic feeds the issue pins, and around the site's south-east corner toward
``u_park0``. The router clears all of it, and the routed top has no
violations.

Monitor site
------------

The site is 20 x 20, from (129.963, 129.66) to (149.963, 149.66), with its
lower-left corner 12 east and 6 north of the die center (117.963, 123.66). It
blocks placement and routing on M1 to M7, and a soft blockage 1.5 wide around
it keeps the placer from packing cells against its edges. The rows that cross
it are split into a west part and an east part, so that no tap cell lands in
it. The M8 and M9 straps pass over it.

Park SRAMs
----------

============ ================== ============ ===============================
Instance     Origin             Orientation  Size
============ ================== ============ ===============================
u_park0      (160.002, 103.68)  MY           16.72 x 42.0, ``fakeram_256x64``
u_park1      (218.106, 103.68)  R0           16.72 x 42.0, ``fakeram_256x64``
============ ================== ============ ===============================

Both are centered in the band height and moved up to the next 2.16 step
(from 102.66 to 103.68), which keeps their pins on M4 tracks. ``u_park0``
stands a routing channel (8.0) and one halo (2.0) east of the monitor site,
because the park logic's wires between the site and the SRAM overflowed a
bare halo. ``u_park1`` stands flush with the core's east edge, on the last
site that holds it. Their pins face each other, and the park logic lies
between them. A soft blockage 3.0 wide beyond the halo on each pin side leaves
the tracks of the pins' M4 escapes free of cells.

Pins
----

========================================= ======= ================== ====== ==================
Ports                                     Edge    Pins placed in     Pins   Layers as placed
========================================= ======= ================== ====== ==================
``req0_*``, ``req1_*``, ``req_throttle``  north   x 112.04 to 123.92 156    M3 93, M5 63
``iss0_*``, ``iss1_*``                    south   x 112.04 to 123.92 132    M3 76, M5 56
APB, scan, clocks, resets                 west    y 75.66 to 171.66  109    M4
========================================= ======= ================== ====== ==================

The request and issue windows are the channel's width (x 111.996 to 123.93).
Pins are spread over M3 and M5, mostly with neighbours on different layers,
and each layer takes a pin on every other track: one per 72 nm on M3 (36 nm
pitch) and one per 96 nm on M5 (48 nm pitch). The 11.934 window then holds 166
pins on M3 and 124 on M5, 290 in all. The north edge needs 156 and the south
edge 132, so no margin strip is needed to widen either window. The west window
is the band's height on M4 and holds about 1,000 pins at one per 96 nm.

The request pins lie 75 north of the band, where the ingress registers stand.
Every request input drives a buffer in the channel's north half, and the
longest of these nets runs 61 from its pin. The port buffers of the issue
outputs stand in the channel's south half.

Power grid and bumps
--------------------

========= ========= ======== =================================================
Layer     Width     Pitch    Use
========= ========= ======== =================================================
M1, M2    0.018     rows     rails in the band and the channel
M5        0.12      5.4      straps in the band and the channel, as in the
                             slice
M6        0.288     5.4      straps in the band and the channel, as in the
                             slice
M7        0.544     10.8     over the whole core, landing on the slices' M6
                             strap pins
M8        1.6       10.0     over the whole core, the monitor site included
M9        1.6       10.0     over the whole core, carrying the bumps' current
========= ========= ======== =================================================

The pitch is that of one net, VDD and VSS straps alternating. The park SRAMs'
supply pins on M4 are reached from the M5 straps over them.

Each rail has its own bump array at a 50 pitch, with 16 x 16 pads. The columns
are centered on the channel and the VSS rows on the band's middle, and the VDD
rows lie half a pitch from the VSS rows.

====== =============================================== ========================== =======
Rail   Rows (y)                                        Columns (x)                Bumps
====== =============================================== ========================== =======
VSS    23.66, 73.66, 123.66, 173.66, 223.66            17.963, 67.963, 117.963,   25
                                                       167.963, 217.963
VDD    48.66, 98.66, 148.66, 198.66                    same as VSS                20
====== =============================================== ========================== =======

The column at x 117.963 puts a VSS bump (y 23.66) and a VDD bump (y 48.66) over
the south SRAM group, and a VDD bump (y 198.66) and a VSS bump (y 223.66) over
the north one. The M9 straps are placed with a VSS strap 2.5 west and a VDD
strap 2.5 east of each bump column, so that every pad lies over two straps of
its own net, the outer one in part. The IR drop model feeds each pad at points
every 4 along those straps. The sign-off's static IR drop of the top was
1.56% in its third run (runs/signoff_3.rst), against the top's 1.6% share.

Paths between ingress, slices and issue pins
--------------------------------------------

A register stage is a flop on the path. From ingress to a slice the path has
three: the ingress register (edge 0), the admission lane register (edge 1) and
the crossbar output register on the slice's ``enq`` pins (edge 2). No repeater
stage was needed. From a slice to the issue pins it has two: the egress FIFO
register (edge 7) and the egress output register on the ``iss*`` pins
(edge 8).

The stages are counted in the netlist, one level per flop, from the ingress
registers to the crossbar register that launches the worst setup path into the
slice's ``enq`` pins. Each hop back toward ingress is the worst setup path into
the next register from the level before it. On the issue side the chain starts
at the egress register that captures the worst setup path out of the ``iss``
pins and ends at the issue ports. In the routed top the worst hop into the
lane register starts at the ingress ``read_slot`` register rather than at a
data register.

The wire of a side is the sum of the routed lengths of the nets on those worst
setup paths. A net counts whole, every branch included, so a net that fans out
adds all of its length. The wire into the ``enq`` pins is that of the last hop
alone. The delays are taken at SS with an ideal clock on the extracted wires.
Into the ``enq`` pins the delay runs from the launching edge, out of the
``iss`` pins it runs to the egress register with its setup time, and each is
the worst over every pin. The top's share of either is 540 ps. Lengths are in
micrometers and delays in picoseconds.

========== ======= ======= ========= ======= ======= ======= =======
Slice      Ingress to slice                  Slice to issue pins
---------- --------------------------------- -----------------------
\          Stages  Wire    Into      Delay   Stages  Wire    Delay
                           ``enq``
========== ======= ======= ========= ======= ======= ======= =======
u_slice0   3       554     38        162     2       373     461
u_slice1   3       583     19        131     2       317     433
u_slice2   3       591     110       241     2       297     354
u_slice3   3       610     93        257     2       599     549
========== ======= ======= ========= ======= ======= ======= =======

With the three edges through the slice, a request to any slice reaches the
controller at edge 9 without contention, within the specification's bound of
11. The issue side of ``u_slice3`` takes 549 ps, 9 ps over its share. Its
worst path runs from ``iss_data[5]`` through the write enable decode of egress
FIFO 0 to the FIFO's write pointer. With the propagated clock of the routed
tree the worst path out of its ``iss`` pins has 318 ps of slack. At placement, with each net estimated as
the half perimeter of its pins, the wire was 521 to 604 on the ingress side
and 272 to 434 on the issue side. The timing of these paths against the
slice's port budgets is given in *Specification of the memory bandwidth
regulator*, section Budgets.

The same run gave these figures for the whole top.

================================================= =========================
Figure                                            Value
================================================= =========================
setup WNS (SS, propagated clock)                  +36.9 ps
hold WNS (FF, propagated clock)                   +12.9 ps
overflowed tracks at placement                    43
overflowed tracks after global route              197
router violations                                 0
routed signal wire                                490,309 um
SLVT share                                        12.2%
================================================= =========================
