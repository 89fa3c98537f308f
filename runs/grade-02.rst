grade-02: the grade's layout with the released pins
===================================================

Run grade-01 met 800 ps but moved every pin. This run places the pins where
the released LEF has them and is otherwise the flow of grade-01, from the same
netlist. It is the layout that release 1.2 signs off in both configurations.
It ran ``make final handoff`` at the flow's fixed thread counts.

Two changes
-----------

* The floorplan reads each signal pin's layer and rectangle from
  ``views/sibia_nr.lef``, checks it against its interface's edge and span, and
  places it there:

  ::

    floorplan:  68 pins s_axis_*                 on the left edge, 47.520 to 153.360 um
    floorplan:  68 pins m_axis_*                 on the right edge, 35.760 to 164.160 um
    floorplan:  83 pins apb_* pclk presetn       on the bottom edge, 124.132 to 197.856 um
    floorplan:  19 pins clk rst_n scan_*         on the top edge, 124.132 to 197.856 um
    floorplan: 238 pins placed as released

* The first try stopped in the scan stitch stage, whose check of the
  ``scan_en`` tree found a clock inverter that placement repair had put on it:

  ::

    Error: scan_stitch.tcl, 272 stitch: scan_en reaches rebuffer3699/A

  ``rebuffer3699`` was a ``CKINVDCx16_ASAP7_75t_SL``. Repair now leaves the
  ``CKINVDC`` cells out, as the shift simulation and the scan checks expect
  only plain buffers and inverters in that tree.

Figures
-------

Placement repair left -33.9 ps at SS this time (21,639 endpoints below 60 ps,
most in the group filter, the matcher and the inverse DCT), against +26.1 ps
in grade-01. The tree, order and routing stages repaired it, and the routed
design meets 800 ps by about as much as grade-01's:

=======================================  ==============  ==============  ==============
Figure                                   Release 1.1     grade-01        grade-02
=======================================  ==============  ==============  ==============
Core period built for (ps)               909             800             800
Setup at SS, repair stage's judge (ps)   +51.75          +29.82          +30.19
Hold at FF, repair stage's judge (ps)    +5.31           +5.82           +5.47
Hold at SS, repair stage's judge (ps)    +17.34          +19.99          +20.53
Setup at FF, repair stage's judge (ps)   +243.41         +176.23         +182.50
``m_axis_tready`` at SS (ps)             +55             +72.9           +40.5
Routed cells                             110,076         109,825         110,090
SLVT share of cells                      7.9%            6.3%            6.9%
Utilization                              44.3%           44.5%           44.5%
LEF against the released one             equal           238 pins moved  equal
=======================================  ==============  ==============  ==============

Two hold buffers now sit on the ``m_axis_tready`` path, between its OR gates,
so it has +40.5 ps at SS rather than grade-01's +72.9 ps. It still meets, so
the RTL stays frozen.

Clock insertion
---------------

The clock report on the final design (``make clock_report``), against release
1.1's (``runs/clock_report.txt`` of release-1.1), latency midway between early
and late, in ps:

==================================  ==============  ==============
``clk`` sinks                       Release 1.1     grade-02
==================================  ==============  ==============
Port registers, mean, SS            267.9           290.0
Port registers, mean, FF            169.4           181.9
All registers, least to largest SS  255.5 to 287.3  283.9 to 306.9
All registers, least to largest FF  159.0 to 177.4  175.3 to 190.7
Port registers off the mean, SS     9.6             7.9
==================================  ==============  ==============

The tree builder put the tree at 324.6 to 344.3 ps at SS, about 30 ps later
than release 1.1's 294.8 to 315.6 ps, with the same settings, and grade-01's
trials of its settings did not move it. Counting the cells on each clock path
of the final designs shows where the time goes. Below the 262 clock gates the
subtrees are alike in both (9 gates with three levels of buffers under them,
125 with two and 128 with one). Above them, release 1.1 hangs every gate at
most seven cells below the pin, and this layout hangs 75 of them eight cells
deep, so their branches are one buffer longer and the builder delays the rest
of the tree to balance them. The builder places the gates in its tree as it
places registers, and no setting of it was found that moves them up. The mean at the port registers is
22.1 ps later at SS and 12.5 ps later at FF, more than the 3 ps that the top
could absorb, so the integration notes give these figures and tell the top to
rebalance its port registers to them. No useful skew is used. ``pclk``'s tree
is deeper too (110.0 to 111.5 ps at the tree builder, against 65.1 to
69.2 ps).

What stays open
---------------

The insertion delay is the one figure of the plan that this layout misses.
The sign-off command was run on this layout in both configurations in run
signoff-05.
