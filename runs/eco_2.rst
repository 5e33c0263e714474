ECO of release 1.3
==================

The ECO stage of release 1.3 (flow/eco_1_3.tcl) runs on release 1.2's final
top. Release 1.2's stage ran again first, on the procedures that both stages
now share (flow/eco_common.tcl), and wrote the same final DEF as before
(``121fecc1``).

First run, with a tie-high net
------------------------------

The first run (``make eco13 THREADS=8``, commit a8ee3e4) found the change
that the ECO plan describes and tied both pins to the nearest tie-high net::

    ECO: core reset tree of 114 nets
    ECO: fan-in cone of 3421 gates, 2 pins on the reset tree
    ECO: u_registers/_05912_/B on net5115, fan-out of 1194 nets to read_data
    ECO: u_registers/_06557_/B on net11059, fan-out of 127 nets to read_data
    ECO: tie-high _25254_ at (1.998, 132.840), net _16341_ with 4 loads
    ECO: nets touched: _16341_ net5115 net11059
    router violations: 0

A sign-off run of the layout and logic checks (``--only
lock,size,placement,structure,frozen,equiv,parasitics,electrical,slack,corners,routing,goals``)
passed all of them, ``frozen`` with the base layers among them, but the goals
that need the testbench. The plan's review then found that the tie-high net
also holds the asynchronous set pins of the reset synchronizers (design
review ECO-6).

Second run, each pin on its gate's other input
----------------------------------------------

Each B pin now joins the net of its gate's A pin, since a 1 at one input of
an AND2 equals its other input (commit of this record)::

    ECO: u_registers/_05912_/B from net5115 to net6899, the net of its pin A
    ECO: u_registers/_06557_/B from net11059 to _06536_, the net of its pin A
    ECO: nets touched: net5115 net6899 net11059 _06536_
    router violations: 0

The final DEF's components are release 1.2's, and only the four touched nets
differ in its nets section. The stage took 25 seconds. The same sign-off
subset (without goals) passed::

    PASS  frozen       7 of 7 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 230 s
    PASS  slack        45 of 45 items passed, 422 s
    PASS  routing      6 of 6 items passed, 429 s

========================= ======== ============ ============
Figure                    Estimate First run    Second run
========================= ======== ============ ============
cells added               0        0            0
cells removed             --       0            0
cells resized             --       0            0
cells moved               0        0            0
nets rerouted             6        3            4
setup slack, ns           --       +0.049       +0.049
hold slack, ns            --       +0.010       +0.010
wire length, um           --       569,119      569,087
========================= ======== ============ ============

.. image:: images/mbr_top_1_3_gates.png
   :width: 300

The two AND2 gates, filled white, in the register file's logic east of the
bridge, drawn by ``make eco13-picture`` from the second run's GDS.

Testbench
---------

The patched testbench's new tests (``test=corereset,backtoback``, in the run
``starve``) passed in a sign-off bench run of all twelve runs (572 s).
``test=corereset`` hit 6 error and 10 answered cases of each access kind, and
no case fell where the synchronizer may resolve either way. With the register
file of release 1.2 in place of release 1.3's, the same bench fails::

    BENCH FAIL RW read of 30c, rst_n fell 9.099 ns after edge 1: pslverr 0, prdata 00000000, expected the answer 0000004f

That fall leaves at most one ``clk`` edge before edge 2, so release 1.2's
acknowledge survives while its read data are cleared.

Equivalence
-----------

The sign-off's ``equiv`` proved the ECO's netlist equal to the synthesis of
the RTL with both patches. The equivalence tool (``make eco13-eqcheck``) first ended
without an answer after its 400 s budget, having found no relation between the
registers of the two designs. Runs with the reset named, with the registers
that no reset sets chosen after it, without the synthesis hints, with 600 s,
and with the other tie-high net gave the same. The 32 read data flops keep
their names, whose suffix from synthesis (``$_SDFFE_PP0P_``) says
synchronous reset, while the patched RTL's synthesis names them
``$_DFFE_PP_``. With the proof's copy of the netlist renamed so
(``EQCHECK_RENAME`` in the equivalence job under tools/, which changes no
connection and stops if it matches nothing), the tool proved the second run's
netlist equal in 2 minutes, with a checked certificate, and found release
1.2's netlist, renamed the same way, different from the RTL with both patches
(``make eco13-eqcheck-case``).

A rename that matches no instance stops the job (``EQCHECK_RENAME matches no
instance``), as a run of the case with a wrong pattern showed.
