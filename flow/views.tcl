set platform $env(FLOW_HOME)/platforms/asap7
set build_dir $env(BUILD_DIR)
set view $env(VIEW)
set_thread_count $env(FLOW_THREADS)

# abstract: M1 to M7 are closed over the whole block, so the chip routes no signal across it; M8 and M9 keep
# their own shapes, so the chip's mesh can meet the M9 straps
if {$view eq "lef"} {
  read_db $build_dir/7_final.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef $build_dir/oleron_view.lef
  exit
}

# constraints of one mode with every procedure resolved, so that the chip reads them without the sign-off command's
# procedures; the port budgets stand at the registers' mean insertion delay of the routed tree
if {[string match sdc_* $view]} {
  set mode [string range $view 4 end]
  source flow/setup.tcl
  read_db $build_dir/7_final.odb
  read_spef $build_dir/7_final.spef
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $build_dir/oleron_$mode.sdc
  exit
}

# timing model of one corner; a session with both corners loaded gives the fast model the slow clock-to-output
set process [string toupper $view]
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $build_dir/7_final.odb

# the model counts a driving cell into every arc, so the constraints leave it out
source tools/timing_hooks.tcl
time_inputs_apart
set ::views_without_driver 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/7_final.spef

write_timing_model -library_name oleron_$view $build_dir/oleron_$view.lib
