# the spliced DEF of a metal-only change as the final database, its netlist, parasitics and abstract
source flow/setup.tcl
read_physical_libraries
read_def $env(ECO_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# spares that the change took lose their dont_touch, the others keep it
set used [dict create]
set handle [open $env(ECO_CHANGE)]
while {[gets $handle line] >= 0} {
  if {[string match "spare_*" $line]} { dict set used [lindex [split $line \t] 0] 1 }
}
close $handle
set kept 0
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    $inst setDoNotTouch [expr {![dict exists $used [$inst getName]]}]
    incr kept [expr {![dict exists $used [$inst getName]]}]
  }
}
puts "eco: [dict size $used] spares used, $kept kept"

check_placement
write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog $build_dir/7_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/7_final.spef
read_spef -corner ss $build_dir/7_final.spef
read_spef -corner ff $build_dir/7_final.spef
report_worst_slack -max
report_worst_slack -min
write_abstract_lef $build_dir/oleron.lef
