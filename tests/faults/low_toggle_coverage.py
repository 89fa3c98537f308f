#!/usr/bin/env python3
# Transform unit left idle
# Deliberate test fault: the merged coverage file loses every toggle count of
# the transform unit, as a bench that never fed it would leave it, and the toggle
# coverage check must fall below its limit.

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/toggle_coverage/coverage.dat"
unit = "\x01h\x02sibia_nr_tb.dut.u_nr_transform"
count = re.compile(r"' \d+$")
cleared = 0

with open(path, encoding="utf-8") as handle:
    lines = handle.read().splitlines()
for index, line in enumerate(lines):
    if unit in line and "\x01t\x02toggle" in line:
        lines[index] = count.sub("' 0", line)
        cleared += 1
with open(path, "w", encoding="utf-8") as handle:
    handle.write("\n".join(lines) + "\n")

print(f"toggle fault: {cleared} toggle points of u_nr_transform cleared in {path}")
if not cleared:
    sys.exit(1)
