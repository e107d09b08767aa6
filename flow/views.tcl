# timing view of the finished block for one corner; a session holds one corner, so the fast view keeps its own
# clock-to-output times
source flow/setup.tcl
set ::views_without_driver 1
set ::clock_tree_built 1
load_stage 7_final
set_propagated_clock [all_clocks]
read_spef $build_dir/7_final.spef
write_timing_model -corner $env(VIEW_CORNER) -library_name oleron_$env(VIEW_CORNER) $build_dir/oleron_$env(VIEW_CORNER).lib
