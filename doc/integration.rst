Sibia-NR integration notes
==========================

``sibia_nr`` is the block-matching 3D-transform denoiser of the still-capture
ISP, hardened as one flat ASAP7 macro. One layout serves two speed grades: the
1.1 GHz part and the 1.25 GHz grade, each signed off against its own limits
on the same routed design. The ISP top holds two of them, one per camera pipe.
Pixels enter on the west edge on a 64-bit AXI4-Stream and leave on the east
edge on a second one. Software reaches the registers over APB on the south
edge, and the core clock, the core reset and the scan ports are on the north
edge. What the block does at its ports and registers is specified in
*Sibia-NR interface*. These notes give what you need to place, connect, time
and power each instance.

These notes describe the block on main after version 1.2. Its RTL mends
three faults seen at the ports (run bench-02), and its flow times
``scan_en`` into the APB flops against ``pclk``, so the layout was built anew
by the same scripts. The outline, the pins, the supply pins and the M7
reservation are unchanged, and the LEF is the same file as in releases 1.1
and 1.2. The netlist, the SPEF, the Liberty models and the clock insertion
delays change, so rebalance the top's port registers to the insertion delays
of section Clocks. A whole run from a clean checkout at commit 09fb47d (run
signoff-08) ended in SIGNOFF PASS in both configurations, ``sibia_nr`` at
1.1 GHz (909 ps) and ``sibia_nr_1g25`` at 1.25 GHz (800 ps), and wrote the
record. The run with the release bars has not been made on this layout, so
version 1.2 (commit 8803f67, tag ``v1.2``) stays the last release. Every
figure below is from signoff-08, in the configuration that it names, from
``make read_views`` on the same build, or from the runs named beside it.

Hand-off views
--------------

``make handoff`` brings the design up to date and writes the views to
``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - View
     - File
     - How it is made
   * - GDS
     - ``sibia_nr.gds``
     - The final DEF streamed by KLayout, with the kit's cell layouts merged
       in at their own database unit (0.25 nm). The kit has no layout for the
       memories, so the ten memory instances are empty cells named after their
       masters (``fakeram7_128x64``, ``fakeram7_64x256``,
       ``fakeregfile_128x64``).
   * - LEF
     - ``sibia_nr.lef``
     - An abstract of the final database in which every used layer is
       obstructed over the whole outline. The M7 obstruction is then replaced
       by strips that leave each reserved track open (section M7
       reservation).
   * - SS Liberty
     - ``sibia_nr_ss.lib``
     - A timing model of the final design at SS (0.63 V, 100 C). It is made
       in a session that reads only that corner's cell libraries, the
       memories' typical view, the SPEF below and the functional constraints
       at 800 ps without their port drivers, with propagated clocks, 5% OCV
       and the 10% memory derate. Its arcs do not depend on the period, so it
       serves both grades.
   * - FF Liberty
     - ``sibia_nr_ff.lib``
     - The same at FF (0.77 V, 0 C).
   * - Netlist
     - ``sibia_nr.v``
     - The netlist of the final database: scan flops, the chains in the order
       of the clock tree and their lockup latch, the clock tree and the hold
       buffers.
   * - SPEF
     - ``sibia_nr.spef``
     - OpenROAD's extraction of the routed DEF, with the kit's via
       resistances set on the cut layers and the kit's RC rules, the same way
       the sign-off command extracts it. One set of rules serves SS and FF.
   * - SDC
     - ``sibia_nr.sdc``
     - The functional constraints as read on the final design with
       propagated clocks, written back out, so that the reference register of
       each port budget is resolved to a pin. They are written at the grade's
       800 ps period and crossing bound. For the 1.1 GHz part, read
       ``constraints/func.sdc`` with ``CORE_PERIOD`` and ``CROSSING_BOUND``
       set to 909 in the environment, as its sign-off does.
   * - M7 track report
     - ``m7_tracks.rpt``
     - The check of the final DEF for shapes on reserved M7 tracks (section
       M7 reservation).

