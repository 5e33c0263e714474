Integration notes for the memory bandwidth regulator
====================================================

The regulator is delivered as one hard block, ``mbr_top``, placed once in each
of the 24 memory partitions between the L2 slices and the DRAM controller. It
contains four copies of the hardened slice ``mbr_slice`` and the top's own
logic in a band between them. The block has one supply pair (VDD and VSS), two
clocks and two resets. Its ports, words and registers are given in
*Interface of the memory bandwidth regulator*.

The figures come from the hand-off of release 1.1 (``make handoff``, whose
manifest names the layout of each level), made from the release run
(runs/release_1_1.rst, commit 3fcf289), unless another run is named. In that
run the slice ends in ``SIGNOFF PASS`` and the top in ``SIGNOFF OPEN``, whose
one open item is the release's goal of at most 44,000 cells at synthesis. The
slice's RTL and layout are those of release 1.0 (commit 7768c26), which both
levels signed off with the release bars. The top's own logic has been reduced
since that release. Its layout is that of commit 244afcb, which sign-off 8
(runs/signoff_8.rst) read as well, with the same figures. The SRAM macros have
typical timing views only, so every timing figure and timing view of the block
is an estimate.

Hand-off
--------

``make handoff`` writes the views of both levels from their routed databases
and takes each level's parasitics from the sign-off run that read its layout:
the top's layout in build/mbr_top/final and its sign-off run in
build/signoff/mbr_top for the 0.9 GHz grade, and the same folders under
build/1ghz for the 1.0 GHz grade. The make variables ``HANDOFF_TOP_LAYOUT``
and ``HANDOFF_TOP_SIGNOFF`` name another pair of folders. The slice's views
are included so that the block can be timed flat across both levels.

========================= ======================================================
Files, for each level     Contents
========================= ======================================================
``LEVEL.gds``             layout, the top's with the four slices merged and the
                          SRAM cells empty, as the kit has abstracts only
``LEVEL.lef``             abstract: outline, signal pins, supply pins and
                          obstructions
``LEVEL_SS.lib`` and      timing model of each corner in the ``func`` mode, on
``_TT``, ``_FF``          that corner's SPEF and the routed clock tree
``LEVEL_SS.spef`` and     parasitics of each corner as the level's sign-off run
``_TT``, ``_FF``          extracted and timed them
``LEVEL.v``               final netlist without supply pins or physical cells
``LEVEL_pg.v``            final netlist with supply pins and physical cells
``LEVEL_func.sdc``,       constraints of each mode as plain SDC, with every port
``LEVEL_shift.sdc``       delay a number counted from a named register's clock
                          pin
``LEVEL_budgets.txt``     port budgets of both modes as a table
``LEVEL.def``,            final DEF and database
``LEVEL.odb``
``MANIFEST``              each file's source, corner or mode, commit, SHA-256
                          checksum and the verdict of its level's sign-off run
``MD5SUMS``               MD5 checksums of every file, the manifest included
========================= ======================================================

Each SPEF is a copy of the file that the level's sign-off run timed. It is
taken only from a run whose report names the DEF handed off, with the same
checksum, and that extracted and timed the corner. The kit has one set of RC
rules, so the three SPEF files of a level are the same file. The hand-off
stops when a run does not meet these conditions, when a SPEF leaves a loaded
driver of the level without parasitics, and when a copied file no longer
matches its source. ``make handoff-spef-case`` shows the refusals on small
cases. A GDS that the run did not read is named in the manifest as not
signed off.

Each timing model is written in a session of its own corner, on that corner's
SPEF, from the functional constraints without their input drivers, since the
model would otherwise count the driver into every arc. The slice's models
therefore differ from its views that the top's layout and sign-off read,
which rest on the layout tool's own extraction. That extraction gives the
top 99.3 pF of wire capacitance against the sign-off's 90.8 pF, and the
slice 20.5 pF against 18.6 pF.

The hand-off was run from the layouts of release 1.1, with the top's
variables set to its folders, in 80 seconds on 4 threads (4 seconds when
nothing has changed, since the manifest is written afresh at every call). The
slice's parasitics came from a sign-off run of its DEF with the release bars
(``SIGNOFF PASS``), and the top's from a sign-off run of its DEF whose verdict
is ``SIGNOFF FAIL`` on the check ``levels`` alone, because the slice's run
beside it had read older RTL files. The top's GDS had been merged again from
the same DEF after that run, and the manifest names it as not signed off.
With the default folders the hand-off stops at the top's SPEF, since the
ECO's sign-off run does not exist yet.

