Integration notes for the memory bandwidth regulator
====================================================

The regulator is delivered as one hard block, ``mbr_top``, placed once in each
of the 24 memory partitions between the L2 slices and the DRAM controller. It
contains four copies of the hardened slice ``mbr_slice`` and the top's own
logic in a band between them. The block has one supply net pair (VDD and VSS),
two clocks and two resets. Its ports, words and registers are given in
*Interface of the memory bandwidth regulator*, and its floorplan in
*Floorplan of the memory bandwidth regulator*.

Clocks
------

=========== =========== =========== ===========================================
Clock       ``func``    ``shift``   Notes
=========== =========== =========== ===========================================
``clk``     1.111 ns    10 ns       core of both levels, one tree in the top
                                    and one in each slice
``apb_clk`` 10 ns       10 ns       APB side of the bridge, asynchronous to
                                    ``clk``
=========== =========== =========== ===========================================

Both clocks enter on the west edge. The block was timed with the clock
uncertainty, derate and external delays of *Specification of the memory
bandwidth regulator*, section Clocks and modes, and the chip's clocks must
stay within that uncertainty at the pins. The external delay of a port is the
part of the period that the chip may use outside the block, with a minimum of
0, and it counts from the mean arrival of the port's clock at the block's
registers. The chip must therefore balance the block's ``clk`` pin against
the L2 and the controller with the block's insertion delay, which is taken
from its timing model. The inputs were timed with a BUFx4 driver and the
outputs with a 10 fF load, and every output comes from a register.

Resets and the controller's credit rule
---------------------------------------

``rst_n`` resets the core and ``apb_rst_n`` the APB side of the bridge. Both
are active low, may be asserted asynchronously and are released through a
synchronizer in the block, so the chip needs no synchronizer of its own.
``rst_n`` must be held low for at least 40 ns and 8 ``clk`` edges, and
``apb_rst_n`` for at least 4 ``apb_clk`` edges, with the clock of each running
throughout. The two resets may be asserted apart or together.

The DRAM controller must be reset by the same ``rst_n``. The block's issue
credit counters reset to 0 and count a credit from the 4th rising edge of
``clk`` after ``rst_n`` rises. The controller then returns its whole queue
depth as credits, one ``issP_credit`` pulse per entry, and its first pulse
must come no earlier than the 8th edge. Its queue may be at most 63 entries
deep on each issue port, since the counters saturate at 63. Credits returned
while the core is in reset are lost, so after every core reset the controller
returns its depth again. The request ports are first ready at the 5th edge.

The L2's throttle reaction
--------------------------

``req_throttle[i]`` asks the L2 slices to stop sending requests of instance
``i``. The L2 must stop within 8 cycles of the edge at which it samples the bit
high, and may resume once it samples the bit low. The bit rises when the
instance's park queue has 20 free entries or fewer, one edge after the count
reaches that level. At the 8-cycle reaction up to two requests of the instance
can then find the queue full, which holds ready low on their port until a
release frees an entry and delays the other instances on that port. An L2
that stops within 7 cycles never fills the queue. An L2 that ignores the
throttle stalls its own port in the same way for as long as the instance
stays over its rate.

The L2 must also supply even parity per byte and keep address bits 31:25 at
zero. Requests that break either rule are counted and carried unchanged.

Scan chains
-----------

The block has 11 scan chains, reached through ``scan_in[10:0]`` and
``scan_out[10:0]`` on the west edge. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. The flop counts of the slice come from the slice's netlist at
W = 16 (3,746 scan flops in two equal chains), and those of the top from the
placement of the top with trial slice views, commit 7ce4d8e.

======= ================ =========== ======================================= ========
Chain   Level            Clock       Flops                                   Length
======= ================ =========== ======================================= ========
0, 1    ``u_slice0``     ``clk``     west half, east half of the slice       1,873
2, 3    ``u_slice1``     ``clk``     west half, east half of the slice       1,873
4, 5    ``u_slice2``     ``clk``     west half, east half of the slice       1,873
6, 7    ``u_slice3``     ``clk``     west half, east half of the slice       1,873
8       ``mbr_top``      ``clk``     west half of the top's ``clk`` flops    4,429
9       ``mbr_top``      ``clk``     east half of the top's ``clk`` flops    4,430
10      ``mbr_top``      ``apb_clk`` APB registers                           69
======= ================ =========== ======================================= ========

