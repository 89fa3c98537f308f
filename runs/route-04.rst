route-04: denser grid over the macros and the core's corners
=============================================================

signoff-01 measured 5.5% of static drop on VDD and 2.05% on VSS at the
aggregation banks, against a limit of 2%. Each macro's current rose through
one core M5 strap a net, and on VDD the M8 straps ended at the last M9 strap,
10 um short of the east core edge (see signoff-01).

The power grid changed in three ways, and the flow ran again from the grid
stage at eight threads:

* Each macro has a grid of its own, with M5 straps at 1.344 um (four times
  the core's density) on its M4 supply pins, joined to the M6 straps above.
  The core's straps now stop 1 um from a macro instead of 2 um. With 2 um the
  rails of the first row beyond the keep-out above banks 2 and 3 had no via
  up, which the grid builder reported.
* The M8 straps run to the die's west and east edges.
* The M9 straps are at 10.752 um instead of 16.128 um, 55 in all, centred
  on the core, so that each net has a strap within 9 um of either edge.

The scratch sign-off of the power and drop checks on this design::

    PASS  power        4 of 4 items passed, 1547 s
    PASS  ir           2 of 2 items passed, 2389 s
            note: static, with ideal supplies: VDD over its 27 pin shapes on M9; VSS over its 28 pin shapes on M9
    figures: power_mw=118.6

===================================  ===================  ===================
Figure                               route-03             route-04
===================================  ===================  ===================
Static drop, VDD                     5.49%                1.54%
Static drop, VSS                     2.05%                1.00%
Setup at SS, worst, flow             +34.3 ps             +32.0 ps
Hold at FF, worst, flow              +6.3 ps              +5.6 ps
Cells without taps and fill          126,059              126,524
SLVT share                           5.3%                 6.0%
Utilization (cells, taps, macros)    46.5%                46.4%
Global-route overflow, last pass     5 gcell edges        3 gcell edges
                                                          (0 short of tracks)
Router violations                    0                    0
===================================  ===================  ===================

The same scratch run passed DRC and LVS on the GDS of the fixed merge. DRC
ran the flow's deck on 131 of the die's 651 windows of 10 um, which the
sign-off command draws, in 45 minutes. It found 63,395 markers in 13 rules
that stock blocks break too, which are not judged, and none in any other
rule. LVS traced every pin and supply.
