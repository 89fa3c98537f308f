release-1.1: the release run of version 1.1
============================================

``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=8`` ran at commit
53b6ed0 in a fresh clone, with ``build/`` a link to an empty folder, on
2026-12-21. The clone stood beside the locked files, so the lock check
compared them. ``TOOL_THREADS=8`` gave the sign-off command eight jobs
instead of four, and the simulators and the equivalence job eight threads.
It sets no option of synthesis or layout, whose thread count is fixed in the
flow; the layout, the views and every figure of the project checks came out
as in signoff-04, at four. The make run took 1 h 49 min and exited 0:

==================================  ============  ===========================
Step                                Time          Result
==================================  ============  ===========================
Synthesis, layout flow, repair      9 min 11 s    97,855 cells synthesized;
stage, GDS and hand-off views                     no miss found by the repair
                                                  stage, design unchanged
Project checks                      7 min 31 s    8 of 8 passed
Sign-off command, eight jobs,       1 h 31 min    ``SIGNOFF PASS``
release bars
Hold-buffer count                   23 s          ``runs/hold_buffers.txt``
                                                  unchanged
==================================  ============  ===========================

The repair stage judged the routed design at SS and at FF, each corner in a
session of its own, and found no miss: setup at SS +51.75 ps, hold at SS
+17.34 ps, setup at FF +243.41 ps, hold at FF +5.31 ps, and no slew,
capacitance or fanout violation. It passed the routed design on unchanged.

The first release run
---------------------

The first release run, ``make signoff SIGNOFF_FLAGS=--release`` at commit
6ea264a with four jobs, took 2 h 56 min and ended in ``SIGNOFF FAIL
sibia_nr (not signed off): 30 passed; failed: faults``. Every other check
passed, with the figures of signoff-04: 93 of the 94 figures in the
command's report equal those of signoff-04, and the one that differs is the
RTL simulation's run time. The faults check planted 10 of its 11 faults; the
eleventh, ``scan_in_early``, stopped before planting: its command, run on the
clean copy first, named a constraints copy that only the fault's own build
step writes (``No rule to make target 'build/port_hold_scan_in.sdc'``).
Commit 53b6ed0 has the fault rewrite ``constraints/func.sdc`` in its copy of
the project, so that the command is ``make port_hold`` with and without the
fault; on the first run's build the check with the rewritten constraints
exited 2 with ``scan_in`` misses down to -13.6 ps. A faults-only run of a
copy of the configuration without the release marks, on the first run's
build at commit 53b6ed0, passed all 11 faults in 375 s.

Between 6ea264a and 53b6ed0, commit 7e5a1fd moved the chain-map writer, the
chain balance check, the hold-edge reading and the per-corner library list
into shared procedures. From an empty build at that commit the flow made
stitch, order, hold and final DEFs, netlists and chain maps, the LEF, both
Liberty models and the hand-off netlist and SDC byte for byte equal to the
first release run's, and a GDS equal in KLayout's layout comparison.

Project checks
--------------

``make signoff_scripts`` ran first, so that the release faults below found
their built files:

=========================  ======  =================================================
Check                      Result  Figure
=========================  ======  =================================================
``scan_sim_final``         PASS    29,494 bits shifted through the 8 chains of the
                                   final netlist with the order stage's chain map,
                                   0 errors
``sim``                    PASS    basic run in the four-state simulator, BENCH PASS
``toggle_coverage``        PASS    93.91% of toggles (limit 85%)
``vt_share``               PASS    SLVT 7.9% of 110,076 cells (limit 32%); LVT
                                   63.9%, RVT 28.2%
``check_final_floorplan``  PASS    die exactly the frozen 300.672 x 200.880 um;
                                   utilization 44.3% reported; 28,970 scan flops,
                                   1 lockup latch, 0 plain flops or latches
``check_m7_tracks``        PASS    no shape on any of the 1,566 reserved tracks
``clock_report``           PASS    clk spread 31.9 ps at SS, port registers within
                                   9.6 ps of the mean
``port_hold``              PASS    198 hold slacks at FF (99 ports, with the BUFx2
                                   driver and with an ideal edge), all at or above
                                   0 ps; worst +7.63 ps with the driver and +6.71
                                   ps with an ideal edge (``apb_paddr[10]``)
=========================  ======  =================================================

Sign-off command
----------------

The checks, as the run printed them (times in seconds from the start)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  design       14 of 14 items passed, 129 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        13 of 13 items passed, 197 s
    PASS  placement    4 of 4 items passed, 333 s
    PASS  crossings    8 of 8 items passed, 388 s
    PASS  grid         7 of 7 items passed, 421 s
    PASS  coverage     3 of 3 items passed, 424 s
    PASS  equiv        6 of 6 items passed, 847 s
    PASS  gatesim      18 of 18 items passed, 1521 s
    PASS  rtl          7 of 7 items passed, 1762 s
    PASS  mutants      2 of 2 items passed, 1877 s
    PASS  lvs          7 of 7 items passed, 2076 s
    PASS  drc          3 of 3 items passed, 2378 s
    PASS  macros       15 of 15 items passed, 2450 s
    PASS  power        4 of 4 items passed, 2596 s
    PASS  electrical   13 of 13 items passed, 2958 s
    PASS  parasitics   3 of 3 items passed, 2963 s
    PASS  slack        36 of 36 items passed, 2975 s
    PASS  corners      11 of 11 items passed, 2975 s
    PASS  ir           2 of 2 items passed, 3203 s
    PASS  exceptions   3 of 3 items passed, 4109 s
    PASS  constrained  19 of 19 items passed, 4110 s
    PASS  clocks       16 of 16 items passed, 4111 s
    PASS  sdc          23 of 23 items passed, 4111 s
    PASS  routing      6 of 6 items passed, 5060 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 444 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sibia_nr: 31 passed; not applicable: frozen, antenna, levels

