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
the lower-left corner of each placed object. Unless another run is named, the
figures come from the routed top of commit 244afcb, which reads the views of
the routed slice. The release 1.1 run (runs/release_1_1.rst, commit 3fcf289)
built the same layout, byte for byte, and gave the same sign-off figures. The SRAMs have typical timing views only, which stand at
every corner, so every timing figure here is an estimate.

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
timing repair later place cells in its rows, 274 in the north half and 291 in
the south half.

The band runs from y 75.60 to 171.72 (96.12 high, 356 rows) across the whole
core. Its content is 9,740 um2 of cells after routing (9,361 after placement)
and the two park SRAMs (1,404 um2). That content would fill 57% of a band of
84.78 (314 rows), but the height is set by the wiring north of the monitor
site. The pin window of ``u_slice1`` lies partly above the site, and the
wiring to it and to the ingress shares the strip between the site's north edge
and the band's north edge. With the site's north edge 26 above the die center,
the strip is half the band height less 26. The overflow is in tracks, as the
global route at the end of placement and the global route stage leave it.

================ ====== ============================================ ========= ============
Band height      Strip  Layout                                       Placement Global route
================ ====== ============================================ ========= ============
84.78 (314 rows) 16.39  trial placement of commit 7ce4d8e, not kept  163       --
96.12 (356 rows) 22.06  commit 9c0a3a1                               43        197
96.12 (356 rows) 22.06  release 1.0 (commit 7768c26)                 72        246
96.12 (356 rows) 22.06  commit 244afcb                               0         58
================ ====== ============================================ ========= ============

The band holds its content at a density of 50.5%, the monitor site excluded
(42.6% in the layout of commit 9c0a3a1). The global placer aims at a density
of 0.52, for which the logic has left room since the area passes, and the
cells of the park logic, like those of the egress logic, carry one site of
padding on each side. At 0.6, the aim until commit 244afcb, the park logic
packed against the monitor site and the global route overflowed by 112
tracks (trial 6 of runs/closure_2.rst).

At this height the overflow no longer lies north of the site. The placement
of commit 244afcb ends its global route without overflow. After global route
58 tracks on 54 gcell edges remain, most of them on M4 (34) and M6 (14), and
all within 18 of the monitor site, where the stage's congestion report places
them:

============================================= ============ ============ ======
Where                                         x            y            Tracks
============================================= ============ ============ ======
below the site's south-east corner            146 to 150   118 to 129   26
below the site's middle and south-west corner 130 to 142   126 to 129   11
at and north of the site's north-west corner  129 to 131   149 to 157   13
elsewhere around the site                     136 to 158   112 to 168   8
============================================= ============ ============ ======

The router clears all of it, and the routed top has no violations. In the
layout of commit 9c0a3a1 most of the overflow after global route lay in the
band's south strip on both sides of the channel (x 98 and x 120 to 145, y 77
to 95), where the egress logic feeds the issue pins, and around the site's
south-east corner toward ``u_park0``, which then stood east of the site.

Monitor site
------------

The site is 20 x 20, from (129.963, 129.66) to (149.963, 149.66), with its
lower-left corner 12 east and 6 north of the die center (117.963, 123.66). It
blocks placement and routing on M1 to M7, and a soft blockage 3.0 wide around
it (1.5 until commit da0a0d5) keeps the placer from packing cells against its
edges, whose gcells the site's obstruction already narrows. The rows that cross
it are split into a west part and an east part, so that no tap cell lands in
it. The M8 and M9 straps pass over it.

Park SRAMs
----------

============ ================== ============ ===============================
Instance     Origin             Orientation  Size
============ ================== ============ ===============================
u_park0      (218.106, 77.76)   R0           16.72 x 42.0, ``fakeram_256x64``
u_park1      (218.106, 127.44)  R0           16.72 x 42.0, ``fakeram_256x64``
============ ================== ============ ===============================

The instances are ``u_admission.u_park/u_park0/u_macro`` and
``u_admission.u_park/u_park1/u_macro``. Both stand flush with the core's east
edge, on the last site that holds them, one above the other. ``u_park0`` is
placed on the lowest 2.16 step that leaves a halo (2.0) above the band's south
edge and ``u_park1`` on the highest that leaves one below its north edge, which
keeps their pins on M4 tracks and leaves 7.68 between them. Their pins lie on
their west edges, toward the park logic, which fills the band between them and
the monitor site. A soft blockage 3.0 wide beyond the halo on the pin side
(x 213.106 to 216.106) leaves the tracks of the pins' M4 escapes free of cells.

