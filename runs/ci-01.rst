ci-01: CI with the coverage check
=================================

The RTL is frozen, so CI's sign-off checks now include coverage beside lock,
design, bench and mutants (``CI_ONLY`` in the Makefile). ``.ci/run`` ran in a
fresh clone of commit 09fb47d with no home folder, on 2026-12-23, while the
record sign-off signoff-08 ran beside it with eight jobs. It ended in
``5 passed, 0 failed`` after 804 s (13 min 24 s, 13 min 46 s for version
1.2's main without coverage):

::

    ci: place PASS in 71 s
    ci: equivalence PASS in 31 s
    ci: early PASS in 278 s
    ci: check_floorplan PASS in 10 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        15 of 15 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 292 s
    PASS  mutants      2 of 2 items passed, 802 s
    ci: rtl_checks PASS
    ci: finished in 804 s
    5 passed, 0 failed

The sign-off checks run in the background beside the layout checks, so CI
lasts as long as they do, and the mutant check is the longest. Coverage runs
the bench's 11 runs and the two tall-stripe runs of ``[[extra_bench]]``, which
take about 100 s each with coverage on. Lines and branches were 99.4% and
99.0% by the bench alone. On this machine CI stays within the 20 minutes it
aims for.
