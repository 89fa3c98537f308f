mutants-02: the four survivors looked at again
==============================================

The whole sign-off runs left the same four survivors as mutants-01 (27 of 30
caught over all modules, 19 of 20 in control logic, against bars of 26 and
14). Each was made by hand in a scratch copy of the RTL, switched on by a
plusarg, and run through all nine testbench runs in Verilator and in the
four-state simulator. The scratch copy and its testbench were not committed.

Two survivors do change what happens inside the design, but nothing at its
ports. The specification's memory table makes every stack word of a group
written once and read once. A scratch checker on the stacks' ports held that
rule on the clean RTL in all nine runs and caught both mutants in all nine
runs::

    forward stack: word 0 read without a new write at cycle 5218
    filtered stack: word 35 written again before its read at cycle 5247

* ``group_filter`` read count bit 6 stuck at 0 keeps reading during counts
  64 to 78, so word 0 of every patch of the forward stack is read again.
* ``group_filter`` output valid stuck at 1 flushes word 3 into the filtered
  stack while a group starts, and the real flush writes it again later.

That checker cannot join the testbench, because the sign-off command's rules
keep the bench outside the design (it may not reach inside ``dut``). The way
open is an assertion of the same rule in the RTL, which the command allows.
It changes the frozen RTL and needs a whole sign-off run, so it is left for
the next run and both mutants stay listed as survivors.

The other two are equivalent, so no test can catch them:

* The sign bit of the saturation in the Haar stage of the group filter only
  changes the value of a positive overflow, from 0x7FFF to 0x0000. With
  pixels from 0 to 1023, the largest Haar output is the group mean at
  position (0,0), at most 32,736, and every other output lies within
  14,834 of zero, so no overflow can occur. (mutants-01 gave the largest
  output as about 16,400; that is only the largest difference term.)
* The shadow-window clock-gate enable of group 35 stuck at 1 writes that
  group while any slice of its column lands. Group 35 is the last slice of
  every load, so its real data always lands after the stray writes and before
  the swap, and the window holds the same data at every swap.
