signoff-07: the record of both configurations on the kept clock tree
=====================================================================

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran at commit 1188ea2
in a fresh clone beside the locked files, with ``build/`` a link to an empty
folder, on 2026-12-22. The flow's inputs are those of b486a58, the commit of
the clock tree kept in run tree-01 that signoff-06 signed off at 1.1 GHz
only. The eight project checks passed, and both configurations ended in
SIGNOFF PASS. Each wrote its 15 figures to ``runs/signoff.csv``, which now
holds both names' rows for this layout.

==================================  ============  =========================================
Step                                Time          Result
==================================  ============  =========================================
Synthesis                           12 s          99,105 cells
Layout flow, repair stage, GDS and  6 min 29 s    115,838 cells; the repair stage found no
hand-off views                                    miss and passed the routed design on
Project checks                      5 min 13 s    8 of 8 passed
``sibia_nr``, eight jobs            54 min 37 s   ``SIGNOFF PASS sibia_nr: 30 passed; not
                                                  applicable: frozen, antenna, levels,
                                                  record``
``sibia_nr_1g25``, eight jobs       54 min 43 s   ``SIGNOFF PASS sibia_nr_1g25: 30 passed;
                                                  not applicable: frozen, antenna, levels,
                                                  record``
Hold-buffer count                   12 s          ``runs/hold_buffers.txt``
Whole make run                      2 h 1 min     exit 0
==================================  ============  =========================================

The times are read from the files that each step wrote. This machine ran the
whole sign-off in about half the time of signoff-05 (3 h 48 min) with the
same eight jobs.

The record check is not applicable in a run that writes the record. The two
bench faults of each configuration (the stack word check's) were caught in
both; the nine faults that are planted only at a release did not run. In
both configurations the rebuilt check found the LEF and both Liberty models
equal to those committed in b486a58.

Timing
------

Extracted wires, 5% OCV, worst slack in ps:

==========================  ==============  ==============  ==============  ==============
Figure                      signoff-05,     signoff-07,     signoff-05,     signoff-07,
                            909 ps          909 ps          800 ps          800 ps
==========================  ==============  ==============  ==============  ==============
Setup, func, SS             +139.4          +140.1          +30.4           +31.1
Setup, func, TT             +250.9          +247.5          +141.9          +138.5
Setup, func, FF             +298.9          +296.7          +189.9          +187.7
Hold, func, SS              +20.6           +21.7           +20.6           +21.7
Hold, func, TT              +12.1           +12.4           +12.1           +12.4
Hold, func, FF              +6.4            +6.6            +6.4            +6.6
Setup, shift, SS            +188.8          +179.6          +79.8           +70.6
Setup, shift, TT            n/a             +403.1          n/a             +294.1
Setup, shift, FF            n/a             +524.4          n/a             +415.4
Hold, shift, FF             +6.4            +6.6            +6.4            +6.6
Minimum-period margin, SS   n/a             +752            n/a             +643
Mean clk arrival, SS        294.5           288.0           294.5           288.0
Port register skew, SS      7.9             7.6             7.9             7.6
==========================  ==============  ==============  ==============  ==============

The worst setup path at SS is the normalize divider's (``divisor[4][0]`` to
``digits[5][0]``) at both periods, as in signoff-05. The worst hold at FF is
no longer a scan link: it is the APB input ``apb_pwdata[0]`` into
``request_wdata[0]``, +6.6 ps with the specified ``BUFx2`` driver, in both
modes and both configurations. The minimum-period row is the command's
margin on the aggregation register file's read clock pin. The port register
skew is the project's clock report (largest off the registers' mean, 136
``clk`` port registers); the command's own check counts 151 registers as
``clk`` port registers and gives 11.6 ps, against its limit of 45.45 ps at
909 ps.

Size, power and supply
----------------------

==================================  =============  =============  =============  =============
Figure                              signoff-05,    signoff-07,    signoff-05,    signoff-07,
                                    909 ps         909 ps         800 ps         800 ps
