#!/bin/sh
# Kit cell models for simulation
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
source_file=$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
out_dir=$root/build/sim
out_file=$out_dir/asap7_icg_L.v

# Check the kit model
if [ ! -f "$source_file" ]; then
    echo "sim_cells: missing $source_file" >&2
    exit 1
fi
mkdir -p "$out_dir"
echo "sim_cells: reading $source_file"

# Copy the latch primitive and the clock gates
# The kit ships only the RVT models. The LVT cells share their function, so
# the copy renames the cells to the LVT names that the RTL instantiates.
{
echo '`timescale 1ns/10ps'
awk '
    /^`ifdef _udp_def_altos_latch_$/ { keep = 1 }
    /^`celldefine/ { next }
    /^module ICG/ { keep = 1; print "`celldefine" }
    keep { print }
    /^`endif/ && keep && !in_module { keep = 0 }
    /^module ICG/ { in_module = 1 }
    /^endmodule/ && in_module { in_module = 0; keep = 0; print "`endcelldefine" }
' "$source_file" | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g'
} > "$out_file"

# Check the copy
cells=$(grep -c '^module ICG.*_ASAP7_75t_L' "$out_file" || true)
if [ "$cells" -eq 0 ] || ! grep -q '^primitive altos_latch ' "$out_file"; then
    echo "sim_cells: no clock gate model written" >&2
    exit 1
fi
echo "sim_cells: wrote $cells clock gate cells to $out_file"
