Mutant tests before release 1.2
===============================

Release 1.1 left these survivors of the sign-off's mutant checks: top 16,
26, 98, 107 and 110, and slice 6, 7 and 26. With the testbench open again,
two tests were added (commit 2a32e38) and the proofs of tools/mutant_proofs
were rerun on release 1.1's RTL (commit 1d60da4).

``test=outside`` parks 40 requests of every instance with address errors
(bits 31 to 25 set, bit 31 in three of four), so that they land in both banks
of every park window and pass through the park SRAMs. It catches top 16, a
stuck bit 31 of a landing word. ``test=flush`` resets the core while one slice
takes a request at every edge, so that the crossbar output register and the
slice's input register both hold a request at the first edge of the reset.
Top 110 and slice 7 (the input register's valid flag and data without their
reset) still survive it, because the reset control holds the core reset for
at least two edges and the crossbar register is cleared at the first, so the
difference is never seen downstream.

The mutant checks of 2a32e38 (``--only bench,coverage,mutants -j 4``)::

    top    all 29 of 30 (was 28), control 17 of 20; lines 99.886%, branches 98.871%
    slice  all 27 of 30 (was 26), control 20 of 20; lines 100%, branches 98.54%

Slice 22 was caught in that run without a new test, by ``test=credits,fetch``,
which it had survived in release 1.1's run. The cause was not looked into.
The proofs, at 4 threads, took 5 minutes 44 seconds: top 26 (bit 44 of the
head store's write mask, which the sign-off's mutated netlist inverts), top 98
and slice 26 are equivalent, and each control is different. The proofs of top
107 and slice 7 were not rerun. Top 107 and slice 6 cannot be reached at the
ports (the reasons stand in signoff/pending), and no proof stands in for top
110.

The release 1.2 run gave the same scores on both tops and on the slice
(runs/release_1_2.rst).
