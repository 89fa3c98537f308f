signoff-01: first whole sign-off run, on route-03
=================================================

The whole sign-off command ran on the route-03 design at four jobs, alone on
the machine apart from the project's own checks. It was stopped after 1 h
50 min, once every check but DRC had reported, because the DRC deck was then
running on a GDS that was known to be wrong (below).

Every check of the function, logic and timing groups passed, and so did
placement, macros, grid, routing and antenna. The only failures in those
groups were the pending rows that no longer had anything to cover::

    PASS  bench        13 of 13 items passed, 412 s
    PASS  coverage     3 of 3 items passed, 660 s
    FAIL  equiv        6 of 7 items passed, 1204 s
            fail pending/*: nothing fails under the pending row sibia_nr:equiv: remove the row
    FAIL  gatesim      18 of 19 items passed, 1835 s
            fail pending/*: nothing fails under the pending row sibia_nr:gatesim: remove the row
    PASS  mutants      2 of 2 items passed, 2703 s
    PASS  slack        36 of 36 items passed, 3043 s
    PASS  clocks       16 of 16 items passed, 4433 s
    FAIL  routing      6 of 7 items passed, 6035 s
            fail pending/*: nothing fails under the pending row sibia_nr:routing: remove the row

The rtl check proved all but 5 of 88,422 compare points, and held those 5
(bits 8 and 9 of ``add_product_even`` in aggregation lanes 0 and 1) over
20,000 random cycles. The equivalence and rtl checks compared the design with
``scan_en`` at 0 and left the scan outputs out.

Two checks failed on their own:

LVS found every cell and wire of the GDS away from its place::

    fail gds/wires: 9122848 wires, vias or pins of the database are missing from the GDS
    fail gds/cells: 2321874 cells differ between the GDS and the database

The merge script read the DEF at 1 nm and then merged the kit's cell streams,
whose unit is 0.25 nm. Reading them changed the layout's unit without scaling
what was already in it, so the die came out 75.65 by 50.22 um, a quarter of
its size. The merge now reads the DEF at the cells' unit and fails on a
stream with any other unit (it was seen to fail with the DEF read at 1 nm).

The static drop was over its 2% limit on both rails::

    fail drop/VDD: 5.4926 % (at most 2), 38.4 mV at u_nr_back.sums[1].u_agg_bank.u_regfile (294.754, 181.104)
    fail drop/VSS: 2.0523 % (at most 2), 14.4 mV at u_nr_back.sums[3].u_agg_bank.u_regfile (294.754, 18.72)

The analysis takes a macro's whole power (2.5 mW for an aggregation bank) in
at its M4 supply pins. Each macro was crossed by one or two core M5 straps a
net, so almost all of a bank's 3.6 mA rose through one M5 strap to the M6
strap under an M8 strap. On VDD the last M9 strap stood at x = 288.8 um, so
the M8 straps ended there and the eastern banks were fed along 7 um of M6.
The standard cells in the core's east 10 um also read up to 2.7%, while the
middle of the core read under 0.9%. The fix is in route-04.

DRC on this GDS ran for over an hour on one window and was stopped, since
the GDS was wrong.