Speed grades
------------

The block comes in two grades of the same function, built from the same RTL
at both levels: the 0.9 GHz grade (configurations ``mbr_slice`` and
``mbr_top``) and the 1.0 GHz grade (``mbr_slice_1ghz`` and ``mbr_top_1ghz``).
The chip's floorplan takes either in the same place.

======================================== ===================================================
Same in both grades                      Different
======================================== ===================================================
outline and core of both levels          netlists, placement, clock trees and routing
ports, pin shapes, pin layers and pin    GDS contents inside the outline
order (held by each grade's ``frozen``
check against the 0.9 GHz layouts)
supply pins and the M8 and M9 mesh       timing models and parasitics of each corner
SRAM places and the slices' places and   ``func`` constraints: ``clk`` at 1.0 ns, the
orientations                             ``rst_n`` and crossing bounds at 1,000 ps
the abstract of each level (the          the registers that the port budgets count from,
hand-off's LEF is the same file in       and the clock insertion delay
both, its header aside)
the ``shift`` constraints, port delays,  the order of the flops in each scan chain, which
resets, scan ports and cycle counts      is stitched by location, so test patterns are
                                         made for each grade
======================================== ===================================================

``make handoff`` hands off the 0.9 GHz grade into build/handoff, and ``make
handoff GRADE=1ghz`` the 1.0 GHz grade into build/1ghz/handoff, each with the
sign-off runs of its own grade. The chip must time the block with the Liberty
models, parasitics and constraints of the grade that it places; a 0.9 GHz
model read at 1.0 ns describes another layout.

The port budgets count from a register's clock pin, which each hand-off
names. In the hand-offs of runs/park_throttle_1.rst, the 0.9 GHz top counts
the ``clk`` ports from
``u_admission.u_park/g_window[6].g_bank[0].g_row[2].row_data[33]$_DFF_P_/CLK``,
reached at 286.4, 217.8 and 179.6 ps at SS, TT and FF, and the ``apb_clk``
ports from ``u_apb/apb_prdata[26]$_SDFFE_PP0P_/CLK``, at 55.9, 41.0 and
33.0 ps. The 1.0 GHz top counts them from
``u_egress.g_slice[3].u_fifo0/g_entry[1].data[56]$_DFF_P_/CLK``, at 262.8,
198.2 and 162.7 ps, and from ``u_apb/apb_prdata[4]$_SDFFE_PP0P_/CLK``, at
57.8, 42.1 and 34.0 ps. In ``func`` the bound of ``rst_n`` and of the paths
between the clocks is 1,000 ps in the 1.0 GHz grade.

Outline and placement
---------------------

=================== ==========================================================
Item                Value
=================== ==========================================================
outline             235.926 x 247.32 um (58,349 um2)
orientation         R0, with the request edge north, and no other orientation
                    built or checked (the abstract declares no symmetry)
signal layers       M1 to M7, pins on M3, M4 and M5
power layers        M8 and M9 over the whole outline, supply pins on M9
monitor site        20 x 20 um, from (129.963, 129.66) to (149.963, 149.66)
=================== ==========================================================

Coordinates are in micrometers from the block's lower-left corner. The chip
places its process and thermal monitor in the monitor site, which holds no
cell of the block and no shape on M1 to M7. The block's M8 and M9 straps pass
over it. The abstract blocks M1 to M7 and the implant layers over the whole
outline less the site, and on M8 and M9 it blocks only the straps, since the
block has no other shape there. The gaps between the straps (1.1 um) are open,
so the monitor's wiring can leave the site over them.

Pins
----

======= ===================================================== ======= ================ ===========================
Edge    Ports                                                 Pins    Layers           Pin centers
======= ===================================================== ======= ================ ===========================
north   ``req0_*``, ``req1_*``, ``req_throttle``              156     M3 90, M5 66     x 112.041 to 123.921
south   ``iss0_*``, ``iss1_*``                                132     M3 78, M5 54     x 112.041 to 122.697
west    ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``,       109     M4               y 75.66 to 171.66
        ``apb_*``, ``scan_*``
======= ===================================================== ======= ================ ===========================

The north and south pins lie over the channel between the slice columns
(x 111.996 to 123.93), and the west pins along the band between the slice rows
(y 75.60 to 171.72). Neighbouring pins of the north and south edges are mostly
on different layers, and each layer takes a pin on every other track. The
abstract gives the position of every pin. The L2 slices should therefore be
placed north of the block and the controller south of it, with the APB and
test wiring arriving from the west.

