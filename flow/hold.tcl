# Hold repair

read_db $::env(BUILD_DIR)/order/sibia_nr.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] hold_edge.tcl]

set out_dir $::env(BUILD_DIR)/hold
file mkdir $out_dir

# Read the constraints behind the tree, with an ideal edge at the data pins for hold
read_hold_edge_constraints $::env(SDC_FUNC) $out_dir
estimate_parasitics -placement
report_stage "hold: before"

# Repair hold at both corners to the uncertainty and 2 ps, and legalize.
# The wires are estimated here; the repair stage on the extracted wires
# takes what global and detailed routing move.
repair_timing -hold -hold_margin 2
detailed_placement
check_placement -verbose

# Report the repaired paths
estimate_parasitics -placement
report_checks -path_delay min -corner ff -group_path_count 5 -format end
report_checks -path_delay min -corner ff -fields {slew cap fanout}
report_stage hold
report_clocks hold

# Write the database
write_db $out_dir/sibia_nr.odb
write_def $out_dir/sibia_nr.def
write_verilog $out_dir/sibia_nr.v
puts "hold: written to $out_dir"
