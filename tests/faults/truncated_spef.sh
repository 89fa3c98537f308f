#!/bin/bash
# Truncated final SPEF
# Deliberate test fault: the final SPEF loses its second half, as an extraction
# cut short would leave it, and the clock report must fail to read it.
set -euo pipefail

spef=${1:-build/pnr/final/sibia_nr.spef}
size=$(stat -c %s "$spef")
truncate -s $((size / 2)) "$spef"
echo "spef fault: $spef cut from $size to $((size / 2)) bytes"
