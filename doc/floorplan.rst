Sibia-NR floorplan
==================

``sibia_nr`` is one flat block, 1.5 times as wide as tall, with its data
flowing from west to east. Pixels enter on the west edge, pass the input
banks, the matcher and the forward transform, cross the two group stacks with
the group filter between them, and leave through the inverse transform, the
aggregation banks and the output stream on the east edge. The floorplan puts
each memory beside the logic that uses it and faces its pins that way.

The layout stages are ``flow/floorplan.tcl``, ``flow/scan_swap.tcl``,
``flow/pdn.tcl`` and ``flow/place.tcl``, run in that order by
``flow/flow.mk``. Each writes a database and a DEF to its own folder under
``build/pnr/``. You run them with ``make floorplan``, ``make place`` and so
on, and check the result with ``make check_floorplan``.

Outline
-------

The die is sized at 46% utilization, counted as standard cells, taps and
macros over the core. The outline is frozen at RTL freeze, and the cell area
that sizes it is set in ``flow/flow.mk`` as ``OUTLINE_CELL_AREA``. It is
21,000 um2, the routed cells and taps of the first routed run (route-01,
20,985 um2), so that the clock tree, hold buffers and repair are counted.
The netlist's own area with every flop as its scan twin (18,752 um2) is only
printed now.

The 46% is the rule that sized the outline, not a figure that the layout must
keep. Release 1.1 orders the scan chains along the clock tree and repairs hold
with smaller margins, so about 1,400 um2 of hold buffers are gone and the
routed design fills about 44% of the same core. The outline stays as frozen,
because a smaller one would move every pin of a block that the top has already
placed, and no cells are added to fill the space.

The core is inset by 1.728 um on the west and east and by 2.16 um on the
south and north. The die height is rounded to 2.16 um (eight rows, and a whole
number of M4 tracks), and the width to 1.728 um, which is a whole number of
sites (0.054 um) and of M7 tracks (0.064 um). M7 runs north to south, so its
tracks are columns, and the west and east edges lie on them.

With 21,000 um2 of cells and 5,680 um2 of macros, the frozen outline is:

=========  ===========  ===========  ============
Area       Width (um)   Height (um)  Area (um2)
=========  ===========  ===========  ============
Die        300.672      200.880      60,399
Core       297.216      196.560      58,421
=========  ===========  ===========  ============

Macros
------

The macros are found by master name. The four banks of a kind are placed in
name order, and the two stacks are told apart by ``forward`` (or ``fwd``) and
``filter`` (or ``flt``) in their instance names. The kit's fakeram pins are all
on M4 along one edge, the west edge in R0, so the orientation sets which side
the pins face. Every macro sits on the row grid and with its lower edge on a
multiple of 2.16 um, so that its pins lie on M4 tracks.

===================  =======================  ===========  ===========================================
Macro                Master                   Orientation  Place
===================  =======================  ===========  ===========================================
Input banks 0, 1     ``fakeram7_128x64``      MY           West core edge, stacked 2.16 um apart,
                                                           against the north core edge; pins east
Input banks 2, 3     ``fakeram7_128x64``      MY           West core edge, stacked 2.16 um apart,
                                                           against the south core edge; pins east
Forward stack        ``fakeram7_64x256``      MY           West edge at 30% of the core width, mid
                                                           height; pins east
Filtered stack       ``fakeram7_64x256``      R0           West edge at 66% of the core width, mid
                                                           height; pins west
Aggregation banks    ``fakeregfile_128x64``   R0           Two columns at the east edge, two banks
                                                           against the north core edge and two against
                                                           the south; pins west
===================  =======================  ===========  ===========================================

For the outline above the macros stand at these places (lower left corner,
in um):

==========================  ========  ========
Macro                       x         y
==========================  ========  ========
Input bank 0                1.728     177.120
Input bank 1                1.728     153.360
Input bank 2                1.728     25.920
Input bank 3                1.728     2.160
Forward stack               90.882    75.600
Filtered stack              197.856   75.600
Aggregation bank 0          263.844   164.160
Aggregation bank 1          290.574   164.160
Aggregation bank 2          263.844   2.160
Aggregation bank 3          290.574   2.160
==========================  ========  ========

