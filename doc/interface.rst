Sibia-NR interface
==================

This is what you see at the ports and registers of ``sibia_nr``. You program
the tables and the stripe height over APB, set CTRL.ENABLE, and stream
stripes in on ``s_axis``. Denoised rows come out on ``m_axis`` in order.

Ports
-----

Every port is registered at the boundary, and outputs come straight from a
flop. Inputs go straight to a flop, except ``m_axis_tready``, which reaches
the enables of the output and skid registers through logic, and
``apb_psel`` and ``apb_penable``, which pass a gate before their flops. The
Liberty models carry the timing of these three. Each AXI4-Stream side has a
two-entry skid buffer, so that ``tready`` is a register output.

======================  ====  =====  =====  =====  ==================================================
Port                    Dir   Width  Clock  Edge   Use
======================  ====  =====  =====  =====  ==================================================
``clk``                 in    1             north  Core clock, 909 ps, or 800 ps in the 1.25 GHz grade
``rst_n``               in    1      async  north  Core reset, active low
``s_axis_tdata``        in    64     clk    west   4 pixels, pixel ``k`` in bits ``16k+9`` to ``16k``
``s_axis_tvalid``       in    1      clk    west
``s_axis_tlast``        in    1      clk    west   Ends each 16-beat row
``s_axis_tuser``        in    1      clk    west   Marks the first beat of a stripe
``s_axis_tready``       out   1      clk    west
``m_axis_tdata``        out   64     clk    east   4 pixels, upper 6 bits of each slot zero
``m_axis_tvalid``       out   1      clk    east
``m_axis_tlast``        out   1      clk    east   Ends each 8-beat row
``m_axis_tuser``        out   1      clk    east   Marks the first beat of a stripe
``m_axis_tready``       in    1      clk    east
``pclk``                in    1             south  APB clock, 5 ns, asynchronous to ``clk``
``presetn``             in    1      async  south  APB reset, active low
``apb_paddr``           in    12     pclk   south  Byte address; bits 1 and 0 are ignored
``apb_psel``            in    1      pclk   south
``apb_penable``         in    1      pclk   south
``apb_pwrite``          in    1      pclk   south
``apb_pwdata``          in    32     pclk   south
``apb_prdata``          out   32     pclk   south
``apb_pready``          out   1      pclk   south
``apb_pslverr``         out   1      pclk   south
``scan_en``             in    1             north  Scan shift enable, 0 in functional use
``scan_in``             in    8             north  One bit a chain
``scan_out``            out   8             north  One bit a chain
======================  ====  =====  =====  =====  ==================================================

Input stream
------------

A stripe is ``H`` rows of 64 pixels, 16 beats a row, in row order. Bits 15
to 10 of each pixel slot are ignored. The first beat of a stripe has TUSER
set. Rows are framed by counting beats, and TLAST is checked against the
count:

==========================================  ===========================================================
Case                                        Outcome
==========================================  ===========================================================
TLAST on beat 16 of a row                   Normal.
TLAST on beat ``k`` < 16 (early)            The row ends there and is padded with beat ``k``. STATUS.
                                            ERR_TLAST is set.
No TLAST on beat 16 (late or missing)       The row ends at 16 beats. The beats that follow are
                                            discarded up to and including the next beat with TLAST, and
                                            for each full 16 beats discarded one repeat of the row just
                                            ended is inserted. STATUS.ERR_TLAST is set. One bad row never
                                            shifts the rows after it.
TUSER on a beat inside a stripe             The stripe ends. A partial row is padded with its last beat,
                                            and the missing rows repeat the last complete row, so the
                                            stripe still has ``H`` rows of output. STATUS.ERR_TUSER is
                                            set. The beat with TUSER starts the next stripe.
A beat without TUSER outside a stripe       Discarded, with no error.
==========================================  ===========================================================

Some cases combine these rules:

* The discarded beats after a missing TLAST are counted up to and including
  the beat with TLAST. Each repeat is inserted as its 16th discarded beat
  arrives. Once the repeats fill the stripe it is complete, and the beats
  that follow are discarded until the next TUSER, which sets no ERR_TUSER.
* TUSER during such a discard ends the stripe at once (no partial row) and
  starts the next one.
* A missing TLAST on the last row of a stripe sets ERR_TLAST, the stripe is
  complete, and the beats that follow are discarded until the next TUSER.
* A row padded because of TUSER does not set ERR_TLAST.
* After TUSER inside a stripe, the missing rows repeat the last row, padded or
  not.

