Top sign-off, first whole run
=============================

The top was built from RTL to GDS with the routed slice's views (commit
9c0a3a1, configuration of commit e69807b) and signed off with
``signoff run signoff/mbr_top.toml -j 4``. Timing, layout, DRC, LVS against
the LEF pins, equivalence, the bench and the gate-level runs passed. Four
checks failed. The run was stopped during its mutant check, after DRC, once
the fixes were ready. The top's mutants are run on their own.

=============== ===========================================================================
Check           Failure, cause and fix
=============== ===========================================================================
design          The design description did not list the slice among its macros. Added.
structure       18 unread inputs: the APB byte offset and write data bits 16 to 31, which
                no register uses. Listed with their reason.
crossings       62 crossings of the APB bridge had no entry. The request and acknowledge
                flags and the core ready level are two-flop synchronizers, and the request
                fields and read data are held data loaded on a synchronized edge. Listed.
crossings       The raw ``apb_rst_n`` reached 66 registers of the APB bridge. Synthesis had
                built the scan bypass of the reset synchronizer as one OA222 with a
                consensus term, so the raw reset stayed on the logic in functional mode
                although the function does not depend on it. The bypass is now an inverter
                and an AO22 instantiated in the RTL (commit 21cbfb2).
ir              3.86% on VDD and 2.82% on VSS against 1.6%, at the middle of each slice.
                The check takes each slice's 33.3 mW as one load at the middle of its M6
                strap pins, so the worst drop lies there. The top's own cells saw at most
                8.2 mV (1.2%). The SRAMs were also counted twice (below).
=============== ===========================================================================

The sign-off adds the specification's 2 mW per SRAM to the energy that the
kit's SRAM views charge for each clock edge, about 4.8 mW per macro at
0.9 GHz, so each slice counted 27.9 mW of SRAM power where the specification
gives 8 mW. The configurations now give the sign-off copies of the SRAM views
without power tables (commit 813f660).

Figures of the run:

============================ ==================
Figure                       Value
============================ ==================
setup slack at SS            +44.8 ps
hold slack (worst, FF)       +12.8 ps
placed cells (top)           53,968
SLVT share (final netlist)   12.2%
DRC violations               0
router violations            0
power                        153 mW (the SRAMs counted twice)
============================ ==================

Lines of the sign-off report::

    FAIL  structure    5 of 6 items passed, 41 s
        fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input"
    FAIL  design       13 of 14 items passed, 78 s
        fail macros: 1 macros of the RTL are missing from "macros": mbr_slice
    FAIL  crossings    1 of 3 items passed, 564 s
        fail unlisted/func: 62 crossings with no [[crossing]] entry
        fail reset/rst_n: apb_rst_n to u_apb.apb_prdata[0]: stage 1 of 2 (u_apb.apb_prdata[0])
          must feed one flip-flop of its own clock and nothing else
    FAIL  ir           0 of 2 items passed, 1018 s
        fail drop/VDD: 3.8569 % (at most 1.6), 27 mV at u_slice2 (56.538, 38.523)
        fail drop/VSS: 2.8179 % (at most 1.6), 19.7 mV at u_slice3 (179.388, 38.907)
    PASS  slack        45 of 45 items passed, 636 s
    PASS  drc          3 of 3 items passed, 3233 s

The report up to the stop is in runs/reports/mbr_top_signoff_1.txt, written by
the sign-off command.

.. figure:: images/mbr_top_route.png

   Routed top, drawn by ``flow/image.tcl`` from the route DEF: the four slice
   copies (N, MY, MX, R180), the band with the monitor site and the park SRAMs.
