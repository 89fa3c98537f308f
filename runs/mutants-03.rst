mutants-03: a check of the stacks' word use
===========================================

The memory table of the specification (Memories) gives each stack 32 writes
and 32 reads a slot, so every word of a group is written once and then read
once. Two survivors of mutants-02 break that rule and change nothing at the
ports. The rule is now checked in simulation by ``stack_word_check``, one
instance beside each of the two ``stack_ram`` wrappers in ``nr_transform``,
on the strobes and addresses that drive them. It holds one bit a word, set by
a write and cleared by a read. A write that finds its bit set, or a read that
finds it clear, stops the run with ``$fatal``. A core reset clears the bits,
because it drops the groups in flight. The module body is inside
``ifndef SYNTHESIS``, and the module drives nothing.

The check sits beside the wrappers and not inside ``stack_ram``, which has no
reset. A first version inside the wrapper failed the ``core_reset`` run on a
word of a group that the mid-traffic reset had dropped::

    %Fatal: stack_ram.v:28: Assertion failed in sibia_nr_tb.dut.u_nr_transform.u_forward_stack:
        word 15 written again before its read

Clean RTL
---------

All nine testbench runs pass with the check in place, in Verilator and in the
four-state simulator, and the sign-off command's design and bench checks pass
(14 of 14 and 13 of 13 items, group cycles 80). The design check reports no
system task outside assertions and no place where one tool reads other code
than another, assertions aside.

Netlist
-------

Synthesis of the frozen RTL and of the RTL with the two checks wrote the same
netlist, byte for byte (97,855 cells in the size check of signoff-03). Both
have the SHA-256
``190726f6746335b9c6c1b1ca3fe387614ec4c2927dc6a0cf7bbf74263f75497f``.

Mutants
-------

The sign-off command builds its mutants from the RTL as Yosys reads it, with
assertions removed, and runs the testbench on that flat design. The check is
therefore in none of its mutant runs, and ``--only mutants`` (10 min 16 s at
four jobs) drew the same 50 mutants as signoff-02 and gave each the same
verdict:

=====================  ========  ==============
Draw                   All       Control logic
=====================  ========  ==============
signoff-02             27 of 30  19 of 20
mutants-03             27 of 30  19 of 20
Bar                    26 of 30  14 of 20
=====================  ========  ==============

Listing the module under ``[[mutants.keep]]``, so that it would be simulated
as written, does not help: the command's reading removes an instance that
drives nothing, and the check failed with "the design has 0 instances of
this module". The entry was taken out.

The catch is shown by two faults in the sign-off configuration instead. Each
is a patch under ``tests/faults/`` that makes one of the two mutants by hand,
and each must fail the sign-off command's bench check. ``--only faults`` (3
min 41 s) passed both, and every one of the nine runs of each fault stopped
on the check:

=================================================  =======  =====================================================
Fault                                              Runs     Message
=================================================  =======  =====================================================
``group_filter`` read count bit 6 stuck at 0       9 of 9   ``u_forward_check``: word 0 read without a new write
``group_filter`` output valid stuck at 1           9 of 9   ``u_filtered_check``: word 35 written again before
                                                            its read
=================================================  =======  =====================================================

The messages above were printed with the instance name twice, since the
message then began with ``%m``. That prefix was then dropped, because the
simulator names the instance itself, and the design, bench and faults checks
of the whole run signoff-03 ran on the final text.

Survivors
---------

* ``group_filter`` read count bit 6 stuck at 0 reads word 0 of every patch of
  the forward stack again during counts 64 to 78. The stack word check
  catches it, but not in the command's mutant runs.
* ``group_filter`` output valid stuck at 1 writes word 3 of the filtered
  stack while a group starts, before the real flush writes it. The stack
  word check catches it, but not in the command's mutant runs.
* The sign bit of the Haar stage's saturation changes only the value given
  on a positive overflow (0x7FFF becomes 0x0000), and none can occur. With
  pixels of 0 to 1023, the largest output is the group mean at position
  (0,0), at most 32,736, and every other output stays within 14,834 of
  zero. The mutant is equivalent.
* The shadow-window clock-gate enable of group 35 stuck at 1 lets every
  slice of that column write group 35. Its own slice is the last of each
  load, so it lands after the stray writes and before the swap, and the
  window holds the same data at every swap. The mutant is equivalent.