``s_axis_tready`` is low while the core is in reset, during the clear that
follows each core reset, and while CTRL.ENABLE is 0 outside a stripe. It is
also low while the input FIFO is full, which happens when the line buffer has
no free row, and in at least every second cycle while CTRL.ENABLE is 0 inside
a stripe (section Registers).

Output stream
-------------

Each stripe gives ``H`` rows of 32 pixels, 8 beats a row, in row order. TUSER
is set on the first beat of row 0 and TLAST on the last beat of every row.
``m_axis_tready`` low holds the output, and the pipeline stops once the
aggregation ring has no free rows. No data are lost to back pressure on
either side.

Registers
---------

Registers are 32 bits wide. Bits not named read as 0 and are ignored on
write, except that HEIGHT and WEIGHT_SHIFT check the whole written word.

=======  ============  ======  ===========  ==================================================================
Address  Name          Access  Reset        Fields
=======  ============  ======  ===========  ==================================================================
0x000    ID            RO      0x534E5201   Block identifier and version
0x004    CTRL          RW      0            [0] ENABLE
0x008    STATUS        RO/W1C  0            [0] BUSY (RO), [1] ERR_TLAST, [2] ERR_TUSER, [31:16] DROPS
0x00C    HEIGHT        RW      64           [11:0] stripe height ``H`` in rows
0x010    WEIGHT_SHIFT  RW      32           [5:0] ``WS``, the weight scale
0x100    NOISE[i]      RW      none         [11:0] noise deviation for DC level ``i``, at 0x100 + 4i, i = 0 to 63
0x200    GAIN[i]       RW      none         [7:0] Wiener gain for ratio index ``i``, at 0x200 + 4i, i = 0 to 63
=======  ============  ======  ===========  ==================================================================

STATUS.BUSY is 1 from the core cycle after the edge at which ``s_axis``
takes the first beat of a stripe until the last beat of its output has been
taken, and during the clear after a core reset. The first beat is counted at
the port. ERR_TLAST and ERR_TUSER are sticky and cleared by writing 1. Each is
set once the framing reaches the offending beat, which a full input FIFO
delays, and before BUSY falls for that stripe. DROPS counts the contributions
dropped at a full weight sum and stops at 65,535. Writing 1 to bit 31 clears
it. If a clear and a drop fall in the same core cycle, the clear wins and
that drop is not counted.

Access rules:

=============================================================  ==================================================
Access                                                         Outcome
=============================================================  ==================================================
Read of any mapped register                                    Data, OKAY, at any time. Reads have no side effect.
Write to CTRL or STATUS                                        Takes effect, OKAY, at any time.
Write to HEIGHT, WEIGHT_SHIFT, NOISE or GAIN while BUSY is 0   Takes effect, OKAY.
Write to HEIGHT, WEIGHT_SHIFT, NOISE or GAIN while BUSY is 1   PSLVERR, nothing changes.
Write to HEIGHT of a value not a multiple of 4 in 16 to 4092   PSLVERR, nothing changes.
Write to WEIGHT_SHIFT of a value above 63                      PSLVERR, nothing changes.
Write to ID                                                    PSLVERR, nothing changes.
Any access to an unmapped address                              PSLVERR, read data 0.
Any access while the core is in reset                          PSLVERR, nothing changes.
=============================================================  ==================================================

BUSY is judged in the core cycle in which the core performs the access. A
write that the core performs in the cycle ending at the edge at which the
port takes a stripe's first beat is accepted and applies to that stripe.

Clearing CTRL.ENABLE takes effect after the last input beat of the stripe in
progress. A TUSER beat that the port takes outside a stripe, in a core cycle
in which ENABLE is 1, starts a stripe, and so does one taken in the cycle in
which the core performs the write of 0. The stripe completes, and
``s_axis_tready`` is low from the edge after its last input beat until
ENABLE is set again. While ENABLE is 0 inside a stripe, ``s_axis_tready`` is
high for single cycles, each only once the framing has taken every beat
received, so the stripe's remaining input arrives at half rate or less.

A beat with TUSER that ends the stripe in progress early while ENABLE is 0 is
taken, and sets ERR_TUSER as any TUSER inside a stripe does. It is then
discarded: it starts no stripe and does not hold BUSY at 1. Once ENABLE is
set again, beats without TUSER are discarded until the next TUSER, so the
rest of the stripe that this beat began is lost.

APB timing
----------

