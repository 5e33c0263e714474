CI with the 1.0 GHz grade
=========================

CI keeps the sign-off command's lock, design, bench, coverage and mutant
checks on the slice and on release 1.3's top, adds the lock and design checks
of both 1.0 GHz configurations, and moves its layout part to the 1.0 GHz slice:
synthesis at 1.0 ns, the floorplan with the pins of the 0.9 GHz slice (whose
layout the grade's rules build first), placement, the flow checks, the
floorplan check and its failing cases, the equivalence of the placed netlist,
and the early runs of both 1.0 GHz levels. The bench runs of the 1.0 GHz
configurations (the same RTL and bench at 1.0 ns), with their coverage and
mutant checks, are left to ``make signoff``: they would add a third bench
build and its mutant runs, about ten minutes.

The dry run started from a fresh clone of 3ad63ac with an empty HOME, the
environment reduced to ``PATH`` and ``CI`` and the specification's lock beside
the clone, ran ``.ci/run`` alone on the machine, and ended with exit status 0
after 981 s (16.4 minutes), against the aim of 20. Release 1.3's top was the
longest part, as before::

    PASS  bench        16 of 16 items passed, 550 s
    PASS  coverage     3 of 3 items passed, 685 s
    PASS  mutants      2 of 2 items passed, 933 s
    SIGNOFF PARTIAL mbr_slice_1ghz (not signed off): 2 passed; not run: bench, ...
    SIGNOFF PARTIAL mbr_top_1ghz (not signed off): 2 passed; not run: bench, ...

The layout part, with the 0.9 GHz slice built for its pins, ended in about
five minutes, beside the benches.
