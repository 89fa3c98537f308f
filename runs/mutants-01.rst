mutants-01: mutant draw over the nine runs
==========================================

The first draw ran with one testbench run listed and caught 25 of 30 mutants
over all modules and 16 of 20 in control logic. With all nine runs listed,
the existing runs caught the stale-request mutant (``armed`` stuck at 1 in the
APB crossing) and three of the control survivors. A new case,
``framing_discard``, places the next stripe's TUSER among the beats discarded
after a missing TLAST, which catches the mutant that dropped that TUSER error.

=====================  ========  ==============
Draw                   All       Control logic
=====================  ========  ==============
One run listed         25 of 30  16 of 20
Nine runs              27 of 30  19 of 20
Bar                    26 of 30  14 of 20
=====================  ========  ==============

Four survivors remain. None changes a port behaviour that the specification
defines, so none has a test:

* ``group_filter`` read count bit 6 stuck at 0 adds reads of word 0 in read
  cycles after its last use. The corner-turn buffer that they reload is
  overwritten by the next group's word 0 before its first read.
* The sign bit of the saturation in the forward Haar: the forward Haar cannot
  saturate, because its largest output is about 16,400.
* A shadow-window clock-gate enable stuck at 1 lets stray writes into one
  group of the shadow window. The real slice of that group lands last and
  overwrites them before the swap.
* ``group_filter`` output valid stuck at 1 replays the previous group's last
  word while idle. The replayed values equal the stored ones, because the
  reciprocal and the tables cannot change while the block is busy.

Coverage over the same runs: 99.4% of lines (1,371 of 1,379) and 99.0% of
branches (575 of 581). The lines left are unreachable by construction (the
DC index's top bit, a shrink overflow that a gain of at most one cannot
cause, and a one-cycle bypass that the emission order never needs), or
reachable only by long runs: DROPS saturating at 65,535 (seen in a 16-stripe
run that is too long for the bench) and the inverse column pass's
saturation.
