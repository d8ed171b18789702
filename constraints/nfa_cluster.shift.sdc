set period 10000

# clocks at the shift rate
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name ring_clk -period $period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The tile's timing views hold its derates in their setup and hold checks and
# none in their delay arcs, so these lines derate each tile once, whether it
# is read as a view or as a netlist.

# the SRAM models have only a typical view, so they carry twice the derate
set macros [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# test mode
# every flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports m_res_*]

source /opt/signoff/sdc.tcl

# scan chains, south edge
# chains 0 to 8 shift on core_clk and chain 9 on ring_clk
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$core -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[9]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[9]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[9]}]

# functional ports at the tester
# the tester drives and strobes them like the scan ports
set core_in [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* m_res_ready}]
set core_out [get_ports {s_axis_tready m_res_valid m_res_data*}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set ring_in [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# resets
# Both resets are asynchronous at the ports and enter two-stage synchronizers
# in each domain, so the port paths are bounded to one shift period with hold cut.
# The zero input delays only give the timer an arrival to bound.
set resets [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from $resets $period
set_false_path -hold -from $resets

# crossings between core_clk and ring_clk
# The clocks stay asynchronous while shifting and every chain keeps to one
# domain, so the paths that remain between them are bounded with hold cut.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