The LEF and both Liberty models are also released under ``views/``, and
every whole sign-off run compares them with the ones that it has just built.
``make read_views`` reads all of the views back as a top would: the LEF with
the kit's technology LEF, the netlist linked against the kit's cells and the
memories with the SPEF and the SDC on it, and each Liberty model in a top
that holds one block against the port budgets, at 909 and at 800 ps. That top
drives every input with ``BUFx2_ASAP7_75t_L``, the clocks included, carries
its own 5% derates, and clocks its registers from the driven clock pin plus
the model's clock tree path. The same top is then timed flat, with the final
netlist and its SPEF on the instance, and every port's worst hold and setup
are set beside the model's. On the build of commit 09fb47d the differences
are the same at 909 and at 800 ps:

=======================================  ==============  ==============
Model less flat timing, largest (ps)     SS              FF
=======================================  ==============  ==============
Worst hold of each input                 -0.36           -0.39
Worst setup of each output               +1.26           -0.15
Worst hold of each output                +3.10           +1.94
=======================================  ==============  ==============

So you can close the top on the models at the inputs to within 0.4 ps. At
SS the models read the outputs' setup up to 1.3 ps better than flat timing,
and the outputs' hold up to 3.1 ps better, so leave that much on the paths
from the block's outputs, or time them flat. The models' arcs from the clock
pins to the outputs carry no OCV derate of their own. Apply your 5% derates
to the block's instance, as to any cell, or the outputs read better than
they are by 5% of each clock-to-output delay.

After detailed routing, a timing-repair stage extracts the routed DEF as above
and judges setup, hold, slew, capacitance and fanout at SS and at FF. It
repairs and reroutes only the nets it touches when a corner misses, passes the
routed design on unchanged when neither does, and stops the build on any miss
left after repair. The final design and every view come from that stage, and
the SPEF is the one it extracted and judged. It judges hold from an ideal
edge at the data pins, as the flow repairs it, and setup at the period that
the flow is built for, 800 ps. On the routed design it found no miss (setup
at SS +30.08 ps, hold at FF +3.24 ps in the build of signoff-08), so it
passed that design on unchanged.

The Liberty models and the SDC cover the functional mode alone. Their
constraints leave ``scan_en`` free, as the layout flow does, where sign-off
holds it at 0, so they also time ``scan_en`` as an input against ``clk`` into
the core flops and against ``pclk`` into the APB flops. To
time shift mode at the top, use the netlist and the SPEF with the block's
shift constraints (``constraints/shift.sdc``).

The kit gives the memories one typical timing view. The block uses it at
every corner, derated by 10% each way, and adds the power that the
specification states for each memory. The following figures rest on that view
and are estimates: the slack of every path into or out of a memory at SS and
FF, the power at the workload, and so the supply current and the static drop.
The port arcs of the Liberty models do not rest on it, because no memory lies
between a pin and its port register.

Outline and pins
----------------

The outline is frozen. Its origin is the lower left corner, and the LEF gives
the macro as ``CLASS BLOCK``:

=========  ===========  ===========  ============  ===============================
Area       Width (um)   Height (um)  Area (um2)    Inset from the die edge (um)
=========  ===========  ===========  ============  ===============================
Die        300.672      200.880      60,399
Core       297.216      196.560      58,421        1.728 west and east, 2.16 south
                                                   and north
=========  ===========  ===========  ============  ===============================

The floorplan places every signal pin where the released LEF has it. Counted
by edge and layer in the PINS section of the routed DEF of signoff-08, they
are as below:

.. list-table::
   :header-rows: 1
   :widths: 9 8 7 46 30

   * - Edge
     - Layer
     - Pins
     - Ports
     - Span along the edge (um)
   * - West
     - M4
     - 68
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``, ``s_axis_tready``
     - y = 47.580 to 153.276
   * - East
     - M4
     - 68
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``m_axis_tready``
     - y = 103.260 to 138.876
   * - South
     - M5
     - 83
     - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``, ``pclk``, ``presetn``
     - x = 124.188 to 197.820
   * - North
     - M5
     - 19
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x = 124.188 to 166.908

Each signal pin is 0.024 um wide and reaches 0.084 um into the outline from
its edge. Neighbouring pins are at least 0.096 um apart. The clocks, resets
and scan ports stand at these centres:

==================================  ======  ===========================
Pin                                 Edge    Centre along the edge (um)
==================================  ======  ===========================
``clk``                             North   x = 166.908
``rst_n``                           North   x = 145.980
``scan_en``                         North   x = 142.332
``scan_in[7]`` to ``scan_in[0]``    North   x = 124.188 to 124.860,
                                            0.096 apart
