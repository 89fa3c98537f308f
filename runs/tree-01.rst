tree-01: the clock trees of version 1.2
=======================================

Version 1.2 (commit 5aa5b5a, run signoff-05) reaches the ``clk`` port
registers 22.1 ps later at SS and 12.5 ps later at FF than release 1.1, and
the ``pclk`` ones 35.6 and 22.3 ps later. This run measured why, tried two
fixes at the tree stage, took three trees through the final stage and kept
one. The target, the mean at the ``clk`` port registers within 3 ps of
release 1.1's 267.9 ps (SS) and 169.4 ps (FF), was not reached.

Measurement
-----------

``scripts/clock_depth.tcl`` walked both clocks from their pins on the final
databases of release 1.1 (build of release-1.1) and of 5aa5b5a (build of
signoff-05), with their SPEF at SS and at FF, and wrote every tree buffer and
clock gate with its place, its depth below the pin, the levels and registers
below it and its clock arrival.

The 75 gates that hang one level deeper are all gates of the shrink tables
(``u_nr_regs``), 75 of its 128. Each table gate clocks 8 or 12 registers
through one buffer. In release 1.1 all 128 hung seven cells below the pin. In
5aa5b5a the tables' branch has a level of 8 buffers between the 19 buffers
that drive the gates and the level above, where release 1.1 fed the 19 from 4
buffers directly. That level costs about 34 ps at SS, for example 185.8 to
219.6 ps at the buffer above table entry 12's noise gate. The gates moved by
10.1 um median (25.8 um at most) from their places in release 1.1, against
3.9 um for all gates, and still span the same corner (x = 162 to 219 um,
y = 7 to 41 um).

The deeper level is balanced, not left late. Mean arrival at the gates' CLK
pins, ps:

==============================  ==============  ==============
Gates                           Release 1.1     5aa5b5a
==============================  ==============  ==============
Table gates, SS                 225.4           249.0
Other 134 gates, SS             174.2           202.3
Table gates, FF                 143.4           155.1
Other 134 gates, FF             112.8           127.9
==============================  ==============  ==============

The 75 deeper gates arrive with the other 53 table gates (248.5 and 249.6 ps
at SS). The whole tree is 23 to 28 ps later at every gate. The same flow on
release 1.1's own stitched database shows where that comes from:

=========================================================  ====================
Tree stage run on the stitched database of release 1.1      Builder latency (ps)
=========================================================  ====================
Release 1.1's run                                           294.8 to 315.6
Present flow                                                324.2 to 344.7
Present flow with release 1.1's list of cells kept out      294.8 to 315.6
of repair (clock inverters allowed)
Present flow with the builder's slew aim set to 37.5 ps     320.1 to 339.0
=========================================================  ====================

Release 1.2 keeps clock inverters out of repair (commit 5f2d01e). The tree
builder uses no clock inverter, but the list moves its slew aim from 37.5 to
37.3 ps and its clustering with it, and the tree comes out 30 ps later on the
same placement. Restoring the list on 5aa5b5a's own database gives 352.5 to
379.2 ps, so the builder's result, not the netlist or the placement, carries
the 22 ps. It moves by up to 30 ps with inputs that have no physical bearing
on the tree, and by up to 18 ps when three flops move a few um.

``pclk`` has a physical cause. The APB side's core reset synchronizer had its
first stage at (174.4, 123.4) um, 117 um from its second stage and from the
other 85 ``pclk`` registers near the south edge. The builder put the root
buffer between them at (187.1, 49.7) um, so the pin drove 5.59 fF of wire
(0.40 fF in release 1.1), and the root drove 75 um up to the lone flop and
back. Arrival at the root buffer's input, which is the port driver into the
pin's load, was 23.8 ps at SS and 13.4 ps at FF against 7.2 and 4.3 ps: 16.6
of the 35.6 ps added at SS and 9.1 of the 22.3 ps at FF. The rest is the root
buffer and its long wire (11.5 ps from its output to the leaves at SS,
against 1.3 ps).

Attempts at the tree stage
--------------------------

Each trial ran the tree stage's script on 5aa5b5a's stitched database up to
the built tree. The table gives the builder's own figures, the mean at the
``clk`` port registers on placement parasitics, and the setup endpoints
within 60 ps of the 800 ps period at SS before repair, counted by unit as
``scripts/slack_by_unit.tcl`` counts them, in the same session:

.. list-table::
   :header-rows: 1
   :widths: 44 16 8 14 9 9

   * - Trial
     - ``clk`` (ps)
     - Levels
     - ``pclk`` (ps)
     - Port regs
     - Endpoints
   * - 5aa5b5a
     - 324.6 to 344.3
     - 10
     - 110.0 to 111.5
     - 269.1
     - 32,008
   * - pclk guide: the far synchronizer's first stage beside its second
     - 324.6 to 344.3
     - 10
     - 59.0 to 63.7
     - 269.1
     - 32,071
   * - (a) the pclk guide and every clock gate at its registers' centre
     - 319.5 to 338.3
     - 10
     - 61.0 to 65.0
     - 267.7
     - 32,191
   * - (b) the 128 table gates sized to ``ICGx4``, which drives their 8 or 12
       registers without a buffer, with the pclk guide
     - 312.7 to 332.1
     - 8
     - 59.0 to 63.7
     - 259.4
     - 31,977
   * - (b) with upper levels driven harder: ``BUFx24`` root, ``BUFx24`` and
       ``BUFx16f`` allowed
     - 329.1 to 356.7
     - 10
     - 117.6 to 118.9
     - 278.1
     - 31,977
   * - (b) with ``BUFx16f`` root and levels
     - 326.6 to 348.0
     - 10
     - 126.9 to 129.1
     - 274.1
     - 32,061
   * - Every gate sized to ``ICGx4``
     - 326.2 to 343.9
     - 11
     - 110.0 to 111.5
     - 271.8
     - 32,052
   * - (a) and (b) as committed: the three ``pclk`` synchronizers moved,
       table gates sized, every gate centred
     - 311.2 to 338.5
     - 10
     - 59.2 to 63.8
     - 260.5
     - 32,051
   * - (b) as committed, three synchronizers moved
     - 321.7 to 342.8
     - 10
     - 59.2 to 63.8
     - 270.2
     - 32,051
   * - Three synchronizers moved, no other change
     - 342.2 to 358.9
     - 12
     - 59.2 to 63.8
     - 282.2
     - 32,083
   * - Table gates sized and centred, the far synchronizer moved
     - 333.8 to 353.4
     - 11
     - 59.0 to 63.7
     - 277.8
     - 32,158