Shift runs with ``scan_mode`` and ``scan_en`` at 1 and both clocks at 10 ns.
``scan_en`` is the test enable of every clock gate, so every gated flop
shifts. In scan mode the reset synchronizers pass their reset pins straight
through, and the tester must hold ``rst_n`` and ``apb_rst_n`` high during
shift. The four reset synchronizer flops have an asynchronous clear and are
not on any chain. In the functional mode ``scan_mode`` and ``scan_en`` must
be tied to 0.

Pin sides
---------

======= ===================================================== ================ =========
Edge    Ports                                                 Layers           Pins
======= ===================================================== ================ =========
north   ``req0_*``, ``req1_*``, ``req_throttle``              M3 and M5        156
south   ``iss0_*``, ``iss1_*``                                M3 and M5        132
west    ``clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``,       M4               109
        ``apb_*``, ``scan_*``
======= ===================================================== ================ =========

The north and south pins lie in a window over the channel between the slice
columns, near the middle of each edge, and the west pins lie along the
band between the slice rows. The L2 and the controller should therefore be
placed north and south of the block, with the APB and test wiring arriving
from the west. The block's signals use M1 to M7, and its power grid M8 and M9
over the whole area.

Power and bumps
---------------

The M8 and M9 straps cover the whole block, the monitor site included. Each
rail is fed from its own bump array, whose positions and pad size are given
in *Floorplan of the memory bandwidth regulator*, section Power grid and
bumps. The arrays are centered on the channel and the band, so a VDD and a
VSS bump stand over each group of slice SRAMs. The static IR drop limit per
rail is split between the top and the slice as given in *Specification of
the memory bandwidth regulator*, section Power and IR drop. The third
sign-off runs measured 0.25% in the slice and 1.56% at the top, each within
its share, with each SRAM counted at 2 mW.

The monitor site holds no cells of the block and no shapes on M1 to M7, and
the chip places its process and thermal monitor there.

Slice views
-----------

The top is built with the slice as a hard macro, read through two views: an
abstract (LEF) with the slice's outline, pins and obstructions, and a timing
model (Liberty) for each corner (SS, TT and FF). The views are written from
the slice's final database, with extracted parasitics and the slice's clock
tree. Trial views of the placed slice, with parasitics estimated from
placement and an ideal clock, served the top's first floorplan only
(``make views-trial``). The SRAM models are
typical only, so every timing view is an estimate and the SRAM cells carry a
10% derate in each direction.

The hand-off contains the top's GDS with the four slices merged, the top's
abstract, Liberty models, netlist, parasitics and constraints for each mode,
and the slice's own views, so that the chip can time the block flat across
both levels.

What the chip must provide
--------------------------

* ``clk`` at 1.111 ns and ``apb_clk`` at 10 ns, asynchronous to each other,
  both at 10 ns in shift, running during every reset.
* ``rst_n`` and ``apb_rst_n`` of at least the lengths above, with ``rst_n``
  also resetting the DRAM controller.
* A DRAM controller that keeps the credit rule above and samples
  ``issP_data`` at every edge at which ``issP_valid`` is high, with no other
  back-pressure.
* L2 slices that keep ``reqN_data`` stable in the cycle of acceptance, supply
  byte parity and react to ``req_throttle`` within 8 cycles (7 to keep the
  park queues from filling).
* An APB requester on ``apb_clk``.
* Routes to the pins within their windows and on their layers, placed as in
  the table above.
* The VDD and VSS bumps at the floorplan note's positions, over the block's M9
  straps.
* The process and thermal monitor in the keep-out site.
* A tester connection to the 11 scan chains, ``scan_mode`` and ``scan_en``,
  with both resets held high during shift.
