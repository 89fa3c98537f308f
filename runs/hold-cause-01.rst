hold-cause-01: where the hold buffers of release 1.0 come from
==============================================================

Release 1.0 (commit caba67c) carries 20,682 hold buffers, 16,429 of them on
scan links (``runs/hold_buffers.txt``). This run traces them to the clock
tree, the repair margin and the stage that added them, on the stage
databases of release 1.0. The layout was rebuilt with the flow of caba67c
(later commits changed records and the repair stage's make rule only) and one
change: ``flow/cts.tcl`` and ``flow/route.tcl`` each wrote the design once
more just ahead of their hold repair (``cts/sibia_nr_prehold.odb`` and
``route/sibia_nr_prehold.odb``). The rebuilt final design times as the
release did: the worst hold slack at FF is +3.11 ps on ``scan_in[0]``, and
its 20,682 hold buffers fall into 15,309 chains and the same four classes as
in the buffer count.

The measurement
---------------

``make hold_cause``, with ``HOLD_CAUSE_DIR`` at the rebuilt stage folders and
``HOLD_CAUSE_OUT`` at a scratch folder, ran ``scripts/hold_cause.tcl`` in
eight sessions, two side by side at four threads each, and then
``scripts/hold_cause.py`` on their tables. It took 46 s. Each timed session
reads the libraries of one corner alone, as the repair stage judges a corner:

=====  ==============================  ===========================================
Point  Database                        Wires
=====  ==============================  ===========================================
(a)    ``cts/sibia_nr_prehold.odb``    placement estimates, as the CTS stage's
                                       hold repair saw them
(b)    ``route/sibia_nr_prehold.odb``  a new global route with the routing
                                       stage's settings, since the database
                                       keeps no global routes
(c)    ``final/sibia_nr.odb``          ``final/sibia_nr.spef``, the signed-off
                                       wires
\      ``cts/sibia_nr.odb``,           not timed: only the names of the hold
       ``route/sibia_nr.odb``          buffers on each link
=====  ==============================  ===========================================

A scan link is the QN pin of one flop in the chain map driving the SI pin of
the next, through any buffers. The script traces each of the 28,961 links in
every database (the two links at the lockup latch are left out) and dates
each ``hold<N>`` buffer by the first database that holds its name. For every
hold endpoint it takes the worst path, the clock pins of launch and capture,
their leaf nets and the last tree net that both clock paths share. The
unshared clock path is the launch pin's early arrival, or the capture pin's
late arrival, less the arrival at the output of that net's driver. Capture
less launch is the skew that the hold check sees after reconvergence
pessimism is taken out.

The buffers by the step that added them:

====================  =======  ===========  ========  ===========  ==========
Class                 Buffers  Before CTS   CTS hold  Route setup  Route hold
                               hold repair  repair    repair       repair
====================  =======  ===========  ========  ===========  ==========
Ports                 230      2            226       1            1
Scan links            16,429   45           14,382    102          1,900
Memory inputs         770      82           663       4            21
Register to register  3,253    92           2,435     19           707
Total                 20,682   221          17,706    126          2,629
====================  =======  ===========  ========  ===========  ==========

No buffer was added after routing, since the repair stage passed the routed
design on. One scan-class buffer (``hold45177``) sits on the head of chain 0,
behind ``scan_in[0]``, whose port buffer the repair replaced, so the class
rule does not see the port. The other 16,428 are on traced links.

Scan links and the clock tree
-----------------------------

The chains are stitched by location before the tree is built, so the next
flop in a chain often hangs on another leaf, and mostly behind another clock
gate. At FF on the final wires:

=========================================  ======  ========  =======  ===========
Scan links                                 Count   Buffered  Buffers  Mean skew
                                                                      (ps)
=========================================  ======  ========  =======  ===========
Same leaf                                  12,953  37        37       0.6
Other leaf, no clock gate above either     1,924   556       623      7.8
Other leaf, below one shared clock gate    127     19        19       3.8
Other leaf, one flop behind a gate         894     692       1,117    17.0
Other leaf, behind two different gates     13,063  11,474    14,632   13.9
All                                        28,961  12,778    16,428
=========================================  ======  ========  =======  ===========

On the 12,741 buffered other-leaf links the unshared clock path averages
81.2 ps at the launch flop and 96.2 ps at the capture flop at FF (132.8 and
160.0 ps at SS). The skew of 15.0 ps that hold sees (27.2 ps at SS) holds
8.9 ps (14.6 ps) of on-chip variation, the 5% derates applied to those
unshared paths. Same-leaf links have 2.0 and 2.6 ps of unshared path and
0.6 ps of skew. The unshared path of the buffered other-leaf links at FF,
final wires:

============  ============  =============
Unshared ps   Launch flop   Capture flop
============  ============  =============
Below 40      213           154
40 to 80      7,396         5,527
80 to 120     2,398         3,468
120 to 160    2,734         2,565
160 and up    0             1,027
============  ============  =============

Hold slack of the 12,778 buffered scan links:

=============  ========  ========  ========  ========  ========
Slack (ps)     (a) FF    (b) FF    (c) FF    (a) SS    (c) SS
=============  ========  ========  ========  ========  ========
Below -10      800       0         0         49        0
-10 to 0       3,694     3         0         981       0
0 to 10        7,237     725       4         2,296     0
10 to 20       1,032     6,685     5,274     3,844     0
20 and up      15        5,365     7,500     5,608     12,778
=============  ========  ========  ========  ========  ========

The same-leaf links had 13.2 ps of slack at least (20.0 ps median) before
the CTS repair, so none got a buffer there. The 37 that carry one got it
at the routing stage, with 10 to 25 ps of slack at CTS. The 16,183
unbuffered links end at FF with 5 to 10 ps on 60 links, 10 to 15 ps on
3,454, 15 to 20 ps on 5,108 and more on 7,561. Of them 12,916 (79.8%) are
same-leaf links.

The repair margin and the padding
---------------------------------

Both repairs run with 10 ps of hold margin on top of the 8 ps uncertainty.
The CTS slack of each buffered scan link, at the worse of FF and SS:

=============================  =====  =======
CTS slack before repair        Links  Buffers
=============================  =====  =======
10 ps and up                   1,047  1,053
0 to 10 ps (margin only)       7,237  7,307
-10 to 0 ps                    3,684  6,269
Below -10 ps                   810    1,799
=============================  =====  =======

A hold buffer on a scan link adds 14.8 ps at FF (median), so a link that
missed the margin by a few ps ends about one buffer above it: the buffered
links end at 8.5 ps at least, 21.0 ps at the median and 21.7 ps on average,
which is 19.7 ps more than a 2 ps floor would need. Taking each buffer at
its link's mean delay, 12,026 of the scan-link buffers could go and leave
0 ps, and 10,558 could go and leave 2 ps. This is an estimate on the final
wires: it moves no cell.

The routing stage put a buffer on 1,975 scan links, 894 of them with none
from CTS. Of these, 1,287 links (1,294 route buffers) met the 10 ps margin at
both corners on the new global route. For the 26,986 links that got no
buffer at route, the final FF slack differs from the global-route one by
-0.2 ps on average, -5.6 ps at the 1st percentile and -19.3 ps at worst.

One-off trials ran only the hold repair on the two prehold databases, with
both corners loaded as in the flow, against other margins and with the
repair's padding of ends that already meet the margin turned off. The trial
script was not kept:

==============  ======  ==========  ========  =========  ==========
Database        Margin  Padding     Buffers   SI pins    Worst FF
                (ps)                          changed    (ps)
==============  ======  ==========  ========  =========  ==========
CTS prehold     10      on (flow)   17,647    11,908     10.00
CTS prehold     10      off         16,937    11,790     10.00
CTS prehold     2       on          14,901    9,843      3.93
CTS prehold     2       off         10,324    5,967      2.00
CTS prehold     0       on          14,133    9,136      0.40
CTS prehold     0       off         9,076     4,768      0.18
Route prehold   10      on (flow)   2,542     2,850      10.01
Route prehold   10      off         722       661        10.00
Route prehold   2       on          1,682     1,784      6.52
Route prehold   2       off         0         0          2.28
==============  ======  ==========  ========  =========  ==========

The flow itself inserted 17,706 buffers at CTS and 2,629 at route. On the
route prehold database every end meets 2 ps, yet the padding alone added
1,682 buffers. At route, 1,820 of the flow setting's 2,542 buffers are
padding.

Memory inputs and register-to-register paths
--------------------------------------------

=============================  ==============  ====================
Figure                         Memory inputs   Register to register
=============================  ==============  ====================
Chains, buffers                282, 770        2,198, 3,253
Endpoints behind the buffers   292             2,185
Launch and capture on one      0 of 292        1 of 2,152
leaf
Unshared path at FF, launch    25 to 140 ps    0 to 160 ps
Unshared path at FF, capture   30 to 180 ps    0 to 180 ps
(a) FF below 0, 0 to 10 ps     182, 39         569, 1,012
(c) FF least                   10 to 15 ps     5 to 10 ps
=============================  ==============  ====================

Each memory clock pin hangs on a buffer of its own, so no memory input
shares a leaf with its launch flop. The endpoints behind a chain include
loads that did not miss (a chain can drive several pins), which is why some
had more than 10 ps at CTS. The memory figures rest on the typical-only
memory views and are estimates. Of the register endpoints, 33 have a port
as the start of their worst path in the final design.

The port driver
---------------

Hold slack at the head of each chain, from the scan input to the first flop:

===============  ======  ======  ======  ======  =======
Port             (a) FF  (b) FF  (c) FF  (c) SS  Buffers
===============  ======  ======  ======  ======  =======
``scan_in[0]``   +25.9   +27.5   +3.1    +29.5   1
``scan_in[1]``   +13.7   +28.6   +29.0   +74.4   2
``scan_in[2]``   -11.0   +20.7   +21.3   +67.3   2
``scan_in[3]``   -26.6   +30.1   +21.9   +64.3   4
``scan_in[4]``   -19.6   +39.3   +26.4   +64.5   3
``scan_in[5]``   -4.1    +30.9   +19.3   +46.6   2
``scan_in[6]``   +44.4   +25.1   +16.0   +42.1   2
``scan_in[7]``   +86.2   +55.4   +40.5   +78.8   0
===============  ======  ======  ======  ======  =======

A one-off report of the ``scan_in[0]`` path at (b) and (c) (script not
kept) shows why it loses 24.4 ps between the global route and the final
wires. The data path from the port through the repair buffer
``load_slew17368`` and ``hold45177`` takes 77.9 ps on the global route and
53.5 ps on the extracted wires, because the buffer's load falls from 16.1 to
8.6 fF. The capture flop (``retired_address[4]`` of aggregation lane 0) sits
on ``clkbuf_leaf_42_clk`` and is clocked 35.1 ps after the register that
the port budget counts from (190.5 against 155.4 ps at FF).

What it means for the fixes
---------------------------

* Scan order along the tree. 16,391 of the 20,682 buffers (79%) sit on
  links between flops on different leaves, 14,632 of them between flops
  behind two different clock gates, while links on one leaf needed none at
  CTS. Adding each buffered other-leaf link's skew back to its CTS slack, less
  the 0.4 ps median skew of same-leaf links, lifts all 12,741 of them above
  the margin at both corners (12.4 ps at least, 16.0 ps median). The scan
  flops hang on 1,088 leaves, 817 of them below a clock gate, so a stitch
  that keeps the flops of a leaf together still changes leaf about 1,080
  times. At today's 1.02 buffers per other-leaf link that leaves about 1,100
  buffers. The clock gates exist when the chains are stitched, so ordering by
  gate first can be done in the present stage. The leaves exist only after
  the tree is built.
* The repair margin. 7,307 scan-link buffers went on links that met hold
  with the uncertainty and missed only the 10 ps margin. At CTS, a 2 ps
  margin without padding took 10,324 buffers in the trial, against 17,647.
  A smaller margin at CTS leaves more to the routing stage, and the global
  route differs from the final wires by up to 5.6 ps on 99% of links.
* The padding at route. The routing stage's repair also pads ends that meet
  its margin: 1,287 of the 1,975 scan links it buffered met 10 ps, and in
  the trial 1,820 of its 2,542 buffers were padding.
* The port driver. ``scan_in[0]`` keeps +3.1 ps at FF because its first flop
  is clocked 35 ps after the port budget's reference register, and the
  global route overstates its port wire. Moving that flop onto an earlier
  leaf or starting chain 0 at another flop would give it margin that does
  not depend on the top's driver.

Not measured
------------

* The stage's own global routes at (b): the new global route finds 844 FF
  ends below 10 ps, where the flow's repair, with both corners loaded, found
  898 and the trial 870.
* Corners: this run times one corner a session, as sign-off does, while the
  repairs load both. On the final SPEF the two differ by 0.05 ps on average
  and 9.1 ps at most over all FF hold endpoints (worst +2.95 ps with both
  loaded, +3.11 ps alone). On the estimated
  wires of (b) they differ more behind clock gates: one-off reports of the
  worst link at (b) give -3.63 ps alone and +2.51 ps with both corners, with
  the capture clock gate 3.9 ps faster in the second.
* The same-leaf and buffer estimates move no cell and rebuild no tree. The
  trials ran the repair only, not the placement and routing after it.
* The shift mode was not timed. The functional constraints leave
  ``scan_en`` free, as the flow does, so the scan links are timed there.
* The CTS prehold database exists only in the rebuilt layout. From release
  1.1 on, the order stage's database is the tree ahead of hold repair and the
  routing stage writes ``route/sibia_nr_prehold.odb``, so ``make hold_cause``
  runs on a normal build; for release 1.0's folders it takes
  ``HOLD_CAUSE_TREE=cts/sibia_nr_prehold.odb HOLD_CAUSE_TREE_HELD=cts/sibia_nr.odb
  HOLD_CAUSE_CHAINS=stitch/chains.txt``.
