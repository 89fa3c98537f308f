# Sibia-NR synthesis

# Arguments: the output folder, then the RTL sources
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set top sibia_nr
if {[info exists ::env(SYNTH_TOP)]} {
    set top $::env(SYNTH_TOP)
}
file mkdir $out_dir

set_thread_count 4

# Read the slow-corner LVT cells, then the memories
# The first library sets the units, so a cell library in ps and fF comes
# ahead of the memories, which are in ns and pF.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Keep to the platform's cells
# Unlike the platform, leave ICG usable: the clock gate wrapper instantiates
# it, and synthesis infers no gates of its own.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Map flops only to DFFHQN, whose scan twin SDFH replaces it after the
# floorplan. DFFHQx4 and the others have no such twin.
set_dont_use {DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}

# Register policy
# Keep every register under its own name and polarity, so that the
# netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the named parts apart when counting cells by unit
if {[info exists ::env(SYNTH_KEEP)]} {
    set_keep_hierarchy $::env(SYNTH_KEEP)
}

# The constraints take the core period and crossing bound from make, and an
# unset one would only warn here, leaving the clock out
foreach name {CORE_PERIOD CROSSING_BOUND} {
    if {![info exists ::env($name)]} {
        error "synthesis: $name is not set"
    }
}

# Read the design and its functional constraints
set_reset_inputs {rst_n presetn}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Build for the core clock
synthesize -stages $out_dir/stages

# Report
report_results
report_cell_usage
report_wns
report_tns
report_checks -path_count 5

# Write the netlist
write_netlist $out_dir/$top.v
