# the block's timing views are written without the driver, which the timing model would count into every arc
if {![info exists ::views_without_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 2 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the SRAM has a typical view only, so its own delays take a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# scan ports, on core_clk
set core_edge [at_mean_arrival core_clk]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -max $scan_port_delay $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_port_delay [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# reset pins
set reset_pins [get_ports {core_rst_n reg_rst_n}]

# a reset pin is asynchronous and reaches only a two-flop synchroniser, so it gets a bound of one core cycle and no hold check
set_max_delay 941 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# crossings between the clocks; every crossing starts and ends in the register port, so the bounds name only
# its registers and leave the enables of the other units timed
set core_registers [all_registers -clock core_clk -edge_triggered -cells]
set reg_registers [all_registers -clock reg_clk -edge_triggered -cells]
set core_port_pins [get_pins -of_objects $core_registers -filter "name == D && full_name =~ u_regs.*"]
set core_port_registers [get_cells -of_objects $core_port_pins]
set reg_data_pins [get_pins -of_objects $reg_registers -filter "name == D"]

# register data reaches the core only through a synchroniser or as held configuration that a synchronised request
# qualifies, so it is bounded to one core cycle and has no hold check; scan pins stay timed
set_max_delay 941 -ignore_clock_latency -from $reg_registers -to $core_port_pins
set_false_path -hold -from $reg_registers -to $core_port_pins

# status, acknowledge and reset state reach the register port through synchronisers, bounded like the other direction
set_max_delay 941 -ignore_clock_latency -from $core_port_registers -to $reg_data_pins
set_false_path -hold -from $core_port_registers -to $reg_data_pins
