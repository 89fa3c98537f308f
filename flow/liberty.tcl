# Timing model of one corner

read_db $::env(BUILD_DIR)/final/sibia_nr.odb
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set out_dir $::env(BUILD_DIR)/views

# Read this corner's libraries alone, so that no delay of the other corner leaks into the model
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/$file
  }
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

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
