# Sibia-NR functional mode

# Core period and crossing bound of the configuration, in ps.
# Each sign-off configuration and the flow set both; 909 for the 1.1 GHz part
# and 800 for the 1.25 GHz grade.
set core_period $::env(CORE_PERIOD)
set crossing_bound $::env(CROSSING_BOUND)

# Core and APB clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories by 10%, because the kit gives them a typical view only
set memories [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Hold scan_en low at sign-off only. The flow leaves it free, so that placement
# and repair see the shift paths through the scan flops and clock gates too.
set signoff_run [info exists ::env(SIGNOFF_MODE)]
if {$signoff_run} {
    set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Pixel input
set pixel_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core -max 364 $pixel_in
set_input_delay {*}$core -min 0 $pixel_in
set_output_delay {*}$core -max 364 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Pixel output
set pixel_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core -max 409 $pixel_out
set_output_delay {*}$core -min 0 $pixel_out
set_input_delay {*}$core -max 409 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# APB
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 2500 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 2500 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan ports
# Chain 7 starts with the APB flops, so its input is timed against pclk.
set_input_delay {*}$core -max 364 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$apb -max 364 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max 364 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Scan enable into the APB flops
# The flow leaves scan_en free and times its change at the port budget against
# the clock of each flop that it reaches: clk above, and pclk for the APB flops
# at the head of chain 7. Each flop is timed against its own clock only, since
# the two clocks are asynchronous and the tester changes scan_en with both
# stopped. Sign-off holds scan_en by case analysis in both modes, so only the
# flow times it.
if {!$signoff_run} {
    set_input_delay {*}$apb -max 364 -add_delay [get_ports scan_en]
    set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
    set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
}

# Resets
# Both resets are asynchronous at the pins and reach only the first stage of a
# two-flop reset synchronizer. Time each against its own clock at the port
# budget, so that the synchronizer's first stage is a constrained endpoint.
set_input_delay {*}$core -max 364 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 364 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# APB request into the core
# The request passes a two-flop synchronizer in the core domain. Bound the wire
# into its first stage at one core period, and drop hold across the clocks.
set request_sync [get_pins {u_nr_control.u_apb_crossing.u_request_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
set_false_path -hold -from [get_clocks pclk] -to $request_sync

# Acknowledge and core reset into the APB side
# Both pass two-flop synchronizers in the pclk domain. Bound the wires into the
# first stages at one core period, and drop hold across the clocks.
set apb_sync [get_pins {u_nr_control.u_apb_slave.u_acknowledge_sync.meta*/D u_nr_control.u_apb_slave.u_core_reset_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $apb_sync
set_false_path -hold -from [get_clocks clk] -to $apb_sync

# APB address and write data
# These registers are held from before the request rises until after the
# acknowledge falls, so the core reads them only when they are stable. Bound
# them at one core period so the request, two synchronizer stages later, still
# finds them settled.
set request_hold [get_cells {u_nr_control.u_apb_slave.request_addr* u_nr_control.u_apb_slave.request_write* u_nr_control.u_apb_slave.request_wdata*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_hold -to [get_clocks clk]
set_false_path -hold -from $request_hold -to [get_clocks clk]

# Core read data
# The response registers are loaded before the acknowledge rises and held
# until the next request, so the APB side reads them only after the
# synchronized acknowledge. Bound them at one core period for the same reason.
set response_hold [get_cells {u_nr_control.u_apb_crossing.response_data* u_nr_control.u_apb_crossing.response_error*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $response_hold -to [get_clocks pclk]
set_false_path -hold -from $response_hold -to [get_clocks pclk]

# Scan path into the core section of chain 7
# A lockup latch on pclk hands chain 7 from the APB flops to the core flops.
# The path carries data only in shift, where both clocks are one tester
# clock, so here it is bounded at one core period like the other crossings.
set lockups [get_cells -quiet -filter "ref_name =~ DLL*" *]
if {[llength $lockups]} {
    set_max_delay $crossing_bound -ignore_clock_latency -from $lockups -to [get_clocks clk]
    set_false_path -hold -from $lockups -to [get_clocks clk]
}
