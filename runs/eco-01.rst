eco-01: timing repair on the routed design
==========================================

The flow had no stage between detailed routing and the final design, and its
own final report read the worst FF hold slack as 5.6 ps where the sign-off
run signoff-02 read 2.9 ps on the same endpoint. This run finds the cause,
adds the repair stage, and tries it on a routed design with planted misses.

Why the flow read hold 2.7 ps better
------------------------------------

The endpoint is the same in both reports: ``scan_in[0]`` through one hold
buffer into the SI pin of the first flop of chain 0 (``retired_address[4]``
of aggregation lane 0). Each cause was measured alone on the routed
database of signoff-02, timing that one path at FF in the router:

======================================================  =========  ========
Session                                                 Slack      Change
======================================================  =========  ========
Flow final report: SS and FF loaded, router's SPEF      5.62 ps
FF alone, router's SPEF                                 5.10 ps    -0.52
FF alone, router's SPEF with the kit's via resistances  5.10 ps    0
FF alone, the sign-off command's SPEF                   3.11 ps    -1.99
The sign-off command's own report                       2.90 ps    -0.21
======================================================  =========  ========

* Parasitics, 2.0 ps. The router's extraction puts 0.642 fF on the hold
  buffer's output net where the sign-off SPEF has 0.625 fF, so the buffer is
  slower and the path later. OpenROAD's extraction of the routed DEF, with
  the kit's via resistances set on the cut layers and the kit's rules, gives
  a SPEF equal to the sign-off one apart from its date line.
* Corners in one session, 0.5 ps. The port budgets count from a reference
  register picked nearest the mean clock arrival. With both corners loaded,
  the pick is made against both, and the input delay at FF moved by 0.5 ps.
* Timer, 0.2 ps. The router's timer and the sign-off command's read the same
  SPEF and constraints 0.2 ps apart on this path.

Derates and constraints are not a cause: both sessions read
``constraints/func.sdc`` with its 5% and 10% derates. The flow leaves
``scan_en`` free, so it times more paths than sign-off's func mode, never
fewer.

The stage
---------

``make eco`` (and every build, since the final stage reads its result) runs
the stage in ``build/pnr/eco``:

1. Extract the routed DEF with OpenROAD, as above (``flow/eco_extract.tcl``).
2. Judge SS and FF, each in a session of its own (``flow/eco_judge.tcl``):
   worst setup and hold slack, the endpoints below a floor of 1 ps, and the
   slew, capacitance and fanout violations.
3. Repair (``flow/eco.tcl``). With no miss at either corner, the routed
   database, DEF and netlist go on unchanged and ``changes.txt`` says
   ``unchanged``. Otherwise the stage reads the SPEF at both corners,
   removes the fillers, runs only the repairs that a miss calls for
   (``repair_design``, ``repair_timing -setup`` or ``-hold``, with 2 ps of
   margin), legalizes the new and resized cells with every other cell
   locked, unroutes each net whose pins or cells changed, routes those nets
   globally and in detail, stops on any router violation, fills the rows
   again and lists each inserted, resized, moved and removed cell.
4. Extract the repaired DEF again and judge it at both corners. Any miss left
   fails the build. The final stage takes this SPEF for the hand-off.

Trial with planted misses
-------------------------

A copy of the routed database was repaired against a copy of the
constraints with the core period cut from 909 to 869 ps and the hold
uncertainty raised from 8 to 12 ps (``make eco`` with ``PNR_DIR`` and
``SDC_FUNC`` pointing at the copies). That is 4 ps taken from every setup
and every hold path.

==========================  ===============  ===============
Figure                      Routed           Repaired
==========================  ===============  ===============
Setup at SS                 -3.96 ps, 3      +10.44 ps, 0
Hold at FF                  -0.89 ps, 1      +5.36 ps, 0
Hold at SS                  +13.67 ps        +19.53 ps
Slew, capacitance, fanout   0, 0, 0          0, 0, 0
==========================  ===============  ===============

The counts are endpoints below the 1 ps floor. Setup repair resized 5 cells
to another threshold voltage. Hold repair, with its 2 ps margin, took every
endpoint within 2 ps of the tighter uncertainty, so it inserted 1,924 hold
buffers and resized 719 cells. 5,143 nets were routed again, the router
ended with 0 violations and 0 antenna violations, and the stage took under
a minute besides the two extractions of about two and a half minutes each.
The copies were not kept and this trial did not go through the sign-off
command, since that reads the committed constraints.

On the committed design
-----------------------

On the routed design of this commit the judgement found no miss (setup at SS
+36.04 ps, hold at FF +3.11 ps, hold at SS +17.67 ps, no slew, capacitance or
fanout violation), so the stage passed the routed design on unchanged.