A longest distance between tree cells of 200 um changed nothing. Taking the
table gates off the tree left the tree at 327.1 to 352.4 ps, so they do not
set its latency alone. By unit, (a) and (b) together changed the endpoints
within 60 ps by less than 1% in every unit (``u_group_filter`` 12,647 to
12,678, ``u_block_match`` 6,008 to 6,073, ``u_nr_regs`` 1,572 to 1,558) and
raised every unit's worst slack but the line buffer's (-71.2 to -74.5 ps).
Three trees went on: (a) and (b) together, (b) alone, and the ``pclk`` guide
alone, whose ``clk`` tree equals 5aa5b5a's.

Final stage
-----------

Each survivor ran ``make final clock_report port_hold`` from 5aa5b5a's
stitched database at the flow's thread counts. The repair gate's figures at
909 ps come from the same judge on the same extraction. Hold buffers are
counted by class with ``scripts/hold_buffers.py``. The clock group's power is
OpenROAD's ``report_power`` at SS with the timer's default activity (the
last step of ``scripts/clock_depth.tcl``), for comparison only.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - 5aa5b5a
     - (a) and (b)
     - (b)
     - pclk guide
   * - ``clk`` port registers, mean, SS / FF (ps)
     - 290.0 / 181.9
     - 285.0 / 177.4
     - 290.3 / 182.4
     - 287.8 / 180.5
   * - ``clk`` registers, mean, SS (ps)
     - 294.5
     - 287.9
     - 290.4
     - 292.5
   * - ``clk`` port registers off the mean, SS / FF (ps)
     - 7.9 / 2.8
     - 7.6 / 3.0
     - 6.1 / 6.3
     - 8.4 / 3.0
   * - ``pclk`` port registers, mean, SS / FF (ps)
     - 98.5 / 59.5
     - 58.3 / 34.5
     - 58.4 / 34.6
     - 58.5 / 34.7
   * - Repair gate at 800 ps: setup SS, hold FF, hold SS (ps)
     - +30.19, +5.47, +20.53
     - +30.88, +4.29, +21.67
     - +19.62, +4.07, +21.64
     - +23.52, +5.09, +14.33
   * - Setup at SS at 909 ps, same extraction (ps)
     - +138.82
     - +139.88
     - +128.62
     - +132.52
   * - Final stage's hold at FF (ps)
     - +6.4
     - +6.5
     - +6.3
     - +5.4
   * - Port hold check, worst: specified driver / ideal edge (ps)
     - +7.72 / +7.03
     - +6.58 / +5.72
     - +6.31 / +5.51
     - +7.53 / +6.53
   * - Hold buffers: ports, scan links, memory inputs, register to register
     - 224, 31, 314, 2,167
     - 225, 27, 402, 1,691
     - 243, 33, 290, 1,793
     - 182, 36, 311, 2,097
   * - Hold buffers, total
     - 2,736
     - 2,345
     - 2,359
     - 2,626
   * - Routed cells, SLVT share
     - 110,090, 6.9%
     - 115,838, 10.1%
     - 108,942, 6.7%
     - 110,139, 7.0%
   * - Clock group power, default activity (mW)
     - 7.650
     - 7.791
     - 8.102
     - 7.559

No tree reaches the target. (a) and (b) together come closest, 17.1 ps over
release 1.1 at SS and 8.0 ps at FF, and bring ``pclk`` back under release
1.1's (62.9 and 37.2 ps) with the pin's wire at 0.5 fF. It also improves setup
at both periods, hold at SS and the hold buffer count. Three of its figures
fall: the port hold check by 1.1 and 1.3 ps, the repair gate's hold at FF by
1.2 ps (the final stage's own report reads +0.1 ps), and 88 more hold buffers
on memory inputs. Each still meets. Its repair also costs 5,748 more cells and
3.2 points of SLVT share. The order stage's repair shows why: its worst
endpoints were the scan enable pins of clock gates (for example
``u_block_match.g_side[5].u_gate.u_icg/SE`` at -46.2 ps), which the gates'
move to their registers' centre had taken away from the scan enable tree
built before them. (b) alone costs 10.6 ps of setup at 800 ps and moves
``clk`` by nothing, and the ``pclk`` guide alone costs 6.7 ps of setup at 800
ps and 6.2 ps of hold at SS on an identical built tree.

(a) and (b) together is kept, because only a tree with the ``pclk`` guide lets
the FF model agree with flat timing at the APB inputs (run apb-01), and of
those it holds or improves the most figures. The figures that fell are
listed as open in the integration notes. Run signoff-06 signed off this
tree at 1.1 GHz, and run signoff-07 in both configurations.
