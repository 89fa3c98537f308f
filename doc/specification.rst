Sibia-NR specification
======================

Sibia-NR is the block-matching 3D-transform denoiser of the still-capture ISP,
built as one flat hard macro, ``sibia_nr``, on ASAP7 at 1.1 GHz, with a
1.25 GHz speed grade of the same layout. It takes a
10-bit luma stripe 64 columns wide on an AXI4-Stream and returns the 32
denoised columns in its middle on a second AXI4-Stream. Software programs it
over APB. The reference model in ``model/`` is the executable form of this
document, and the RTL is bit-exact with it.

The ports, registers and every outcome seen at them are in *Sibia-NR
interface*. This document gives the algorithm, the arithmetic, the schedule,
the memories, the clocking and the floorplan.

Pixel rate and group period
---------------------------

A 12.5-megapixel burst at 16 frames/s is 200 Mpixel/s. At five cycles per
output pixel that is 1.0 GHz, and 10% for stripe turnarounds gives 1.1 GHz,
so the core period is 909 ps.

The 1.25 GHz grade serves 18 frames/s bursts of the same size: 225 Mpixel/s,
five cycles a pixel and 10% give 1.2375 GHz, so its core period is 800 ps.
The grade is the same layout, with the same function, memories, outline and
pins. It is built for 800 ps and signed off twice, once against the 1.1 GHz
limits (configuration ``sibia_nr``) and once against the grade's
(``sibia_nr_1g25``). Only what follows the core clock differs between them:

==========================================  ===============  ===============
Item                                        1.1 GHz          1.25 GHz
==========================================  ===============  ===============
``clk`` period                              909 ps           800 ps
Crossing bound, both modes                  909 ps           800 ps
Macro power for the static drop, input      1.5, 2.5 and     1.71, 2.85 and
bank, aggregation bank and stack            4.0 mW           4.55 mW
==========================================  ===============  ===============

The port budgets, the uncertainties, ``pclk`` and the shift mode are the same
in both, because the port budgets are set by the wires to the neighbouring
stages, which a faster clock does not shorten. The memories' read power
scales with the access rate by 1.25/1.1, rounded up.

Reference patches sit on a 4-pixel grid, so each reference patch, with its
group, produces 16 output pixels on average, and one group must leave every
80 cycles. ``LANES`` is the number of coefficients that each transform and
shrink pass moves per cycle, and a group takes 640/``LANES`` cycles in those
passes. The matcher scores one candidate a cycle, so its 80 candidates set a
floor of 80 cycles a group whatever the lanes. With 6 or 7 lanes the
transform stages take 107 or 92 cycles and miss the target, and with 9 or 10
they take 72 or 64 cycles and then wait for the matcher, adding area and no
throughput. ``LANES`` is therefore 8.

Coordinates
-----------

A stripe has ``H`` rows (the HEIGHT register: a multiple of 4, from 16 to
4092) of 64 input columns. Output columns 0 to 31 are input columns 16 to 47.
Below, a pixel ``P[r][c]`` is addressed by stripe row ``r`` and output column
``c``, so that ``c`` runs from -16 to 47 over the input.

A row outside the stripe reads as the nearest edge row:
``P[r][c] = P[clamp(r, 0, H-1)][c]``. No column outside the input is ever
read.

Processing runs in bands of 4 rows. Band ``y`` (``y`` = 0, 4, ..., H-4) has
8 reference patches at ``(y, x)``, ``x`` = 0, 4, ..., 28, taken in that
order, and each becomes one group. The groups of a stripe are processed band
by band, and within a band by increasing ``x``.

Block matching
--------------

Matching works on 2x2-binned samples. The binned sample at pixel position
``(Y, X)`` (both even) is the 12-bit sum
``B(Y, X) = P[Y][X] + P[Y][X+1] + P[Y+1][X] + P[Y+1][X+1]``.

