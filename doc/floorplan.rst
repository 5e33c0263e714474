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
``iss0_*``, ``iss1_*``                    south   x 112.04 to 123.92 132    M3 74, M5 58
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
the north one. The park SRAMs' supply pins on M4 are reached from the M5
straps over them.

Power grid
~~~~~~~~~~

The grid feeds the band's cells through M1 and M2 rails and each slice at its
M6 strap pins, and is itself fed from the M9 straps under the bumps. The bump
array is the one given above. Widths and pitches are in micrometers, and a
pitch is that of one net, with VDD and VSS straps alternating at half of it.

====== ====== ====== ========================================== ==========================
Layer  Width  Pitch  Placement                                  Cuts to the layer below
====== ====== ====== ========================================== ==========================
M1, M2 0.018  rows   rails in the band and the channel
M5     0.12   5.4    band and channel, as in the slice
M6     0.288  5.4    band and channel, as in the slice
M7     0.544  10.8   band and channel                           V6 at a 0.078 pitch
M7     0.544  5.4    over each slice, a VSS and a VDD strap     V6 at a 0.078 pitch, on
                     1.35 west and east of its middle           the slice's pins
M8     1.4    5.0    whole die                                  V7, full arrays
M9     1.4    5.0    whole die, VSS on each bump column         V8 at a 0.114 pitch
====== ====== ====== ========================================== ==========================

The sign-off's drop check takes each slice's 13.41 mW (19.2 mA at 0.7 V) as one
load at the middle of its M6 strap pins, at x 56.538 in the west column and
179.388 in the east. With M7 at a 10.8 pitch over the slices too, the nearest
VDD straps of ``u_slice2`` lay 4.16 and 6.64 from that point, and each of its
14 VDD pins carried up to 1 mA over 5.5 ohm of 0.288 wide M6 to the nearer one.
That run made half of the slice's 10.93 mV. The six-cut V6 arrays (1.37 ohm)
added about 1 mV, and the M7, M8 and M9 mesh between the slice's middle and the
bumps the rest.

The top routes almost no signal on M7 over the slices (0.4 mm of its 44.6 mm of
M7 wire), so the slices get M7 at half the band's pitch. This halves the
longest run along the pins for any load, and the pair of straps around the
middle leaves the check's load point 1.35 from a strap of each net. With the
pair shifted so that one net's strap lies on the middle, the worst rail read
0.67% to 0.74% instead of 0.68%. The band keeps its 10.8 pitch, since its
signals use M7. M8 and M9 carry no signals and run at a 5.0 pitch, which
shortens the M7 runs to the next M8 strap to 2.5 and doubles the current paths
toward the bumps. Their 1.4 width leaves the 1.0 spacing that wide M8 and M9
shapes need. The M9 straps are placed so that a VDD pad covers four VDD straps
(the outer two in part) and a VSS pad three, because VDD has four bump rows to
the five of VSS. A V6 pitch of 0.078 gives 28 cuts where M7 crosses an M6
strap, in place of 6.

The drop check feeds each pad at points every 4 along each strap of its net
under it, 320 points for VDD and 300 for VSS, which ``make bumps`` writes for
the sign-off's configuration. The drops at the workload's 68.4 mW are:

================================= ================== =================
Figure                            VDD                VSS
================================= ================== =================
worst drop                        0.68%, 4.75 mV     0.60%, 4.23 mV
where                             ``u_slice2``       ``u_slice2``
worst cell of the band            2.84 mV            2.81 mV
================================= ================== =================

The routed top of the fourth sign-off, with M7 at 10.8 over the slices, M8 and
M9 at 10.0 and six-cut V6 arrays, dropped 1.56% (10.93 mV) on VDD at
``u_slice2`` and 1.14% (7.97 mV) on VSS at ``u_slice3``. With this grid in
its place, that layout drops the same 4.75 mV and 4.23 mV at ``u_slice2``.

The figures above are of the fourth sign-off's layout, which did not yet hold
the park queues' flop window. On the routed top with the window, the fifth
sign-off (runs/signoff_5.rst) read 0.92% (6.45 mV) on VDD and 0.85%
(5.92 mV) on VSS, both at the park logic's root clock buffer (x 156.7,
y 125.0), which leaves 0.68 points of the top's 1.6% share.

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
micrometers and delays in picoseconds. The table is from ``make
slice-paths-final`` on the layout of sign-off 5 (commit 0eba60e), whose final
DEF is that of release 1.0 (commit 7768c26, runs/release_1_0.rst).

========== ======= ======= ========= ======= ======= ======= =======
Slice      Ingress to slice                  Slice to issue pins
---------- --------------------------------- -----------------------
\          Stages  Wire    Into      Delay   Stages  Wire    Delay
                           ``enq``
========== ======= ======= ========= ======= ======= ======= =======
u_slice0   3       430     41        183     2       287     316
u_slice1   3       572     63        239     2       382     534
u_slice2   3       495     69        226     2       242     300
u_slice3   3       491     127       275     2       346     475
========== ======= ======= ========= ======= ======= ======= =======

With the three edges through the slice, a request to any slice reaches the
controller at edge 9 without contention, within the specification's bound of
11 (``test=latency`` gives 9 at every slice on the same commit and in the
release run). The worst
issue side is that of ``u_slice1``, 534 ps of its 540 ps share, into the
enable of an egress FIFO entry's clock gate. The egress FIFO pointers count in
a Johnson code, so the write decode that took ``u_slice3``'s issue side to
549 ps in an earlier layout is a single gate. The timing of these paths
against the slice's port budgets is given in *Specification of the memory
bandwidth regulator*, section Budgets.

Slice budgets
~~~~~~~~~~~~~

``make slice-budgets`` measures the top's side of every group of slice ports
in every copy, as the specification's section Budgets defines it, at SS with
ideal clocks on the top's extracted wires. It fails where a group exceeds its
share, 540 ps in ``func`` and 4,000 ps for the scan ports in ``shift``
(``make slice-budgets-case`` holds the issue side to 200 ps and sees it fail).
The ``control`` group holds ``epoch``, ``wgt_value``, ``cfg_batch``,
``rst_n`` and ``cnt_conflict``. Delays are in picoseconds.

========== ====== ========== ====== ========== ======= =====
Copy       enq    enq_credit iss    iss_credit control scan
========== ====== ========== ====== ========== ======= =====
u_slice0   183.1  256.4      316.3  232.1      407.0   102.1
u_slice1   238.9  369.2      534.0  367.1      434.7   138.8
u_slice2   226.6  259.5      299.6  157.3      446.8   109.2
u_slice3   275.2  257.3      474.6  223.4      436.4   149.9
========== ====== ========== ====== ========== ======= =====

Every group of every copy is within its share. The conflict counts, whose
paths took 773 to 836 ps through the re-weighting adder tree before, are now
captured in a register at the top's side of the pins, so that the ``control``
group peaks at 446.8 ps (``u_slice2``, on ``rst_n``).

The fifth sign-off (runs/signoff_5.rst) gave these figures for the whole
top, from the layout of commit 0eba60e. The release run (runs/release_1_0.rst)
read the same layout and the same slacks.

================================================= =========================
Figure                                            Value
================================================= =========================
setup WNS (SS, propagated clock)                  +52.9 ps
hold WNS (FF, propagated clock)                   +12.0 ps
overflowed tracks at placement                    72
overflowed tracks after global route              246
router violations                                 0
routed signal wire                                659,352 um
utilization                                       80.2%
SLVT share, final netlist                         22.9%
================================================= =========================
