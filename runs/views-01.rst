views-01: the hand-off views read back
======================================

The hand-off views of the final design (the design of signoff-03, rebuilt
from the same netlist and layout scripts in the developers' build folder)
were written by ``make views`` and read back by ``make read_views`` in the
router's database and timing engine, the way a top that holds the block reads
them. The LEF and both Liberty models are released under ``views/``, and the
sign-off configuration lists them as rebuilt views, so that every whole run
compares them with the ones it has just built.

Each committed view starts with a line that names the script that wrote it.
The tool's own stamp line is taken out when the view is written, as the
project names its tools only in ``tools/``.

Abstract
--------

The LEF was read with the kit's technology LEF, its cell LEFs and the three
memory LEFs. It gives ``sibia_nr`` as ``CLASS BLOCK``, 300.672 by 200.880 um,
with 240 pins:

==========  =====  ======  =============
Pins        Layer  Edge    Shapes
==========  =====  ======  =============
Signal      M4     West    68
Signal      M4     East    68
Signal      M5     South   83
Signal      M5     North   19
VDD         M9     Inside  27
VDD         M8     West    12, east 12
VSS         M9     Inside  28
VSS         M8     West    13, east 13
==========  =====  ======  =============

Every layer from M1 to M9 is obstructed by one rectangle over the outline,
apart from M7, which has 1,566 strips. Between them lie 1,566 openings, each
96 nm wide, with their centres 192 nm apart, three M7 pitches of 64 nm,
starting 0.144 um from the west edge. The reserved tracks are therefore open
to the top and every other M7 track is obstructed.

Netlist, SPEF and SDC
---------------------

The netlist linked against the kit's cells and the memories without a
missing master: 1,172,033 instances with the fillers, 10 memories and
138,409 nets. The SPEF was read onto it. 712 drivers have no parasitics, all
of them outputs that drive nothing: the 26 input ports that the interface
leaves unread, unused sum and carry outputs of full adders and unused memory
read bits. The SDC was read with both clocks. The worst setup slack at SS is
+36.0 ps and the worst hold slack at SS +17.7 ps, the same as the final
stage's report.

Liberty models
--------------

Each model was read alone at its corner in the timing engine, with a top that
holds one block. The top clocks the block at its pins with propagated clocks,
so that the models' clock tree paths give the insertion, and sets each port
budget of the functional constraints against its clock, delayed by the
block's insertion at 20 ps of input slew: the later insertion for inputs and
the earlier for outputs at setup, and the reverse at hold. ``scan_en`` has no
budget, because the functional mode holds it at 0.

==========================  ===============  ===============
Figure                      SS model         FF model
==========================  ===============  ===============
``clk`` clock tree path     241.1 to 288.8   152.7 to 182.6
``pclk`` clock tree path    50.6 to 58.6     31.8 to 36.3
``clk`` pin capacitance     2.46 fF          2.91 fF
``pclk`` pin capacitance    2.71 fF          3.17 fF
Worst setup, port paths     +99.8 ps         +268.9 ps
Worst hold, port paths      +24.7 ps         +1.3 ps
==========================  ===============  ===============

Clock tree paths are in ps. The worst setup path is ``m_axis_tready``
(+95.2 ps in the block's own timing at SS), and the worst hold path is
``scan_in[0]`` at FF, the block's weakest hold endpoint (+2.9 ps at
sign-off). The models' figure is lower because the top takes the block's
whole insertion range for one port. The timing engine finds 24 output bits
without an arc, the upper six bits of each 16-bit pixel slot of
``m_axis_tdata``, which the block drives low.

A first try with ideal clocks in the top read setup at -1,070 ps and hold at
-163 ps. The models' data arcs leave the clock insertion out and give it only
as clock tree paths on the clock pins, so a top must propagate its clocks
into the block, as the read-back script now does.

Not checked
-----------

The GDS was not read back in this run. It is the file that the sign-off
command's DRC and LVS checked. The shift mode has no Liberty model or SDC
view.