Clocks and modes
----------------

=========== =========== =========== ===========================================
Clock       ``func``    ``shift``   Use
=========== =========== =========== ===========================================
``clk``     1.111 ns    10 ns       core of both levels, one tree in the top
            (1.0 ns in              and one in each slice
            the 1.0 GHz
            grade)
``apb_clk`` 10 ns       10 ns       APB side of the bridge, asynchronous to
                                    ``clk``
=========== =========== =========== ===========================================

Both clocks enter on the west edge and must run during every reset. In
``func`` the chip ties ``scan_mode`` and ``scan_en`` to 0, and in ``shift``
the tester holds both at 1. The block was timed with a clock uncertainty of
35 ps for setup and 8 ps for hold and a derate of 5% on cells and wires in
each direction, setup at SS and hold at SS and FF.

The chip must balance the block's clock pins against the L2 and the controller
with the block's insertion delay. The timing models give the delay of each
tree as a table over the slew at the pin. The port budgets count from the
registers named below, whose arrival in the hand-off of release 1.1 is:

=========== ========== ========== ==========
Clock       SS         TT         FF
=========== ========== ========== ==========
``clk``     282.5 ps   212.9 ps   174.3 ps
``apb_clk`` 61.2 ps    44.5 ps    35.5 ps
=========== ========== ========== ==========

Release 1.0's hand-off gave 268.1, 202.9 and 166.8 ps for ``clk`` and 53.5,
39.2 and 31.7 ps for ``apb_clk``. The hand-off of release 1.1's layouts on
the sign-off's parasitics gave 286.1, 216.1 and 177.4 ps for ``clk`` and
61.9, 44.9 and 35.8 ps for ``apb_clk``, at the registers that it chose.

Port budgets
------------

The external delay of a port is the part of the period that the chip may use
outside the block. It counts from the clock arrival at one register of the
block, named by ``-reference_pin`` in the hand-off's SDC and chosen as the
register whose arrival lies nearest the mean of its clock's tree at every
corner. In release 1.1 the ``clk`` ports count from
``u_admission.u_park/g_window[0].g_bank[0].g_row[3].row_data[0]$_DFF_P_/CLK``
and the ``apb_clk`` ports from ``u_reset.u_apb_sync.stage2$_DFF_PN0_/CLK``.
The hand-off chooses them anew from the layout and parasitics that it reads
(in release 1.0 they were a stage row bit of queue 3 and
``u_apb/apb_prdata[31]``, and on the sign-off's parasitics of release 1.1's
layouts
``u_admission.u_park/g_window[0].g_bank[0].head_data[37]$_DFF_P_/CLK`` and
``u_apb/request_wdata[7]$_SDFFE_PP0P_/CLK``). The
minimum external delay of every port is 0. Inputs were timed with a
``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load.

==================================================== =========== ============ ============
Ports                                                Clock       ``func``     ``shift``
==================================================== =========== ============ ============
``req0_*``, ``req1_*``, ``req_throttle``             ``clk``     560 ps       4,000 ps
``iss0_*``, ``iss1_*``                               ``clk``     450 ps       4,000 ps
``apb_p*``                                           ``apb_clk`` 5,000 ps     5,000 ps
``scan_in[9:0]``, ``scan_out[9:0]``                  ``clk``     560 ps       4,000 ps
``scan_in[10]``, ``scan_out[10]``                    ``apb_clk`` 5,000 ps     4,000 ps
``rst_n``                                            ``clk``     see below    4,000 ps
``apb_rst_n``                                        ``apb_clk`` see below    4,000 ps
==================================================== =========== ============ ============

In ``func`` the resets are asserted asynchronously and released through the
block's synchronizers. Their path into the block is bounded by one period of
their own clock (1,111 ps for ``rst_n``, 10,000 ps for ``apb_rst_n``), without
clock latency and without a hold check. ``scan_en`` and ``scan_mode`` carry no
external delay, since each mode holds them constant. Paths between ``clk`` and
``apb_clk`` inside the block are bounded by the shorter period of the mode and
have no hold check.

Resets
------

``rst_n`` resets the core and ``apb_rst_n`` the APB side of the bridge. Both
are active low, may be asserted asynchronously and apart or together, and are
released through a two-stage synchronizer in the block, so the chip needs no
synchronizer of its own.

