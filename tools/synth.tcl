# gatesyn tools/synth.tcl OUT_DIR TOP SDC THREADS RTL_FILES..
set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set sdc_file [lindex $argv 2]
set threads [lindex $argv 3]
set rtl_files [lrange $argv 4 end]
set_thread_count $threads

# slow corner libraries, LVT ahead of SLVT, the SRAM last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef

# flip-flops map to DFFHQN, whose scan twin SDFH the flow swaps in later
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx*DC*}

# the SLVT twin costs extra, which keeps it to the late paths
set_layout_estimate -figures {leak_price 0.6}

# registers stay as written, so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

read_rtl -top $top {*}$rtl_files
# scan_en stays free as in the layout flow; held at 0 together with the crossing bounds it leaves no enable
# that the clock gating may take
set ::env(FLOW_SCAN_FREE) 1
read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
write_hints $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 4 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