``scan_out[7:0]``                   North   x = 149.820 to 150.972
``pclk``                            South   x = 189.852
``presetn``                         South   x = 190.236
==================================  ======  ===========================

The supply pins are on M9, with short M8 pins at the west and east edges
(section Power).

Keep-out
--------

The LEF obstructs M1 to M9 over the whole outline, apart from the openings on
the reserved M7 tracks. The table below is derived from the LEF, from the
floorplan script and from the special nets of the routed DEF of signoff-08.
It gives what the block has at and over its edges and what you must leave
there.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Where
     - What the block has there
     - What the top must do
   * - Around the outline
     - No cell or row outside the core, which lies 1.728 um inside the west
       and east edges and 2.16 um inside the south and north edges. The
       supply shapes of M1 to M7 keep at least 1.728 um and 2.137 um from
       those edges. The 238 signal pins sit on the edge.
     - Leave a placement halo of 2 um, the keep-out that the block leaves
       around its own memories, so that your rows end clear of the edge pins
       and your wires can reach them on M4 and M5.
   * - M1 to M6 over the block
     - Obstructed
     - Route nothing.
   * - M7 over the block
     - Obstructed except for 1,566 openings, one on each reserved track
     - Route your buses on the reserved tracks only, at the default width
       (0.032 um), with no via, because M6 and M8 are obstructed.
   * - M8 at the west and east edges
     - 25 straps, 1.6 um wide, run to both edges. Their ends are supply pins
       0.04 um deep: VDD at y = 11.224 + 16.128 n um (n = 0 to 11), VSS at
       y = 3.160 + 16.128 n um (n = 0 to 12).
     - Continue a strap only on its own net, or keep the M8 spacing from
       each end.
   * - M9 over the block
     - 55 supply pins (section Power), obstructed elsewhere
     - Land your M9 on these pins, net for net, and run no other M9 across
       the block.

The 2 um halo is a choice made from the floorplan, not a rule that a check of
the block has proved. DRC of the block ran inside its own outline only.

Clocks
------

========  ======  ==========================  ======  ==============================
Pin       Edge    Period                      Domain  Use
========  ======  ==========================  ======  ==============================
``clk``   North   909 ps (1.1 GHz), or        Core    Pipeline, registers and tables
                  800 ps (1.25 GHz grade)
``pclk``  South   5 ns (200 MHz)              APB     APB interface only
========  ======  ==========================  ======  ==============================

The two clocks are asynchronous. Every crossing between them passes a two-flop
synchronizer or a register that one holds stable, and the block's constraints
bound each crossing at one core period (909 ps, or 800 ps in the grade) and
drop its hold check. In flat timing at the top, keep these bounds from the SDC
view. Do not declare the two clocks as asynchronous clock groups, which would
remove them. You can stop ``pclk`` while no APB transfer is in flight.

Insertion delay from the pin to the registers, at the rising edge. The same
layout serves both grades, so the figures hold for both. The port driver is
the ``BUFx2_ASAP7_75t_L`` of the port budgets, driving the pin's load, and its
share is the clock's arrival at the first cell behind the pin:

.. list-table::
   :header-rows: 1
   :widths: 9 8 16 14 17 18 18

   * - Clock
     - Corner
     - Port registers, mean, with the driver (ps)
     - Of it, the port driver (ps)
     - Port registers, without the driver (ps)
     - All registers, least to largest (ps)
     - Liberty model, clock tree path (ps)
   * - ``clk``
     - SS
     - 270.0
     - 6.5
     - 263.5
     - 265.7 to 288.3
     - 251.3 to 292.0
   * - ``clk``
     - FF
     - 168.7
     - 3.8
     - 164.9
     - 162.4 to 177.6
     - 156.0 to 180.2
   * - ``pclk``
     - SS
     - 55.8
     - 7.0
     - 48.8
     - 55.2 to 56.6
     - 46.8 to 54.1
   * - ``pclk``
     - FF
     - 33.1
     - 4.0
     - 29.1
     - 32.5 to 34.0
     - 29.3 to 33.9