Until commit da0a0d5 ``u_park0`` stood mirrored (MY) at (160.002, 103.68), a
routing channel of 8.0 and one halo east of the site, with the park logic
between it and ``u_park1`` at (218.106, 103.68). The site's obstruction and
that SRAM's left the park logic's wires to the west of the band only the
strip north of the site, and the global route overflowed there and over
``u_park0`` by 288 to 955 tracks in the layout trials of release 1.1
(runs/closure_2.rst). With both SRAMs stacked at the east edge, the park logic
reaches the west over every layer, and the overflow fell to about 115 tracks
before the ring and the density were changed.

ECO cells of release 1.2
------------------------

Release 1.2 adds 19 cells to release 1.1's routed top, all in the APB bridge
at the west edge of the band, between x 1.6 and 4.6 and y 119.3 and 125.8.
They decode the word address that the ``request_address`` flops hold (x 2.3
to 4.1, y 121.5 to 126.9) and gate the response's load and error, whose gates
stand beside them. The logic density there is about half, so the fillers of
that stretch of rows gave the sites, and the detailed placer legalized the new
cells alone, with every other cell locked. The AND2 that now drives the load
of ``apb_prdata`` stands at (1.674, 119.34), 0.5 to 1.9 above the three
buffers that it drives.

Metal change of release 1.3
---------------------------

Release 1.3 adds no cell. Two AND2 gates of the register file's read data
logic, at (17.496, 115.29) and (11.988, 117.18), east of the bridge, take
their B pin from the net of their own A pin, with under a micron of new wire
each. The inverter that fed one of the two pins stays in place without a
load.

The 1.0 GHz grade
-----------------

The 1.0 GHz grade keeps this floorplan at both levels: the outlines, cores,
rows, SRAM and slice places, the monitor site, the power grid and the bumps
come from the same settings. The pins are chosen by ``place_pins`` from the
netlist, so a new netlist would move them. The floorplan therefore replaces
every signal pin, after ``place_pins``, with the shape and layer of a fixed
source: the 1.0 GHz slice's from the 0.9 GHz slice's final DEF, and the top's
in both grades from release 1.3's final top, whose outline and pins
flow/mbr_top/pins.def holds (written by scripts/def_pins.py). The ``frozen``
checks of the 1.0 GHz configurations compare pins, pin order and outline with
the 0.9 GHz final DEFs.

Pins
----

========================================= ======= ================== ====== ==================
Ports                                     Edge    Pins placed in     Pins   Layers as placed
========================================= ======= ================== ====== ==================
``req0_*``, ``req1_*``, ``req_throttle``  north   x 112.04 to 123.92 156    M3 90, M5 66
``iss0_*``, ``iss1_*``                    south   x 112.04 to 122.70 132    M3 78, M5 54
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
Every request input drives a buffer in the channel's north half, except
``req0_data[37]``, whose buffer stands in the band's top row just south of it.
The longest of these nets runs 79 from its pin. The port buffers of the issue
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

The top routes almost no signal on M7 over the slices (0.8 mm of its 46.1 mm of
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
the park queues' flop window. On the routed top of commit 244afcb, sign-off 8
(runs/signoff_8.rst) and the release 1.1 run read these drops at the workload's 72.4 mW:

================================= ========================= =========================
Figure                            VDD                       VSS
================================= ========================= =========================
worst drop                        0.68%, 4.77 mV            0.61%, 4.24 mV
where                             ``u_slice2``, at          ``u_slice2``, at
                                  (56.538, 38.523)          (56.538, 38.907)
worst cell of the band            2.64 mV, a clock buffer   2.50 mV, a clock buffer
                                  at (182.682, 122.85)      at (145.206, 84.78)
================================= ========================= =========================

This leaves 0.92 points of the top's 1.6% share. The layout of release 1.0
(commit 7768c26, the same as that of the fifth sign-off) read 0.92% (6.45 mV)
on VDD and 0.85% (5.92 mV) on VSS in the fifth sign-off (runs/signoff_5.rst)
and in the release run, both at the park logic's root clock buffer (x 156.7,
y 125.0). With the smaller park logic the worst point is again the load point
of ``u_slice2``, as it was on the fourth sign-off's layout with this grid.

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
lane register starts at a control register of the ingress rather than at a
data register, ``read_slot`` for ``u_slice0`` and ``valid0`` for the other
copies.