The report marks the run as a release run, with no check left out. The
pending list was empty. The record check compared the run's figures with
``runs/signoff.csv`` (recorded in signoff-04) and found each within its
bound. Of the 94 figures in the command's report, 93 equal those of
signoff-04; the one that differs is the RTL simulation's run time.

Slack per mode and corner, with extracted parasitics and 5% OCV (ps):

=====  ======  ======  =====
Mode   Corner  Setup   Hold
=====  ======  ======  =====
func   SS      +51.9   +17.4
func   TT      +180.3  +10.5
func   FF      +242.2  +5.3
shift  SS      +201.2  +17.4
shift  TT      +418.5  +10.5
shift  FF      +538.5  +5.3
=====  ======  ======  =====

Against release 1.0
-------------------

Release 1.0's figures are from run release-1.0, except where hold-cause-01
(its rebuilt stages) is named. Release 1.1's cell counts by stage are those
of the layout logs of this run; the hold buffers by class are from
``runs/hold_buffers.txt``, which this run wrote.

==========================================  ====================  ====================
Figure                                      Release 1.0           Release 1.1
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
Hold buffers' power (per-instance table,    0.65% of 94.6 mW      0.36 mW, 0.38% of
stated memory power out)                                          94.7 mW
Standard cell area (sign-off figure)        21,251.6 um2          19,999.8 um2
Die, core                                   300.672 x 200.880 um  the same
                                            (60,399 um2), core
                                            297.216 x 196.560 um
Utilization (sign-off figure)               46.4%                 44.3%
Scan links on one clock leaf                12,953 of 28,963      27,875 of 28,963
Scan chain lengths                          3,621 or 3,622 flops  the same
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

The worst hold at FF is on a scan link inside the inverse transform
(``word[95]`` to ``word[198]``), +5.3 ps in both modes, and every input port
keeps +6.7 ps or more even with an ideal edge at its pin. SS setup rose from
+36.1 to +51.9 ps because setup is repaired to 20 ps on the global routes and
by the order stage (run order-01).

Rebuilt views
-------------

The rebuilt check compared the committed views with the ones just built in
``build/handoff``: ``views/sibia_nr.lef`` equal (the LEF released with 1.0),
and ``views/sibia_nr_ss.lib`` and ``views/sibia_nr_ff.lib`` with 0 entries
differing. The run's build
read back with ``make read_views`` after it: the LEF with 240 pins and 1,566
M7 openings, the netlist linked with 1,196,542 instances and 10 memories,
setup +51.8 ps and hold +17.3 ps at SS with the SPEF and SDC, and port paths
through the SS model at +59.9 ps setup and through the FF model at +7.2 ps
hold, both models meeting the port budgets. The Liberty clock tree paths
are 241.0 to 290.4 ps for ``clk`` at SS and 152.4 to 182.1 ps at FF. After
the run the clone's committed files were unchanged: the run rewrote
``runs/port_hold.txt``, ``runs/clock_report.txt``, ``runs/m7_tracks.txt``
and ``runs/hold_buffers.txt`` with the committed contents.

Faults
------

Each fault was planted in a copy of the project and failed the check named
here, which passes on the clean build:

======================  ========  ================================  ==================================
Fault                   Kind      Check that failed                 What it printed
======================  ========  ================================  ==================================
m7_reserved_wire        release   ``check_m7_tracks``               Shapes on reserved tracks: signal
                                                                    wire
scan_enable_cut         release   ``scan_sim`` on the final         SCAN SHIFT FAIL
                                  netlist, order stage's map
unexpected_latch        release   ``check_final_floorplan``         1 plain flops or latches
die_grid_step           release   ``check_final_floorplan``         frozen die             FAIL
slvt_share              release   ``vt_share``                      vt_share: FAIL
output_valid_reset      release   ``sim``                           unknown stream control
low_toggle_coverage     release   ``toggle_coverage``               toggle_coverage: FAIL toggle
                                                                    coverage
truncated_spef          release   ``clock_report``                  clock_report] Error
scan_in_early           release   ``port_hold``                     with the specified driver
stack_output_valid      always    the command's bench check         assertion of the stack word check
                                                                    (word written again before its
                                                                    read), run workload
stack_read_count        always    the command's bench check         assertion of the stack word check
                                                                    (word read without a new write),
                                                                    run workload
======================  ========  ================================  ==================================

The hold-buffer count has no fault, as it needs the run's own power table,
which the fault copies leave out.

Notes of the run
----------------

The rtl check proved all but 6 of 88,422 compare points and held those 6
(bits of ``add_product_even`` and ``add_product_odd`` in aggregation lane 0)
over random runs of 20,000 cycles. It compared with ``scan_en`` at 0 and left
the eight scan outputs out, as did the equivalence check. The mutant check's
four survivors are those of release-1.0. The memory timing and power rest on
typical-only views and stated power, and one set of RC rules serves both
corners. DRC ran on the 131 of 651 windows that the command draws.
