#!/usr/bin/env python3
# Early scan input
# Deliberate test bug: the functional constraints give every scan_in port a
# minimum input delay 30 ps lower, as a top that launches the scan data earlier
# would, and the port hold check must find the hold misses. The fault run
# rewrites constraints/func.sdc in place in its copy of the project, so that
# the check's command is the same with and without the fault; by hand, give a
# second path to write a copy there instead.

import re
import sys

source = sys.argv[1] if len(sys.argv) > 1 else "constraints/func.sdc"
target = sys.argv[2] if len(sys.argv) > 2 else "build/port_hold_scan_in.sdc"
minimum = re.compile(r"^(set_input_delay .*-min )(-?[\d.]+) \[get_ports \{([^}]*)\}\]$")
lowered = []

with open(source) as handle:
    lines = handle.read().splitlines()
output = []
for line in lines:
    match = minimum.match(line)
    if not match:
        output.append(line)
        continue
    head, delay, ports = match.groups()
    scan = [port for port in ports.split() if port.startswith("scan_in[")]
    other = [port for port in ports.split() if not port.startswith("scan_in[")]
    if other:
        output.append(f"{head}{delay} [get_ports {{{' '.join(other)}}}]")
    if scan:
        output.append(f"{head}{float(delay) - 30:g} [get_ports {{{' '.join(scan)}}}]")
        lowered += scan

with open(target, "w") as handle:
    handle.write("\n".join(output) + "\n")
print(f"scan_in fault: minimum input delay lowered by 30 ps at {len(lowered)} ports in {target}")
if len(lowered) != 8:
    sys.exit("scan_in fault: 8 scan_in ports expected in " + source)
