set platform $env(FLOW_HOME)/platforms/asap7

# the hand-off netlist and parasitics at the slow corner
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_verilog $env(VIEW_NETLIST)
link_design oleron
if {[info exists env(VIEW_SPEF)]} { read_spef $env(VIEW_SPEF) }
set ::clock_tree_built 1

# from the views folder, so that a relative path in an SDC resolves there
set sdc [file normalize $env(VIEW_SDC)]
cd $env(VIEW_ROOT)
puts "view sdc: reading $sdc"
read_sdc $sdc
puts "view sdc: [file tail $sdc] read"
