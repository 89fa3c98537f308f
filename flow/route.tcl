# Routing

read_db $::env(BUILD_DIR)/hold/sibia_nr.odb
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] hold_edge.tcl]

set out_dir $::env(BUILD_DIR)/route
file mkdir $out_dir

# Read the constraints behind the built tree, with an ideal edge at the data pins for hold
read_hold_edge_constraints $::env(SDC_FUNC) $out_dir

# Route signals and clocks on M2 to M7, keeping a quarter of each layer for the detailed router
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Keep vias off the macros' pin columns.
# Every signal pin of the kit's memories lies 24 nm from the macro's own M4
# supply strips, so a V4 dropped onto a pin from above shorts to a strip. The
# router takes that way to pins whose drivers sit beyond the macro's far side
# (the aggregation banks over the pixel output channel). With V4 blocked over
# the pin column, every pin is entered along M4 from outside the macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set v4 [[[ord::get_db] getTech] findLayer V4]
set reach [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr pins
  }
  set pin_x [expr {$pin_x / $pins}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set edge [$box xMin]
  } else {
    set edge [$box xMax]
  }
  odb::dbObstruction_create $block $v4 [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]
}
puts "route: V4 blocked over the pin columns of the macros"

# Route globally; the M7 blockages on the reserved tracks take their capacity
# away, and any overflow stops the stage here, ahead of detailed routing
puts "route: global route"
global_route -guide_file $out_dir/sibia_nr.guide \
  -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "route: global"

# Repair setup and hold on the global routes, and route the changed nets again.
# Setup is repaired to 20 ps, since the worst paths on global routes have
# read 16 to 19 ps below their extracted slack at SS; the margin keeps the
# extracted slack from resting on which paths repair happened to pass by.
puts "route: repairing timing on the global routes"
global_route -start_incremental
repair_timing -setup -setup_margin 20
write_db $out_dir/sibia_nr_prehold.odb
repair_timing -hold -hold_margin 2
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage "route: repaired"
report_clocks "route: repaired"
write_db $out_dir/sibia_nr_global.odb

# Route in detail
puts "route: detailed route"
detailed_route -output_drc $out_dir/violations.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Check antennas
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "route: $antennas antenna violations"

# Fill the rows. Only fillers without metal go in after routing, so that no
# shape lands beside a routed wire.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Write the routed design, ahead of extraction, which drops the router's patches
write_db $out_dir/sibia_nr.odb
write_def $out_dir/sibia_nr.def
write_verilog $out_dir/sibia_nr.v
puts "route: written to $out_dir"

# Report timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage route
report_clocks route
