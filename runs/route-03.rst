route-03: input banks stacked with a gap, frozen outline
========================================================

route-01 left two M4 spacing violations at ``rd_out[0]`` of the upper input
bank of each abutting pair, and filled 49.8% of the core, because the outline
had been sized from the netlist before the clock tree, hold buffers and
repair. route-02 showed that turning the banks loses the pins' M4 tracks.

This run made three changes and ran the flow from the floorplan, at eight
threads:

* The banks of each input pair stand one macro grid step (2.16 um) apart.
  The upper bank's lowest pin is now 2.2 um clear of the lower bank's
  obstruction. The banks' 2 um keep-outs cover the gap, so it holds no rows.
* The outline is frozen, sized for 21,000 um2 of cells and taps (route-01's
  routed 20,985 um2) and 5,680 um2 of macros at 46%. The die grew from
  288.576 by 192.240 um to 300.672 by 200.880 um.
* The flow-only bound from ``scan_en`` into the APB flops became a false
  path, so repair no longer works on a path whose input delay carried the
  tree's latency. Sign-off holds ``scan_en`` at 0 and the shift mode times it.

The router ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    route: 0 antenna violations
    route: utilization 46.5% (cells and taps 21460 um2, macros 5680 um2, core 58421 um2)

===================================  ===================  ===================
Figure                               route-01             route-03
===================================  ===================  ===================
Die (um)                             288.576 x 192.240    300.672 x 200.880
Setup at SS, worst, flow             +13.3 ps             +34.3 ps
Hold at FF, worst, flow              +8.0 ps              +6.3 ps
Setup at SS after the tree, before   -102.7 ps            -7.1 ps
repair
Cells without taps and fill          120,827              126,059
SLVT share                           4.7%                 5.3%
Utilization (cells, taps, macros)    49.8%                46.5%
Global-route overflow, last pass     1 gcell edge         5 gcell edges
                                                          (0 short of tracks)
Router violations                    2                    0
Antenna violations                   0                    0
===================================  ===================  ===================

Most of the 5,200 added cells are hold buffers. The scan_en bound had hidden
some shift-path hold repair, and the longer wires of the larger die need more
delay on the fakeram inputs at FF.

The project's checks on the final design pass: the scan shift through all 8
chains of the final netlist (29,494 bits, 0 errors), the SLVT share, the
floorplan check on the final DEF (46.5%, within 45 to 47%), and the M7 track
check (no shape on any of the 1,566 reserved tracks). The floorplan check
failed on the lockup latch at first, since it had only been run on the placed
DEF. It now accepts the one latch named ``scan_lockup`` and still fails on a
latch of any other name (tried on a copy of the DEF).

The clock report (``runs/clock_report.txt``) gives, at SS, 28,884 registers
on ``clk`` at 269.7 to 297.5 ps (spread 27.8 ps), the 136 port registers
within 7.4 ps of the registers' mean and the 14 macro clock pins within
13.8 ps. At FF the spread is 20.1 ps.
