create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# functional mode holds the scan enable low, so shift paths and clock-gate overrides are off; the layout
# flow leaves it free while it buffers the ports and repairs slew
if {![info exists ::flow_scan_free] && ![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

set scan_port_delay [expr {0.4 * 941}]
source constraints/common.sdc

# AXI and gyro ports, on core_clk
set axi_inputs [get_ports {src_axi_arready src_axi_rvalid src_axi_rdata* src_axi_rresp* src_axi_rlast dst_axi_awready dst_axi_wready dst_axi_bvalid dst_axi_bresp*}]
set axi_outputs [get_ports {src_axi_arvalid src_axi_araddr* src_axi_rready dst_axi_awvalid dst_axi_awaddr* dst_axi_wvalid dst_axi_wdata* dst_axi_wlast dst_axi_bready}]
set_input_delay {*}$core_edge -max 330 $axi_inputs
set_input_delay {*}$core_edge -min 0 $axi_inputs
set_output_delay {*}$core_edge -max 330 $axi_outputs
set_output_delay {*}$core_edge -min 0 $axi_outputs

set gyro_inputs [get_ports {gyro_valid gyro_data*}]
set_input_delay {*}$core_edge -max 420 $gyro_inputs
set_input_delay {*}$core_edge -min 0 $gyro_inputs
set_output_delay {*}$core_edge -max 420 [get_ports gyro_ready]
set_output_delay {*}$core_edge -min 0 [get_ports gyro_ready]

# register port, on reg_clk
set reg_edge [at_mean_arrival reg_clk]

set csr_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata* irq}]
set_input_delay {*}$reg_edge -max 2500 $csr_inputs
set_input_delay {*}$reg_edge -min 0 $csr_inputs
set_output_delay {*}$reg_edge -max 2500 $csr_outputs
set_output_delay {*}$reg_edge -min 0 $csr_outputs

# the lockup latches pass shift data only, which this mode never captures, so their way into the other clock
# is bounded like a crossing and has no hold check
set lockup_latches [get_cells -quiet -filter "ref_name =~ DLLx*"]
if {[llength $lockup_latches]} {
  set lockup_outputs [get_pins -of_objects $lockup_latches -filter "direction == output"]
  set_max_delay 941 -ignore_clock_latency -through $lockup_outputs
  set_false_path -hold -through $lockup_outputs
}
