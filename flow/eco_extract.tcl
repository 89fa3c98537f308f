# Parasitic extraction of a routed DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(ECO_DEF)

# Give the cut layers the kit's via resistances, in ohms.
# The technology LEF has none, and the platform's set_layer_rc values reach
# only the estimates, so without this every via would extract as a short.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's one set of rules and write the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
puts "eco extract: [file tail $::env(ECO_DEF)] written to $::env(ECO_SPEF)"