=============== ======================================== ===============================
Reset           Minimum length                           Clock during it
=============== ======================================== ===============================
``rst_n``       40 ns and 8 rising edges of ``clk``      ``clk`` must run
``apb_rst_n``   4 rising edges of ``apb_clk``            ``apb_clk`` must run
=============== ======================================== ===============================

A core reset may start at any time, also during an APB access. The access
then ends either with the core's answer and no error, or with an error, read
data 0 and no effect, as *Interface of the memory bandwidth regulator*
states for each place of the reset's fall (section APB registers). Either
way the register file holds its reset values afterwards, so software that
sees a core reset rewrites the configuration.

Issue credits after reset
-------------------------

The DRAM controller must be reset by the same ``rst_n``. Edges are counted from
the rise of ``rst_n``, edge 1 being the first rising edge of ``clk`` after it,
as the specification gives them from simulation (*Specification of the memory
bandwidth regulator*, section Reset sequence). Every event comes one edge
later when ``rst_n`` rises too close to edge 1 for the synchronizer's first
stage.

=========== ====================================================================
Edge        Event
=========== ====================================================================
4           the block's issue credit counters count a credit sampled at the edge
6           ``req0_ready`` and ``req1_ready`` first sampled high, the first
            request is accepted
8           earliest edge at which the controller may return a credit
=========== ====================================================================

The issue credit counters reset to 0. After every core reset the controller
returns its whole queue depth as credits, one ``issP_credit`` cycle high for
each entry, and its first credit must come no earlier than edge 8. Credits
returned while the core is in reset are lost. The counters saturate at 63, so
the controller's queue may be at most 63 entries deep on each issue port. The
controller samples ``issP_data`` at every edge at which ``issP_valid`` is high
and has no back-pressure other than credits.

Throttle reaction
-----------------

``req_throttle[i]`` asks the L2 slices to stop sending requests of instance
``i``. It rises when the instance's park queue holds 8 entries or more and
falls when it holds 6 or fewer. An L2 that samples the bit high at edge ``x``
must offer no request of that instance after edge ``x + 8``, and may offer
again once it samples the bit low. With that reaction the park queue of the
instance never fills. An L2 that reacts later, or not at all, stalls its own
request port while the instance stays over its rate. The L2 must also keep
``reqN_data`` stable in the cycle of acceptance, supply even parity per byte
and keep address bits 31:25 at zero. Requests that break either rule are
counted and carried unchanged.

Scan chains
-----------

The block has 11 scan chains on the west edge. Chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]``. The slice's lengths were counted along the
scan paths of release 1.0's hand-off netlists, from each ``scan_in`` pin
through buffers and inverters to the next scan input, and each chain ends at
its ``scan_out`` pin. The top's lengths are those of the placed top of commit
244afcb, as the floorplan check counts them. Release 1.0 had 6,859, 6,860 and
69 flops on chains 8, 9 and 10.

======= ================ =========== ===================================== ========
Chain   Level            Clock       Flops                                 Length
======= ================ =========== ===================================== ========
0, 1    ``u_slice0``     ``clk``     west half, east half of the slice     1,873
2, 3    ``u_slice1``     ``clk``     west half, east half of the slice     1,873
4, 5    ``u_slice2``     ``clk``     west half, east half of the slice     1,873
6, 7    ``u_slice3``     ``clk``     west half, east half of the slice     1,873
8       ``mbr_top``      ``clk``     west half of the top's ``clk`` flops  6,735
9       ``mbr_top``      ``clk``     east half of the top's ``clk`` flops  6,736
10      ``mbr_top``      ``apb_clk`` APB registers                         69
======= ================ =========== ===================================== ========

In each of the top's chains the flops behind one clock gate follow each other,
since a chain that steps between flops whose clocks arrive tens of ps apart
needs a hold buffer at every step. Each chain of the top ends on a register
with a reset, since the chip sees ``scan_out`` in functional use too and the
command-word registers have no reset.

Shift runs with ``scan_mode`` and ``scan_en`` at 1 and both clocks at 10 ns.
``scan_en`` is the test enable of every clock gate, so every gated flop
shifts. In scan mode the reset synchronizers pass their reset pins straight
through, and the tester must hold ``rst_n`` and ``apb_rst_n`` high during
shift. The four reset synchronizer flops have an asynchronous clear and are
on no chain.

Power
-----

Each rail is fed from its own bump array at a 50 um pitch, with 16 x 16 um
pads over the block's M9 straps. The columns are centered on the channel and
the VSS rows on the band's middle, and the VDD rows lie half a pitch from the
VSS rows, so that a VDD and a VSS bump stand over each group of slice SRAMs
beside the channel.