A patch at ``(Y, X)`` has the 16 binned samples ``B(Y+2i, X+2j)``, ``i, j``
= 0 to 3. The candidates of reference ``(y, x)`` are the patches at
``(y+dy, x+dx)`` with ``dy, dx`` in {-8, -6, ..., 8} and ``(dy, dx)`` not
``(0, 0)``. They are numbered ``k`` = 0 to 79 in raster order, with ``dy``
in the outer loop and ``dx`` in the inner loop, both increasing. Their
binned samples lie within a window of 12x12 binned samples, rows ``y-8`` to
``y+15`` and columns ``x-8`` to ``x+15``.

The score of a candidate is its sum of absolute differences over the 16
binned samples, a 16-bit value. The seven candidates with the lowest scores
are kept, ties going to the lower ``k``: candidate ``k`` ranks before
candidate ``m`` when ``(SAD_k, k) < (SAD_m, m)``.

The group holds 8 patches. Patch 0 is the reference, and patches 1 to 7 are
the kept candidates in rank order.

Forward transform
-----------------

Every pass below ends in a rounding shift and a saturation to 16 bits:

* ``rs(v, s) = floor((v + 2^(s-1)) / 2^s)``, half-up (an arithmetic shift
  right after adding half)
* ``sat16(v) = min(32767, max(-32768, v))``

The 8-point DCT uses the HEVC integer matrix ``M``:

====  ====  ====  ====  ====  ====  ====  ====  ====
k     n=0   1     2     3     4     5     6     7
====  ====  ====  ====  ====  ====  ====  ====  ====
0     64    64    64    64    64    64    64    64
1     89    75    50    18    -18   -50   -75   -89
2     83    36    -36   -83   -83   -36   36    83
3     75    -18   -89   -50   50    89    18    -75
4     64    -64   -64   64    64    -64   -64   64
5     50    -89   18    75    -75   -18   89    -50
6     36    -83   83    -36   -36   83    -83   36
7     18    -50   75    -89   89    -75   50    -18
====  ====  ====  ====  ====  ====  ====  ====  ====

For a patch with pixels ``x[r][n]`` (row ``r``, column ``n``, 0 to 1023):

* row pass: ``T[r][l] = sat16(rs(sum_n M[l][n] x[r][n], 4))``
* column pass: ``C[k][l] = sat16(rs(sum_r M[k][r] T[r][l], 9))``

``C[k][l]`` is the coefficient of vertical frequency ``k`` and horizontal
frequency ``l``. A flat patch of value ``v`` has ``C[0][0] = 32v``, so
``C[0][0]`` is never negative and is at most 32,736.

The group's DC level is ``D = sum over the 8 patches of C[0][0]``, from 0 to
261,888.

The 8-point Haar transform then runs across the group, at each of the 64
coefficient positions, on the values ``a_j`` of patches ``j`` = 0 to 7:
``h_m = sat16(rs(sum_j HF[m][j] a_j, 8))``, with

====  =====  =====  =====  =====  =====  =====  =====  =====
m     j=0    1      2      3      4      5      6      7
====  =====  =====  =====  =====  =====  =====  =====  =====
0     32     32     32     32     32     32     32     32
1     32     32     32     32     -32    -32    -32    -32
2     45     45     -45    -45    0      0      0      0
3     0      0      0      0      45     45     -45    -45
4     64     -64    0      0      0      0      0      0
5     0      0      64     -64    0      0      0      0
6     0      0      0      0      64     -64    0      0
7     0      0      0      0      0      0      64     -64
====  =====  =====  =====  =====  =====  =====  =====  =====

``HF`` is the orthonormal Haar basis scaled by 1/(2 sqrt 2), in units of
1/256, so that every output has the same noise deviation and none can exceed
the input range: ``h_0`` is the mean of the group.

Shrinkage
---------

The group's deviation is taken from the noise table, indexed by its DC level:

* ``sigma = max(1, NOISE[min(63, floor(D / 4096))])``, a 12-bit value in the
  units of the Haar coefficients
* ``R = floor(65536 / sigma)``, 1 to 65,536, computed once per group

For each of the 512 Haar coefficients ``h`` of the group:

