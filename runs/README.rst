Runs
====

Each row is one run of the flow or the testbench that decided something.
Figures are from the run's own reports. Setup slack is the worst at SS
(0.63 V, 100 C) with 5% OCV and 27 ps uncertainty, and hold the worst at FF.
An entry of n/a means that the run did not reach or measure that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `bench-01`_
     - 2026-12-20
     - RTL testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `place-01`_
     - 2026-12-20
     - global placement
     - +22.9
     - 0
     - n/a
     - 0
     - n/a
     - 18,712 (47% util.)
   * - `place-02`_
     - 2026-12-20
     - global placement
     - +24.9
     - 0
     - n/a
     - 0
     - n/a
     - 19,174 (47% util.)
   * - `equiv-01`_
     - 2026-12-20
     - equivalence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `mutants-01`_
     - 2026-12-20
     - mutants, coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `scan-01`_
     - 2026-12-20
     - scan stitch, shift
     - +24.1
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - `route-01`_
     - 2026-12-20
     - final, GDS
     - +13.3
     - 0
     - +8.0
     - 0
     - 2
     - 20,985 (49.8% util.)
   * - `route-02`_
     - 2026-12-20
     - global route, failed
     - +0.8
     - 0
     - +10.0
     - 0
     - n/a
     - 21,430 (50.6% util.)
   * - `route-03`_
     - 2026-12-20
     - final, GDS
     - +34.3
     - 0
     - +6.3
     - 0
     - 0
     - 21,460 (46.5% util.)
   * - `signoff-01`_
     - 2026-12-20
     - whole sign-off on route-03, stopped in DRC
     - pass
     - 0
     - pass
     - 0
     - n/a
     - 21,460 (46.5% util.)
   * - `route-04`_
     - 2026-12-20
     - final, GDS, scratch power, drop, DRC, LVS
     - +32.0
     - 0
     - +5.6
     - 0
     - 0
     - 21,431 (46.4% util.)
   * - `mutants-02`_
     - 2026-12-21
     - mutants, by hand
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff-02`_
     - 2026-12-21
     - whole sign-off on route-04, SIGNOFF PASS
     - +36.1 (sign-off)
     - 0
     - +2.9 (sign-off)
     - 0
     - 0
     - 21,252 (46.4% util.)
   * - `eco-01`_
     - 2026-12-21
     - repair stage after routing, trial with 4 ps taken off every path
     - -4.0 to +10.4 (trial)
     - -6.7 to 0 (trial)
     - -0.9 to +5.4 (trial)
     - 0
     - 0
     - n/a
   * - `mutants-03`_
     - 2026-12-21
     - stack word check, mutants and faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `views-01`_
     - 2026-12-21
     - hand-off views read back in the router and timing engine
     - +99.8 (SS model, port paths)
     - n/a
     - +1.3 (FF model, port paths)
     - n/a
     - n/a
     - n/a
   * - `signoff-03`_
     - 2026-12-21
     - whole sign-off from a clean checkout at 284021b, SIGNOFF PASS
     - +36.1 (sign-off)
     - 0
     - +2.9 (sign-off)
     - 0
     - 0
     - 21,252 (46.4% util.)
   * - `release-1.0`_
     - 2026-12-21
     - release run from a clean checkout at caba67c, release bars, SIGNOFF PASS
     - +36.1 (sign-off)
     - 0
     - +2.9 (sign-off)
     - 0
     - 0
     - 21,252 (46.4% util.)

   * - `hold-cause-01`_
     - 2026-12-21
     - hold-buffer causes on the rebuilt release 1.0 stages
     - n/a
     - n/a
     - +3.1
     - n/a
     - n/a
     - n/a

   * - `order-01`_ (a)
     - 2026-12-21
     - final design, chains along the tree, hold to 2 ps (repair stage judge)
     - +26.4
     - 0
     - +2.9
     - 0
     - 0 (router)
     - 20,035 with taps (44.0% util.)
   * - `order-01`_ (b)
     - 2026-12-21
     - final design, leaf serpentine by spread, setup to 20 ps on global routes
     - +36.6
     - 0
     - +5.3
     - 0
     - 0 (router)
     - 20,212 with taps (44.3% util.)
   * - `order-01`_ (c)
     - 2026-12-21
     - final design, order stage repairs setup
     - +51.8
     - 0
     - +5.3
     - 0
     - 0 (router)
     - 20,179 with taps (44.3% util.)
   * - `signoff-04`_
     - 2026-12-21
     - whole sign-off of order-01c with --record, working build, SIGNOFF PASS
     - +51.9 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 20,000 (44.3% util.)
   * - `release-1.1`_
     - 2026-12-21
     - release run from a clean checkout at 53b6ed0, release bars, SIGNOFF PASS
       (a first one at 6ea264a failed its faults check alone)
     - +51.9 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 20,000 (44.3% util.)
   * - `config-01`_
     - 2026-12-22
     - timing checks of the 1.1 GHz configuration, with the period as a
       variable, on release 1.1's routed design: figures equal release-1.1's
     - +51.9 (sign-off)
     - 0
     - +5.3 (sign-off)
     - n/a
     - n/a
     - 20,000 (44.3% util.)
   * - `grade-01`_
     - 2026-12-22
     - final design built for 800 ps from release 1.1's flow; pins moved
     - +29.8 (800 ps)
     - 0
     - +5.8
     - 0
     - 0 (router)
     - 20,318 with taps (44.5% util.)
   * - `grade-02`_
     - 2026-12-22
     - final design built for 800 ps with the released pins
     - +30.2 (800 ps)
     - 0
     - +5.5
     - 0
     - 0 (router)
     - 20,311 with taps (44.5% util.)
   * - `signoff-05`_
     - 2026-12-22
     - whole sign-off of grade-02's layout in both configurations, with
       --record, from a clean checkout at 5aa5b5a; SIGNOFF PASS in both
     - +139.4 at 909 ps, +30.4 at 800 ps (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0
     - 20,132 (44.5% util.)
   * - `tree-01`_
     - 2026-12-22
     - clock tree attempts on 5aa5b5a's placed design; three taken to the
       final design, the guide and the sized table gates kept
     - +30.9 (800 ps)
     - 0
     - +4.3
     - 0
     - 0 (router)
     - 20,739 with taps (45.2% util.)
   * - `apb-01`_
     - 2026-12-22
     - the Liberty models read back and the final netlist timed flat in one
       top, at both periods; read-back fixed
     - n/a
     - n/a
     - +6.84 model, +7.18 flat at the APB inputs
     - n/a
     - n/a
     - n/a
   * - `signoff-06`_
     - 2026-12-22
     - whole sign-off of tree-01's kept tree with --record at b486a58;
       SIGNOFF PASS for sibia_nr; the grade cut off by a machine stop, no
       record kept
     - +140.1 at 909 ps (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0 (router)
     - 20,559.6 (45.2% util.)
   * - `signoff-07`_
     - 2026-12-22
     - whole sign-off of tree-01's kept tree in both configurations, with
       --record, from a clean checkout at 1188ea2; SIGNOFF PASS in both,
       record written
     - +140.1 at 909 ps, +31.1 at 800 ps (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0 (router)
     - 20,559.6 (45.2% util.)
   * - `release-1.2`_
     - 2026-12-22
     - whole sign-off with the release bars in both configurations from a
       clean checkout at 8803f67; SIGNOFF PASS in both, 11 of 11 faults
       caught, record matched
     - +140.1 at 909 ps, +31.1 at 800 ps (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0 (router)
     - 20,559.6 (45.2% util.)
   * - `bench-02`_
     - 2026-12-23
     - RTL testbench: tall stripes, ENABLE cleared in a stripe, a short core
       reset against a waiting write; failing on release 1.2's RTL, passing
       after the mends
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `ci-01`_
     - 2026-12-23
     - CI with the coverage check, fresh clone of 09fb47d, 804 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff-08`_
     - 2026-12-23
     - whole sign-off of the mended RTL in both configurations from a clean
       checkout at 09fb47d; SIGNOFF PASS in both, record written
     - +139.1 at 909 ps, +30.1 at 800 ps (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0 (router)
     - 20,460.4 (45.1% util.)
   * - `mutants-04`_
     - 2026-12-24
     - RTL testbench: the line buffer's busy flag left undriven, passing the
       two-state bench and failing all 11 four-state runs; four-state run
       added to CI, fault planted and caught; proof that the term held at 0
       changes no output
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

.. _bench-01: bench-01.rst
.. _place-01: place-01.rst
.. _place-02: place-01.rst
.. _equiv-01: equiv-01.rst
.. _mutants-01: mutants-01.rst
.. _route-01: route-01.rst
.. _route-02: route-02.rst
.. _scan-01: scan-01.rst
.. _route-03: route-03.rst
.. _route-04: route-04.rst
.. _signoff-01: signoff-01.rst
.. _mutants-02: mutants-02.rst
.. _signoff-02: signoff-02.rst
.. _eco-01: eco-01.rst
.. _mutants-03: mutants-03.rst
.. _views-01: views-01.rst
.. _signoff-03: signoff-03.rst
.. _release-1.0: release-1.0.rst
.. _hold-cause-01: hold-cause-01.rst
.. _order-01: order-01.rst
.. _signoff-04: signoff-04.rst
.. _release-1.1: release-1.1.rst
.. _config-01: config-01.rst
.. _grade-01: grade-01.rst
.. _grade-02: grade-02.rst
.. _signoff-05: signoff-05.rst
.. _tree-01: tree-01.rst
.. _apb-01: apb-01.rst
.. _signoff-06: signoff-06.rst
.. _signoff-07: signoff-07.rst
.. _release-1.2: release-1.2.rst
.. _bench-02: bench-02.rst
.. _ci-01: ci-01.rst
.. _signoff-08: signoff-08.rst
.. _mutants-04: mutants-04.rst
