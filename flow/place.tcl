# Global placement

read_db $::env(BUILD_DIR)/pdn/sibia_nr.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

# Read the functional constraints
read_sdc_strict $::env(SDC_FUNC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place globally, timing driven
puts "place: global placement"
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Repair slew, capacitance and fanout, then legalize
puts "place: repairing the design"
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at the slow corner
puts "place: repairing setup"
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report setup at SS, utilization and cells
estimate_parasitics -placement
puts "place: setup at SS with OCV and uncertainty"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner ss -group_path_count 5 -format end
report_checks -path_delay max -corner ss -fields {slew cap fanout}
report_design_area
puts "place: [llength [get_cells *]] instances"
puts "place: scan_en drives [llength [get_pins -of_objects [get_nets scan_en] -filter direction==input]] pins directly"

# Check constraints, macros and supplies
set out_dir $::env(BUILD_DIR)/place
file mkdir $out_dir
check_constrained $out_dir/unconstrained.rpt
check_macros
check_supplies

# Write the placed design
write_db $out_dir/sibia_nr.odb
write_def $out_dir/sibia_nr.def
write_verilog $out_dir/sibia_nr.v
puts "place: written to $out_dir"