An access to the core domain crosses with a four-phase request and
acknowledge. ``apb_pready`` is low in the first cycle of the access phase and
rises, with ``apb_prdata`` and ``apb_pslverr`` valid, once the acknowledge
returns, 3 or 4 ``pclk`` cycles later, so a transfer takes 5 or 6 ``pclk``
cycles with its setup cycle. These figures hold at the rated periods
(``clk`` 909 or 800 ps, ``pclk`` 5 ns). With a slower ``clk`` a transfer
takes longer. While the core is in reset, as
seen through a synchronizer, an access ends with PSLVERR in its first access
cycle. The core shows itself in reset to the APB side until 16 core cycles
after it leaves reset.

Resets
------

Each reset is asserted asynchronously at its pin and acts synchronously,
through a two-flop synchronizer in its own domain. Hold each reset low for at
least four cycles of its clock, with the clock running.

The reset acts at the third rising edge of its clock counted from the first
edge that samples the pin low. Until then the logic behind the port runs on,
and the outputs fall just after that third edge, so a transfer can still
complete on any of the first three edges. An ``s_axis`` beat taken on any of
the first three edges is lost with the reset. After the third edge,
``s_axis_tready`` and ``m_axis_tvalid`` (core) or ``apb_pready`` (APB) are
low. After the pin rises, the domain leaves
reset on the third rising edge counted from the first edge that samples the
pin high.

==============================  ================================================================================
Event                           Outcome
==============================  ================================================================================
Core reset alone                The pipeline is emptied and the stripe in flight is dropped. ``s_axis_tready``
                                and ``m_axis_tvalid`` are low during the reset. CTRL, HEIGHT, WEIGHT_SHIFT and
                                STATUS return to their reset values. The tables keep their contents. After the
                                reset, the core clears the aggregation banks for 128 cycles, and
                                ``s_axis_tready`` then stays low until software sets CTRL.ENABLE. It can
                                rise 133 core cycles after the core leaves reset at the earliest. Input
                                beats are then discarded until one with TUSER set.
APB reset alone                 The APB interface returns to idle. The core runs on with its registers and
                                tables unchanged. An access that was in flight is abandoned. Whether its
                                write was performed is free, and the core completes the handshake on its own.
Core reset during an APB        The access ends with PSLVERR and has no effect, unless the core performed it
access                          before the reset began. An access performed before the reset may end with
                                OKAY or PSLVERR. Registers with a reset then return to their reset values,
                                and a table write has landed. The APB side sees every core reset, even one of
                                the minimum length, because the core shows itself in reset for 16 cycles
                                after it, and a request that rises meanwhile is stale (rule below).
First access after core reset   Normal, once the APB side has seen the core leave reset. The core shows itself
                                in reset for 16 core cycles after it leaves reset, and the APB side sees it
                                leave up to three ``pclk`` cycles later. An access before that ends with
                                PSLVERR. An access that follows one that a core reset ended with PSLVERR
                                waits until the core has acknowledged the stale request, and then takes 5 or 6
                                ``pclk`` cycles with its setup cycle.
First access after APB reset    Normal, if its setup phase is sampled on the third ``pclk`` edge that samples
                                ``presetn`` high or later. A transfer whose setup phase is sampled on the
                                first or second such edge is never answered, and ``apb_pready`` stays low
                                until the next APB reset. A master released by the same reset must wait two
                                ``pclk`` cycles more.
==============================  ================================================================================

Stale-request rule. The core's request synchronizer flops have no reset, so
that they follow the request during a core reset. For 16 core cycles after
its reset ends, the core treats every request as stale: it returns the
acknowledge with an error flag and does nothing else. After that it acts on a
request only once it has seen the request low. The 16 cycles cover an access
that waits behind an earlier handshake when the reset comes. The reset clears
the acknowledge, which the APB side takes for the end of that handshake, so
the waiting access can raise its request up to two ``pclk`` cycles after the
reset acts, before the APB side has seen the reset. They are sized for
``clk`` at 800 ps or slower with ``pclk`` at 5 ns.

Order between the interfaces
----------------------------

=============================================  =============================================================
Meeting                                        Outcome
=============================================  =============================================================
Table or geometry write and a stripe start     Decided by BUSY in the cycle in which the core performs the
                                               write, as above.
CTRL.ENABLE cleared during a stripe            The stripe completes.
DROPS clear and a drop in the same cycle       The clear wins.
STATUS write and a new error in the same       The new error stays set.
cycle
Back pressure on ``m_axis``                    Output and then the pipeline stop; the input stops once its
                                               FIFO is full. Results do not change.
Input starved                                  The pipeline waits at a slot boundary. Results do not change.
=============================================  =============================================================
