source flow/setup.tcl
load_stage 5_cts
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# global routing, with the SRAM channels' mouths kept open
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 0.010
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64
check_placement
report_worst_slack -max
report_worst_slack -min
save_stage 6_route
