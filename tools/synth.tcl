lassign $argv top out_dir sdc threads file_list
set boxes [lrange $argv 5 end]
set_thread_count $threads

# slow corner, LVT and RVT
set lib_dir $::env(ASAP7_LIB_DIR)
foreach vt {L R} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}

# macros last, since the first library sets the units
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Flops are mapped to DFFHQN only, which the flow swaps one for one to SDFH
# after the floorplan. The weak fractional cells follow the platform's list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set handle [open $file_list]
set files [split [string trim [read $handle]] "\n"]
close $handle
foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$files

# constraints
read_sdc -read_dir /opt/signoff $sdc

# clock gates
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 3 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
