route-01: first pass through clock tree, routing and the final design
======================================================================

The stitched placement went through the clock tree, global and detailed
routing and the final stage on the first outline (288.576 by 192.240 um),
with eight threads. Each stage took a few minutes; the whole flow from
synthesis to GDS runs in about a quarter of an hour.

Built with timing on, the clock tree came out 635 to 730 ps deep with 5,498
buffers and 1,366 copied clock gates on the stitched database. Built without
timing and without gate copies it is 320 to 338 ps deep with 1,454 buffers.
The macros' 14 clock pins are taken off the tree first, and each then gets a
buffer of its own fed from the net of the nearest register leaf buffer.
Right after the tree, setup at SS was -102.7 ps and hold at FF -43.4 ps
(28.3 ns total), most of it on the scan links and into the fakeram inputs;
repair after re-reading the constraints with the propagated tree added about
14,650 hold buffers and brought both within a few ps.

Detailed routing first stopped at 326 violations on M4 at the pin edges of
aggregation banks 0 and 2: the router dropped V4 vias onto the macro pins
from above, and every memory pin lies 24 nm from the macro's own supply
strips. The route stage now blocks V4 over each macro's pin column, and two
violations remain. Both are at ``rd_out[0]`` of an input bank whose pin lies
48 nm above the abutting bank's full-height M4 obstruction, so no route to it
can be clean. The fix is in the floorplan: the upper bank of each pair in
R180 (its pins still face east), or a gap between the banks.

The first timing sign-off failed only on 44 ports that met logic without a
buffer, so the clock-tree stage now buffers every port.

Figures of the flow's own reports, and of the sign-off command's slack and
electrical checks on the final design with extracted parasitics:

===================================  ===================  ===================
Figure                               After the tree       Final
===================================  ===================  ===================
Setup at SS, worst                   -102.7 ps            +13.3 ps
Hold at FF, worst                    -43.4 ps             +8.0 ps
Hold at SS, worst                    -58.2 ps             +24.8 ps
Cells without taps and fill          105,790              120,827
SLVT share                           3.9%                 4.7%
Utilization (cells, taps, macros)    47.4%                49.8%
Global-route overflow                n/a                  0 (1 gcell edge over its derated capacity)
Router violations                    n/a                  2
Antenna violations                   n/a                  0
Sign-off setup at SS                 n/a                  +22.0 ps
Sign-off slack, both modes, corners  n/a                  pass
Sign-off electrical and clocks       n/a                  pass
===================================  ===================  ===================

Clock tree at SS (``runs/clock_report.txt``): the core clock reaches 28,884
registers at 274.9 to 299.9 ps, a spread of 25.0 ps, and the 136 port
registers lie within 6.7 ps of the registers' mean; the 14 macro clock pins
lie within 14.5 ps. The APB clock spreads 2.0 ps over 86 registers. The
sign-off command's clock checks agree: insertion 285 ps at SS and 179 ps at
FF, skew 25.0 ps, port-register skew 6.8 ps, clock slew 30 ps.

The flow's stage reports show -15.4 ps after the tree on a path that is not
real: the flow-only bound from ``scan_en`` into the APB flops combines with
that port's input delay at the mean clock arrival, which charges the tree's
latency to the launch. Sign-off holds ``scan_en`` at 0 and does not see it,
but repair spends effort on it; the bound should move off the port.

The post-route M7 check (``runs/m7_tracks.txt``) finds no shape on any of
the 1,503 reserved tracks.

Open: the router left two M4 spacing violations, both at the pin edge of an
input bank (banks 1 and 3), where a signal wire meets the macro's pin. The
utilization at the final stage is 49.8%, above the 46% target, because
repair and hold buffers added about 2,200 um2 after the outline was sized
from the netlist. The outline is not frozen yet. DRC, LVS, IR drop, power
and gate-level simulation have not been run on this design.

A second run of the whole flow from synthesis, after route-02, gave the same
figures to the last digit (setup +13.3 ps at SS, hold +8.0 ps at FF, 120,827
cells, two router violations), so the flow repeats at eight threads.
