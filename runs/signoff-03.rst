signoff-03: whole sign-off from a clean checkout, inside the frozen outline
===========================================================================

``make signoff`` ran at commit 284021b in a fresh clone, with ``build/`` a
link to an empty folder and without ``--record``, so that the record check
compared the run with ``runs/signoff.csv``. Synthesis took 28 s and the
layout flow, with the repair stage and the GDS, 9 min. The sign-off command
then ran at four jobs for 2 h 4 min and ended in ``SIGNOFF PASS``, with both
goals met and nothing pending. The project's own checks ran after it and all
passed.

The repair stage judged the routed design at SS and FF, found no miss (setup
at SS +36.04 ps, hold at FF +3.11 ps, hold at SS +17.67 ps, no slew,
capacitance or fanout violation), and passed it on unchanged.

The checks, as the run printed them (times in seconds from the start)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         [reason shortened here: no locked copy beside the clean checkout]
    PASS  size         2 of 2 items passed, 78 s
    PASS  structure    7 of 7 items passed, 111 s
    PASS  design       14 of 14 items passed, 162 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 398 s
    PASS  bench        13 of 13 items passed, 411 s
    PASS  crossings    8 of 8 items passed, 522 s
    PASS  coverage     3 of 3 items passed, 597 s
    PASS  equiv        6 of 6 items passed, 1010 s
    PASS  grid         7 of 7 items passed, 1492 s
    PASS  lvs          7 of 7 items passed, 2155 s
    PASS  rtl          7 of 7 items passed, 2461 s
    PASS  gatesim      18 of 18 items passed, 2786 s
    PASS  electrical   13 of 13 items passed, 3451 s
    PASS  parasitics   3 of 3 items passed, 3454 s
    PASS  slack        36 of 36 items passed, 3466 s
    PASS  corners      11 of 11 items passed, 3466 s
    PASS  power        4 of 4 items passed, 3523 s
    PASS  macros       15 of 15 items passed, 3570 s
    PASS  ir           2 of 2 items passed, 5040 s
    PASS  exceptions   3 of 3 items passed, 5113 s
    PASS  constrained  19 of 19 items passed, 5114 s
    PASS  clocks       16 of 16 items passed, 5115 s
    PASS  sdc          23 of 23 items passed, 5115 s
    PASS  routing      6 of 6 items passed, 6779 s
    PASS  drc          3 of 3 items passed, 6994 s
    PASS  mutants      2 of 2 items passed, 7062 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 371 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sibia_nr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check had nothing to compare, because the clean checkout does not
stand beside the locked files. ``signoff lock`` in the developers' checkout
at the same commit passed (0 of 1 locked files missing or changed). The
commit listed no rebuilt view yet; the views were added after this run
(views-01).

Slack per mode and corner, with extracted parasitics and 5% OCV (ps), equal
to signoff-02 to the tenth:

=====  ======  ======  =====
Mode   Corner  Setup   Hold
=====  ======  ======  =====
func   SS      +36.1   +17.8
func   TT      +209.1  +12.6
func   FF      +269.1  +2.9
shift  SS      +146.9  +17.8
shift  TT      +383.5  +12.6
shift  FF      +510.9  +2.9
=====  ======  ======  =====

Other figures of the run:

===================================  ==========================================
Figure                               Value
===================================  ==========================================
Goals                                group cycles 80.00 (at most 80), die
                                     area 60,399 um2 (at most 60,399)
Outline                              300.672 by 200.880 um, core 297.216 by
                                     196.560 um
Utilization                          46.4% (21,252 um2 of cells, 5,680 um2 of
                                     macros, 58,421 um2 of core)
Cells                                97,855 synthesized (size check bound
                                     156,000), 126,524 after the tree, repair
                                     and routing
Static drop                          1.54% (10.8 mV) on VDD
Power at the workload                118.6 mW, 67.1 mW of it in the macros
                                     (their stated figures)
DRC                                  0 markers in judged rules; 63,395 in 13
                                     rules that stock blocks break too, on 131
                                     of 651 windows
LVS                                  pass, every pin and supply traced
Router violations                    0
Clock skew, port registers           30.5 ps, 13.8 ps
Insertion delay of clk               270 ps at SS, 169 ps at FF
Coverage                             99.4% of lines, 99.0% of branches
Mutants caught                       27 of 30, 19 of 20 in control logic
Faults                               both stack faults fail the bench check
Record                               17 of 17 figures within 2% of
                                     runs/signoff.csv
===================================  ==========================================

The rtl check proved all but 8 of 88,422 compare points, and held those 8
(bits of ``add_product_even`` and ``add_product_odd`` in aggregation lane 0
and others) over 20,000 random cycles. signoff-02 left 4 such points. The netlist is
the same, and the RTL differs only by the stack word check, which drives
nothing, so the number follows the proof's own search. The other
notes of the run are those of signoff-02: the memory timing and power rest on
typical-only views and stated power, one set of RC rules serves both corners,
the equivalence and rtl checks hold ``scan_en`` at 0 and leave the scan
outputs out, the crossing check did not search the shift mode, and DRC ran
on the windows that the command draws.

Worst paths
-----------

