config-01: the 1.1 GHz configuration on release 1.1's layout
============================================================

Both modes' constraints now take the core period and the crossing bound from
the configuration, and ``signoff/sibia_nr.toml`` sets both to 909 ps. This run
shows that the 1.1 GHz configuration still reads exactly release 1.1's
constraints. It ran the timing group of the sign-off command with the new
configuration and constraints (commit 5cb7380's files) on the routed design,
netlist and GDS that the release run of 1.1 built (run release-1.1)::

    signoff run signoff/sibia_nr.toml -j 4 --only timing --out ...

The command took 44 minutes at four jobs and ended in ``SIGNOFF PARTIAL``,
as any run with ``--only`` does, with all eight timing checks passed:

::

    PASS  electrical   13 of 13 items passed, 1625 s
    PASS  parasitics   3 of 3 items passed, 1630 s
    PASS  slack        36 of 36 items passed, 1637 s
    PASS  corners      11 of 11 items passed, 1638 s
    PASS  exceptions   3 of 3 items passed, 2657 s
    PASS  constrained  19 of 19 items passed, 2659 s
    PASS  clocks       16 of 16 items passed, 2659 s
    PASS  sdc          23 of 23 items passed, 2659 s
    figures: period_ns=0.909 setup_slack_ns=0.051855 hold_slack_ns=0.005304 timed_endpoints=1.1781e+05 exceptions=20 excepted_endpoints=6050 max_delays_ns=0.909

Against release-1.1's report:

* The constraints as the command read them (``effective.sdc`` of each of the
  six sessions, two modes at SS, TT and FF) are byte for byte equal to
  release-1.1's.
* All 40 figures of the timing checks equal release-1.1's, among them setup
  at SS +51.855 ps, hold at FF +5.304 ps, shift setup at SS +201.219 ps, the
  mean clock arrival at SS 269.7 ps, 20 exceptions over 6,050 endpoints and
  the longest bound of 0.909 ns.

The other groups were not run here, since they do not read the constraints or
the period, apart from the bench, which takes its clock from
``design.json`` and is unchanged for this configuration.
