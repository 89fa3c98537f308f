bench-01: first top-level runs and the throughput figure
=========================================================

The first build of the whole RTL against the top-level testbench matched the
reference model beat for beat in every run, but the workload run measured a
mean of 80.58 cycles a group against the limit of 80, and four-state
simulation gave an unknown first output beat.

Slot lengths, logged by a scratch monitor on the sequencer, were exactly 80
cycles throughout each stripe, so the excess came from the output side. The
back end released rows for output by the rule "rows up to y-8 after band y",
three rows later than the specification's "rows up to y-5". At the first
row of a stripe the output queue was empty, but at the end point of the
figure three rows were queued ahead, which added about 74 cycles over 104
groups. The figure's end point was also at row H-12, whose completion is set
by the end of the stripe rather than by a band.

The unknown beat came from the clear after reset: it multiplied a zero weight
by undriven pixel data, which four-state simulation carries as unknown into
the cleared words.

Fixes: rows up to y-5 are released after band y; the figure ends at row
H-16; a clear zeroes its pixels as well as its weight.

==================================  ======  =====
Figure                              Before  After
==================================  ======  =====
group_cycles, end at row H-12       80.58   n/a
group_cycles, end at row H-16       80.77   80.00
Runs passing, Verilator             8 of 9  9 of 9
Runs passing, four-state simulator  0 of 7  9 of 9
==================================  ======  =====
