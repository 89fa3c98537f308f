order-01: scan order along the clock tree and hold repair to 2 ps
==================================================================

Run hold-cause-01 found that 16,391 of release 1.0's 20,682 hold buffers sit
on scan links between flops on different clock leaves, and 7,307 on links
that missed only the 10 ps repair margin. These runs put in the two fixes in
that order and then the ideal port edge, each from the clock tree stage on,
with the placement, the tree and the RTL of release 1.0 unchanged. Each run is
``make final`` at eight threads for the tree, order, hold and routing stages.

The flow changes
----------------

* The clock tree stage repairs setup only. A new order stage
  (``flow/scan_order.tcl``) walks each clock's tree depth first from its
  port, through tree buffers and clock gates, taking a node's own flops and
  its subtrees nearest first from where the chain stands. The flops of a leaf
  are linked by a serpentine. The sequence is cut into eight chains of 3,621
  or 3,622 flops, as before. Chain 7 keeps its 86 ``pclk`` flops and the
  lockup latch first. Each other chain is turned to start on the leaf of its
  share whose clock arrival is nearest the mean, weighed with the distance to
  its ``scan_in`` pin. The stage removes the 57 scan-wire buffers that no
  longer drive anything, repairs the new wires and writes its own chain map.
* A hold stage (``flow/hold.tcl``) repairs hold with 2 ps of margin on top of
  the 8 ps uncertainty, and so does the routing stage on the global routes
  (10 ps before).
* The hold stage, the routing stage and the repair stage on the extracted
  wires read the constraints with the data inputs' BUFx2 driver given for
  setup only, so every input port meets hold from an ideal edge as well.

Runs
----

Three runs, on the same stitched and placed design:

* order-01a: the first order, with bands of four rows inside each leaf.
* order-01b: the serpentine's band count set by the leaf's spread (about the
  square root of a third of its flops for a square leaf), and setup repaired
  to 20 ps on the global routes.
* order-01c: as 01b, and the order stage repairs setup after its new wires.

The figures (the repair stage's judgement on the extracted wires, one corner
a session, hold from an ideal edge at the data pins):

=======================================  ==========  ==========  ==========  ===========
Figure                                   01a         01b         01c         release 1.0
=======================================  ==========  ==========  ==========  ===========
Scan links on one leaf, of 28,963        27,875      27,875      27,875      12,953
Scan wire length, pin to pin (um)        113,350     98,097      98,097      41,933
Setup at SS after the order stage (ps)   +16.8       -10.4       +19.9       n/a
Hold buffers, all                        3,717       4,325       4,297       20,682
Hold buffers on scan links               n/a         93          113         16,429
Routed cells                             109,484     110,185     110,076     126,524
Utilization, routed                      44.0%       44.3%       44.3%       46.4%
Setup at SS (ps)                         +26.44      +36.56      +51.75      +36.04
Hold at FF (ps)                          +2.88       +5.27       +5.31       +3.11
Hold at SS (ps)                          +16.59      +19.11      +17.34      +17.67
Misses found by the repair stage         0           0           0           0
=======================================  ==========  ==========  ==========  ===========

The scan wire length is the sum of the Manhattan distances from each
``scan_in`` pin through the centres of every flop of its chain to the
``scan_out`` pin, as the order stage reports it. The leaves hold 27 flops on
average spread over about 16 by 16 um, and neighbours on one leaf are farther
apart than neighbours by location, so the scan wires more than double. A
greedy nearest-neighbour walk inside each leaf would have given about 71 mm
of wire inside the leaves, against 83 mm for the serpentine (one-off count
on 01a's placement, script not kept).

Diagnosis
---------

01a met every target, but its setup at SS fell from +36.0 to +26.4 ps. The
worst path (``add_product_even[13]`` of aggregation lane 3, from
``read_weight[1]``) is one that release 1.0's routing-stage setup repair had
left at +137 ps. The clock arrivals on that path differ by 0.3 ps at most, so the
loss is where setup repair stopped: it works to 0 ps on the estimated wires,
and the extracted slack ended 16 ps above the global-route figure in 01a and
19 ps above it in release 1.0. 01b repaired setup to 20 ps on the global
routes and ended at +36.6 ps.

In 01b the new serpentine left setup at SS at -10.4 ps after the order stage
(``difference[52]`` of the matcher), because some flops now drive longer
scan wires, and the hold stage repaired hold against that. 01c lets the order
stage repair setup after its new wires (+19.9 ps), and ended at +51.8 ps.

01c is the design of release 1.1, signoff-04 is its whole sign-off
run on the working build and release-1.1 its release run, each with the
hold buffers by class. The 93 of 01b come from the buffer
count script run once with a placeholder power table, so only its counts
were read.

Causes in 01c
-------------

``make hold_cause`` on 01c's stage databases (the order stage's design as the
tree ahead of hold repair, and the order stage's chain map) gave, at FF:

====================  =======  ===========  ===========  ===========  ==========
Class                 Buffers  Before hold  Hold stage   Route setup  Route hold
                               repair                    repair       repair
====================  =======  ===========  ===========  ===========  ==========
Ports                 148      0            145          0            3
Scan links            113      0            23           2            88
Memory inputs         740      94           598          3            45
Register to register  3,296    130          2,520        1            645
Total                 4,297    224          3,286        6            781
====================  =======  ===========  ===========  ===========  ==========

No same-leaf scan link carries a buffer. Of the 1,086 links that change leaf,
111 are buffered (112 buffers), and their clock skew below the shared tree
node is 10.8 ps on average at FF, against 4.8 ps for the 975 that need none.
The routing stage buffered 89 scan links whose slack on a new global route
ahead of its repair was 2 to 15 ps at FF, above its 2 ps margin, so about
90 of these buffers come from the repair's padding of ends that already
meet the margin, as hold-cause-01 found in release 1.0. The memory-input and
register-to-register buffers stay as in release 1.0: their launch and
capture flops mostly lie on different leaves (22 of 2,339 register
endpoints and none of the 272 memory endpoints share one). The table counts each buffer in the
class of the tracing script, whose totals equal the buffer count's
(``runs/hold_buffers.txt``).
