source flow/setup.tcl
load_stage 6_route
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

filler_placement [concat {*}[lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { list ${cell}_ASAP7_75t_L ${cell}_ASAP7_75t_SL }]]
global_connect
check_placement

save_stage 7_final
write_verilog $build_dir/7_final.v

# parasitics and the timing views, one corner a session's worth at a time
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/7_final.spef
write_abstract_lef $build_dir/oleron.lef
