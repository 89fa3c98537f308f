mutants-04: the busy flag's lost driver
========================================

A one-line fault passed every CI check at commit 77fcc1a: the line that
drives ``write_busy`` in ``line_buffer`` deleted, which leaves the net
undriven. ``write_busy`` feeds only the front end's busy flag, and through it
STATUS.BUSY and the refusal of HEIGHT, WEIGHT_SHIFT, noise-table and
gain-table writes while the block is busy.

The sign-off command's bench runs in a two-state simulator, which reads the
undriven net as 0. ``signoff run --only bench`` on the faulty RTL passed
15 of 15 items, with the same 80-cycle group figure. The four-state
simulator reads the net as unknown, so BUSY is unknown whenever the input
framing, the line buffer's open stripe and the group pipeline are all idle,
and each of the 11 runs of the bench stopped at its first STATUS read::

    BENCH FAIL read of 008 returned 0000000X

CI ran no four-state simulation, which is the test that was missing. The
basic run in the four-state simulator (``make sim``, 2 s in CI) now runs in
CI ahead of placement, and the deletion is planted
as the fault ``write_busy_undriven``
(``tests/faults/write_busy_undriven.patch``), which every sign-off run must
see caught. ``signoff run --only faults``
on commit ff30795 caught 3 of 3 faults in 362 s; this one ended with exit 2
and the message above.

The same net held at 0
----------------------

A fault that drives ``write_busy`` at 0, rather than leaving it undriven,
would pass every test, including the four-state run. No output can show it,
because ``write_busy`` is never the only term of the busy flag that is high.
A write or a copy starts only while a stripe is open and not yet fully
written, and the last one retires in the cycle that sets ``write_done``. A
stripe closed early by TUSER sets ``write_done`` only once no write is
pending, and a copy holds its repeat entry at the head of the FIFO until the
copy ends. The stripe closes only on ``stripe_fetched``, which the stripe's
last group raises, and that group enters the pipeline only after
``write_done``, because its band needs rows beyond the stripe.

``make proof_busy`` proves this for ``nr_front`` by k-induction
(``tests/proofs/front_busy.sby``, SymbiYosys 0.68 with Yices 2.7.0). It
proves that ``write_busy`` implies one of the input framing's busy flag, ``stripe_open``
or the pipeline's busy flag, in every state reachable from reset. The proof
needs 18 helper invariants in ``tests/proofs/front_busy.sv``, on the line
buffer's copy states and row counts, the FIFO count, the slot timer and the
last group's way through stages 1 and 2. It passed at depth 4 in 2.9 s on
2026-12-24.

The model leaves the inputs free. HEIGHT is a register that takes any legal
value while the front end is idle, ENABLE follows its next value, and
``scan_en`` is 0, as the interface requires in functional use. The input
banks are black boxes with free read data. The match offsets, the shadow
window's full flag and the line buffer's bank-busy mask are cut to free
values. Each of these allows more behaviour than the RTL has, so a pass holds
for the RTL. The clock gates are modelled by their cell's function, a latch
open while the clock is low and an AND gate.

The proof is seen to fail on a bad input. With ``&& !pending_valid``
removed from the line buffer's ``take_end``, the fault
``take_end_pending`` (``tests/faults/take_end_pending.patch``), the
induction fails on the helper ``l_busy``, which states that ``write_busy``
implies an open stripe that is not fully written. Bounded checks from reset
ran in a scratch copy of the model, which is not committed, with the clock
toggled on every solver step. On the fault, one gave a 43-step trace in
which TUSER closes a stripe while a row's last write is pending. That trace
needs the bank-busy mask to hold the write off while no reader is active,
which only the cut allows. It shows that the check can fail, not that the
faulty RTL changes an output. On the clean RTL, all 19 assertions held
for 30 cycles from reset, and a cover run reached ``write_busy`` high at step
11, so the assumptions do not rule it out. Deeper covers (a finished row, a
copy, a stripe cut short) were stopped at step 36 after 20 minutes, unreached.

The proof joins the project's checks of ``make signoff``, and both new
faults were caught in a faults run (below). It is not in CI.

CI time
-------

``.ci/run`` in a fresh clone of 55bd603, with nothing else running, took
1210 s (20 min 10 s), 10 s over the 20 minutes that CI aims at. The
four-state run took 2 s of it. The rest is this machine: against ci-01, the
bench check took 417 s instead of 186 s, the early sign-off 625 s instead of
278 s, and the mutant check, which sets the length, 1205 s instead of 802 s::

    ci: sim PASS in 2 s
    ci: early PASS in 625 s
    PASS  bench        15 of 15 items passed, 417 s
    PASS  coverage     3 of 3 items passed, 518 s
    PASS  mutants      2 of 2 items passed, 1205 s
    ci: finished in 1210 s
    6 passed, 0 failed

Runs
----

=====================================  =========================================================
Run                                    Result
=====================================  =========================================================
Bench check, write_busy undriven       PASS, 15 of 15 items, group cycles 80
Four-state bench, write_busy undriven  FAIL in 11 of 11 runs at the first STATUS read
Faults check, ff30795                  3 of 3 caught, 362 s
``make proof_busy``, clean RTL         PASS by k-induction, 2.9 s
``make proof_busy``, take_end_pending  FAIL on ``l_busy`` (induction)
Faults check, 55bd603                  4 of 4 caught, 280 s
CI, fresh clone of ff30795             6 passed, 0 failed, 1175 s, beside the scratch proof runs
CI, fresh clone of 55bd603             6 passed, 0 failed, 1210 s, alone
=====================================  =========================================================
