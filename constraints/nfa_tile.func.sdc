set period 1176

# core clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode
# Scan shift is timed in the shift mode, so the enable is held low here. The
# layout flow sets SCAN_EN_FREE to leave it free, so that hold repair also
# covers the shift paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set inputs [get_ports {core_rst_n cls_* ctx_rest_* ctx_save_grant ctx_save_beat ctx_save_live res_credit cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in*}]
set outputs [get_ports {ctx_save_data* res_valid res_data* res_full cfg_rdata* tile_busy scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 $outputs

# spine ports
# Every tile port is registered inside the tile and at the spine, so the
# spine side gets 600 ps for its clock-to-output and the channel wire, and the
# tile keeps the other 541 ps after uncertainty.
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival core_clk]
set_input_delay {*}$spine -max 600 $inputs
set_input_delay {*}$spine -min 20 $inputs
set_output_delay {*}$spine -max 600 $outputs
set_output_delay {*}$spine -min 0 $outputs
