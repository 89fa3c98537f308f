#!/usr/bin/env python3
# Scan enable cut at one flop
# Deliberate test fault: the first scan flop of the output stream unit in the
# final netlist gets its scan enable tied low, so it captures its functional
# input during shift and breaks its chain, and the scan shift simulation must
# see the wrong bits at the chain's output.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/final/sibia_nr.v"
with open(path) as handle:
    text = handle.read()

flop = re.search(r"^ SDFH\w+ \\u_nr_back\.u_axis_out\.\S+\s+\(.*?\);", text, re.M | re.S)
if not flop or ".SE(" not in flop.group(0):
    sys.exit("scan fault: no scan flop of u_axis_out in " + path)
cut = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", flop.group(0))
with open(path, "w") as handle:
    handle.write(text[:flop.start()] + cut + text[flop.end():])

print("scan fault: scan enable tied low at " + flop.group(0).split()[1])
