source flow/setup.tcl
source flow/scan.tcl
source flow/slices.tcl
source flow/spares.tcl
load_stage 3_pdn 0
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# scan twins of the flops, before the constraints name them
puts "scan: [swap_scan_flops $scan_enable] flops swapped"
load_constraints 1

# port buffers and electrical repair stay LVT; only timing repair may take SLVT
set_dont_use *_ASAP7_75t_SL
buffer_ports

# placement times the functional mode, where scan_en is low
set_case_analysis 0 [get_ports scan_en]

# slices in bit order under the banks
set core [$block getCoreArea]
set sram_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}] }
}
set slice_top [expr {$sram_bottom - [ord::microns_to_dbu 3.0]}]
set slice_centre [expr {([$core xMin] + [$core xMax]) / 2}]
puts "slices: [place_slices $slice_top $slice_centre $build_dir/slices.tsv] registers placed"

# first placement
global_placement -timing_driven -density 0.60 -random_seed 1

# scan chains by location
write_chains [stitch_chains 12 $scan_enable] $build_dir/scan_chains.tsv
global_connect

# placed again with the chains, then repaired and legalized
global_placement -timing_driven -incremental -density 0.60

# spares come after the last global placement, which would pull them onto their tie and clock nets
puts "spares: [insert_spares]"
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* ICGx*DC* SDFL* SDFHx4*}
detailed_placement
check_placement -verbose

report_design_area
report_worst_slack -max
report_worst_slack -min
save_stage 4_place
write_verilog $build_dir/4_place.v
