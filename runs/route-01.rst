route-01: first pass through clock tree, routing and the final design
======================================================================

The stitched placement went through the clock tree, global and detailed
routing and the final stage on the first outline (288.576 by 192.240 um),
with eight threads. Each stage took a few minutes; the whole flow from
synthesis to GDS runs in about a quarter of an hour.

The clock tree builder put the macros' clock pins on its own macro tree.
They were moved onto the register tree's nearest leaf nets after the tree
was built, and clock wires were estimated on M5. Right after the tree, setup
at SS was -102.7 ps and hold at FF -43.4 ps (28.3 ns total), most of it into
the fakeram inputs; setup and hold repair after re-reading the constraints
with the propagated tree brought both within a few ps. The first timing
sign-off then failed only on 44 ports that met logic without a buffer, so
the clock-tree stage now buffers every port.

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
Global-route overflow                n/a                  2 gcells, 1 track each
Router violations                    n/a                  2
Antenna violations                   n/a                  0
Sign-off slack, both modes, corners  n/a                  pass
Sign-off electrical                  n/a                  pass
===================================  ===================  ===================

Clock tree at SS (``runs/clock_report.txt``): the core clock reaches 28,884
registers at 274.9 to 299.9 ps, a spread of 25.0 ps, and the 136 port
registers lie within 6.7 ps of the registers' mean; the 14 macro clock pins
lie within 14.5 ps. The APB clock spreads 2.0 ps over 86 registers.

The post-route M7 check (``runs/m7_tracks.txt``) finds no shape on any of
the 1,503 reserved tracks.

Open: the router left two M4 spacing violations, both at the pin edge of an
input bank (banks 1 and 3), where a signal wire meets the macro's pin. The
utilization at the final stage is 49.8%, above the 46% target, because
repair and hold buffers added about 2,200 um2 after the outline was sized
from the netlist. The outline is not frozen yet. DRC, LVS, IR drop, power
and gate-level simulation have not been run on this design.
