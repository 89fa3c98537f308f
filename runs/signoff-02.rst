signoff-02: whole sign-off run on route-04
==========================================

The whole sign-off command ran on the route-04 design at four jobs with
``--record``, in 1 h 51 min, and ended in ``SIGNOFF PASS``. It wrote the main
figures to ``runs/signoff.csv``. The pending list was empty.

The checks, as the run printed them (times in seconds from the start)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 91 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  structure    7 of 7 items passed, 124 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 912 s
    PASS  crossings    8 of 8 items passed, 969 s
    PASS  coverage     3 of 3 items passed, 1328 s
    PASS  grid         7 of 7 items passed, 1529 s
    PASS  placement    4 of 4 items passed, 1630 s
    PASS  bench        13 of 13 items passed, 1634 s
    PASS  rtl          7 of 7 items passed, 1995 s
    PASS  gatesim      18 of 18 items passed, 2539 s
    PASS  power        4 of 4 items passed, 2675 s
    PASS  lvs          7 of 7 items passed, 3260 s
    PASS  electrical   13 of 13 items passed, 3982 s
    PASS  parasitics   3 of 3 items passed, 3989 s
    PASS  slack        36 of 36 items passed, 4001 s
    PASS  corners      11 of 11 items passed, 4001 s
    PASS  macros       15 of 15 items passed, 4109 s
    PASS  ir           2 of 2 items passed, 4137 s
    PASS  exceptions   3 of 3 items passed, 5114 s
    PASS  constrained  19 of 19 items passed, 5115 s
    PASS  clocks       16 of 16 items passed, 5116 s
    PASS  sdc          23 of 23 items passed, 5116 s
    PASS  drc          3 of 3 items passed, 6312 s
    PASS  routing      6 of 6 items passed, 6579 s
    PASS  mutants      2 of 2 items passed, 6687 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sibia_nr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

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
Static drop                          1.54% (10.8 mV) on VDD, under 2%
Power at the workload                118.6 mW, 67.1 mW of it in the macros
                                     (their stated figures)
DRC                                  0 markers in judged rules; 63,395 in 13
                                     rules that stock blocks break too, on 131
                                     of 651 windows
LVS                                  pass, every pin and supply traced
Router violations                    0
Clock skew, port registers           30.5 ps, 13.8 ps
Insertion delay of clk at SS         270 ps
Utilization                          46.4% (21,252 um2 of cells, 5,680 um2 of
                                     macros, 58,421 um2 of core)
Cells                                97,855 synthesized, 126,524 placed
Group cycles, workload run           80.00
Coverage                             99.4% of lines, 99.0% of branches
Mutants caught                       27 of 30, 19 of 20 in control logic
===================================  ==========================================

Notes that the run printed: the macro timing and power rest on the kit's
typical-only views and the stated macro power, so the slack of paths through
the memories, the power and the drop are estimates. One set of RC rules
serves the slow and the fast corner. The rtl check proved all but 4 of
88,422 compare points and held those 4 (bits of ``add_product_even`` in two
aggregation lanes) over 20,000 random cycles. The equivalence and rtl checks
ran with ``scan_en`` at 0 and left the scan outputs out, and the crossing
check did not search the shift mode. DRC ran on the windows that the command
draws, not on the whole die.

The project's own checks (``make signoff_scripts``) ran on the same design
and all passed:

=========================  ===================================================
Check                      Result
=========================  ===================================================
Scan shift, final netlist  29,494 bits through 8 chains, 0 errors
Four-state basic run       BENCH PASS, no unknown control output after reset
Toggle coverage            93.9% (148,094 of 157,702 points), limit 85%
SLVT share                 6.0% of 126,524 cells, limit 32%
Floorplan, final DEF       46.4% utilization (45 to 47%), every rule kept
M7 reserved tracks         no shape on any of the 1,566
Clock report               clk at SS 256.2 to 289.3 ps, port registers within
                           10.8 ps of the mean (runs/clock_report.txt)
=========================  ===================================================

The hold slack at FF (+2.9 ps) is the smallest margin. Flat timing at the
ISP top can read hold inside a block a few ps worse than the block's own
run, so this margin is thin and is listed as a weakness.
