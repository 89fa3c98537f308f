release-1.0: the release run of version 1.0
============================================

``make signoff SIGNOFF_FLAGS=--release`` ran at commit caba67c in a fresh
clone, with ``build/`` a link to an empty folder, on 2026-12-21. The clone
stood beside the locked files, so the lock check compared them. The make run
took 2 h 33 min and exited 0:

==================================  ============  ===========================
Step                                Time          Result
==================================  ============  ===========================
Synthesis                           32 s          97,855 cells
Layout flow, repair stage, GDS and  10 min 40 s   no miss found by the repair
hand-off views                                    stage, design unchanged
Project checks                      9 min 37 s    7 of 7 passed
Sign-off command, four jobs,        2 h 11 min    ``SIGNOFF PASS``
release bars
Hold-buffer count                   35 s          ``runs/hold_buffers.txt``
                                                  unchanged
==================================  ============  ===========================

The first project check, the scan shift of the final netlist, made its
netlist again. When the repair stage passed the routed design on, it copied
the routed files and dated the copies to the whole second. The stage takes
under a second: the second pass's copy is dated 06:59:04.000000000, and a
first-pass copy made within 06:54:03 was dated 06:54:03.000, before the SS
judgement written at 06:54:03.223 (the first pass's own dates were
overwritten). So the sub-make of that check redid the repair and final
stages (06:59:04 to 06:59:40), after the hand-off views had been written at
06:59:03. Both passes made the same design: the sign-off command read the
second pass's files, the rebuilt views equal the committed ones, and the
netlist, SDC, LEF, Liberty models and M7 track report of the run are byte
for byte those of the working build. Commit b235f69 dates the stage's
outputs after it to the nanosecond. In a fresh clone at that commit with an
empty build folder, ``make handoff`` ran the flow once, and a second
``make handoff`` redid no stage: it ran only the M7 track check, which runs
every time, and the copies into ``build/handoff``. The LEF, both Liberty
models and the netlist it built equal those of this run.

The repair stage judged the routed design at SS and at FF, each corner in a
session of its own, and found no miss: setup at SS +36.04 ps, hold at SS
+17.67 ps, setup at FF +266.69 ps, hold at FF +3.11 ps, and no slew,
capacitance or fanout violation. It passed the routed design on unchanged.

Project checks
--------------

``make signoff_scripts`` ran first, so that the release faults below found
their built files:

=========================  ======  =================================================
Check                      Result  Figure
=========================  ======  =================================================
``scan_sim_final``         PASS    29,494 bits shifted through the 8 chains of the
                                   final netlist, 0 errors
``sim``                    PASS    basic run in the four-state simulator, BENCH PASS
``toggle_coverage``        PASS    93.91% of toggles (limit 85%)
``vt_share``               PASS    SLVT 6.0% of cells (limit 32%); LVT 65.8%, RVT
                                   28.2%
``check_final_floorplan``  PASS    utilization 46.4% (limits 45 to 47%); 28,970 scan
                                   flops, 1 lockup latch, 0 plain flops or latches;
                                   1,566 of 1,566 reserved M7 tracks blocked
``check_m7_tracks``        PASS    no shape on a reserved M7 track
``clock_report``           PASS    ``runs/clock_report.txt`` unchanged: clk spread
                                   30.5 ps at SS, port registers within 9.4 ps of
                                   the mean
=========================  ======  =================================================

Sign-off command
----------------

The checks, as the run printed them (times in seconds from the start)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 91 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  structure    7 of 7 items passed, 124 s
    N/A   antenna      the kit has no antenna rules
    PASS  grid         7 of 7 items passed, 596 s
    PASS  placement    4 of 4 items passed, 781 s
    PASS  bench        13 of 13 items passed, 805 s
    PASS  crossings    8 of 8 items passed, 964 s
    PASS  equiv        6 of 6 items passed, 987 s
    PASS  coverage     3 of 3 items passed, 1091 s
    PASS  rtl          7 of 7 items passed, 1991 s
    PASS  lvs          7 of 7 items passed, 2491 s
    PASS  gatesim      18 of 18 items passed, 2592 s
    PASS  electrical   13 of 13 items passed, 3328 s
    PASS  parasitics   3 of 3 items passed, 3330 s
    PASS  slack        36 of 36 items passed, 3342 s
    PASS  corners      11 of 11 items passed, 3342 s
    PASS  macros       15 of 15 items passed, 3400 s
    PASS  exceptions   3 of 3 items passed, 4726 s
    PASS  constrained  19 of 19 items passed, 4727 s
    PASS  clocks       16 of 16 items passed, 4728 s
    PASS  sdc          23 of 23 items passed, 4728 s
    PASS  power        4 of 4 items passed, 5320 s
    PASS  drc          3 of 3 items passed, 6027 s
    PASS  mutants      2 of 2 items passed, 6130 s
    PASS  ir           2 of 2 items passed, 6230 s
    PASS  routing      6 of 6 items passed, 7280 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       9 of 9 items passed, 617 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sibia_nr: 31 passed; not applicable: frozen, antenna, levels

