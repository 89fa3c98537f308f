#!/bin/bash
# SLVT share over its limit
# Deliberate test fault: every LVT standard cell of the final DEF becomes its
# SLVT twin, as a repair that swaps without bound would leave it, and the
# threshold-voltage share check must refuse the share.
set -euo pipefail

def=${1:-build/pnr/final.def}
sed -i -E '/^COMPONENTS /,/^END COMPONENTS/ s/^(\s+- \S+ \S+_ASAP7_75t_)L /\1SL /' "$def"
echo "slvt fault: every LVT cell of $def swapped for its SLVT twin"
