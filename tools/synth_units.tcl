# Cell count of each unit: the flat synthesis with its cells grouped into the RTL's modules
# Words: output folder, functional SDC, then the RTL files in order

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

foreach flavor {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach macro {fakeram7_2048x39 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF*
  DFF*_SL ICG*_SL CKINV*_SL
}

# Logic is optimized across the borders as in the real run, then grouped by module
set_keep_hierarchy -all -across
read_rtl -top sunshine_dfa {*}$rtl_files
set_reset_inputs {rst_core_n rst_pkt_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L
read_sdc -read_dir /opt/signoff $sdc_file
set_thread_count 8
synthesize
report_cell_usage > $out_dir/unit_usage.txt
report_results > $out_dir/unit_results.txt
