bench-02: three faults of the frozen RTL, seen at the ports and mended
======================================================================

Three faults of the RTL frozen for release 1.2 were shown at the ports
against the interface and the specification. Each got a testbench run, written
from the interface without the mend, that fails on release 1.2's RTL, and
each was then mended where its cause occurs. The runs below used the final
testbench on 2026-12-23: ``signoff run --only bench`` in each configuration on
the RTL of df6144b (release 1.2's) and of a866f6c (mended), and the coverage
check for the two tall-stripe runs, which stand in ``[[extra_bench]]``.

Tall stripes
------------

Band rows reach 4088 and HEIGHT 4092, but the matcher's slice row
(``slice_base``, ``lane_row`` in ``block_match``) was 13 bits wide with bit 12
read as the sign. A slice that starts at row 4096 or later, in the last part
of band 4084 and the last two parts of band 4088, was taken as a row above the
stripe and read ring row 0 (row 4064) instead of row H-1, and the lost
candidates changed the matches of every group of the last bands. The row is
now 14 bits with the sign in bit 13. Every other row value that can pass 4095
was examined: band row plus window, the shadow window, the patch offsets, the
aggregation rows and the row counts of the sequencer, line buffer and
framing. Only the line buffer's ``bands_done + 6`` also wrapped, in 10 bits at
band 1018; it gave no wrong output, because that band's last fetch waits for
all rows of the stripe, and it is now 11 bits wide.

ENABLE cleared in a stripe
--------------------------

The input port registered ``s_axis_tready`` from the framing state, which
reaches a beat one cycle or more after the port took it, and later while the
input FIFO is full. With ENABLE cleared in mid-stripe the port stayed open
past the stripe's last beat, took the next stripe's TUSER beat and held it,
with BUSY at 1 and every HEIGHT write refused until ENABLE was set again. Each
beat now carries a start flag, TUSER with ENABLE as it was in the cycle that
the port took the beat, and the framing starts a stripe on that flag alone.
The port's ready takes the ENABLE of the next cycle, and with ENABLE 0 the
port opens for single cycles once the framing has taken every beat received.
The ``registers`` run, which clears ENABLE in mid-stripe, now ends 127 cycles
later. Every other run keeps its cycle counts.

A short core reset against a waiting write
------------------------------------------

A core reset clears the acknowledge, which the APB side takes for the end of
the previous handshake. A write waiting behind a read raised its request
before the APB side had seen the reset, and the core, re-armed as it left
reset, performed it. The core now holds its in-reset flag to the APB side,
and answers every request as stale, for 16 core cycles after it leaves reset.
The reset needs 10 cycles at 909 ps and 12 at 800 ps for a 4-cycle reset, from
two ``pclk`` cycles of synchronizer delay on the APB side and two core cycles
on the request. A sweep of the reset's offset over 0 to 5 ns, lengths of 4 to
50 cycles and 0 to 2 idle ``pclk`` cycles, 21,021 trials a period in a scratch
bench, found 3,016 wrong outcomes at 909 ps and 3,295 at 800 ps before the
mend and none after. The power-on check now allows a refused access up to 16
core cycles and three ``pclk`` cycles after the core leaves reset.

Results
-------

===========================  ======================================================  =============================
Run                          Release 1.2's RTL (df6144b)                             Mended RTL (a866f6c)
===========================  ======================================================  =============================
``test=tall,height=4088``    ``BENCH FAIL tall_4088: stripe 0 row 4076 beat 4 ...    BENCH PASS, 4,088 rows
                             tdata 0042001a00300276, seen ... 0041001a00300276``     match, cycle 659,522
``test=tall,height=4092``    ``BENCH FAIL tall_4092: stripe 0 row 4076 beat 1 ...    BENCH PASS, 4,092 rows
                             03e40177009101f2, seen ... 03e40177009101f1``           match, cycle 660,162
``test=enable_clear``        ``s_axis_tready high at cycle 4825, edge 1 after the    BENCH PASS, 5.8 s
                             last beat of stripe 0, with CTRL.ENABLE clear``
                             (cycle 5448 at 800 ps)
``test=reset_write``         ``write of 1 to 004, 0 idle pclk cycles, rst_n low 4    BENCH PASS, 216 trials, the
                             clk cycles from 0.00 ns: the write ended OKAY,          access after each reset 6
                             expected PSLVERR`` (both periods)                       ``pclk`` cycles at most
Other 9 runs                 pass                                                    pass
===========================  ======================================================  =============================

The tall runs' failures on release 1.2's RTL are at 909 ps, from a build of the
bench by itself (about 55 s a run); at 800 ps they fail on the same beats.
With the mend, the bench check passed 15 of 15 items in both configurations,
and coverage passed with 99.4% of lines and 99.0% of branches.

The mutant check caught 27 of 30 and 18 of 20. A new survivor (106) holds the
third term of the input's start-held flag, two held beats of which the newer
starts a stripe, at 0. By reading the framing, two beats are held only while
the framing stalls; in the idle state that happens only with a start beat at
the head, which the second term counts, and in every other case the framing
is in a stripe or has just pushed into the FIFO, so BUSY is 1 regardless.
This was not proved: the check's own proof did not decide it within its time.

Each tall run takes about 650,000 core cycles, 55 s in the bench and 100 s
with coverage on, too long for the netlist simulations, which repeat every
bench run eight times. They run in the coverage and mutant checks, and not in
the bench check, the netlist simulations or a release run's counts.