The two input banks of a pair are 2.16 um apart, one macro grid step. When
they abut, the upper bank's lowest pin (``rd_out[0]``) lies one M4 track above
the lower bank's obstruction, and every wire to it breaks the M4 spacing rule
(run route-01). The gap holds no rows, because the 2 um keep-out of each bank
covers it.

The split at 30% and 66% of the core width follows the logic that each region
holds. The matcher, patch fetch and forward transform lie between the input
banks and the forward stack. The group filter with its corner turns and
tables, the largest array of flops, lies between the pin edges of the two
stacks. The inverse transform and the aggregation lie east of the filtered
stack, reaching its pins above and below it.

Channels and keep-outs
----------------------

A macro is flush with a core edge or with another macro, or it leaves a
channel of 14 um or more. The one exception is the 2.16 um gap inside each
pair of input banks. Rows in a narrower channel get no taps. Rows are cut
2 um clear of every macro, which is the keep-out. The channels are:

* the pixel input channel between the two pairs of input banks, 105.84 um
  high, which holds ``axis_in`` and takes the ``s_axis`` pins;
* 18.37 um between the two columns of aggregation banks, which holds the
  logic at the pins of the eastern column;
* the pixel output channel between the northern and southern aggregation
  banks, 127.44 um high, which takes the ``m_axis`` pins.

Pins
----

===================================  =====  =========================================
Ports                                Edge   Span
===================================  =====  =========================================
``s_axis_*``                         West   The pixel input channel
``m_axis_*``                         East   The pixel output channel
``apb_*``, ``pclk``, ``presetn``     South  Between the pin edges of the two stacks
``clk``, ``rst_n``, ``scan_*``       North  Between the pin edges of the two stacks
===================================  =====  =========================================

Pins on the west and east edges are on M4, those on the south and north on
M5. For release 1.0 the pin placer spread each interface over its span, at
least two tracks apart and 5 um from the corners. The top has routed to those
pins since, so they are frozen: the floorplan reads every signal pin's layer
and rectangle from the released abstract (``views/sibia_nr.lef``), checks
that each lies on its interface's edge inside its span, and places it there.
A pin placer run on a new netlist would order the pins otherwise, as the
first layout at 800 ps showed (run grade-01).

M7 reservation
--------------

The ISP top routes its buses on every third M7 track, counted from the die's
west edge. The M7 tracks are at ``x = 0.016 + 0.064 k`` um, and the reserved
ones are the third, sixth and so on, ``k = 2, 5, 8, ...``, that is
``x = 0.144 + 0.192 n`` um. From the floorplan on, each of these carries a
routing blockage of the wire width (0.032 um) over the whole die height.
Signals route on M2 to M7 and keep off the blocked tracks.

Power grid
----------

=====  ===========  ============  ========  ==============================================
Layer  Direction    Width (um)    Pitch     Use
=====  ===========  ============  ========  ==============================================
M1     Horizontal   0.018         Row       Rails
M2     Horizontal   0.018         Row       Rails
M5     Vertical     0.12          5.376     Straps over the rows
M5     Vertical     0.12          1.344     Straps over each macro, on its M4 supply pins
M6     Horizontal   0.288         5.376     Straps
M8     Horizontal   1.6           16.128    Straps, each over an M6 strap of its own net,
                                            to the die's west and east edges
M9     Vertical     1.6           10.752    Straps and the block's supply pins
=====  ===========  ============  ========  ==============================================

VDD and VSS straps alternate at half the pitch. The M5 to M8 pitches are
multiples of 0.192 um, three M7 tracks, so the grid repeats with the
reservation. The 55 M9 straps (28 VSS, 27 VDD) are centred on the core, so
that each net has a strap within 9 um of the west and east core edges.

The macros have a grid of their own. Its M5 straps lie four times as dense
as the core's, meet every M4 supply pin of the macro and join the M6 straps
above. The core's straps stop 1 um from each macro, which keeps a via on the
rails of the first row beyond the 2 um keep-out. The sign-off drop analysis
takes a macro's whole power in at its pins, so with only the core's straps
(one M5 strap a net over an aggregation bank) and no M8 over the core's
east corners the drop at the aggregation banks was 5.5% on VDD (run
route-03).

