signoff-04: whole sign-off of the release 1.1 design, figures recorded
=======================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on the working build of the
design of run order-01c, at the flow of commit fcbcdfd, on 2026-12-21. It
rebuilt the hand-off views, ran the project's eight checks, then the
sign-off command with ``--record``, then the hold-buffer count. It took
3 h 16 min, and the sign-off command ended in ``SIGNOFF PASS sibia_nr: 30
passed; not applicable: frozen, antenna, levels, record``. The record check
wrote the run's figures to ``runs/signoff.csv`` instead of comparing them,
and the nine faults that are planted only at a release were not planted.

This is not the release run. Release 1.1 is signed off only by a run of
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, which ran
later as release-1.1 and gave the same figures.

Project checks
--------------

=========================  ======  =================================================
Check                      Result  Figure
=========================  ======  =================================================
``scan_sim_final``         PASS    29,494 bits shifted through the 8 chains of the
                                   final netlist with the order stage's chain map,
                                   0 errors
``sim``                    PASS    basic run in the four-state simulator
``toggle_coverage``        PASS    93.91% of toggles (limit 85%)
``vt_share``               PASS    SLVT 7.9% of 110,076 cells (limit 32%); LVT
                                   63.9%, RVT 28.2%
``check_final_floorplan``  PASS    die exactly the frozen 300.672 x 200.880 um;
                                   utilization 44.3% reported; 28,970 scan flops,
                                   1 lockup latch
``check_m7_tracks``        PASS    no shape on any of the 1,566 reserved tracks
``clock_report``           PASS    clk spread 31.9 ps at SS, port registers within
                                   9.6 ps of the mean
``port_hold``              PASS    99 ports timed; worst hold at FF +7.63 ps with
                                   the BUFx2 driver and +6.71 ps with an ideal edge
                                   (``apb_paddr[10]``)
=========================  ======  =================================================

Against release 1.0
-------------------

Release 1.0's figures are from run release-1.0, except where hold-cause-01
(its rebuilt stages) is named.

==========================================  ====================  ====================
Figure                                      Release 1.0           signoff-04
==========================================  ====================  ====================
Cells, synthesized                          97,855                97,855
Cells after the tree is built               105,743               105,743
Cells after the tree stage's repairs        123,774               106,068
Cells after the order stage                 n/a                   106,003
Cells after hold repair                     123,774 (in the tree  109,289
                                            stage)
Cells, routed and final                     126,524               110,076
Hold buffers, ports                         230, 17.1 um2         148, 14.1 um2
Hold buffers, scan links                    16,429, 1,300.6 um2   113, 8.5 um2
Hold buffers, memory inputs                 770, 62.6 um2         740, 61.2 um2
Hold buffers, register to register          3,253, 264.2 um2      3,296, 268.4 um2
Hold buffers, all                           20,682, 1,644.5 um2   4,297, 352.2 um2
Hold buffers' share of standard cell area   7.7% of 21,431 um2    1.7% of 20,179 um2
Hold buffers' share of cells and macros     6.1% of 27,111 um2    1.4% of 25,860 um2
Hold buffers' share of power (per-          0.65% of 94.6 mW      0.38% of 94.7 mW
instance table, stated memory power out)
Standard cell area (sign-off figure)        21,251.6 um2          19,999.8 um2
Die, core                                   300.672 x 200.880 um  the same
                                            (60,399 um2), core
                                            297.216 x 196.560 um
Utilization (sign-off figure)               46.4%                 44.3%
Scan links on one clock leaf                12,953 of 28,963      27,875 of 28,963
Scan wire length, pin to pin                41,933 um             98,097 um
Routed wire                                 706,490 um            733,452 um
Vias                                        1,193,984             1,140,199
SLVT share                                  6.0%                  7.9%
Setup, func SS / TT / FF (ps)               +36.1 / +209.1 /      +51.9 / +180.3 /
                                            +269.1                +242.2
Hold, func SS / TT / FF (ps)                +17.8 / +12.6 / +2.9  +17.4 / +10.5 / +5.3
Setup, shift SS / TT / FF (ps)              +146.9 / +383.5 /     +201.2 / +418.5 /
                                            +510.9                +538.5
Hold, shift SS / TT / FF (ps)               as func               as func
Worst input port hold at FF, ideal edge     -1.6 ps               +6.7 ps
Power at the workload                       118.6 mW              118.7 mW
Of it: macros, clock, leakage               67.1, 8.8, 1.5 mW     67.1, 8.8, 1.5 mW
Static drop, VDD / VSS                      1.54% / 1.00%         1.54% / 0.98%
Insertion delay, clk at SS / FF             270 / 169 ps          270 / 168 ps
Clock skew, all / port registers            30.5 / 13.8 ps        31.9 / 9.8 ps
DRC, LVS, router violations                 0 judged markers,     0 judged markers
                                            pass, 0               (63,064 in stock
                                                                  rules), pass, 0
==========================================  ====================  ====================

The worst hold at FF is no longer at a port: in both modes it is +5.3 ps on
a scan link inside the inverse transform (``word[95]`` to ``word[198]``),
and every input port keeps +6.7 ps or more even with an ideal edge at its
pin. The SS setup slack rose because setup is repaired to 20 ps
on the global routes (run order-01).

Notes
-----

* The hand-off LEF built from this design equals ``views/sibia_nr.lef``, the
  file released with 1.0, in the rebuilt check.
* ``make read_views`` on this build read the LEF with 240 pins and 1,566 M7
  openings, linked the netlist (1,196,542 instances, 10 memories), and timed
  each Liberty model in a top: the SS model's port paths have +59.9 ps of
  setup (``m_axis_tready``; +99.8 ps in release 1.0) and the FF model's
  +7.2 ps of hold (+1.3 ps in release 1.0). Both models meet the port
  budgets. The setup figure fell because the ideal-edge hold repair put hold
  buffers on some input port paths.
* The toggle, coverage and mutant figures are those of release 1.0, since
  the RTL and the testbench did not change.
* The rtl check proved all but 6 of 88,422 compare points (8 in release
  1.0) and held those over 64 random runs of 20,000 cycles. Memory timing and power rest on
  typical-only views and stated power.
* The sign-off command ran for 3 h 7 min at four jobs, longer than the
  2 h 11 min of release-1.0. Its gate-level bench check ended 5,456 s after
  the start, against 2,592 s there.
