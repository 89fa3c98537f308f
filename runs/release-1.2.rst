release-1.2: the release run of version 1.2
============================================

``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=8`` ran at commit
8803f67 in a fresh clone, with ``build/`` a link to an empty folder, on
2026-12-22. The clone stood beside the locked files, so the lock check
compared them. Commit 8803f67 is the record commit of signoff-07 (15e1c4e)
with one test file changed, the SLVT share fault (below); the flow's inputs
are those of b486a58. The make run took 1 h 56 min and exited 0:

==================================  ============  ===========================================
Step                                Time          Result
==================================  ============  ===========================================
Synthesis                           10 s          99,105 cells
Layout flow, repair stage, GDS and  5 min 26 s    115,838 cells; the repair stage found no
hand-off views                                    miss and passed the routed design on
Project checks                      4 min 47 s    8 of 8 passed
``sibia_nr``, eight jobs, release   50 min 9 s    SIGNOFF PASS sibia_nr: 31 passed; not
bars                                              applicable: frozen, antenna, levels
``sibia_nr_1g25``, eight jobs,      55 min 14 s   SIGNOFF PASS sibia_nr_1g25: 31 passed;
release bars                                      not applicable: frozen, antenna, levels
Hold-buffer count                   12 s          ``runs/hold_buffers.txt`` unchanged
==================================  ============  ===========================================

The times are read from the files that each step wrote; the run started at
19:57:46 and the project checks ended at 20:08:09.

The first release run
---------------------

The first release run, the same command at 15e1c4e, was stopped after its
1.1 GHz half, which ended in ``SIGNOFF FAIL sibia_nr (not signed off): 30
passed; failed: faults; not applicable: frozen, antenna, levels``. Every other
check passed, and the record check passed 17 of 17 against signoff-07's
figures. The faults check planted all 11 faults, and 10 failed their checks
as they should. The eleventh, ``slvt_share``, swapped every LVT cell of the
final DEF for its SLVT twin, and ``vt_share`` then passed it:

::

    vt_share: SLVT    32200   27.8%
    vt_share: LVT         0    0.0%
    vt_share: RVT     83638   72.2%
    vt_share: PASS, SLVT 27.8% of 32.0% allowed

In release 1.1, 63.9% of the cells were LVT and the same plant gave a share
far over the limit. In this layout 72.2% are RVT and 17.7% LVT, so the plant
was no longer a bad input: the check was right to pass it. Commit 8803f67
plants the fault as every LVT and RVT cell swapped for its SLVT twin. On
signoff-07's final DEF that gives ``vt_share: FAIL, SLVT 100.0% is above
32.0%`` (exit 1), while the clean DEF passes at 10.1%. The grade's half of the
first run was stopped, since it runs the same fault, and this run was
started from a new clone.

Project checks
--------------

``make signoff_scripts`` ran first, so that the release faults below found
their built files. Each figure equals signoff-07's:

=========================  ======  =================================================
Check                      Result  Figure
=========================  ======  =================================================
``scan_sim_final``         PASS    29,494 bits shifted through the 8 chains of the
                                   final netlist, 0 errors
``sim``                    PASS    basic run in the four-state simulator, BENCH PASS
``toggle_coverage``        PASS    93.91% of toggles (limit 85%)
``vt_share``               PASS    SLVT 10.1% of 115,838 cells (limit 32%); LVT
                                   17.7%, RVT 72.2%
``check_final_floorplan``  PASS    die exactly the frozen 300.672 x 200.880 um;
                                   utilization 45.2% reported; 28,970 scan flops,
                                   1 lockup latch, 0 plain flops or latches
``check_m7_tracks``        PASS    no shape on any of the 1,566 reserved tracks
``clock_report``           PASS    ``clk`` port registers within 7.6 ps of the
                                   registers' mean at SS and 3.0 ps at FF
``port_hold``              PASS    198 hold slacks at FF (99 ports, with the BUFx2
                                   driver and with an ideal edge), all at or above
                                   0 ps; worst +6.58 ps with the driver
                                   (``apb_pwdata[20]``) and +5.72 ps with an ideal
                                   edge (``apb_pwdata[22]``)
=========================  ======  =================================================

Sign-off command
----------------