There are no M7 straps. M6 joins M8 through M7 pads, one track (0.032 um)
wide and 0.214 um long, on every twelfth M7 track where an M6 strap lies under
an M8 strap of the same net. No pad is on a reserved track, and each keeps the
wire spacing (0.032 um) to the reserved track beside it. Each pad has three V6
and three V7 cuts 0.08 um apart, above the 0.045 um spacing that the deck asks
for. M8 meets M9 with a cut pitch of 0.114 um.

Scan flops
----------

After the floorplan every ``DFFHQNx*`` flop is replaced by its ``SDFHx*``
twin with the same name and nets. SE is on ``scan_en``, and SI is tied to VSS
until placement stitches the chains.

The stitch stage after placement links the chains by location, so that the
placed netlist holds eight balanced chains and a chain map. Once the clock
tree stands, the order stage links them again along the tree. Each flop
belongs to its leaf, the clock net on its CLK pin. The leaves are visited
depth first through the tree buffers and clock gates, nearest first, so that
consecutive leaves share the longest part of the clock path, and the flops of
a leaf are linked by a short serpentine. The sequence is cut into eight chains
balanced to within one flop. Chain 7 takes the ``pclk`` flops first, then the
lockup latch, then ``clk`` flops. Every other chain starts on the leaf of its
share whose clock arrival is nearest the mean, so its port sees a typical
clock. The stage writes ``build/pnr/order/chains.txt``, which the shift
simulation of the final netlist reads.

Clock trees
-----------

``flow/cts.tcl`` builds one balanced tree for each clock from
``BUFx12f`` and ``BUFx12`` cells, with a skew bound of 35 ps, and without
regard to the data paths, because the short shift paths between neighbouring
scan flops would otherwise draw the builder into delaying whole branches. The
builder copies no clock gate. Every branch, gated or not, is balanced to the
same arrival, and no branch is given a latency of its own, so no useful skew
is used. The memories' clock pins are taken off the tree while it is built
and hung on buffers of their own beside the nearest leaf buffer, so that
they are clocked at the registers' depth.

Three steps come first, each from a measured cause (run tree-01):

* A ``pclk`` synchronizer's first stage that placement put more than 20 um
  from its second stage is moved beside it. The core reset's synchronizer on
  the APB side sat 117 um from the other ``pclk`` registers, which pulled the
  root buffer and 50 um of wire onto the ``pclk`` pin.
* A clock gate of 16 registers or fewer is sized to ``ICGx4``, which drives
  them without a buffer. These are the shrink tables' 128 gates in the
  south-east corner, 8 or 12 registers each.
* Each clock gate is placed at the centre of the registers that it clocks.

``clk`` then reaches its port registers after 285.0 ps at SS and 177.4 ps
at FF, and ``pclk`` after 58.3 and 34.5 ps, the port driver included. The
builder's result moves by up to 30 ps with inputs that have no physical
bearing on the tree, so the tree is judged on the final design, not by the
builder's own figures.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF and fails on any miss of
these rules. The sign-off scripts run it again on the final DEF. It reports
utilization without judging it, since the frozen die fixes the core and the
cells only fill it.

================  ==========================================================
Check             Rule
================  ==========================================================
outline           Aspect 1.5 within 0.02, width on the site and M7 grids,
                  height on the row grid
frozen die        Exactly 300.672 x 200.880 um from the origin, to the
                  database unit
utilization       Cells, taps and macros over the core, fillers left out,
                  reported only
frozen outline    ``OUTLINE_CELL_AREA`` set, and with the macros it fills the
                  core to 46% within one point
macro count       Four ``fakeram7_128x64``, two ``fakeram7_64x256``, four
                  ``fakeregfile_128x64``
macro site        Input banks on the west core edge, aggregation banks near
                  the east one
orientation       Pins facing as in the table of macros
channels          Every gap between macros, and between a macro and the core
                  edge, flush, 2.16 um inside a pair of input banks, or
                  14 um at least
keep-outs         No cell within 2 um of a macro
pin sides         Each port on its edge
routing layers    M2 to M7 in the flow settings, the limit's top layer
M7 reservation    A blockage on every reserved track, and no supply shape on
                  or beside one
scan flops        Only scan flops, no plain flop or latch
================  ==========================================================
