Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below gives the failing case, its
severity, the fix now in the specification, and the testbench run or flow run
that covers it. Bench runs are named by their plusargs (``test=NAME``), and
cases by their folder under ``tests/cases/``. A second reading of the plan
added findings 14 to 18. The plan for release 1.1, which reorders the scan
chains along the clock tree and lowers the hold repair margins in the same
outline, was read the same way and added findings 19 to 21. The plan for
release 1.2, a 1.25 GHz speed grade signed off on the same layout as the
1.1 GHz part, added findings 22 to 28. The plan for completing release 1.2,
which rebuilds the clock trees, settles the FF model's hold at the APB inputs
and runs the release bars, added findings 29 to 33. Findings 29 and 32 were
inferred from scripts and figures and have since been measured; their rows
give the measurement.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Aggregation banks hold old sums after power-up or a core reset in
       mid-stripe, and contributions to rows outside the stripe land in ring
       slots that later rows reuse.
     - Serious
     - All 512 words are cleared after each core reset before
       ``s_axis_tready`` rises, each word is cleared as it is read, and
       contributions outside rows 0 to H-1 and columns 0 to 31 are dropped.
     - ``test=core_reset`` (case ``first_after_reset``), ``test=basic``
       (two stripes back to back, H = 20)
   * - 2
     - In patch-major order overlapping patches hit the same aggregation word
       2 to 14 cycles apart, so a bypass of the last write alone loses sums.
     - Serious
     - Every read is compared with every write in flight and takes the
       newest, and the emission order is fixed in the specification.
     - Case ``bypass`` (matches at dy = +2, +4, +6), every case
   * - 3
     - A band's first window (36 cycles on four banks) does not fit the 10
       spare cycles of a slot, giving about 84 cycles a group.
     - Serious
     - A shadow window is preloaded with the next band's first window and
       swapped in at the band boundary.
     - ``test=workload``, FIGURE group_cycles at most 80
   * - 4
     - 32 bits a pixel hold neither a float sum nor a useful fixed-point one
       at 288 contributions, and a weight that rounds to zero gives a zero
       divisor.
     - Serious
     - Exact integer sums (11-bit weight, 21-bit weighted pixel), integer
       weights 1 to 31 from WEIGHT_SHIFT, and a contribution that would pass
       2,047 is dropped and counted.
     - Cases ``flat_top`` and ``dense_drop`` (STATUS.DROPS)
   * - 5
     - A core reset shorter than two ``pclk`` periods during an APB access is
       missed by the APB side, which then waits forever.
     - Serious
     - After its reset the core acknowledges a request that is already high
       with an error flag and no effect.
     - ``test=core_reset``
   * - 6
     - A black stripe or a zero noise entry makes sigma or the sum of squared
       gains zero, and the reciprocal is undefined.
     - Serious
     - Both are clamped to at least 1.
     - Case ``black``
   * - 7
     - A lost or extra TLAST shifts every later row, or hangs on a missing
       stripe end.
     - Serious
     - Rows are framed by beat count and checked against TLAST, and TUSER in
       mid-stripe ends the stripe.
     - ``test=framing``
   * - 8
     - A shift test that assumes every chain inverts fails on chains of even
       length, because the scan flop's QN follows SI inverted.
     - Minor
     - The shift simulation predicts each chain's output from the stitched
       netlist and the cell models.
     - Scan shift simulation (after stitching)
   * - 9
     - The ports stay open for two edges after the reset pin falls.
     - Minor
     - The interface specification states the edge at which the ports close
       and a minimum pulse width of four cycles.
     - ``test=core_reset``, ``test=apb_reset``
   * - 10
     - Array flops undercounted (8,000 against about 16,000).
     - Minor
     - The count and the cell estimate (59,500) were corrected.
     - First synthesis, cell count by unit
   * - 11
     - The inverse passes overflow 16 bits: a white group with one black
       match, hard-thresholded, gives about 44,800 at the black patch's DC.
     - Serious
     - Every pass saturates to 16 bits after its rounding.
     - Cases ``white_black_hard`` and ``white_black_smooth``
   * - 12
     - The cell estimate was stated twice and left out the clock tree and
       hold buffers.
     - Minor
     - One estimate, and the outline is set at RTL freeze from the placed
       area.
     - First placement, cell count and utilization
   * - 13
     - The reason given for 8 lanes was wrong: 9 lanes also fit the stack
       port budget.
     - Minor
     - The specification gives the matcher's 80 candidates a cycle each as
       the reason.
     - ``test=workload``, FIGURE group_cycles
   * - 14
     - Inverse-DCT results below 0 wrap the 21-bit weighted-pixel sum: a
       black pixel beside an edge comes out white.
     - Serious
     - Each reconstructed pixel is clamped to 0 to 1,023 before the weight
       multiply, in the RTL and the model.
     - Case ``edge_undershoot``
   * - 15
     - The input ring frees rows that stage 2 still fetches for the previous
       band's last group, so a patch may read a newer row.
     - Serious
     - A band's oldest four rows are released only when stage 2 has fetched
       the last row of the band's last group.
     - ``test=workload`` and ``test=basic`` at full input rate
   * - 16
     - After a core reset alone, CTRL.ENABLE and H are undefined and what
       the input does is open.
     - Serious
     - Reset values are specified (ENABLE 0, HEIGHT 64, WEIGHT_SHIFT 32),
       ``s_axis_tready`` stays low while ENABLE is 0 outside a stripe, and
       clearing ENABLE acts at the end of the stripe.
     - ``test=core_reset``, ``test=registers``
   * - 17
     - A missing TLAST and an overlong row cannot both be handled by one
       natural reading of "cut at 16 beats".
     - Serious
     - After 16 beats without TLAST the beats are discarded through the next
       TLAST, and one repeat of the row is inserted for each full 16
       discarded.
     - ``test=framing``
   * - 18
     - A reset request synchronizer reads 0 after a short core reset, so a
       stale request is taken as new and performed.
     - Serious
     - The request synchronizer flops have no reset and follow the request
       during the core reset.
     - ``test=core_reset``
   * - 19
     - Setting the outline again at 46% of the smaller cell area gives a die
       of about 293.76 by 196.83 um. The east edge with all 68 ``m_axis``
       pins moves 6.9 um west and the north edge 4.1 um south, so the top's
       wires to the release 1.0 pins end on nothing.
     - Serious
     - Release 1.1 keeps the outline frozen at RTL freeze with its pins,
       supply pins and M7 reservation, so the LEF does not change.
       Utilization falls to about 44% and is reported as measured.
     - The sign-off rebuilt check on ``views/sibia_nr.lef``, and the
       floorplan check's frozen-die item on the placed and final designs
   * - 20
     - Stitching the chains only after the clock tree leaves the placed
       netlist that CI checks without chains or a chain map.
     - Serious
     - The chains are still stitched by location after placement. A stage
       after the tree reorders them and writes a new chain map, which the
       whole run's checks read.
     - CI's floorplan and scan check and equivalence on the placed design;
       the scan shift simulation and the sign-off equivalence on the final
       netlist
   * - 21
     - The hold buffers' 1,644.5 um2 was given as 6.1% of the design, which
       is its share of the 27,111 um2 of cells and macros, but it is 7.7%
       of the 21,431 um2 of standard cells.
     - Minor
     - The share is stated against the standard cells, with both bases
       named.
     - The hold-buffer count of the release 1.1 run
   * - 22
     - The grade's limits bound every maximum delay at one core period,
       800 ps, but both modes' constraints held five and four
       ``set_max_delay 909`` lines on the synchronizers, the held APB words
       and the lockup latch, so the grade's sdc check fails in both modes.
     - Serious
     - Both modes take the core period and the crossing bound from the
       configuration (``CORE_PERIOD``, ``CROSSING_BOUND``): 909 ps for
       ``sibia_nr`` and 800 ps for ``sibia_nr_1g25``.
     - The early sign-off of both configurations in CI; the sdc and slack
       checks of both in run signoff-05; run config-01 for the 1.1 GHz
       figures on release 1.1's layout
   * - 23
     - Moving the stream budgets to 40% and 45% of 800 ps (320 and 360 ps
       outside) takes up to 49 ps from the top on every ``m_axis`` bit, since
       the wires to the neighbouring stages do not get shorter.
     - Serious
     - The grade keeps 364 and 409 ps outside, which leaves 436 and 391 ps
       inside the block.
     - The grade's sign-off in run signoff-05, and the Liberty models read
       back in a top at 800 ps (``make read_views``)
   * - 24
     - Registering ``m_axis_tready`` tells the block of a transfer a cycle
       late, so every beat is sent twice while the sink holds it high.
       Release 1.1's input hold buffers left the path +55 ps at 909 ps, so it
       would miss by about 54 ps at 800 ps.
     - Serious
     - ``m_axis_tready`` is never registered. A cut of its fanout to a small
       output buffer was planned for the case that the grade's routed design
       missed, but the routed path has +40.5 ps at SS at 800 ps (+72.9 ps in
       grade-01's layout), so the frozen RTL stays as it is.
     - Runs grade-01 and grade-02 (the path at SS), and the testbench's
       back-pressure runs (``test=basic``, ``test=framing``, ``test=cases``)
   * - 25
     - A new tree moves the insertion delay that the top balances its port
       registers to. A tree 10 ps earlier at FF leaves about -3 ps of hold at
       the top, against the +7.2 ps of release 1.1.
     - Serious
     - No useful skew is used. The grade's tree came out 22.1 ps later at SS
       and 12.5 ps later at FF at the port registers than release 1.1's, so
       the integration notes give the new insertion delays and tell the top
       to rebalance its port registers to them.
     - The clock report and the Liberty models read back in a top, in runs
       grade-02 and signoff-05
   * - 26
     - The repair stage fails the build on any miss left, and the final
       stage depends on it, so a grade missed by a few ps would leave no
       final design, GDS or views for either configuration.
     - Serious
     - The repair gate judges at the period that the flow is built for. Once
       the grade is declared missed (``GRADE_MISSED = yes``) it judges at
       909 ps and prints the 800 ps figures beside it, to be listed as open.
     - Run grade-02, which shows the gate at each period once
   * - 27
     - 1.5 and 2.5 mW times 1.25/1.1 are 1.7045 and 2.8409 mW, first
       written as 1.70 and 2.84, which rounds the memories' power down.
     - Minor
     - The grade's limits give 1.71, 2.85 and 4.55 mW.
     - The grade's static drop in run signoff-05
   * - 28
     - The testbench takes the clock from the design description, which
       says 909 ps, so the grade's power and drop would rest on the 1.1 GHz
       activity.
     - Minor
     - The grade has its own description (``design_1g25.json``) with
       ``clk`` at 800 ps.
     - The grade's bench, power and drop checks in run signoff-05
   * - 29
     - The read-back put the ``BUFx2`` driver on every input, ``pclk``
       included, but launched the top's registers at the model's clock tree
       path from the ideal edge, so only the capture side carried the driver
       into the larger ``pclk`` pin. Flat timing set up the same way would
       keep that offset and call for hold buffers that the block does not
       need.
     - Serious
     - Measured on 5aa5b5a: the driver took 10.6 ps at FF and made the
       +0.08 ps at ``apb_paddr[9]``, where flat timing gives +14.67 ps and
       the block +7.03 ps with an ideal edge. The read-back and
       ``scripts/flat_ports.tcl`` now clock the top's registers from the
       driven clock pin plus the stated insertion, with the driver on clock
       and data pins alike and the top's own 5% derates. Flat timing agrees
       with the block, so the layout takes no hold repair.
     - Run apb-01, ``make read_views`` at both periods
   * - 30
     - Telling the builder the gated subtrees' delays would stop it padding
       the rest, but leave the registers under the 75 deeper gates about
       22 ps late at SS, against +30.4 ps of setup at 800 ps and +6.4 ps of
       hold at FF.
     - Serious
     - No latency is given to any branch. Both attempts leave the builder to
       balance every branch, and the kept tree's port registers lie within
       7.6 ps of the registers' mean at SS and 3.0 ps at FF.
     - Run tree-01 (setup by unit at the tree stage, the clock report)
   * - 31
     - The builder's figures differ from the final clock report by several
       ps, against a 3 ps window, and hold buffers and clock power come only
       from a whole sign-off.
     - Serious
     - Trees were shortlisted at the tree stage against 5aa5b5a's builder
       figures, and three went through the final stage, where the clock
       report, the port hold check, the repair gate at 800 ps, timing at
       909 ps on the same extraction and the hold buffers by class judged
       them. Only the kept tree was signed off.
     - Run tree-01
   * - 32
     - Part of ``pclk``'s growth is the port driver into its 7.8 fF pin, not
       tree depth, and the notes gave the insertion with the driver while the
       model gives it without.
     - Serious
     - Measured: the driver into the pin took 16.6 of the 35.6 ps added at
       SS and 9.1 of the 22.3 ps at FF. The pin drove a root buffer pulled
       50 um north by one synchronizer flop 117 um from the rest. The flow
       now keeps a ``pclk`` synchronizer's first stage beside its second, so
       the pin's wire is 0.5 fF and its capacitance 3.0 fF in the FF model.
       The notes give each insertion with and without the driver.
     - Runs tree-01 and signoff-06, the models read back
   * - 33
     - Deciding the APB figure before the tree, a partial record, or a
       model fix that changes ``views/`` without a renewal would each show
       only at the end of a four-hour release run.
     - Serious
     - The tree came first (tree-01), then the APB decision on it (apb-01),
       then the views and notes, committed, then one whole ``--record`` run
       of both configurations, and the release run last, from a clean
       checkout in a session of its own. The first record run (signoff-06)
       lost its grade half to a machine stop; the second (signoff-07) passed
       both configurations and wrote the record, and the release run
       (release-1.2) passed both at 8803f67.
     - Runs signoff-07 and release-1.2