The report marks the run as a release run, with no check left out. The
pending list was empty. Against signoff-03, lock now compared the locked
files, and rebuilt and the seven release faults are new; every figure that
both runs give is the same. The worst paths of each mode and corner are
those that signoff-03 shows, with the same slack.

Slack per mode and corner, with extracted parasitics and 5% OCV (ps):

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
                                     and routing; 28,970 registers
Wire                                 706,490 um, 1,193,984 vias
Static drop                          1.54% (10.8 mV) on VDD
Power at the workload                118.6 mW: 67.1 mW of it in the macros
                                     (their stated figures), clock 8.8 mW,
                                     leakage 1.5 mW
DRC                                  0 markers in judged rules; 63,395 in
                                     rules that stock blocks break too, on the
                                     windows that the command samples
LVS                                  pass
Router violations                    0
Clock skew, port registers           30.5 ps, 13.8 ps
Insertion delay of clk               270 ps at SS, 169 ps at FF
Insertion delay of pclk              63 ps at SS, 37 ps at FF
Coverage                             99.4% of lines, 99.0% of branches
Mutants caught                       27 of 30, 19 of 20 in control logic
Record                               17 of 17 figures within 2% of
                                     runs/signoff.csv
===================================  ==========================================

Rebuilt views
-------------

The rebuilt check compared the committed views with the ones just built in
``build/handoff``: ``views/sibia_nr.lef`` equal, ``views/sibia_nr_ss.lib``
and ``views/sibia_nr_ff.lib`` with 0 entries differing. The netlist, SDC
and M7 track report of the run are byte for byte those that views-01 read
back, the SPEF differs only in its date line, and the GDS compares equal in
KLayout's layout comparison. ``make read_views`` on this run's build after
it printed the figures of views-01: the LEF with 240 pins and 1,566 M7
openings, the netlist linked with 1,172,033 instances and 10 memories,
setup +36.0 ps and hold +17.7 ps at SS with the SPEF and SDC, and port paths
through the SS model at +99.8 ps setup and through the FF model at +1.3 ps
hold, both models meeting the port budgets.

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
                                  netlist
unexpected_latch        release   ``check_final_floorplan``         1 plain flops or latches
slvt_share              release   ``vt_share``                      vt_share: FAIL
output_valid_reset      release   ``sim``                           unknown stream control
low_toggle_coverage     release   ``toggle_coverage``               toggle_coverage: FAIL toggle
                                                                    coverage
truncated_spef          release   ``clock_report``                  clock_report] Error
stack_output_valid      always    the command's bench check         assertion of the stack word check
                                                                    (word written again before its
                                                                    read), run workload
stack_read_count        always    the command's bench check         assertion of the stack word check
                                                                    (word read without a new write),
                                                                    run workload
======================  ========  ================================  ==================================

Each own check's command exited with 2. The hold-buffer count has no fault,
as it needs the run's own power table, which the fault copies leave out.

Notes of the run
----------------

The rtl check proved all but 8 of 88,422 compare points and held those 8
(bits of ``add_product_even`` and ``add_product_odd`` in aggregation lane 0
and others) over 64 random runs of 20,000 cycles, as in signoff-03. It
compared with ``scan_en`` at 0 and left the eight scan outputs out. The
mutant check's four survivors are those of mutants-03: two equivalent, and
two that the stack word check catches, which the command's mutant runs read
without. The memory timing and power rest on typical-only views and stated
power, and one set of RC rules serves both corners.

Hold at ``scan_in[0]`` without a port driver
--------------------------------------------

The session that writes the FF Liberty model times the block with the
constraints that the models use, which leave out the ``BUFx2_ASAP7_75t_L``
that the specification puts on every input, and it printed a worst hold
slack of -1.6 ps. A one-off timing session on this run's final database (FF
libraries alone, the views' constraints, the final SPEF; its script was not
kept) gave the five worst hold endpoints of ``clk``::

    u_nr_back.u_aggregate.lane[0].u_lane.retired_address[4]$_DFF_P_/SI   -1.60 (VIOLATED)
    u_nr_front.u_block_match.g_window[11].stored[126]$_DFF_P_/SI          7.82 (MET)
    u_nr_front.u_block_match.g_window[3].stored[95]$_DFF_P_/SI            8.02 (MET)
    u_nr_front.u_line_buffer.pending_data[32]$_DFFE_PP_/SI                8.05 (MET)
    u_nr_transform.u_dct_inv.u_row.half_sum_stage[160]$_DFF_P_/SI         8.06 (MET)

and +8.5 ps on ``pclk``. The first is the sign-off's worst path, from
``scan_in[0]`` through a repair buffer and one hold buffer into chain 0's
first flop. With an ideal edge at the port in place of the specified
driver, its slack is 4.5 ps below the sign-off's. Under the specification's
driver the path has +2.9 ps (sign-off) and, through the FF model in a top,
+1.3 ps (views-01). A top that drives ``scan_in[0]`` harder than a
``BUFx2_ASAP7_75t_L``, or with a sharper edge, must add hold delay ahead of
the pin. Every other hold path of the block keeps +7.8 ps or more in this
session.