The wire of a side is the sum of the routed lengths of the nets on those worst
setup paths. A net counts whole, every branch included, so a net that fans out
adds all of its length. The wire into the ``enq`` pins is that of the last hop
alone. The delays are taken at SS with an ideal clock on the extracted wires.
Into the ``enq`` pins the delay runs from the launching edge, out of the
``iss`` pins it runs to the egress register with its setup time, and each is
the worst over every pin. The top's share of either is 540 ps. Lengths are in
micrometers and delays in picoseconds. The table is from ``make
slice-paths-final`` on the routed top of commit 244afcb.

========== ======= ======= ========= ======= ======= ======= =======
Slice      Ingress to slice                  Slice to issue pins
---------- --------------------------------- -----------------------
\          Stages  Wire    Into      Delay   Stages  Wire    Delay
                           ``enq``
========== ======= ======= ========= ======= ======= ======= =======
u_slice0   3       759     139       263     2       237     339
u_slice1   3       594     82        256     2       474     508
u_slice2   3       613     80        244     2       346     268
u_slice3   3       577     32        162     2       271     382
========== ======= ======= ========= ======= ======= ======= =======

With the three edges through the slice, a request to any slice reaches the
controller at edge 9 without contention, within the specification's bound of
11 (``test=latency`` gives 9 at every slice in sign-off 8 and in the release
1.1 run, as it did in release 1.0). The worst issue side is that of ``u_slice1``, 508 ps
of its 540 ps share, into the enable of an egress FIFO entry's clock gate. The
same side took 534 ps on the same kind of path in release 1.0 (commit
7768c26). The egress FIFO pointers count in a Johnson code, so the write
decode that took ``u_slice3``'s issue side to 549 ps in an earlier layout is a
single gate. The timing of these paths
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
``rst_n`` and ``cnt_conflict``. Delays are in picoseconds, from ``make
slice-budgets`` on the routed top of commit 244afcb.

========== ====== ========== ====== ========== ======= =====
Copy       enq    enq_credit iss    iss_credit control scan
========== ====== ========== ====== ========== ======= =====
u_slice0   263.2  398.0      338.9  222.3      478.4   78.1
u_slice1   255.9  408.2      507.6  428.2      502.2   138.8
u_slice2   244.4  255.5      271.4  163.3      427.3   153.1
u_slice3   161.7  274.7      381.8  230.5      441.7   158.9
========== ====== ========== ====== ========== ======= =====

Every group of every copy is within its share, the 24 groups in ``func`` and
the 4 scan groups in ``shift``. The worst is the issue side of ``u_slice1`` at
507.6 ps, 32.4 ps inside its share (534.0 ps in release 1.0). The conflict
counts, whose paths took 773 to 836 ps through the re-weighting adder tree
before, are captured in a register at the top's side of the pins, so that the
``control`` group peaks at 502.2 ps (``u_slice1``, on ``rst_n``). Its worst in
release 1.0 was 446.8 ps (``u_slice2``).

The figures of the whole top below are those of the routed top of commit
244afcb beside those of release 1.0 (commit 7768c26, runs/release_1_0.rst,
the layout of the fifth sign-off). Sign-off 8 (runs/signoff_8.rst) gives the
slacks, the routed wire and the utilization of commit 244afcb. The overflow
comes from the layout's placement and global route logs, the router
violations from its router log, and the cells and the SLVT share from its
final netlist.

================================================= ============== ==============
Figure                                            Commit 244afcb Release 1.0
================================================= ============== ==============
setup WNS (SS, propagated clock)                  +49.4 ps       +52.9 ps
hold WNS (FF, propagated clock)                   +10.2 ps       +12.0 ps
overflowed tracks at placement                    0              72
overflowed tracks after global route              58             246
router violations                                 0              0
routed signal wire                                569,052 um     659,352 um
utilization                                       77.3%          80.2%
cells in the final netlist                        57,404         74,732
SLVT share, final netlist                         16.8%          22.9%
================================================= ============== ==============