The checks of ``sibia_nr`` (1.1 GHz, 909 ps), as the run printed them (times
in seconds from the start of the configuration)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 62 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 114 s
    PASS  bench        13 of 13 items passed, 146 s
    PASS  crossings    8 of 8 items passed, 242 s
    PASS  coverage     3 of 3 items passed, 303 s
    PASS  equiv        6 of 6 items passed, 547 s
    PASS  rtl          6 of 6 items passed, 624 s
    PASS  gatesim      18 of 18 items passed, 826 s
    PASS  placement    4 of 4 items passed, 1022 s
    PASS  mutants      2 of 2 items passed, 1262 s
    PASS  grid         7 of 7 items passed, 1273 s
    PASS  electrical   13 of 13 items passed, 1302 s
    PASS  parasitics   3 of 3 items passed, 1306 s
    PASS  slack        36 of 36 items passed, 1311 s
    PASS  corners      11 of 11 items passed, 1311 s
    PASS  drc          3 of 3 items passed, 1400 s
    PASS  power        4 of 4 items passed, 1566 s
    PASS  macros       15 of 15 items passed, 1862 s
    PASS  lvs          7 of 7 items passed, 1919 s
    PASS  exceptions   3 of 3 items passed, 2145 s
    PASS  constrained  19 of 19 items passed, 2146 s
    PASS  clocks       16 of 16 items passed, 2146 s
    PASS  sdc          23 of 23 items passed, 2146 s
    PASS  ir           2 of 2 items passed, 2201 s
    PASS  routing      6 of 6 items passed, 2767 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 241 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sibia_nr: 31 passed; not applicable: frozen, antenna, levels

The checks of ``sibia_nr_1g25`` (1.25 GHz, 800 ps)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  structure    7 of 7 items passed, 78 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        13 of 13 items passed, 184 s
    PASS  placement    4 of 4 items passed, 250 s
    PASS  crossings    8 of 8 items passed, 291 s
    PASS  grid         7 of 7 items passed, 326 s
    PASS  coverage     3 of 3 items passed, 370 s
    PASS  equiv        6 of 6 items passed, 640 s
    PASS  rtl          6 of 6 items passed, 808 s
    PASS  gatesim      18 of 18 items passed, 946 s
    PASS  lvs          7 of 7 items passed, 1007 s
    PASS  mutants      2 of 2 items passed, 1288 s
    PASS  drc          3 of 3 items passed, 1515 s
    PASS  parasitics   3 of 3 items passed, 1634 s
    PASS  electrical   13 of 13 items passed, 1634 s
    PASS  slack        36 of 36 items passed, 1638 s
    PASS  corners      11 of 11 items passed, 1638 s
    PASS  power        4 of 4 items passed, 1675 s
    PASS  macros       15 of 15 items passed, 1676 s
    PASS  exceptions   3 of 3 items passed, 2242 s
    PASS  constrained  19 of 19 items passed, 2243 s
    PASS  clocks       16 of 16 items passed, 2243 s
    PASS  sdc          23 of 23 items passed, 2243 s
    PASS  ir           2 of 2 items passed, 2537 s
    PASS  routing      6 of 6 items passed, 3063 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 242 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sibia_nr_1g25: 31 passed; not applicable: frozen, antenna, levels

Each report marks the run as a release run, with no check left out, and the
pending list was empty. In each configuration the record check compared the
run's figures with ``runs/signoff.csv`` (recorded in signoff-07) and found
each within its bound: of the 94 figures in each report, 93 equal those of
signoff-07, and the one that differs is the RTL simulation's run time.

Slack per mode and corner, with extracted parasitics and 5% OCV (ps):

=====  ======  ===============  ===============  =====
Mode   Corner  Setup, 909 ps    Setup, 800 ps    Hold
=====  ======  ===============  ===============  =====
func   SS      +140.1           +31.1            +21.7
func   TT      +247.5           +138.5           +12.4
func   FF      +296.7           +187.7           +6.6
shift  SS      +179.6           +70.6            +21.7
shift  TT      +403.1           +294.1           +12.4
shift  FF      +524.4           +415.4           +6.6
=====  ======  ===============  ===============  =====

Hold is the same in both configurations, since only the core period and the
crossing bound differ. The worst setup path at SS is inside the normalize
divider (``divisor[4][0]`` to ``digits[5][0]``) at both periods; the worst
hold at FF is the APB input ``apb_pwdata[0]`` into ``request_wdata[0]``, with
the specified ``BUFx2`` driver.

Against release 1.1
-------------------

Release 1.1's figures are from run release-1.1 and the files it committed
(its clock report and hold-buffer count). Release 1.2's cell counts by stage
are from the layout logs of this run, its hold buffers by class from
``runs/hold_buffers.txt``, which this run wrote, and the rest from the
command's reports of this run. Release 1.1 was not built or signed off at
800 ps, so its 800 ps column is empty.

