# Timing model of one corner

read_db $::env(BUILD_DIR)/final/sibia_nr.odb
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set out_dir $::env(BUILD_DIR)/views

# Read this corner's libraries alone, so that no delay of the other corner leaks into the model
source [file join [file dirname [info script]] corner.tcl]
read_corner_libraries $platform $corner

# Read the extracted wires, then the constraints without port drivers behind the
# tree, then the wires again, because a port load set after them is timed wrongly
read_spef $::env(BUILD_DIR)/final/sibia_nr.spef
set ::clock_tree_built 1
read_sdc $out_dir/sibia_nr_views.sdc
read_spef $::env(BUILD_DIR)/final/sibia_nr.spef

# Write the model
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name sibia_nr_$corner -cell_name sibia_nr $out_dir/sibia_nr_$corner.lib
puts "liberty: $out_dir/sibia_nr_$corner.lib written for [string toupper $corner]"
