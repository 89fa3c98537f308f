signoff-05: both configurations on the grade's layout
=====================================================

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran at commit 5aa5b5a
in a fresh clone beside the locked files, with ``build/`` a link to a folder
that a first try had just filled from empty, on 2026-12-22. It signs off the
layout of run grade-02 twice: the 1.1 GHz configuration ``sibia_nr``, then the
grade ``sibia_nr_1g25``, each a whole run of the sign-off command at eight
jobs.

The first try, ``make signoff SIGNOFF_FLAGS="--release --record"`` in the same
clone, built everything from the empty folder in 17 minutes (synthesis, the
layout flow, the repair stage, GDS and views) and passed the eight project
checks, and then the command stopped at once in both configurations:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So this run writes the record, and the run with the release bars is left for
a run of its own. The first try's final DEF is byte for byte that of
grade-02, built in the working folder, and its SS Liberty model equals the
released one.

Results
-------

==================================  ============  =====================================
Step                                Time          Result
==================================  ============  =====================================
Project checks                      4 min         8 of 8 passed
``sibia_nr``, eight jobs            1 h 48 min    ``SIGNOFF PASS sibia_nr: 30 passed;
                                                  not applicable: frozen, antenna,
                                                  levels, record``
``sibia_nr_1g25``, eight jobs       1 h 57 min    ``SIGNOFF PASS sibia_nr_1g25: 30 passed; not applicable: frozen, antenna, levels, record``
Hold-buffer count                   under 1 min   ``runs/hold_buffers.txt``
==================================  ============  =====================================

The record check is not applicable in a run that writes the record: each
configuration wrote its 15 figures to ``runs/signoff.csv``, which now holds
both names' rows. The configuration's two bench faults (the stack word
check's) were caught in both; the nine faults that are planted only at a
release did not run.

Timing, extracted wires, 5% OCV, worst slack in ps:

==========================  =============  =============  =============
Figure                      Release 1.1,   ``sibia_nr``,  ``sibia_nr_1g25``,
                            909 ps         909 ps         800 ps
==========================  =============  =============  =============
Setup, func, SS             +51.9          +139.4         +30.4
Setup, func, TT             +180.3         +250.9         +141.9
Setup, func, FF             +242.2         +298.9         +189.9
Hold, func, SS              +17.4          +20.6          +20.6
Hold, func, TT              +10.5          +12.1          +12.1
Hold, func, FF              +5.3           +6.4           +6.4
Setup, shift, SS            +201.2         +188.8         +79.8
Hold, shift, FF             +5.3           +6.4           +6.4
Mean clk arrival, SS        269.7          294.5          294.5
Port register skew, SS      9.8            7.9            7.9
==========================  =============  =============  =============

The worst setup path at SS is inside the normalize divider at 909 ps
(``divisor[4][0]`` to ``digits[5][0]``) and on the same divider path at 800 ps. The
worst hold at FF is a scan link inside the inverse transform
(``word[246]`` to ``word[249]``).

Size, power and supply, against release 1.1:

==================================  =============  =============  =============
Figure                              Release 1.1    ``sibia_nr``   ``sibia_nr_1g25``
==================================  =============  =============  =============
Synthesized cells                   97,855         99,105         99,105
Cells counted by the size check     n/a            98,833         98,833
Routed cells                        110,076        110,090        110,090
Standard cell area (um2)            19,999.8       20,131.9       20,131.9
Utilization                         44.3%          44.5%          44.5%
Routed wire (um)                    733,452        738,406        738,406
Power at the workload (mW)          118.7          117.1          132.5
Of it leakage (mW)                  1.53           1.47           1.47
Of it the clock tree (mW)           8.80           8.85           10.0
Of it the memories (mW)             67.1           67.1           76.1
Static drop, VDD                    1.54%          1.54%          1.75%
Static drop, VSS                    0.98%          1.21%          1.38%
==================================  =============  =============  =============

Each configuration measures power on the testbench's sustained workload at
its own period, at TT, and the static drop at that power with its own
memories' power (1.5, 2.5 and 4.0 mW at 909 ps, 1.71, 2.85 and 4.55 mW at
800 ps). The memory power and the memory paths rest on the stated power and
the typical-only views, so they are estimates.

Other checks, the same in both configurations apart from the bench, which
ran at each one's own period: rebuilt 3 of 3 (the LEF is the released file,
the Liberty models are those committed in aedc1e9); bench 13 of 13 at 80.00
cycles a group; gate simulation 18 of 18; coverage 99.4% of lines and 99.0%
of branches; mutants 27 of 30 and 19 of 20; equivalence and the rtl check
with every output, register and macro input proved; DRC 0 markers in judged
rules on 131 of 651 windows; LVS 0 shorts and 0 opens of 121,890 nets; routing
0 violations; clock slew at TT 30.9 ps.

Project checks
--------------

=========================  ======  =================================================
Check                      Result  Figure
=========================  ======  =================================================
``scan_sim_final``         PASS    29,494 bits through the 8 chains of the final
                                   netlist, 0 errors
``sim``                    PASS    basic run in the four-state simulator
``toggle_coverage``        PASS    93.91% (limit 85%)
``vt_share``               PASS    SLVT 6.9% (limit 32%, 20% planned)
``check_final_floorplan``  PASS    die exactly the frozen outline, utilization
                                   44.5%, 28,970 scan flops and 1 lockup latch
``check_m7_tracks``        PASS    no shape on any of the 1,566 reserved tracks
``clock_report``           PASS    port registers within 7.9 ps of the mean at SS
                                   and 2.8 ps at FF, against 40 ps
``port_hold``              PASS    198 hold slacks at FF at or above 0; worst
                                   +7.72 ps with the BUFx2 driver and +7.03 ps with
                                   an ideal edge (``apb_paddr[9]``)
=========================  ======  =================================================

The hold-buffer count (``make hold_buffers``, ``runs/hold_buffers.txt``,
from the 1.1 GHz run's power table) finds 2,736 hold buffers, 221.8 um2 or
1.1% of the 20,311 um2 of standard cells with taps, against 4,297 in release
1.1: 224 at ports, 31 on scan links (113 in release 1.1, limit 2,000), 314
ahead of memory inputs and 2,167 between registers.

What stays open
---------------

* The run with the release bars, which must follow this one.
* The clock insertion at the port registers, 22.1 ps later at SS and 12.5 ps
  later at FF than release 1.1's (run grade-02).