The port registers and all registers are from the clock report of
signoff-08 (``runs/clock_report.txt``), which takes each latency midway
between early and late, with the derates and the driver. The driver's share
is the arrival at the first cell on each pin's net, midway between early and
late, in the flat top of ``make read_views`` on the build of commit 09fb47d.
The Liberty figures are the models' min and max clock tree paths at 20 ps of
input slew, which leave the driver out. The ``clk`` pin loads your tree with
2.47 fF (2.93 fF in the FF model), and ``pclk`` with 2.64 fF (3.10 fF).

If your top was balanced to an earlier release, compare its figures with
these. The mean arrival at the port registers, with the driver, is:

=========  ======  ============  ===========  ===========
Clock      Corner  This version  Release 1.2  Release 1.1
=========  ======  ============  ===========  ===========
``clk``    SS      270.0 ps      285.0 ps     267.9 ps
``clk``    FF      168.7 ps      177.4 ps     169.4 ps
``pclk``   SS      55.8 ps       58.3 ps      62.9 ps
``pclk``   FF      33.1 ps       34.5 ps      37.2 ps
=========  ======  ============  ===========  ===========

The ``clk`` port registers are within the 3 ps that a top balanced to
release 1.1 absorbs: 2.1 ps later at SS and 0.7 ps sooner at FF. A top
balanced to release 1.2 must be rebalanced to the figures above, because its
``clk`` port registers are now 15.0 ps sooner at SS and 8.7 ps sooner at FF.
Left as it was, the block's outputs would reach the top's capturing
registers 8.7 ps sooner at FF than they were balanced for, which costs hold
margin on those paths. The block's input port registers would capture
15.0 ps sooner at SS, which costs setup on the paths into the block. The
``pclk`` port registers are 2.5 ps sooner at SS and 1.4 ps sooner at FF than
release 1.2's, and 7.1 and 4.1 ps sooner than release 1.1's. Rebalance the
top's APB registers to them in the same way.

The port budgets count from the mean clock arrival at the block's port
registers, not from the pin. Balance the top's registers that face a port
against that arrival: your clock must reach them one insertion delay after it
reaches the block's pin, at SS and at FF alike. Take the insertion without
the driver if your own tree's arrival at the pin already holds your driver,
as it does when you balance to the pin. A clock tree builder at the top can
take the clock-tree-path arcs of the Liberty models as the pin's own latency.
Inside the block, the port registers of ``clk`` lie within 9.2 ps of the
registers' mean at SS and 4.1 ps at FF, and no useful skew is used.

The two blocks share no path, so each one is balanced only against the top
logic that it talks to. ``clk`` and ``pclk`` need no balancing against each
other in functional use. In shift both come from one clock (section Scan).

Resets
------

Each domain has its own active-low reset pin, sampled by a two-flop
synchronizer in that domain. The synchronizer has no asynchronous reset of its
own, so its clock must run. You can drive either pin from any domain, and the
top needs no synchronizer of its own for it. The APB side must not start a
transfer too soon after ``presetn`` rises: the first setup phase must be
sampled on the third ``pclk`` edge that samples ``presetn`` high or later, so
a master released by the same reset waits two cycles more. A setup phase
sampled on the first or second such edge is never answered. The reset acts at
the third rising edge counted from the first edge that samples the pin low,
and ends on the third rising edge counted from the first edge that samples it
high. Until the reset acts, the logic behind the port runs on, and the
outputs fall just after that third edge, so a transfer on any of the first
three edges can still complete, and an ``s_axis`` beat taken on any of them
is lost with the reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - Core reset alone (``rst_n``)
     - APB reset alone (``presetn``)
   * - Minimum pulse
     - 4 ``clk`` cycles (3.64 ns), ``clk`` running
     - 4 ``pclk`` cycles (20 ns), ``pclk`` running
   * - During the reset
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low. The pipeline is
       emptied and the stripe in flight is dropped. An APB access ends with
       PSLVERR.
     - ``apb_pready`` is low. An access in flight is abandoned, and whether
       its write was performed is free.
   * - What it resets
     - CTRL, HEIGHT, WEIGHT_SHIFT and STATUS. The tables keep their contents.
     - The APB interface, to idle. The core runs on with its registers and
       tables.
   * - First access after it
     - APB: normal once the APB side has seen the core leave reset, which
       takes 16 core cycles and up to three ``pclk`` cycles more, and PSLVERR
       before that. Stream:
       ``s_axis_tready`` rises after the 128-cycle clear of the aggregation
       banks and once software sets CTRL.ENABLE, and beats are discarded
       until one with TUSER.
     - Normal, from a setup phase sampled on the third ``pclk`` edge that
       samples ``presetn`` high or later.

