Top placement with trial slice views
====================================

The top (commit 7ce4d8e) was floorplanned and placed with views of the
slice written from its placed database (110.916 x 74.52 um), before the
slice was routed. Timing is at SS with ideal clocks and estimated wires.

The plan's band of 84 um holds the top's content at 53%, but the pin window
of the north-east slice (mirrored MY) then sits over the monitor site: a
16 um strip between the monitor and that slice gave 163 overflowed tracks
and 22 um about 60. The band was set to 96.12 um, as far as a near-square
die allows (235.98 x 247.32 um).

================================= =================================
Figure                            Value
================================= =================================
setup WNS / TNS                   +43.8 ps / 0
hold WNS                          +22.2 ps
global route overflow             59 tracks, worst 110% at the monitor's north-west corner
cells                             64,865 (9,149 um2)
SLVT share                        24.5%
band density                      47.9%
================================= =================================

The worst path ran from a bucket level into the ingress data register
(+43.8 ps). The crossbar's paths to the slices' enq pins used 233 to 372 ps
of their 540 ps. The issue side used 547 to 601 ps of its 540 ps: the
egress FIFO decoded its write enable from ``iss_data[5]``, and that enable
fanned out through five buffer levels to the 64 data bits of each entry.
The fix was in the RTL (commit 3ec97ad: each entry loads through its own
clock gate and takes the slice's word unconditionally). The SLVT share came
within half a point of the specification's 25%, so the later top runs hold
it in the flow.

.. figure:: images/mbr_top_place_trial_units.png

   Placed top, cells coloured by unit (``flow/mbr_top`` picture script, from
   the placed DEF).
