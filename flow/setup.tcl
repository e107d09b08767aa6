set platform $env(FLOW_HOME)/platforms/asap7
set build_dir $env(BUILD_DIR)
set_thread_count $env(FLOW_THREADS)

# libraries
define_corners ss ff
foreach corner {ss ff} {
  set process [string toupper $corner]
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

proc read_physical_libraries {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  read_lef $::platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $::platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $::platform/lef/fakeram_256x128.lef
}

proc load_stage {name {constraints 1}} {
  read_db $::build_dir/$name.odb
  if {$constraints} { load_constraints }
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# with scan_free the scan enable has no case analysis, so that port buffering and electrical repair reach it
proc load_constraints {{scan_free 0}} {
  if {$scan_free} { set ::flow_scan_free 1 } else { unset -nocomplain ::flow_scan_free }
  read_sdc constraints/func.sdc
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* ICGx*DC* SDFL* SDFHx4*}
}

# constraints read again once parasitics stand, so that the port budgets count from the register at the mean
# arrival that these parasitics give, as sign-off picks it, and the parasitics annotated again for the SDC's loads;
# a constraint read adds to the last, so a free scan enable also loses the case analysis that it had
proc constrain_with {parasitics {scan_free 0}} {
  uplevel #0 $parasitics
  load_constraints $scan_free
  set_propagated_clock [all_clocks]
  if {$scan_free} { unset_case_analysis [get_ports scan_en] }
  uplevel #0 $parasitics
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
