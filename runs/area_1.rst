Area 1: cells of the top by unit
================================

The top's own logic synthesized to 59,018 cells and 13,792 registers at
release 1.0 (commit f0810d4), against the specification's plan of 44,000. To
see where the cells go, the top was synthesized once more with every module
kept apart (``make area-report``, which runs the flow's synthesis with
``SYNTH_UNITS=1`` and tabulates the netlist with ``scripts/area_table.py``).
That netlist has more cells (65,597 at release 1.0) than the flow's, since no
logic is optimized across module boundaries, but it gives each unit its own
count. A combinational cell is counted with the generate group of the
registers that it feeds, and split where it feeds several.

Units at release 1.0
--------------------

The table is the report of the release 1.0 RTL. Copies of a module are summed.

======================== ====== ====== ========= ========== ============================================
Unit                     Copies Cells  Registers Area (um2) Cause of the size
======================== ====== ====== ========= ========== ============================================
``mbr_park``             1      24,172 5,850     3,549.6    flop window of 10 entries for each of 8
                                                            queues (5,200 bits), with a load multiplexer
                                                            and a reset gate on every bit of the stage
                                                            rows and heads
``mbr_buckets``          1      9,109  672       1,075.5    32 buckets, each a 20-bit refill adder, a
                                                            compare with the cap, 16 level flags shifted
                                                            twice by the pending charges, and a level
                                                            subtractor for APB reads
``mbr_registers``        1      6,026  936       785.1      APB read multiplexer over 2,700 bits, 24
                                                            statistics counters of 32 bits
``mbr_egress_fifo``      8      4,417  2,112     859.4      4 entries of 64 bits each, with reset gates
``mbr_crossbar_queue``   4      4,269  1,324     679.0      4 entries of 64 bits with two write ports,
                                                            the bypass and the output register
``mbr_occupancy``        1      3,554  356       436.0      40 counters with their headroom tests
``mbr_release``          1      3,457  3         404.7      token and room tests of 16 heads, two 16:1
                                                            multiplexers of 64 bits
``mbr_reweight``         1      3,147  736       459.8      capture of 512 count bits, 8 sums of 4
``mbr_config_register``  80     3,136  992       430.7      bucket rate and burst, shares and weights
``mbr_lanes``            1      1,954  214       246.3      decision logic, admission register
other units                     2,350  597       372.7
total                           65,591 13,792    9,298.8    (6 macros of 1,375.9 um2 left out)
======================== ====== ====== ========= ========== ============================================

The park window's groups (``g_window[*]``, 8 copies) held 19,306 cells and
5,200 registers, two thirds of ``mbr_park``. Of the 13,792 registers, about
9,300 hold command words: the window, the write buffer and copies (5,620),
the egress FIFOs (2,048), the crossbar FIFOs and output registers (1,280), the
ingress buffers (256) and the lane data (128). Each had a synchronous reset,
which costs a gate per bit with the kit's flops, and none of them is read
before a valid bit marks it.

Decisions
---------

Each change below was taken from this table. The figures are the flow's
synthesis (``make synth-mbr_top``), whose result can move by a few percent
with any change of the text, so each is the count of the commit named.

================================================== ======== ======= ========= ============
Change                                             Commit   Cells   Registers Kept
================================================== ======== ======= ========= ============
release 1.0                                        f0810d4  59,018  13,792
command-word registers without reset, stage rows   88854be  53,911  13,544    yes
behind clock gates, no instance field in the
window, one level subtractor, owed lane removed
enq_data register keeps its reset (DR4-2)          7414dde  50,785  13,544    yes
token flags by one subtraction                     40c5272  48,397  13,544    yes
configuration reset values selected once for                48,397  13,544    no, no gain
all banks of a kind
statistics counters held inverted, for the                  48,207  13,544    no, see below
flops' inverted output
synthesis without the same-polarity rule                    48,397  13,544    no, no gain
================================================== ======== ======= ========= ============

Synthesis already merges the equal reset gates of the configuration banks, so
selecting the reset value once changed nothing. Of the 2,387 inverters on
flop outputs at commit 7414dde, 1,194 follow the statistics counters. Holding
the counters inverted removed only 190 cells, since 911 of those inverters
stayed where the subtractors took the stored polarity, and the change was not
kept.

Units after the passes
----------------------

``make area-report`` on commit 40c5272 gives 52,732 cells in the netlist
with every module apart, against 65,597 at release 1.0.

======================== ====== ======= ============================================
Unit                     Cells  Change  Main reason
======================== ====== ======= ============================================
``mbr_park``             16,574 -7,598  no load multiplexers or reset gates in the
                                        window, 61 bits an entry
``mbr_buckets``          6,635  -2,474  token flags by subtraction, one level
                                        subtractor in the register file
``mbr_registers``        5,674  -352
``mbr_egress_fifo``      3,896  -521    no reset gates
``mbr_crossbar_queue``   3,974  -295    no reset gates in the entries
``mbr_occupancy``        3,097  -457
``mbr_release``          2,764  -693    fewer flag inputs
``mbr_reweight``         2,580  -567    no reset gates in the capture
total                    52,726 -12,865 (6 macros left out)
======================== ====== ======= ============================================

The table found no register that synthesis could take as constant, equal or
unread beyond those it already drops. Two groups hold bits that the position
of the entry fixes: each egress FIFO stores bit 5 of the command, which is its
issue port, and bits 7:6, which its slice index and bits 4:3 give, and each
crossbar FIFO stores bits 7:6 as well. They come to 96 and 32 register bits,
and were left in place for this release.

What limits the size now is the storage that the specification asks for.
13,544 registers remain, 4,880 of them in the window, and the multiplexers
over them (the window's stage and head selects, the release's two 16:1
selects of 64 bits, the FIFO heads and the APB read multiplexer) make up most
of the rest. None of these can shrink without changing what the ports see
from cycle to cycle.