The tables have no reset. Program them before the first stripe after power-up.
The full rules, including a core reset during an APB access, are in
*Sibia-NR interface*, section Resets.

Port budgets
------------

The outside share of each path, in functional mode:

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 17 17

   * - Ports
     - Dir
     - Clock
     - Outside, max
     - Outside, min
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - in
     - ``clk``
     - 364 ps of 909, or of 800
     - 0
   * - ``s_axis_tready``
     - out
     - ``clk``
     - 364 ps
     - 0
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - out
     - ``clk``
     - 409 ps of 909, or of 800
     - 0
   * - ``m_axis_tready``
     - in
     - ``clk``
     - 409 ps
     - 0
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``
     - in
     - ``pclk``
     - 2.5 ns of 5
     - 0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - 2.5 ns
     - 0
   * - ``rst_n``, ``scan_in[6:0]``
     - in
     - ``clk``
     - 364 ps
     - 0
   * - ``scan_en``
     - in
     - ``clk`` and ``pclk``
     - 364 ps
     - 0
   * - ``presetn``, ``scan_in[7]``
     - in
     - ``pclk``
     - 364 ps
     - 0
   * - ``scan_out[7:0]``
     - out
     - ``clk``
     - 364 ps
     - 0

The outside shares are the same in both grades, because they are set by the
wires to the neighbouring stages, so the grade leaves 109 ps less inside the
block. Each budget counts from the mean clock arrival at the port registers, with a
``BUFx2_ASAP7_75t_L`` driving every input and 10 fF on every output. The
block was signed off with these drivers and loads, 27 ps of setup and 8 ps of
hold uncertainty and 5% OCV. The Liberty models leave the drivers out, so your
own drivers and loads are timed with them. The block's slew and capacitance
checks saw only the 10 fF load, so buffer a longer wire close to an output
pin. The share inside the block is derived in *Sibia-NR specification*,
section Budgets.

Every port except ``scan_en`` is registered at the boundary. Outputs come
straight from a flop, and inputs go straight to one, except ``m_axis_tready``,
which reaches the enables of the output and skid registers through logic, and
``apb_psel`` and ``apb_penable``, which pass a gate before their flops. The
Liberty models carry the timing of these three. Each stream has a two-entry
skid buffer, so that ``tready`` is a register output (*Sibia-NR interface*,
section Ports). The clock report counts 136 port registers on
``clk`` and 81 on ``pclk``. Each reset pin reaches only the first flop of its
synchronizer, and ``scan_in`` reaches the first flop of its chain.
``scan_en`` is not registered. It reaches every scan flop and the test enable
of every clock gate.

Speed grades
------------

