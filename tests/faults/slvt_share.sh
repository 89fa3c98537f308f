#!/bin/bash
# SLVT share over its limit
# Deliberate test fault: every LVT and RVT standard cell of the final DEF
# becomes its SLVT twin, as a repair that swaps without bound would leave it,
# and the threshold-voltage share check must refuse the share. Swapping the
# LVT cells alone left this layout at 27.8% SLVT, under the 32% limit, since
# most of its cells are RVT.
set -euo pipefail

def=${1:-build/pnr/final.def}
sed -i -E '/^COMPONENTS /,/^END COMPONENTS/ s/^(\s+- \S+ \S+_ASAP7_75t_)(L|R) /\1SL /' "$def"
echo "slvt fault: every LVT and RVT cell of $def swapped for its SLVT twin"
