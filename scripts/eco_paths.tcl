# the worst paths at SS and FF through the output pins of every cell whose pins a change table moved
source flow/setup.tcl
read_physical_libraries
read_db $env(BUILD_DIR)/7_final.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
read_spef -corner ss $env(PATHS_SPEF_SS)
read_spef -corner ff $env(PATHS_SPEF_FF)

# the output pins of every cell whose pins the change moved
set cells [dict create]
set handle [open $env(ECO_CHANGE)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  dict set cells [lindex [split $line \t] 0] 1
}
close $handle
set outputs {}
foreach name [dict keys $cells] {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] { lappend outputs $pin }
}
puts "paths: [dict size $cells] cells, [llength $outputs] output pins"

foreach {corner delay} {ss max ff min} {
  report_checks -corner $corner -path_delay $delay -through $outputs -group_path_count 3 -format end
  report_checks -corner $corner -path_delay $delay -through $outputs -fields {cap slew} -digits 1
}
puts "paths: done"
