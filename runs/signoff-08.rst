signoff-08: the record of both configurations on the mended RTL
================================================================

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran at commit 09fb47d
in a fresh clone beside the locked files, with ``build/`` a link to an empty
folder, on 2026-12-23. The RTL has the three mends of run bench-02 and the
flow times ``scan_en`` into the APB flops against ``pclk``, so the layout was
built anew by the same scripts, with the frozen outline, pins and LEF. The
eight project checks passed, and both configurations ended in SIGNOFF PASS
and wrote their 15 figures to ``runs/signoff.csv``. The make run took
1 h 59 min and exited 0:

==================================  ============  =========================================
Step                                Time          Result
==================================  ============  =========================================
Synthesis                           about 20 s    99,578 cells
Layout flow, repair stage, GDS and  6 min 26 s    115,747 cells; the repair stage found no
hand-off views                                    miss (setup at SS +30.08 ps, hold at FF
                                                  +3.24 ps at 800 ps) and passed the routed
                                                  design on
Project checks                      7 min 16 s    8 of 8 passed
``sibia_nr``, eight jobs            52 min 31 s   ``SIGNOFF PASS sibia_nr: 30 passed; not
                                                  applicable: frozen, antenna, levels,
                                                  record``
``sibia_nr_1g25``, eight jobs       52 min 41 s   ``SIGNOFF PASS sibia_nr_1g25: 30 passed;
                                                  not applicable: frozen, antenna, levels,
                                                  record``
==================================  ============  =========================================

The times are read from the files that each step wrote. The rebuilt check
found the LEF equal to release 1.1's and both Liberty models equal to those
committed in e3c80c8. The final DEF is byte-equal to the one that the same
flow built in the working tree at 5962481, from which the models were taken.

Timing
------

Extracted wires, 5% OCV, worst slack in ps:

==========================  ==============  ==============  ==============  ==============
Figure                      signoff-07,     signoff-08,     signoff-07,     signoff-08,
                            909 ps          909 ps          800 ps          800 ps
==========================  ==============  ==============  ==============  ==============
Setup, func, SS             +140.1          +139.1          +31.1           +30.1
Setup, func, TT             +247.5          +263.7          +138.5          +154.7
Setup, func, FF             +296.7          +306.6          +187.7          +197.6
Hold, func, SS              +21.7           +19.4           +21.7           +19.4
Hold, func, TT              +12.4           +11.1           +12.4           +11.1
Hold, func, FF              +6.6            +5.7            +6.6            +5.7
Setup, shift, SS            +179.6          +187.7          +70.6           +78.7
Setup, shift, TT            +403.1          +415.2          +294.1          +306.2
Setup, shift, FF            +524.4          +531.4          +415.4          +422.4
Hold, shift, FF             +6.6            +5.7            +6.6            +5.7
Minimum-period margin, SS   +752            +752            +643            +643
Mean clk arrival, SS        288.0           275.1           288.0           275.1
Port register skew, SS      7.6             9.2             7.6             9.2
==========================  ==============  ==============  ==============  ==============

The worst setup path at SS is now in the inverse DCT's row pass
(``plane_row[87]`` to ``half_sum_stage[137]``). The worst hold at FF, +5.7 ps
in both modes and both configurations, is the scan link from
``cfg_height[0]`` into the SI pin of ``reader_row[8]``; the worst input is
``apb_pwdata[0]`` at +5.79 ps with the specified driver and +5.03 ps with an
ideal edge (``runs/port_hold.txt``). The ``clk`` port registers' mean
insertion is 270.0 ps at SS and 168.7 ps at FF (``runs/clock_report.txt``),
within 3 ps of release 1.1's 267.9 and 169.4 ps, which version 1.2 missed by
17.1 and 8.0 ps.

Size, power and supply
----------------------

==================================  =============  =============  =============  =============
Figure                              signoff-07,    signoff-08,    signoff-07,    signoff-08,
                                    909 ps         909 ps         800 ps         800 ps
==================================  =============  =============  =============  =============
Synthesized cells                   99,105         99,578         99,105         99,578
Routed cells                        115,838        115,747        115,838        115,747
Standard cell area (um2)            20,559.6       20,460.4       20,559.6       20,460.4
Utilization                         45.2%          45.1%          45.2%          45.1%
Routed wire (um)                    741,859        749,052        741,859        749,052
Power at the workload (mW)          117.4          117.9          132.8          133.3
Of it leakage (mW)                  1.56           1.55           1.56           1.55
Of it the clock tree (mW)           9.22           9.27           10.46          10.51
Static drop, VDD                    1.54%          1.54%          1.75%          1.75%
Static drop, VSS                    0.89%          1.04%          1.01%          1.18%
==================================  =============  =============  =============  =============

Other checks, the same in both configurations: bench 15 of 15 at 80.00
cycles a group; gate simulation 22 of 22 (11 runs on two netlists); coverage
99.43% of lines and 98.98% of branches, tall-stripe runs included; mutants
27 of 30 and 18 of 20 (survivors in runs bench-02 and mutants-03); crossings
8 of 8 with the new ``in_reset`` flop; DRC 0 markers in judged rules on 131
of 651 windows (65,601 in stock rules); LVS 0 shorts and 0 opens of 127,523
nets; routing 0 violations; SLVT 9.1%, LVT 30.7%, RVT 60.2%; scan shift of
29,502 bits with 0 errors; toggle coverage 93.93%.

The hold-buffer count (``runs/hold_buffers.txt``) finds 3,033 hold buffers,
239.8 um2: 179 at ports, 103 on scan links, 182 ahead of memory inputs and
2,569 between registers, against 2,345 in signoff-07. The recorded figures
moved by the new synthesis (+473 cells) and the tree that the flow built on
the new placement; none was tuned.

What stays open
---------------

* The run with the release bars has not been made on this layout; version
  1.2 stays the last release.
* The hold margin is 0.9 ps smaller than version 1.2's, on a scan link.
* After this run, the testbench's enable_clear run shares two tasks that
  start and finish a stream with the other runs; no check changed. The bench
  check passed 15 of 15 at 909 and 800 ps and coverage passed again on it,
  but no whole sign-off has run on that commit.