====== =============================================== ========================== =======
Rail   Rows (y)                                        Columns (x)                Bumps
====== =============================================== ========================== =======
VSS    23.66, 73.66, 123.66, 173.66, 223.66            17.963, 67.963, 117.963,   25
                                                       167.963, 217.963
VDD    48.66, 98.66, 148.66, 198.66                    same as VSS                20
====== =============================================== ========================== =======

============ ========= ========= ===============================================
Layer        Width     Pitch     Use
============ ========= ========= ===============================================
M8           1.4 um    5.0 um    straps over the whole outline, the monitor
                                 site included
M9           1.4 um    5.0 um    straps over the whole outline, a VSS strap on
                                 each bump column, and the supply pins
============ ========= ========= ===============================================

The pitch is that of one net, with VDD and VSS straps alternating every
2.5 um. A VDD pad therefore covers four VDD straps, the outer two in part, and
a VSS pad three. The static IR drop limit of 2% per rail is split between the
levels. The top, the level above the slices, is given 1.6% from the bumps to
its cells and the slices' pins, and each slice 0.4% from its pins to its
cells. The top's drop is measured with ideal supplies at the bump pads, so the
drop in the chip's bumps and package lies outside both shares. The slice's
layout is the one of sign-off 4, which measured 0.25% in it, as did sign-off
5 and the release 1.0 and 1.1 runs. The release 1.1 run and sign-off 8 give
the top's drop and the block's power at the workload's activity on the routed
top of commit 244afcb, with each slice counted at the 13.4 mW of its own run and each
SRAM at 2 mW, as in release 1.0. The figures of release 1.0
(runs/release_1_0.rst, commit 7768c26) are given beside them.

=============================== ============================= =============================
Figure                          Release 1.1 (3fcf289)         Release 1.0
=============================== ============================= =============================
static IR drop of the top, VDD  0.68% (4.77 mV), at           0.92% (6.45 mV), at the park
                                ``u_slice2``                  logic's root clock buffer
static IR drop of the top, VSS  0.61% (4.24 mV), at           0.85% (5.92 mV), at the same
                                ``u_slice2``                  buffer
power of the block, TT          72.4 mW                       79.4 mW
=============================== ============================= =============================

Not checked
-----------

* Device-level LVS. The sign-off's LVS extracts the nets of the GDS's metal
  and compares each pin's net with the database, and extracts no device. The
  SRAM macros have no layout, so a comparison of devices would stop at them.
* The SRAM timing. The kit's SRAM views are typical only, so every path
  through an SRAM is timed with that view at every corner and a 10% derate in
  each direction.
* The hand-off's timing models against flat timing of the same netlists and
  parasitics. The flat timing of both levels in the own checks of the
  release 1.0 run gave setup +52.9 ps at SS and hold +12.0 ps at FF, the same
  worst slacks as that release's sign-off of the top. In the release 1.1 run
  the flat timing gave setup +49.4 ps at SS and hold +10.2 ps at FF, again the
  top's own worst slacks.
* Wiring of the chip over the block. The block was extracted with nothing in
  the gaps of its M8 and M9 straps, and a chip wire there adds capacitance to
  the block's M7 nets that its views do not contain.
* Antennas at the pins. The abstract carries no antenna figures, so the chip's
  antenna check of a net into a pin counts the chip's side only.

What the chip must provide
--------------------------

* ``clk`` at 1.111 ns (1.0 ns for the 1.0 GHz grade) and ``apb_clk`` at 10 ns,
  asynchronous to each other,
  both at 10 ns in shift, running during every reset and balanced to the
  block's insertion delay.
* ``rst_n`` and ``apb_rst_n`` of at least the lengths above, with ``rst_n``
  also resetting the DRAM controller.
* A DRAM controller that keeps the credit rule above.
* L2 slices that react to ``req_throttle`` within 8 cycles and keep the
  request rules above.
* An APB requester on ``apb_clk`` that treats ``apb_pslverr`` as the end of
  an access to an undecoded word or to a core in reset, and rewrites the
  configuration after a core reset.
* Routes to the pins on their layers and within the pin spans above.
* The VDD and VSS bumps at the positions above, over the block's M9 straps.
* The process and thermal monitor in the monitor site.
* A tester connection to the 11 scan chains, ``scan_mode`` and ``scan_en``,
  with both resets held high during shift, and ``scan_mode`` and ``scan_en``
  tied to 0 in functional use.
