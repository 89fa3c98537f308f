apb-01: the FF model's hold at the APB inputs
=============================================

Read back in a top at 800 ps, the FF model of version 1.2 left +0.1 ps of hold
at ``apb_paddr[9]``, where the block's own port hold check gives +7.0 ps with
an ideal edge at the pin. This run timed the final netlist with its SPEF flat
in the same top to find which figure was wrong, fixed the read-back, and
compared the models with flat timing at every port on the kept tree of run
tree-01.

Three ways of timing a port
---------------------------

* The block's port hold check (``make port_hold``) times the final design
  alone with its own constraints. The outside register launches at the mean
  clock arrival at the port registers, with the specified ``BUFx2`` driver or
  an ideal edge on every input, ``pclk`` included.
* The read-back (``flow/read_liberty_view.tcl``) links the Liberty model in a
  top of one block, drives every input, the clocks included, with ``BUFx2``,
  and clocks the top's registers one stated insertion later (the model's min
  or max clock tree path at 20 ps of slew).
* Flat timing (``scripts/flat_ports.tcl``, new) links the final netlist in the
  same top with its SPEF on the instance (``read_spef -path``), with the same
  drivers, loads and budgets, and the block's derates.

The read-back launched the top's registers from the clock's ideal edge, with
no driver, while the model's capture side started at its ``pclk`` pin behind
the driver. On 5aa5b5a the driver into ``pclk``'s 8.3 fF pin took 10.6 ps at
FF, and that offset alone made the +0.1 ps. Flat timing now clocks the top's
registers from the driven clock net, the first cell on it inside the block,
plus the stated insertion, and the read-back does the same from the model's
clock pin (``set_input_delay -reference_pin``). Both share
``flow/top_budgets.tcl``, and ``make read_views`` runs both at 909 and 800 ps.

The three figures
-----------------

Hold at FF in ps at the worst five APB inputs, from the FF model's read-back
before and after the fix, from flat timing and from the block's check:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14

   * - Input
     - Read-back, before
     - Read-back, after
     - Flat
     - Block, driver
     - Block, ideal edge
   * - *5aa5b5a*
     -
     -
     -
     -
     -
   * - ``apb_paddr[9]``
     - +0.08
     - +9.09
     - +14.67
     - +7.72
     - +7.03
   * - ``apb_pwdata[9]``
     - +0.93
     - +9.94
     - +15.52
     - +8.57
     - +7.83
   * - ``apb_paddr[7]``
     - +1.18
     - +10.20
     - +15.78
     - +8.84
     - +8.32
   * - ``apb_pwrite``
     - +1.36
     - +10.38
     - +15.95
     - +9.01
     - +8.47
   * - ``apb_pwdata[10]``
     - +1.51
     - +10.52
     - +16.09
     - +9.15
     - +8.28
   * - *kept tree*
     -
     -
     -
     -
     -
   * - ``apb_pwdata[20]``
     - +3.65
     - +6.84
     - +7.18
     - +6.58
     - +5.85
   * - ``apb_pwdata[22]``
     - +3.71
     - +6.89
     - +7.22
     - +6.62
     - +5.72
   * - ``apb_pwdata[0]``
     - +3.71
     - +6.90
     - +7.23
     - +6.63
     - +5.82
   * - ``apb_pwdata[13]``
     - +3.78
     - +6.97
     - +7.30
     - +6.70
     - +5.85
   * - ``apb_pwdata[14]``
     - +3.89
     - +7.08
     - +7.42
     - +6.82
     - +6.08

Flat timing agrees with the block, not with the read-back, so the read-back
was the wrong figure and the layout needs no hold repair at the APB inputs.
The path of ``apb_pwdata[20]`` on the kept tree, term by term (ps):

=========================  ===========  ===========  ===========
Term                       Block,       Read-back,   Flat
                           driver       after
=========================  ===========  ===========  ===========
Launch: outside register   31.67        32.81        32.81
and the input driver
Data to the port register  23.77        in the arc   22.93
Capture: clock, 8 ps       48.86        25.97        48.56
uncertainty and hold
Slack                      +6.58        +6.84        +7.18
=========================  ===========  ===========  ===========

The block launches at the mean arrival at the ``pclk`` registers (31.67 ps
with the driver), the top at the driven net (3.96 ps) plus the model's
earliest clock tree path (28.57 ps) and the data pin's driver, so flat timing
reads 1.1 ps more than the block there. The model's capture term holds its
hold arc from the clock pin, so data and capture are not apart in it.

On 5aa5b5a, after the fix, the model still read 5.6 ps less than flat timing
at every APB input. There the ``pclk`` pin drove 50 um of wire to a root
buffer, 5.6 fF, which the model gives as a lumped pin capacitance of 7.8 to
8.3 fF and flat timing as a resistive wire. With the kept tree's pin wire of
0.5 fF the two agree within 0.34 ps.

The model against flat timing at every port
-------------------------------------------

``scripts/flat_ports.tcl`` compares every port's worst hold and worst setup in
the two tops (``build/handoff/read_views/PERIOD/ports_CORNER.rpt``). The
models' setup and hold arcs at the inputs hold the block's 5% derates, but
their arcs from the clock pins to the outputs do not, so the outputs came out
13 to 26 ps optimistic until the top carried its own 5% derates. It now does,
as the specification asks of every level. On the kept tree at 800 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Model less flat, largest (ps)
     - SS
     - FF
     - Port
   * - Worst hold of each input
     - -0.49
     - -0.52
     - ``s_axis_tdata[9]``, ``s_axis_tdata[23]``
   * - Worst setup of each output
     - +1.19
     - -0.32
     - ``apb_pready`` (SS), ``m_axis_tdata[5]`` (FF)
   * - APB inputs' hold
     - -0.34
     - -0.36
     - ``apb_paddr[4]``
   * - ``clk`` ports: ``rst_n`` hold, ``m_axis_tvalid`` setup
     - -0.47, +1.06
     - -0.49, -0.20
     -
   * - Every check, outputs' hold included
     - +3.05
     - +1.94
     - ``apb_prdata[8]`` (SS), ``m_axis_tdata[5]`` (FF)

At FF the models agree with flat timing within 0.52 ps at every input's hold
and every output's setup. At SS the outputs' setup is up to 1.19 ps more in
the model, so the 1 ps asked for is missed there by 0.19 ps. Two effects add:
the read-back credits 2.25 ps of clock reconvergence on the ``clk`` pin's
driver, which the flat session does not take at a reference pin inside the
block, and the model's clock-to-output arcs read from its tables at the
top's 20 ps clock slew and 10 fF load come out about 1.2 ps later than flat
timing. The outputs keep more than 95 ps of setup at SS at 800 ps either way.
The 909 ps read-back gives the same differences (``make read_views``).

What stays open
---------------

* The SS model's output setup is within 1.19 ps, not 1 ps, of flat timing.
* The outputs' hold differs by up to 3.05 ps (SS) and 1.94 ps (FF), the model
  being the more optimistic. No output hold is near its limit: the smallest,
  at FF, is +33.0 ps in the model (``m_axis_tdata[24]``).
