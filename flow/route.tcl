source flow/setup.tcl
source tools/layout_hooks.tcl
load_stage 5_cts
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# global routing, with the SRAM channels' mouths kept open
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build_dir/congestion.rpt

# electrical repair on the global routes with the scan enable free, since the scan outputs' long wires from the
# chains' ends carry a constant in functional mode and sign-off still holds their slew; extraction read such wires
# up to a quarter slower than this estimate, so a quarter of each slew limit is kept in hand
load_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design -slew_margin 25
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup

# hold on global routes: sign-off read the extracted hold slack of release 1.1's layout at most 4.4 ps under this
# estimate, at the endpoints that the estimate put within 10 ps of zero, so a margin of 5 ps leaves few to mend
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_hold_misses 5.0
set_dont_use $hold_cells
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64

# the last misses on extracted wires, which sign-off read within 1.8 ps of at those endpoints, mended in place
unset_dont_use $hold_cells
repair_hold_routed 3.0 $platform/rcx_patterns.rules
set_dont_use $hold_cells
check_placement
report_worst_slack -max
report_worst_slack -min
save_stage 6_route
