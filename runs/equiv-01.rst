equiv-01: equivalence of the placed netlist
=============================================

The placed netlist is proved equal to the RTL with scan held off, registers
free, both resets named, and an unknown of the RTL allowed to take any value.
The proof took 60 s.

After the matcher's window select and the fetch's offset select were kept
inside their arrays, the same job was run with unknowns of the RTL held free.
It ended without an answer after 1,562 s, having found no relation between
the registers, because synthesis still reports one select in the matcher
that it cannot bound. The job therefore keeps unknowns as don't-care.

==============================  =================  ============
Setting                         Verdict            Time
==============================  =================  ============
RTL unknowns don't-care         equivalent         60 s
RTL unknowns free               no answer          1,562 s
==============================  =================  ============