The 1.1 GHz part and the 1.25 GHz grade are one layout, one netlist, one GDS
and one set of views. They differ only in the core clock's period and in the
bound on the crossings between ``clk`` and ``pclk``, which both modes'
constraints take from the environment (``CORE_PERIOD`` and
``CROSSING_BOUND``, in ps):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1.1 GHz part
     - 1.25 GHz grade
   * - Sign-off configuration
     - ``sibia_nr`` (``signoff/sibia_nr.toml``)
     - ``sibia_nr_1g25`` (``signoff/sibia_nr_1g25.toml``)
   * - ``clk`` period, ``pclk`` period
     - 909 ps, 5 ns
     - 800 ps, 5 ns
   * - Constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` with
       ``CORE_PERIOD=909`` and ``CROSSING_BOUND=909``
     - The same files with both at 800, as the hand-off SDC is written
   * - Crossing bound, both modes
     - 909 ps
     - 800 ps
   * - Outside share of the pixel ports, in and out
     - 364 and 409 ps
     - 364 and 409 ps
   * - Inside share of the pixel ports, in and out, after 27 ps of setup
       uncertainty
     - 518 and 473 ps
     - 409 and 364 ps
   * - Block setup at SS, hold at FF (signoff-08)
     - +139.1 and +5.7 ps
     - +30.1 and +5.7 ps
   * - Port paths read back through the models: setup at SS, hold at FF
       (``make read_views``)
     - +177.9 and +8.4 ps
     - +68.9 and +8.4 ps
   * - Minimum ``clk`` period in the SS model
     - 769.9 ps
     - 769.9 ps
   * - Power at the workload, TT, 0.7 V (signoff-08)
     - 117.9 mW
     - 133.3 mW
   * - Memory power for the static drop
     - 1.5, 2.5 and 4.0 mW
     - 1.71, 2.85 and 4.55 mW

What the top does for each grade:

* Run ``clk`` at the grade's period and ``pclk`` at 5 ns. Time the block with
  the grade's constraints: for the 1.1 GHz part read
  ``constraints/func.sdc`` with both variables at 909, since the hand-off SDC
  is written at 800 ps and would time the part 109 ps too fast.
* Keep the port budgets of section Port budgets in both grades. The top's
  share of each port path is the same number of picoseconds; only the block's
  share shrinks in the grade.
* Use the same Liberty models in both grades. Their arcs do not depend on
  the period. The SS model's ``minimum_period`` arc on ``clk`` is 769.9 ps,
  set by the block's worst internal path at SS, so a top that runs
  the model faster than that is flagged by the model itself. At FF it is
  438.2 ps. On ``pclk`` the arcs are 466.2 and 241.1 ps.
* Balance the top's port registers to the same insertion delays (section
  Clocks) in both grades: the layout, and so the tree, is the same.
* Size the top's grid for the grade's current (section Power): the grade
  draws about 13% more at the workload, and leaves the top less drop.
* Shift at 100 MHz in both grades. Only the crossing bound, which both modes
  share, differs.

The read-back figures are from ``make read_views`` on the build of commit
09fb47d, whose LEF and Liberty models equal the committed ones in
``views/``. The ``minimum_period`` arcs are those of the committed models.

Scan
----

The 28,978 flops are scan flops in eight chains balanced to within one flop.
The chains are stitched by location after placement (run scan-01) and linked
again once the clock tree is built, in the order of the tree's leaves, so
that 27,883 of the 28,971 links join two flops on the same clock leaf. Each
chain but chain 7 starts on a leaf whose clock arrival is near the mean. The
chain map of the final netlist is ``build/pnr/order/chains.txt``:

======  ===============  ================  ==============================  ===========
Chain   In               Out               Length and clock                Output
======  ===============  ================  ==============================  ===========
0       ``scan_in[0]``   ``scan_out[0]``   3,623 flops on ``clk``          Inverted
1       ``scan_in[1]``   ``scan_out[1]``   3,623 flops on ``clk``          Inverted
2 to 6  ``scan_in[k]``   ``scan_out[k]``   3,622 flops on ``clk``          As shifted
7       ``scan_in[7]``   ``scan_out[7]``   3,622 flops: 86 on ``pclk``,    As shifted
                                           the lockup latch, then 3,536
                                           on ``clk``
======  ===============  ================  ==============================  ===========

The kit's scan flop passes SI to its output inverted, so a chain of odd
length delivers the complement of what was shifted in. A full load takes
3,623 shift cycles. The shift simulation of the final netlist in signoff-08
moved 29,502 bits through the eight chains with no error.

To shift, set ``scan_en`` to 1 and run both ``clk`` and ``pclk`` at 100 MHz.
The shift constraints make both clocks 10 ns from their own pins, in phase,
and time the paths between them as synchronous, so drive both pins from the
one shift clock. Chain 7
passes from the APB flops to the core flops through a lockup latch
(``DLLx1``, instance ``scan_lockup``) on ``pclk``, placed after the last APB
flop. It is transparent while ``pclk`` is low, so it holds the last APB bit
for half a shift period, and the core clock, whose registers' mean arrival
is about 220 ps later than that of ``pclk`` at SS, cannot race it.

Hold ``scan_en`` at 0 in functional use. It should change only between shift
and capture, at the tester's pace. Sign-off holds it at 0 in functional mode
and at 1 in shift mode, so its change is timed only by the layout flow, at
364 ps against the clock of each flop that it reaches: ``clk`` for the core
flops and ``pclk`` for the 86 APB flops at the head of chain 7. A capture
cycle with ``scan_en`` at 0 is a functional cycle.

In shift mode every port has 4.0 ns of the 10 ns period outside the block,
each way, with a minimum of 0, counted from the mean clock arrival as in
functional mode. The APB ports, ``scan_in[7]`` and ``presetn`` are timed
against ``pclk`` and the other ports against ``clk``. The drivers and loads
are those of functional mode. In signoff-08 shift mode had +187.7 ps of setup
slack at SS and +5.7 ps of hold slack at FF in the 1.1 GHz configuration, and
+78.7 and +5.7 ps in the grade, whose crossing bound is 800 ps. The worst
shift path runs from the APB request address into the read data held for
the APB side (``request_addr[0]`` to ``response_data[5]``), a crossing that
both modes bound at one core period.

Power
-----

The block has VDD and VSS pins on M9 over nearly its whole height, and the M8 straps
end in pins at the west and east edges:

=====  =========================================  ====================================
Net    M9 pins, 1.6 um wide, y = 2.151 to         M8 pins, 0.04 by 1.6 um, at both
       198.729 um                                 the west and the east edge
=====  =========================================  ====================================
VDD    27, at x = 9.744 + 10.752 n um             12 a side, at y = 11.224 + 16.128 n um
VSS    28, at x = 4.368 + 10.752 n um             13 a side, at y = 3.160 + 16.128 n um
=====  =========================================  ====================================

The power check of signoff-08 ran the testbench's sustained workload on the
final netlist with extracted wires, once at each configuration's period (909
and 800 ps), with the kit's typical libraries at 0.7 V and 25 C. The static
drop was analysed at that power, with each configuration's stated memory
power, and with ideal supplies on the M9 pins (VDD over its 27, VSS over its
28), so it is the block's own drop from its pins to its cells. The M8 edge
pins were not supplies in that analysis, and no drop was analysed at SS or FF.

=================================  ========================  ========================
Figure                             1.1 GHz, 909 ps           1.25 GHz grade, 800 ps
=================================  ========================  ========================
Power at the workload              117.9 mW at 0.7 V         133.3 mW at 0.7 V
Of it in the memories              67.1 mW                   76.1 mW
Of it in the clock network         9.27 mW                   10.51 mW
Of it leakage                      1.55 mW                   1.55 mW
Mean supply current                168 mA                    190 mA
Static drop, VDD                   1.54% (10.8 mV)           1.75% (12.2 mV)
Static drop, VSS                   1.04% (7.3 mV)            1.18% (8.2 mV)
=================================  ========================  ========================

The drop at the top adds to the block's. If the top holds the drop from its
supply to the block's cells to the same 2% per rail (14.0 mV at 0.7 V), its
own grid may drop at most 0.25% (1.8 mV) on VDD and 0.82% (5.8 mV) on VSS at
the M9 pins of each instance of the grade, and 0.46% (3.2 mV) and 0.96%
(6.7 mV) for the 1.1 GHz part. The power, the current and the drop rest on the
memories' stated power and are estimates.

M7 reservation
--------------

The ISP top routes its buses between ISP stages on every third M7 track
across the block, counted from the die's west edge. M7 runs north to south,
so its tracks are columns over the whole height:

==================  ==========  =====================================
Tracks              Count       Position from the west edge (um)
==================  ==========  =====================================
M7 tracks           4,698       x = 0.016 + 0.064 k, k = 0 to 4,697
Reserved tracks     1,566       x = 0.144 + 0.192 n, n = 0 to 1,565
                                (k = 2, 5, 8 and so on)
==================  ==========  =====================================

From the floorplan on, each reserved track carries a routing blockage of the
wire width (0.032 um) over the whole die height, so no wire of the block is
routed on it. The block's M7 supply pads lie on other tracks and keep the wire
spacing to the reserved ones. In the LEF the M7 obstruction is 1,566 strips
that leave 0.096 um open around each reserved track, which is the wire width
plus the wire spacing (0.032 um) on either side. A wire of the default width
on a reserved track therefore keeps its spacing to the block's own M7 on the
tracks beside it. The last opening reaches the east edge.

These positions hold for the block placed in R0 or MX. Flipped east to west
(MY or R180), its M7 tracks lie at x = 0.048 + 0.064 k from its new west
edge, and the open ones at x = 0.048 + 0.192 n. Place each instance so that
its open tracks fall on the tracks of your buses.

The track report states the reservation and what the block has on M7. That
of the final design of signoff-08 reads::

    M7 track report of sibia_nr.def, written by scripts/check_m7_tracks.py
    Die 300.672 x 200.880 um; 4698 M7 tracks at x = 0.016 + 0.064 k um
    Reserved: every 3rd track from the west edge, 1566 tracks at x = 0.144 + 0.192 n um
    Routing blockages on reserved tracks: 1566 of 1566
    M7 clock patches: 5, 0.160 um long
    M7 clock vias: 5861, 316.494 um long
    M7 clock wires: 3623, 16346.592 um long
    M7 signal patches: 14, 0.448 um long
    M7 signal vias: 10716, 578.664 um long
    M7 signal wires: 6245, 35793.568 um long
    M7 supply vias: 57450, 3102.300 um long
    M7 supply wires: 9575, 2049.050 um long
    Shapes on reserved tracks: none
    Result: PASS

After the DEF, the die and the track grid, it counts the reserved tracks that
carry a blockage, then the block's M7 shapes by net kind (clock, signal,
supply) and shape (wires, vias, patches) with their number and length. The
result is PASS only when every reserved track is blocked and no wire, via,
patch or pin touches one. Otherwise it is FAIL, and one line follows for each
offending shape, with its net, its track and its box.

Open points and weak margins
----------------------------

Every check of signoff-08 passed in both configurations. These points passed
with little margin, were checked only in part, or are left open:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Point
     - Figure
     - What it means at the top
   * - Hold at FF
     - +5.7 ps worst, in both modes and both configurations, on the scan
       link from ``cfg_height[0]`` into the SI pin of ``reader_row[8]`` in
       the aggregation. The worst input is ``apb_pwdata[0]``, +5.79 ps with
       the specified ``BUFx2_ASAP7_75t_L`` driver. With an ideal edge at the
       pin it keeps +5.03 ps, the least of every input
       (``runs/port_hold.txt``).
     - No pin needs hold delay from the top, whatever drives it. The budgets
       allow each input to change from the moment the clock reaches the port
       registers.
   * - Flat timing
     - Flat timing at a top can read hold inside a block a few ps worse than
       the block's own run. On one endpoint of release 1.0 two sessions
       differed by 2.7 ps (run eco-01): 2.0 ps from the parasitics, 0.5 ps
       from loading both corners in one session and 0.2 ps between timers.
       At the five worst APB inputs, the flat top of ``make read_views``
       reads hold 2.9 ps above the block's own check with the driver. The
       top launches each input from the driven clock pin plus the model's
       earliest clock tree path, 2.6 ps later than the block's check does.
     - Time the block flat with its SPEF at FF, and check hold inside it
       again, before you rely on the 5.7 ps.
   * - Views
     - Against flat timing of the netlist and SPEF in the same top, the
       models read the inputs' hold within 0.39 ps, the outputs' setup up
       to 1.26 ps better at SS, and the outputs' hold up to 3.10 ps better
       (section Hand-off views). The SS figure is 0.26 ps outside the 1 ps
       that was aimed for.
     - Leave 1.3 ps of setup on the paths from the block's outputs at SS and
       3.1 ps of hold, or time them flat.
   * - Memories
     - Typical-only timing views, derated 10%, and stated power
     - The memory paths, the power, the current and the drop are estimates.
   * - DRC
     - Run on 131 of the 651 windows of 10 um that the sign-off command
       draws. 0 markers in judged rules, 65,601 in 12 rules that stock blocks
       break too.
     - The rest of the block, the abutment with the top and the memories,
       empty in the GDS, are unchecked.
   * - Equivalence
     - The project's equivalence job treats unknowns of the RTL as
       don't-care. The sign-off's own check proved every output, register
       and macro input of the final netlist equal to the RTL, with
       ``scan_en`` at 0 and the scan outputs left out.
     - Where the RTL holds an unknown, for example in a datapath register or
       table entry that has no reset and has not been written, the netlist
       may hold any value. Compare RTL and netlist simulations at the top only
       on values that software or the stream has written.
   * - Shift mode
     - The crossing check did not search the shift mode, and the Liberty and
       SDC views are functional only.
     - Time and check shift mode flat at the top.
   * - Parasitics
     - One set of RC rules serves SS and FF.
     - The FF hold figures carry no separate minimum-RC extraction.