* ``q = min(63, floor(|h| R / 8192))``, the ratio ``|h|/sigma`` in steps of
  1/8
* ``g = GAIN[q]``, an 8-bit gain in units of 1/256, where 255 stands for
  exactly one
* ``h' = sat16(rs(h g', 8))``, with ``g' = 256`` for ``g = 255`` and
  ``g' = g`` otherwise

Without the full-scale rule the DC term, whose ratio always falls in step 63,
would lose 1/256 of its value, and a white stripe would come back at 1019.

``S``, the sum of ``g^2`` (of the table values) over the 512 coefficients, is
at most 33,292,800 and fits 25 bits.

Inverse transform
-----------------

The inverse Haar runs at each coefficient position on the shrunk values
``h'_m``: ``a'_j = sat16(rs(sum_m HI[j][m] h'_m, 8))``, where
``HI[j][m] = 8 HF[m][j]`` with 45 scaled to 362 (256, 362 and 512 in units of
1/256). The saturation matters here: a group of seven white patches and one
match that is partly black, shrunk with a hard-threshold table, leaves the
16-bit range at the DC position of that match.

For each patch, with ``C'[k][l]`` the values ``a'`` at its 64 positions:

* inverse column pass: ``U[r][l] = sat16(rs(sum_k M[k][r] C'[k][l], 7))``
* inverse row pass: ``p[r][n] = clamp(rs(sum_l M[l][n] U[r][l], 10), 0, 1023)``

The last clamp (to the pixel range, which also covers the 16-bit saturation)
comes before the weight multiply, so that an undershoot beside an edge can
never wrap the aggregation sum.

Group weight
------------

The group weight is the reciprocal of ``sigma^2`` times the sum of squared
gains, scaled by the programmed WEIGHT_SHIFT (``WS``) and rounded into a
9-bit float:

* ``X = sigma^2 max(1, S)``, from 1 to below 2^49
* ``F = 2^WS / X``, exact
* ``F`` is rounded to nearest even to 6 significant bits (a hidden one and
  5 fraction bits), giving ``(1 + f/32) 2^e``; rounding up to 2.0 moves
  ``e`` up by one
* the stored float has a 4-bit biased exponent ``E = e + 10`` and the 5-bit
  fraction ``f``. The clamps apply after rounding: an ``e`` below -10 is
  stored as ``E = 0, f = 0``, and an ``e`` above 5 as ``E = 15, f = 31``

In stage 4 the float is turned into the integer contribution weight
``w = clamp(floor((1 + f/32) 2^(E-10) + 1/2), 1, 31)``. Weights never reach
zero.

The rounding of ``F`` is that of a floating-point result with guard and
sticky bits (A. I. Grushin, *Methods for raising the speed of a
floating-point adder conforming to the ANSI/IEEE standard*, section 4.1,
rounding methods). In hardware, with ``L = floor(log2 X)``, the quotient
``floor(2^(L+7) / X)`` has 7 bits, and its low bit with the sticky remainder
decides the rounding. When ``X`` is a power of two the quotient is 128, the
result is exact and ``e = WS - L``. A tie cannot occur, because ``X`` is an
integer: ``F`` is either exact or leaves a remainder.

Aggregation
-----------

Each pixel of each of the 8 patches, at stripe row ``R`` and output column
``Cc``, adds ``w`` to the pixel's weight sum and ``w p`` to its weighted-pixel
sum. A contribution is dropped when ``R`` is outside 0 to H-1 or ``Cc`` is
outside 0 to 31, and such a drop is not counted. It is also dropped, and
counted in STATUS.DROPS, when it would carry the pixel's weight sum past 2,047
(a sum may reach exactly 2,047). The weighted-pixel sum then
never exceeds 2,047 x 1,023 and fits 21 bits.

Because of that drop, the order of contributions matters. They are made in
this emission order: groups in processing order, within a group patches 0 to
7, within a patch rows 0 to 7. The 8 pixels of one patch row are made in the
same cycle and never share a pixel.

Every output pixel is covered by its band's reference patches, so its weight
sum is never zero. The output pixel is
``out = min(1023, floor((2 Sp + Sw) / (2 Sw)))`` for the weighted-pixel sum
``Sp`` and weight sum ``Sw``, the weighted mean rounded half-up.

Row ``r`` is complete once the groups of band ``r+8`` (rounded up to a
multiple of 4) have left stage 4, or once the last group of the stripe has,
because band ``y`` reaches rows ``y-8`` to ``y+15``. Rows leave in order.

Throughput figure
-----------------

``group_cycles``, the mean core cycles per group in a stripe's steady part,
is measured with an input beat offered on every cycle and ``m_axis_tready``
held high, at the output, as ``(t(H-16) - t(0)) / (2 (H-16))``, where
``t(r)`` is the cycle of the first beat of output row ``r``. Rows 0 and H-16
become complete when bands 8 and H-8 leave stage 4, and the stripe produces
``2 (H-16)`` groups between them. Row H-12 would be the wrong end point,
because rows H-12 to H-1 all complete with the stripe's last group and queue
at the output. The limit is 80.

Pipeline and schedule
---------------------

Every group passes through four stages, each one slot of 80 cycles long, so
four groups are in flight.

=====  ==================================  ==========================================================
Stage  Units                               Work in the slot
=====  ==================================  ==========================================================
1      ``block_match``                     Scores 80 candidates, one a cycle, from the 12x12 window.
                                           Keeps the best 7. Loads the next group's window columns and
                                           part of the next band's first window (shadow window).
2      ``patch_fetch``, ``dct_fwd``        Reads the 8 patches one row (8 pixels) a cycle, reference
                                           first. Row DCT, transpose plane, column DCT, writes the
                                           forward stack. Sums the DC terms and finds sigma and R.
3      ``group_filter``                    Reads the forward stack through a corner turn, one
                                           coefficient position across the 8 patches a cycle. Haar,
                                           8 shrink lanes, inverse Haar, writes the filtered stack
                                           through a second corner turn. Sums ``g^2`` and forms the
                                           weight.
4      ``dct_inv``, ``aggregate``          Reads the filtered stack, inverse column DCT, transpose,
                                           inverse row DCT, and adds 8 weighted pixels a cycle into the
                                           aggregation banks.
=====  ==================================  ==========================================================

A slot starts only when every stage can take its group: stage 1 needs its
band's rows (up to ``y+19`` for the shadow window, clamped to H-1) in the line
buffer, and stage 4 needs the aggregation rows that it reaches free of the
previous occupants. Otherwise the sequencer waits, and the slot is longer than
80 cycles. Work that a stage starts in a slot may end in the first cycles of
the next one.

Completed rows are read from the aggregation banks, divided in ``normalize``,
and sent by ``axis_out``. Each word is cleared as it is read.

Memories
--------

Each memory sits behind a wrapper of its own. The fakeram views of the kit are
used, and the project's own simulation models stand for them
(``tb/models/``). Every read is registered before logic, because the read
gives 240 ps of clock-to-output (the typical 218 ps, derated by 10%).

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Mapping
     - Port use per 80 cycles
   * - Input rows, 32 by 64
     - ``fakeram7_128x64`` (single port)
     - 4
     - Word = 4 pixels of one row in 16-bit slots. Word column ``w`` of ring row ``r`` goes to bank ``(w + r) mod 4``, address ``4r + w/4``.
     - Fetch 64 cycles on 2 or 3 banks; window step 6 on 4 banks; shadow window 4.5 on 4 banks; input writes 8.
   * - Forward stack, 2 groups
     - ``fakeram7_64x256``
     - 1
     - Word = 16 coefficients of one patch, two columns ``l`` of ``C``. 32 words a group.
     - 32 writes, 32 reads
   * - Filtered stack, 2 groups
     - ``fakeram7_64x256``
     - 1
     - As the forward stack.
     - 32 writes, 32 reads
   * - Aggregation sums, 32 by 32
     - ``fakeregfile_128x64`` (1R1W)
     - 4
     - Word = 2 pixels, 32 bits each: weight sum in bits 31 to 21 and weighted-pixel sum in bits 20 to 0. Word column ``w`` of ring row ``r`` goes to bank ``w mod 4``, address ``4r + w/4``.
     - 64 read-modify-writes, 2 output reads and 2 clears per bank

The line buffer is a ring of 32 rows. Band ``y`` in stage 1 reads rows
``y-8`` to ``y+19``, and while it starts, stage 2 still fetches the last group
of band ``y-4``, which reads rows ``y-12`` to ``y+11``: all 32 rows are live.
The four oldest rows of band ``y-4`` (``y-12`` to ``y-9``) are therefore
released only once stage 2 has fetched the last row of that band's last
group, and input rows ``y+20`` to ``y+23`` wait for that release in the input
FIFO.

The aggregation window is also a ring of 32 rows. After each core reset the
block clears all 512 aggregation words (128 cycles) before ``s_axis_tready``
can rise. Every word is cleared again as it is read, and nothing is written
outside the stripe, so the banks are all zero between stripes.

The read-modify-write loop in ``aggregate`` compares every read with every
write still in flight, from the same cycle up to the read-to-write depth, and
takes the newest value. In the emission order, overlapping patches hit the
same word 2, 4, ..., 14 cycles apart within a group, and consecutive groups of
a band overlap too. The loop from the adder through the bypass multiplexer
back to the adder closes in one cycle, with a parallel-prefix adder (Aung Myo
San, *Research and development of combinational arithmetic circuits with
reduced delay*, section 1.2.3, parallel-prefix adders) and with the weight
multiply retimed ahead of it.

Clocks and resets
-----------------

There are two clocks: ``clk`` (909 ps, 800 ps in the grade) and ``pclk``
(5 ns), asynchronous to
each other. The APB domain holds only the bus interface. All control
registers and both tables are in the core domain, so the shrink lanes read
them without a crossing.

Each domain has a two-flop reset synchronizer, and every control register
resets synchronously from it, because the kit's scan flops have no
asynchronous reset. Datapath and array registers have no reset. The tables
have none either and are programmed by software before the first stripe.

Reset timing, the stale-request rule of the APB crossing and what a reset of
one domain alone does are specified in the interface specification.

The block is one flat level with no hardened partition inside it, so every
path is timed in the one sign-off, and flat timing across a hierarchy does
not apply.

Scan and clock gating
---------------------

There are two timing modes, ``func`` and ``shift``. In ``shift`` both clocks
run at 100 MHz and ``scan_en`` is 1. Eight chains are stitched by placement
and balanced to within one flop, with a lockup latch where a chain passes from
``pclk`` to ``clk``. Once the clock tree is built they are linked again in the
order of the tree's leaves, so that neighbours in a chain share their clock
path and need no hold buffers. The kit's scan flop gives QN as the complement
of SI in shift, so a chain inverts only when its length is odd, and the shift
simulation predicts each chain's output from the final netlist and its chain
map.

Clock gates sit behind the ``clock_gate`` wrapper on an ICG cell, with the
test enable on ``scan_en``. They gate the transpose planes and corner turns by
row, the matcher windows, the input FIFO and the tables.

Budgets
-------

Port budgets count from the mean clock arrival at the port registers, with a
BUFx2 driver and a 10 fF load. Every port is registered, so the inside path
of most inputs is one wire and one flop. ``m_axis_tready`` reaches the enables
of the output and skid registers through logic, and ``apb_psel`` and
``apb_penable`` pass a gate before their flops. The Liberty models carry the
timing of these three. The inside figures below are at 909 ps. The grade
keeps the outside delays, so its inside paths are 109 ps shorter (409 ps for
``s_axis_*`` and the other ports, 364 ps for ``m_axis_*``):

=================  ======  =============  ==========================================
Interface          Mode    Outside delay  Inside, after 27 ps setup uncertainty
=================  ======  =============  ==========================================
``s_axis_*``       func    364 ps of 909  518 ps
``m_axis_*``       func    409 ps of 909  473 ps
``apb_*``          func    2.5 ns of 5    2.47 ns
other ports        func    364 ps         518 ps
every port         shift   4.0 ns of 10   5.97 ns
=================  ======  =============  ==========================================

The crossings between ``clk`` and ``pclk`` are bounded at one core period
(909 ps, 800 ps in the grade), and their hold checks are dropped, because each one passes a
two-flop synchronizer or is held stable by one.

The input banks carry, per slot of 80 cycles, 64 cycles of patch fetch on 2
or 3 banks (a patch row at an even column spans 2 or 3 words), 6 cycles of
window step on all 4 banks, about 4.5 cycles of shadow-window preload on all
4 banks (36 cycles spread over a band of 8 slots), and 8 input beats, each in
one bank that the fetch leaves idle. The busiest bank is thus used for at most
64 + 6 + 4.5 = 74.5 cycles of a slot. The stacks take 32 writes and 32 reads a slot on their
single port, and each aggregation bank 64 read-modify-writes, 2 output reads
and 2 clears.

The outline follows from the placed area at 46% utilization, counted as
standard cells, taps and macros over the core, 1.5 times as wide as tall and
snapped to the row grid (0.27 um rows in groups of eight) and the M7 track
grid. It is sized for 21,000 um2 of cells and taps, the routed area of the
first routed run (route-01) with its clock tree and hold buffers, and
5,680 um2 of macros. It is fixed at RTL freeze:

=========  ===========  ===========  ============
Area       Width (um)   Height (um)  Area (um2)
=========  ===========  ===========  ============
Die        300.672      200.880      60,399
Core       297.216      196.560      58,421
=========  ===========  ===========  ============

Size
----

The requirements estimated 52,000 placed cells and the plan 59,500. The first
synthesis of the full design, at the 909 ps clock with registers kept by
name, gives 97,570 cells, 28,970 of them flops, and 16,640 um2 of standard
cells besides the macros. The planned size is therefore 98,000 cells before
placement. ``LANES`` stays at 8, because fewer lanes miss the throughput
target and more add area without throughput. No logic was added or removed
to move the count.

By unit, from a synthesis that keeps the units apart (98,902 cells in all):

================  =================================================  =======
Part              Units (cells)                                      Total
================  =================================================  =======
``nr_front``      ``block_match`` 15,126, ``line_buffer`` 2,067,     20,435
                  ``axis_in`` 1,908, ``nr_sequencer`` 929,
                  ``patch_fetch`` 402
``nr_transform``  ``group_filter`` 36,402, ``dct_inv`` 14,682,       64,564
                  ``dct_fwd`` 13,455
``nr_back``       ``aggregate`` 6,777, ``normalize`` 2,334,          9,443
                  ``axis_out`` 328
``nr_control``    ``nr_regs`` 3,947, ``apb_slave`` 272,              4,412
                  ``apb_crossing`` 154
================  =================================================  =======

The plan's table undercounted the transform most. Its eight shrink lanes
(about 15,300 cells with their ratio multipliers and 64-entry gain selects),
the two corner turns (about 12,600) and the two transpose planes (about
8,600) are each as large as the plan's whole group stage.

The layout of both grades is built for 800 ps. Synthesized for that period,
the design has 99,115 cells, 1.3% more than the 97,865 at 909 ps, with the
same 28,970 flops (run grade-01).

Units and their interfaces
--------------------------

The RTL is grouped into four parts under the top, each a module that
instantiates its units and memory wrappers. Every signal below is in the core
domain, and ``rst`` is the synchronous, active-high core reset from the reset
synchronizer.

=================  =========================================================================  ================================
Part               Units                                                                      Memories
=================  =========================================================================  ================================
``nr_front``       ``axis_in`` (skid buffer, 16-beat FIFO, framing), ``line_buffer``,          4 ``input_bank``
                   ``block_match``, ``patch_fetch``, ``nr_sequencer``
``nr_transform``   ``dct_fwd``, ``group_filter``, ``dct_inv``                                 2 ``stack_ram``
``nr_back``        ``aggregate``, ``normalize``, ``axis_out``                                 4 ``agg_bank``
``nr_control``     ``apb_slave``, ``apb_crossing``, ``nr_regs``                               none
=================  =========================================================================  ================================

The top, ``sibia_nr``, holds the two reset synchronizers and ties the scan
outputs low until stitching. Shared wrappers are ``clock_gate`` (ICG cell,
test enable on ``scan_en``), ``sync_bit`` (two-flop synchronizer, no reset)
and ``reset_sync``.

Slot signals, from ``nr_sequencer`` to every part:

==================  =====  ===========================================================================
Signal              Width  Meaning
==================  =====  ===========================================================================
``slot_start``      1      One-cycle pulse in cycle 0 of a slot
``slot_cycle``      7      0 to 79 within a slot, held at 79 while the next slot waits
``s2_valid``        1      Stage 2 holds a group in this slot; likewise ``s3_valid``, ``s4_valid``
``s3_desc``         73     Descriptor of the stage-3 group, stable for the slot
``s4_desc``         73     Descriptor of the stage-4 group, stable for the slot
==================  =====  ===========================================================================

The descriptor of a group:

==========  ==========  =========================================================================
Bits        Field       Meaning
==========  ==========  =========================================================================
72          first       First group of its stripe
71          last        Last group of its stripe
70:59       band_row    ``y``, the reference row
58:56       ref_index   ``x/4``, the reference column index
55:0        matches     Patch ``j`` (1 to 7) in bits ``8j-1`` to ``8j-8``: ``dy/2`` in the upper
                        and ``dx/2`` in the lower nibble, both signed
==========  ==========  =========================================================================

Data between the parts:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From, to
     - Meaning
   * - ``patch_valid``, ``patch_pixels``
     - 1, 80
     - front, transform
     - A patch row of the stage-2 group. The 64 rows come in group order (patch 0 to 7, row 0 to 7), all within slot cycles 0 to 79 of the stage-2 slot. Pixel ``n`` in bits ``10n+9`` to ``10n``.
   * - ``pix_valid``, ``pix_data``, ``pix_weight``
     - 1, 80, 9
     - transform, back
     - A pixel row of a stage-4 group, in emission order. The 64 rows come from slot cycle 0 of the stage-4 slot to slot cycle 40 of the next slot. Pixels are clamped to 0 to 1023. ``pix_weight`` is the group's float weight ``{E, f}``, valid with each row.
   * - ``back_ready``
     - 1
     - back, front
     - The stage-3 group may enter stage 4 at the next slot: the ring rows that it reaches are free.
   * - ``init_done``
     - 1
     - back, front
     - The clear after reset is over.
   * - ``drop_count``
     - 4
     - back, control
     - Contributions dropped at a full weight sum in this cycle, 0 to 8
   * - ``err_tlast``, ``err_tuser``
     - 1
     - front, control
     - One-cycle pulses that set the sticky errors
   * - ``front_busy``
     - 1
     - front, control
     - A stripe is being received or a group is in the pipeline
   * - ``back_busy``
     - 1
     - back, control
     - Output rows of a stripe are pending
   * - ``cfg_enable``
     - 1
     - control, front
     - CTRL.ENABLE
   * - ``cfg_enable_next``
     - 1
     - control, front
     - CTRL.ENABLE as it will be in the next cycle, for the input port's ready
   * - ``cfg_height``
     - 12
     - control, front and back
     - HEIGHT, stable while busy
   * - ``cfg_weight_shift``
     - 6
     - control, transform
     - WEIGHT_SHIFT, stable while busy
   * - ``noise_table``
     - 768
     - control, transform
     - NOISE[i] in bits ``12i+11`` to ``12i``
   * - ``gain_table``
     - 512
     - control, transform
     - GAIN[i] in bits ``8i+7`` to ``8i``
