# Final design

read_db $::env(BUILD_DIR)/eco/sibia_nr.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]

set out_dir $::env(BUILD_DIR)/final
file mkdir $out_dir

# Check placement, supplies and wiring once more
check_placement -verbose
check_macros
check_supplies
puts "final: [check_antennas -report_file $out_dir/antenna.rpt] antenna violations"

# Write the final database, DEF and netlist
write_db $out_dir/sibia_nr.odb
write_def $out_dir/sibia_nr.def
write_verilog $out_dir/sibia_nr.v
puts "final: written to $out_dir"

# Take the wires that the repair stage extracted and judged, and read them for each corner
file copy -force $::env(BUILD_DIR)/eco/repaired.spef $out_dir/sibia_nr.spef
file mtime $out_dir/sibia_nr.spef [clock seconds]
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/sibia_nr.spef
}

# Read the constraints behind the tree, and the wires once more, because a
# port load set after the wires is timed wrongly until they are read again
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FUNC)
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/sibia_nr.spef
}

# Report timing at both corners
report_checks -path_delay max -corner ss -group_path_count 5 -format end
report_checks -path_delay min -corner ff -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage final
report_clocks final
