#!/bin/bash
# Latch in the final layout
# Deliberate test fault: the first scan flop of the output stream unit in
# the final DEF becomes a transparent-high latch, as an incomplete assignment in
# the RTL would infer one, and the floorplan check must find it.
set -euo pipefail

def=${1:-build/pnr/final.def}
sed -i -E '0,/^(\s+- u_nr_back\.u_axis_out\.\S+) SDFHx[0-9]_ASAP7_75t_(\S+) /s//\1 DHLx1_ASAP7_75t_\2 /' "$def"
grep -m 1 ' DHLx1_ASAP7_75t_' "$def" | sed 's/^ *- /latch fault: /'
