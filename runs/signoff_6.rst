Sixth sign-off of the top, with the mutant tests
================================================

The top was signed off whole with ``--record`` (``signoff run
signoff/mbr_top.toml -j 8 --record``) in the clone of the fifth sign-off,
after it was brought to commit 14fad22. That commit adds six directed tests
(``test=fill``, ``buckets``, ``batches``, ``older``, ``beside`` and
``lowest``) to runs of both levels' benches and changes nothing else that a
stage reads, so no layout was rebuilt and the layouts are those of sign-off 5
(runs/signoff_5.rst). It is not a run from a fresh clone. Beside it, the
slice's bench, coverage and mutant checks ran on the same tree
(``--only bench,coverage,mutants``), since the slice's bench gained three of
the tests after its whole run in sign-off 5.

The top ends in ``SIGNOFF PASS`` (28 checks passed; lock, frozen, antenna,
rebuilt, faults and record not applicable, the record because the run wrote
its 19 figures to runs/signoff.csv). The run took 67 minutes. Its figures
equal those of sign-off 5 but for the mutant draws: setup +52.9 ps, hold
+12.0 ps, IR drop 0.92%, power 79.4 mW, test=parked 1,998 and test=workload
1,999 per 1,000 cycles, coverage 98.8% of lines and 97.7% of branches.
The slice's checks on the same tree gave coverage 100% and 98.5%, mutants
26 of 30 and 20 of 20, and workload 1,999.

The last lines of the top's report::

    PASS  mutants      2 of 2 items passed, 3402 s
    PASS  sdc          21 of 21 items passed, 4135 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mbr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=============================== ==================== ====================
Check                           Sign-off 5 (0eba60e) Sign-off 6 (14fad22)
=============================== ==================== ====================
top mutants, draw ``all``       24 of 30, 80%        29 of 30, 96.7%
top mutants, draw ``control``   15 of 20, 75%        18 of 20, 90%
top ``record``                  fail (old figures)   written (--record)
top verdict                     FAIL                 PASS, 28 checks
slice bench, coverage, mutants  pass (whole run)     pass (--only)
slice mutants, draw ``all``     26 of 30             26 of 30
=============================== ==================== ====================

Survivors and how each was settled:

========== ================================================================
Mutant     Outcome
========== ================================================================
top 0      caught by ``test=buckets`` (bucket 18 never drains)
top 4      caught by ``test=lowest`` (a slot skipped by the free search)
top 5      caught by ``test=batches`` (a bit of an open row stuck)
top 10     caught by ``test=fill`` (a queue never loaded from the head store)
top 22     caught by ``test=older`` (a request overtakes an older one)
top 96     caught by ``test=beside`` (no second lane beside a release)
top 97     caught by ``test=batches`` (a hit count of 8 on a miss)
top 104    caught by ``test=batches`` (a hit count held at 0)
top 26     proved equivalent: the mask bit is always written as zero and
           never read
top 99     proved equivalent: ``grant_word`` is read only while
           ``grant_valid`` is set
slice 26   proved equivalent: the reset value of ``cnt_conflict`` is
           overwritten at the first epoch before the top reads it
top 108    survives: the first request's FIFO-room test looks at the slice
           two away, which can delay a request by one cycle and no test
           times admission to the cycle
slice 6    survives: entry 105 left out of the free list at reset matters
           only when all 128 entries of a slice are in use, which the top
           never allows (``test=fill`` holds 112, a probe of every top run
           saw at most 118)
slice 7    survives: its proof ended undecided
slice 22   survives: the window's fetch order changes, which shifts a fetch
           by one cycle when two wait together, and no test pins that
========== ================================================================

The proofs are those of tools/mutant_proofs (equivalence checker, mutated
design against the original), run in 3 minutes 47 seconds with each proof's
control mutant found different. A mutant is separated by a test when the
bench built from the sign-off command's own mutated netlist, with that mutant
selected, fails the test and the real RTL passes it.
