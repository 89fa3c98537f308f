place-01 and place-02: first placements of the full netlist
============================================================

place-01 placed a trial netlist of 97,646 cells on a die of 288.576 by
192.240 um, sized at 46% utilization from the netlist's area. Global
placement, design repair and setup repair at SS gave a worst setup slack of
+22.9 ps with ideal clocks, no TNS, and no global-route overflow at the placed
stage (M7 4.9% used). The worst paths::

    u_nr_transform.u_dct_inv.read_count[1] -> u_dct_inv.u_row.half_sum_stage[168]   +22.86 ps
    u_nr_back.u_aggregate.lane[0].u_lane.add_product_odd[14]                        +28.2 ps
    u_nr_control.u_apb_slave.request_addr[9] -> u_apb_crossing.response_data[7]     +112 ps (path delay)

The check of the placed design then found two unconstrained endpoints, the
first stages of both reset synchronizers, because the reset pins were bounded
by a maximum delay alone, and the power-grid check failed on VSS, because the
scan swap had tied every scan input to it. The reset pins now have input
delays against their own clocks at the port budget, and each scan input loops
to its own flop's output until the chains are stitched. The placement stage
now fails on an unmatched constraint, an unconstrained endpoint, an illegal
macro or an unconnected supply.

place-02 is the same flow on the synthesized netlist of the committed RTL:

==========================  ========  ========
Figure                      place-01  place-02
==========================  ========  ========
Netlist cells               97,646    97,865
Instances after placement   110,124   110,008
Utilization                 46.8%     47%
Worst setup slack at SS     +22.9 ps  +24.9 ps
Unconstrained endpoints     2         0
Placement checks            n/a       pass
==========================  ========  ========

Not checked at this stage: hold, clock tree, routing, DRC and IR drop.
