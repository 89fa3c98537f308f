# Parasitic extraction of a routed DEF

source [file join [file dirname [info script]] kit_views.tcl]
read_def $::env(ECO_DEF)

# Give the cut layers the kit's via resistances, in ohms.
# The technology LEF has none, and the platform's set_layer_rc values reach
# only the estimates, so without this every via would extract as a short.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's one set of rules and write the wires
set platform $::env(PLATFORM_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
puts "eco extract: [file tail $::env(ECO_DEF)] written to $::env(ECO_SPEF)"
