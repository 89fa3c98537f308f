#!/usr/bin/env python3
# Wire on a reserved M7 track
# Deliberate test fault: the first M7 wire of a signal net in the final DEF is
# moved onto the nearest reserved track, and the M7 track check must report it.

import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/pnr/final/sibia_nr.def"
wire = re.compile(r"^(\s+NEW M7 \( )(\d+)( \d+ \) \( \* \d+ \).*)$")
moved = None
in_nets = False

with open(path) as source, open(path + ".fault", "w") as target:
    for line in source:
        if line.startswith("TRACKS X") and line.split()[-2] == "M7":
            first, step = int(line.split()[2]), int(line.split()[6])
        elif line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets and moved is None and wire.match(line):
            start, x, rest = wire.match(line).groups()
            track = (int(x) - first) // step
            reserved = track + (2 - track % 3) % 3
            moved = first + reserved * step
            print(f"m7 fault: wire at x = {x} moved to the reserved track at x = {moved}")
            line = f"{start}{moved}{rest}\n"
        target.write(line)

if moved is None:
    sys.exit("m7 fault: no M7 wire found in the nets of " + path)
os.replace(path + ".fault", path)
