signoff-06: the kept clock tree, 1.1 GHz configuration only
===========================================================

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran at commit b486a58
(the clock tree kept in run tree-01, with its Liberty models) in a fresh clone
with an empty build folder, on 2026-12-22. The eight project checks passed,
and the 1.1 GHz configuration ``sibia_nr`` ended in SIGNOFF PASS. The machine
stopped while the grade ``sibia_nr_1g25`` was running, and its build folder
and the clone's record were lost with it, so this run wrote no record that
was kept: runs/signoff.csv still holds signoff-05's figures. A second record
run, at a later commit whose flow inputs are unchanged, was started in the
next session and had not finished when these notes were written.

Verdict line of ``sibia_nr``::

    SIGNOFF PASS sibia_nr: 30 passed; not applicable: frozen, antenna, levels, record

Figures of ``sibia_nr`` from its report, beside signoff-05 (previous tree):

==========================================  ==================  ==================
Figure                                      signoff-06          signoff-05
==========================================  ==================  ==================
Setup slack, functional, SS / TT / FF (ps)  +140.1 / +247.5 /   +139.4 (SS)
                                            +296.7
Hold slack, functional, SS / TT / FF (ps)   +21.7 / +12.4 /     +6.4 (FF)
                                            +6.6
Shift setup SS / hold FF (ps)               +179.6 / +6.6       +188.8 / +6.4
Power, leakage, clock, macros (mW)          117.40, 1.56,       see signoff-05
                                            9.22, 67.10
Static drop VDD / VSS                       1.543% (10.8 mV) /  see signoff-05
                                            0.891% (6.24 mV)
Cells: synthesis / placed                   99,105 / 115,838    see signoff-05
Cell area (um2), utilization                20,559.6, 45.2%     see signoff-05
Wire length (um)                            741,859             see signoff-05
DRC, LVS shorts and opens                   0; 0 and 0 of       0; 0 and 0
                                            127,521 nets
Mutants killed, lines, branches             90% / 95%, 99.42%,  as signoff-05
                                            98.97%
Clock latency, port skew (ps)               288.0, 11.6 (151    see signoff-05
                                            port registers)
==========================================  ==================  ==================

The worst setup path at SS is the divider's, as in signoff-05. Hold at FF is
0.2 ps better than signoff-05's; the cells placed are 5.2% more, from the
hold buffers that the clock gates' new places call for (run tree-01).

Not run: the grade's configuration, and so the record of both. These figures
were read from the run's report while it ran; the report itself was on the
machine that stopped.
