# Sibia-NR scan shift mode

# Crossing bound of the configuration, in ps: one core period, as in the
# functional mode
set crossing_bound $::env(CROSSING_BOUND)

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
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

# Hold scan_en high: this mode only shifts
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Core-clock ports at the tester budget
set core_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser scan_out[*]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# APB-clock ports at the tester budget
# Chain 7 starts with the APB flops, so its input is timed against pclk.
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[7]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Resets
# Both resets are asynchronous at the pins and reach only the first stage of a
# two-flop reset synchronizer. Time each against its own clock at the port
# budget, so that the synchronizer's first stage is a constrained endpoint.
set_input_delay {*}$core -max 4000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 4000 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# APB crossings
# The functional crossings keep their bounds in this mode too. The shift
# clocks come from separate pins and trees, and these data inputs are not
# selected while scan_en is high, so hold across the clocks is not checked.

# Bound the request into its core-side synchronizer at one core period
set request_sync [get_pins {u_nr_control.u_apb_crossing.u_request_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
set_false_path -hold -from [get_clocks pclk] -to $request_sync

# Bound the acknowledge and core reset into their APB-side synchronizers
set apb_sync [get_pins {u_nr_control.u_apb_slave.u_acknowledge_sync.meta*/D u_nr_control.u_apb_slave.u_core_reset_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $apb_sync
set_false_path -hold -from [get_clocks clk] -to $apb_sync

# Bound the held address and write data at one core period
set request_hold [get_cells {u_nr_control.u_apb_slave.request_addr* u_nr_control.u_apb_slave.request_write* u_nr_control.u_apb_slave.request_wdata*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_hold -to [get_clocks clk]
set_false_path -hold -from $request_hold -to [get_clocks clk]

# Bound the held read data and error at one core period
set response_hold [get_cells {u_nr_control.u_apb_crossing.response_data* u_nr_control.u_apb_crossing.response_error*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $response_hold -to [get_clocks pclk]
set_false_path -hold -from $response_hold -to [get_clocks pclk]