==================================  =============  =============  =============  =============
Synthesized cells                   99,105         99,105         99,105         99,105
Routed cells                        110,090        115,838        110,090        115,838
Standard cell area (um2)            20,131.9       20,559.6       20,131.9       20,559.6
Utilization                         44.5%          45.2%          44.5%          45.2%
Routed wire (um)                    738,406        741,859        738,406        741,859
Power at the workload (mW)          117.1          117.4          132.5          132.8
Of it leakage (mW)                  1.47           1.56           1.47           1.56
Of it the clock tree (mW)           8.85           9.22           10.0           10.46
Of it the memories (mW)             67.1           67.1           76.1           76.1
Static drop, VDD                    1.54%          1.54%          1.75%          1.75%
Static drop, VSS                    1.21%          0.89%          1.38%          1.01%
==================================  =============  =============  =============  =============

Other checks, the same in both configurations: bench 13 of 13 at 80.00
cycles a group; gate simulation 18 of 18; coverage 99.42% of lines and
98.97% of branches; mutants 27 of 30 and 19 of 20, with the four survivors of
release 1.0; equivalence and the rtl check passed with ``scan_en`` at 0 and
the scan outputs left out; DRC 0 markers in judged rules on 131 of 651
windows (65,683 in 12 stock rules); LVS 0 shorts and 0 opens of 127,521
nets; routing 0 violations; clock slew at TT 30.4 ps.

Why the recorded figures moved
------------------------------

The record compares each figure within 2%. Against signoff-05's rows:

* ``cell_area_um2`` (+2.1%, 20,131.9 to 20,559.6 um2) and the routed cells
  (+5,748): the kept tree puts every clock gate at its registers' centre
  before the tree is built, away from the scan enable tree that was built
  for the old places, and the tree stage's setup repair mends the gates'
  scan enable pins with buffers and larger cells (run tree-01). SLVT went
  from 6.9% to 10.1% for the same reason. The hold buffers fell from 2,736
  to 2,345.
* ``setup_slack_ns``: +139.4 to +140.1 ps at 909 ps and +30.4 to +31.1 ps at
  800 ps, on the same divider path, from the clock arrivals of the new tree.
* ``hold_slack_ns``: +6.4 to +6.6 ps. The worst is now an APB input rather
  than a scan link; the ``pclk`` tree is 40 ps shorter, so the APB input
  registers capture sooner.
* ``power_mw``: +0.3 mW at each period, 117.1 to 117.4 mW and 132.5 to
  132.8 mW, from the larger clock network (9.22 against 8.85 mW at 909 ps)
  and the added cells' leakage (1.56 against 1.47 mW).
* ``wire_length_um``: +0.5%, from the added cells.

The other ten figures of each configuration are unchanged. The static drop
on VSS fell from 1.21% to 0.89% at 909 ps because its worst point moved
with the cells around the aggregation register file; it is not a recorded
figure.

Project checks
--------------

=========================  ======  =================================================
Check                      Result  Figure
=========================  ======  =================================================
``scan_sim_final``         PASS    29,494 bits through the 8 chains of the final
                                   netlist, 0 errors
``sim``                    PASS    basic run in the four-state simulator
``toggle_coverage``        PASS    93.91% (limit 85%)
``vt_share``               PASS    SLVT 10.1% (limit 32%, 20% planned), LVT 17.7%,
                                   RVT 72.2%
``check_final_floorplan``  PASS    die exactly the frozen outline, utilization
                                   45.2%, 28,970 scan flops and 1 lockup latch
``check_m7_tracks``        PASS    no shape on any of the 1,566 reserved tracks
``clock_report``           PASS    ``clk`` port registers within 7.6 ps of the mean
                                   at SS and 3.0 ps at FF, against 40 ps; their mean
                                   285.0 ps at SS and 177.4 ps at FF
``port_hold``              PASS    198 hold slacks at FF at or above 0; worst
                                   +6.58 ps with the BUFx2 driver
                                   (``apb_pwdata[20]``) and +5.72 ps with an ideal
                                   edge (``apb_pwdata[22]``)
=========================  ======  =================================================

The hold-buffer count (``runs/hold_buffers.txt``, from the 1.1 GHz run's
power table) finds 2,345 hold buffers, 186.9 um2 or 0.9% of the 20,739 um2 of
standard cells with taps: 225 at ports, 27 on scan links, 402 ahead of memory
inputs and 1,691 between registers.

What stays open
---------------

* The run with the release bars, which must follow this one from a clean
  checkout of the commit that records it.
* The ``clk`` insertion at the port registers, 17.1 ps later at SS and
  8.0 ps later at FF than release 1.1's (run tree-01).
