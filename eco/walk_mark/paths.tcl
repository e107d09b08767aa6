# worst setup and hold paths through the cells that the ECO added, on the sign-off's extracted parasitics
source flow/setup.tcl
read_physical_libraries
read_db $env(BUILD_DIR)/7_final.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
read_spef -corner ss $env(PATHS_SPEF_SS)
read_spef -corner ff $env(PATHS_SPEF_FF)

set added {}
foreach line [split [read [open $env(BUILD_DIR)/added.tsv]] \n] {
  if {$line ne ""} { lappend added [lindex [split $line \t] 0] }
}
puts "paths: [llength $added] added cells"
report_checks -path_delay max -through [get_cells $added] -group_path_count 3 -fields {slew cap fanout} -digits 4
report_checks -path_delay min -through [get_cells $added] -group_path_count 3 -fields {slew cap fanout} -digits 4
puts "paths: done"
