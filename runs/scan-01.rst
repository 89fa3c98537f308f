scan-01: chain stitching and the shift simulation
=================================================

The stitch stage cut the 28,970 scan flops into eight chains by location,
after global placement: 3,622 flops in chains 0 and 1 and 3,621 in the rest.
The 86 flops on ``pclk`` lead chain 7, and a DLLx1 lockup latch on ``pclk``
hands that chain to its core-clock flops. No chain ends on a synchronizer's
first stage. The mean scan wire is 1.41 um a link, and setup at SS moved
from +24.9 to +24.1 ps.

The shift simulation writes its testbench from the chain map and the
stitched netlist, predicts each chain's output from the cell functions (a
chain of odd length inverts), and shifts with ``scan_en`` at 1 and both
clocks at 100 MHz. It ran 7,308 cycles and checked 29,494 bits at the scan
outputs with no error, in 3.6 s. On a copy of the netlist with two scan
inputs swapped (chain 2 at position 1,000 and chain 5 at position 2,000) it
failed with 4,186 errors on those two chains.

Not checked: shift timing in this simulation (it runs without delays; shift
timing is judged by the sign-off command's shift mode), and the chains of
the routed netlist, where hold buffers may sit on chain links.