==========================================  ====================  ====================
Figure                                      Release 1.1           Release 1.2
==========================================  ====================  ====================
Cells, synthesized                          97,855                99,105
Cells after the tree is built               105,743               108,348
Cells after the tree stage's repairs        106,068               113,272
Cells after the order stage                 106,003               113,587
Cells after hold repair                     109,289               114,759
Cells after the route stage's repair        n/a (no such repair)  115,838
Cells, routed and final                     110,076               115,838
Hold buffers, ports                         148, 14.1 um2         225, 16.6 um2
Hold buffers, scan links                    113, 8.5 um2          27, 2.0 um2
Hold buffers, memory inputs                 740, 61.2 um2         402, 31.9 um2
Hold buffers, register to register          3,296, 268.4 um2      1,691, 136.3 um2
Hold buffers, all                           4,297, 352.2 um2      2,345, 186.9 um2
Standard cell area (sign-off figure)        19,999.8 um2          20,559.6 um2
Utilization (sign-off figure)               44.3%                 45.2%
SLVT share                                  7.9%                  10.1%
Routed wire                                 733,452 um            741,859 um
Setup, func SS / TT / FF, 909 ps            +51.9 / +180.3 /      +140.1 / +247.5 /
                                            +242.2                +296.7
Setup, func SS / TT / FF, 800 ps            n/a                   +31.1 / +138.5 /
                                                                  +187.7
Hold, func SS / TT / FF, both periods       +17.4 / +10.5 / +5.3  +21.7 / +12.4 / +6.6
Setup, shift SS / TT / FF, 909 ps bound     +201.2 / +418.5 /     +179.6 / +403.1 /
                                            +538.5                +524.4
Setup, shift SS / TT / FF, 800 ps bound     n/a                   +70.6 / +294.1 /
                                                                  +415.4
Hold, shift SS / TT / FF                    as func               as func
Worst input port hold at FF, ideal edge     +6.7 ps               +5.7 ps
``clk`` port registers, mean, SS / FF       267.9 / 169.4 ps      285.0 / 177.4 ps
``clk`` port registers off the mean,        9.6 / 5.8 ps          7.6 / 3.0 ps
SS / FF
``pclk`` port registers, mean, SS / FF      62.9 / 37.2 ps        58.3 / 34.5 ps
``pclk`` port registers off the mean,       2.7 / 1.0 ps          0.5 / 0.7 ps
SS / FF
Clock skew, all ``clk`` registers, SS       31.9 ps               28.5 ps
Power at the workload, 909 ps               118.7 mW              117.4 mW
Power at the workload, 800 ps               n/a                   132.8 mW
Of it leakage                               1.53 mW               1.56 mW
Of it the clock network, 909 ps             8.80 mW               9.22 mW
Static drop, VDD / VSS, 909 ps              1.54% / 0.98%         1.54% / 0.89%
Static drop, VDD / VSS, 800 ps              n/a                   1.75% / 1.01%
==========================================  ====================  ====================

Rebuilt views
-------------

The rebuilt check of each configuration compared the committed views with
the ones just built in ``build/handoff``: ``views/sibia_nr.lef`` equal (the
LEF released with 1.0), and ``views/sibia_nr_ss.lib`` and
``views/sibia_nr_ff.lib`` with 0 entries differing (the models committed in
b486a58). The same views, built at commit 1188ea2 in this session and equal
to the committed ones, were read back by ``make read_views``: port paths
through the SS model at +151.1 ps of setup at 909 ps and +42.1 ps at 800 ps,
through the FF model at +6.8 ps of hold, both models meeting the port budgets.
After the run the clone's committed files were unchanged: the run rewrote
``runs/port_hold.txt``, ``runs/clock_report.txt``, ``runs/m7_tracks.txt``
and ``runs/hold_buffers.txt`` with the committed contents.

Faults
------

Each fault was planted in a copy of the project and failed the check named
here, which passes on the clean build. Both configurations planted all
eleven:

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

The rtl check and the equivalence check compared with ``scan_en`` at 0 and
left the eight scan outputs out. The mutant check's four survivors are those
of release 1.0. The memory timing and power rest on typical-only views and
stated power, and one set of RC rules serves both corners. DRC ran on the 131
of 651 windows that the command draws (0 markers in judged rules, 65,683 in
12 stock rules). The ``clk`` insertion at the port registers misses the
target of release 1.1's within 3 ps by 17.1 ps at SS and 8.0 ps at FF (run
tree-01); the top must rebalance to it.