The worst setup path at SS of the func mode is register to register inside
the group filter, from the Haar stage's input register to its pair sum::

    Startpoint: u_nr_transform.u_group_filter.haar_input[48]$_DFF_P_
    Endpoint: u_nr_transform.u_group_filter.u_haar.pairs[32]$_DFF_P_
      0.2948 ^ u_nr_transform.u_group_filter.haar_input[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.4043 v u_nr_transform.u_group_filter.haar_input[48]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.4783 ^ _111953_/CON (FAx1_ASAP7_75t_L)
      ... 13 more full adders, carry to carry ...
      1.0916 ^ u_nr_transform.u_group_filter.u_haar.pairs[32]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
      1.1592 ^ u_nr_transform.u_group_filter.u_haar.pairs[32]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
     -0.0270    clock uncertainty
      0.0235    clock reconvergence pessimism
     -0.0279    library setup time
      0.0361    slack (MET)

Fifteen full adders in series, carry to carry, take 638 ps of the 797 ps of
data, and the capture clock arrives 45 ps before the launch clock (21 ps
after reconvergence pessimism). A parallel-prefix sum in the Haar stage (Aung Myo
San, *Research and development of combinational arithmetic circuits with
reduced delay*, section 1.2.3) would take most of the ripple away. Without an
RTL change, the capture leaf (``clkbuf_leaf_176_clk``) could be delayed by
useful skew, since its flops have slack on their own outputs.

The worst setup path at SS of the shift mode is a crossing, bounded at one
core period, from the APB request address to the core's read-data register::

    Startpoint: u_nr_control.u_apb_slave.request_addr[0]$_DFFE_PP_ (clocked by pclk)
    Endpoint: u_nr_control.u_apb_crossing.response_data[7]$_DFFE_PP_ (clocked by clk)
    Path Group: path delay
      0.0762 ^ u_nr_control.u_apb_slave.request_addr[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.3864 ^ rebuffer2081/Y (INVx2_ASAP7_75t_SL)
      0.7464 v u_nr_control.u_apb_crossing.response_data[7]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
      0.9090    max_delay
     -0.0157    library setup time
      0.1469    slack (MET)

The address bit reaches every register's read select through four gates
and three repair buffers (310 ps), and a tree of eight gates picks the read
data. The
same path is the worst of the path-delay group in func mode too. A decoded
select register on the request side would shorten it, but with 147 ps in
hand nothing is needed.

The worst hold path at FF is the same in both modes, a port into a scan
link: ``scan_in[0]`` through one hold buffer into SI of the first flop of
chain 0::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: u_nr_back.u_aggregate.lane[0].u_lane.retired_address[4]$_DFF_P_
      0.1552 ^ u_nr_front.u_block_match.g_shadow[8].stored[17]$_DFF_P_/CLK (reference register)
      0.1552 v input external delay
      0.2086 v hold45177/Y (BUFx2_ASAP7_75t_R)
      0.2086 v u_nr_back.u_aggregate.lane[0].u_lane.retired_address[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
      0.1904 ^ u_nr_back.u_aggregate.lane[0].u_lane.retired_address[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    clock uncertainty
      0.0073    library hold time
      0.0029    slack (MET)

The budget lets ``scan_in[0]`` change at the mean clock arrival (155 ps at
FF), while the first flop of chain 0 sits on a leaf 35 ps later, so one hold
buffer and the port's wire leave 2.9 ps. The repair stage could hold every
port into a scan link to a larger margin, or the chain could start on a flop
nearer the mean arrival.

Hold buffers
------------

``make hold_buffers`` counted the hold-repair buffers of the final netlist by
class, from each chain of buffers to the pin it ends on, with the power that
the run's power check gave each instance (``runs/hold_buffers.txt``):

=====================  =======  ======  ========  ======  ========  =======
Class                  Buffers  Chains  Area um2  % area  Power mW  % power
=====================  =======  ======  ========  ======  ========  =======
Ports                  230      50      17.1      0.06    0.004     0.00
Scan links             16,429   12,779  1,300.6   4.80    0.275     0.29
Memory inputs          770      282     62.6      0.23    0.138     0.15
Register to register   3,253    2,198   264.2     0.97    0.200     0.21
Total                  20,682   15,309  1,644.5   6.07    0.617     0.65
=====================  =======  ======  ========  ======  ========  =======

The rules apply in that order, so a chain from a port into SI counts as a
port (6 chains), and one that feeds both SI and a gate counts as a scan link
(467 chains). The shares are of the whole cell area, 27,111 um2 with the
macros and the taps. Of the standard cells alone the buffers take 7.7% of
the area and 1.2% of the power. 607 of the register-to-register chains end
on a gate input rather than a flop, and 4,690 of the buffers were sized up
to ``BUFx4`` by later repair.

The power shares are of the run's per-instance power table, 94.6 mW in all,
which holds the memories at their Liberty power. The run's figure of 118.6 mW
adds the memories' stated power on top. The flow was not changed for them.
Taking them out would bring the frozen outline below 46%, so their recovery
is later work.

Project checks
--------------

The project's checks ran after the command, as ``make signoff`` did at that
commit. The clock report now reads the SPEF that the repair stage extracts as
sign-off does, so its figures moved by up to 3.5 ps from signoff-02's.

=========================  ===================================================
Check                      Result
=========================  ===================================================
Scan shift, final netlist  29,494 bits through 8 chains, 0 errors
Four-state basic run       BENCH PASS, no unknown control output after reset
Toggle coverage            93.91% (148,254 of 157,862 points), limit 85%
SLVT share                 6.0%, limit 32%
Floorplan, final DEF       46.4% utilization (45 to 47%), 28,970 scan flops,
                           one lockup latch, no plain flop or latch
M7 reserved tracks         no shape on any of the 1,566
Clock report               clk at SS 255.3 to 285.8 ps, port registers within
                           9.4 ps of the mean (runs/clock_report.txt)
Hold buffers               counted, runs/hold_buffers.txt
=========================  ===================================================
