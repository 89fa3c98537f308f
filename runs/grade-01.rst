grade-01: synthesis and layout at 800 ps, cause first
=====================================================

This run asks what limits the design at 800 ps before anything but the period
changes. The RTL, the synthesis script, the floorplan and every layout stage
are those of release 1.1 (commit 53b6ed0). Only the core period and the
crossing bound in both modes' constraints are 800 ps, which is how the flow is
built from now on (``CORE_PERIOD`` and ``CROSSING_BOUND`` in the Makefile). It
ran ``make synth``, ``make place`` and then the flow through the repair stage
and the final design, all at the flow's fixed thread counts.

Synthesis
---------

Synthesis plans the sums and products for the period it is given. Its own
estimate of the layout moves from a pass to a small miss, and the Haar pair
sum that was its latest path at 909 ps is no longer among them:

=====================================  =================  ==================
Figure (synthesis log)                 Release 1.1, 909   800 ps
=====================================  =================  ==================
Cells                                  97,865             99,115
Area, cells and macros (um2)           22,151.8           22,312.6
Estimate of the layout                 met, 6 ps spare    missed by 31 ps
Latest path in the estimate            ``haar_input`` to  ``out_data`` to
                                       ``u_haar.pairs``   ``m_axis_tdata``
=====================================  =================  ==================

The latest path at 800 ps is an output port, which the estimate times from the
clock edge. The sign-off budgets count from the mean arrival at the port
registers, and the placed path has more than 200 ps to spare
(``m_axis_tvalid`` +211.3 ps), so it called for no change. No other path of
the estimate missed by far, so the clock was not relaxed for the rest.

Placement
---------

``scripts/slack_by_unit.tcl`` counts the setup endpoints below 60 ps of slack
on a placed design at SS, with the scan flops, clock gates, 5% OCV and the
27 ps uncertainty in and ideal clocks. It ran on this run's placed design at
800 ps and on release 1.1's placed design at 909 ps:

=================================  ==============  ===============  ==========
Unit                               1.1 at 909 ps   800 ps           Worst (ps)
=================================  ==============  ===============  ==========
``u_nr_transform.u_dct_inv``       42              752              +30.6
``u_nr_transform.u_group_filter``  15              673              +35.4
``u_nr_back.u_aggregate``          14              601              +35.5
``u_nr_front.u_block_match``       3               523              +27.4
``u_nr_control.u_nr_regs``         0               520              +44.3
``u_nr_transform.u_dct_fwd``       2               485              +26.1
``u_nr_back.u_normalize``          14              275              +28.5
``u_nr_front.u_axis_in``           0               203              +43.7
``u_nr_front.u_line_buffer``       0               76               +42.9
``u_nr_back.u_axis_out``           0               41               +47.8
others                             0               43               +37.1
Total                              90              4,192
Worst at SS                        +25.8           +26.1
=================================  ==============  ===============  ==========

Placement repair met the period everywhere. The 20 worst endpoints at 800 ps
are in the forward DCT divider (``remainder[6]``, +26.1 ps) and sums
(``sum_stage[140]``, +30.1 ps), the matcher's quarter sums (``quarter_sum[40]``,
+27.4 ps) and differences, the normalize dividers (``dividend[20]``,
+28.5 ps), and the inverse DCT's half sums and outputs (``half_sum_stage[120]``,
+30.6 ps). These are the units that the closure plan names, and none is short.
The worst port paths are the outputs, ``m_axis_tvalid`` at +211.3 ps and
``m_axis_tdata`` at +255.7 ps. From the inputs, the worst paths are
``scan_en`` into the clock gates' test enables (+34.1 ps).

Clock tree and routing
----------------------

After the tree, the worst setup paths were ``scan_en`` into the ``SE`` pins
of the matcher's window clock gates (-115.5 ps): the flow leaves ``scan_en``
free and times it at the 364 ps port budget against gates that the tree
clocks 150 ps ahead of their registers. Sign-off holds ``scan_en`` at 0 in
the functional mode and times it at 4 ns of 10 in shift, so these paths exist
only in the flow. The order and routing stages repaired them with the data
paths, and the routed design met 800 ps at both corners:

=======================================  =================  ==================
Figure                                   Release 1.1        800 ps
=======================================  =================  ==================
Tree latency at SS, tree builder (ps)    294.8 to 315.6     326.6 to 347.1
Setup at SS, repair stage's judge (ps)   +51.75 (909 ps)    +29.82
Hold at FF, repair stage's judge (ps)    +5.31              +5.82
Hold at SS, repair stage's judge (ps)    +17.34             +19.99
Setup at FF, repair stage's judge (ps)   +243.41 (909 ps)   +176.23
``m_axis_tready`` at SS (ps)             +55 (909 ps)       +72.9
Routed cells                             110,076            109,825
SLVT share of cells                      7.9%               6.3%
Utilization                              44.3%              44.5%
=======================================  =================  ==================

The judge is the repair stage's: the wires extracted as sign-off extracts
them, one corner a session, and hold from an ideal edge at the data pins.

``m_axis_tready`` had +55 ps in release 1.1 because three hold buffers sat
between its input buffer and the skid logic. In this layout the path is the
input buffer, two gates and two inverters into ``stripe_sent``, with +72.9 ps
at SS. The fanout cut that the plan held ready for this port was therefore
not made, and the RTL stays frozen.

What it showed
--------------

* The pin placer ordered the pins anew for the new netlist and moved all 238
  signal pins (``clk`` by 0.48 um, ``pclk`` by 2.98 um), so the LEF was no
  longer the released one. The floorplan now places every pin where the
  released LEF has it (run grade-02).
* The tree came out about 30 ps later than release 1.1's. Three trees built
  from the same stitched design, with leaf clusters at most 30 um across,
  with a 30 ps slew aim, and with copies of plain gates allowed (the flow
  builds with ``-no_gate_clones``), gave 327.7 to 345.9, 332.8 to 352.0 and
  326.6 to 347.1 ps, so none of these settings moves the latency, and the
  flow keeps its tree settings.
* The repair gate was shown at each period once on this run's repaired
  design (``make eco``, then the gate with ``GRADE_MISSED = yes``). At the
  flow's period it judged setup at SS +29.82 ps; declared missed, it judged
  +138.82 ps at 909 ps and printed the 800 ps figures beside it:

  ::

    eco: the gate judges at 909 ps
    eco judge: setup at SS: worst 138.82 ps, 0 endpoints below 1.0 ps
    eco judge: hold at FF: worst 5.82 ps, 0 endpoints below 1.0 ps
    eco: the grade is declared missed; its figures at 800 ps follow
    eco judge: setup at SS: worst 29.82 ps, 0 endpoints below 1.0 ps

No Vt, sizing or RTL change was needed: synthesis at the period and the
flow's own repair met 800 ps with 6.3% SLVT cells. The sign-off command was
not run on this layout, since its LEF differs from the released one.
