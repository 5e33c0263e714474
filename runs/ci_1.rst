CI time of release 1.3
======================

Release 1.2's CI ran the sign-off command's early groups on three
configurations (the slice, release 1.1's top and release 1.2's ECO'd top),
each with its own testbench build of about ten minutes, and a dry run from a
fresh clone of 027972b took 24.1 minutes beside the release run, over the aim
of 20. CI now checks the configurations of the current release only, the slice
and release 1.3's top, so one of the three testbench builds goes; the layout
part is unchanged.

Both dry runs below started from a fresh clone with an empty HOME, the
environment reduced to ``PATH`` and ``CI``, and the specification's lock
beside the clone, and ran ``.ci/run``, which calls ``make ci``.

========== ========================================= ======= ====
Commit     Beside it                                 Time    Exit
========== ========================================= ======= ====
d7a709d    an equivalence job of 3 threads, first    936 s   0
           six minutes
b7b79e5    nothing                                   933 s   0
========== ========================================= ======= ====

The longest part is release 1.3's top, whose bench, coverage and mutant
checks ended at 555, 702 and 932 s in the first run::

    PASS  bench        16 of 16 items passed, 555 s
    PASS  coverage     3 of 3 items passed, 696 s
    PASS  mutants      2 of 2 items passed, 932 s

The row ``ci-time`` of signoff/pending is closed.
