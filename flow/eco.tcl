# an ECO round on the routed database: the edit script named by ECO_SCRIPT, then a local reroute
source flow/setup.tcl
load_stage 7_final
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental
source $env(ECO_SCRIPT)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt
filler_placement [concat {*}[lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { list ${cell}_ASAP7_75t_L ${cell}_ASAP7_75t_SL }]]
global_connect
save_stage 8_eco
write_verilog $build_dir/8_eco.v
