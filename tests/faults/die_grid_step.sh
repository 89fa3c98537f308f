#!/bin/bash
# Die one grid step off the frozen outline
# Deliberate test fault: the final DEF's die grows by one 0.27 um placement row
# at the north edge. It stays on the row and track grids and near the aspect
# ratio, which the outline item allows, so the frozen-die item must fail.
set -euo pipefail

def=${1:-build/pnr/final.def}
awk '/^DIEAREA / && !done { $8 = $8 + 270; done = 1 } { print }' "$def" > "$def.fault"
mv "$def.fault" "$def"
grep -m 1 '^DIEAREA' "$def" | sed 's/^/die fault: /'
