create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# shift mode holds the scan enable high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

set scan_port_delay 4000
source constraints/common.sdc

# functional ports carry no transfers while the chains shift, so they have no budget in this mode, only a bound
# of one shift cycle
set functional_inputs [get_ports {gyro_* csr_* src_axi_* dst_axi_*} -filter "direction == input"]
set functional_outputs [get_ports {gyro_* csr_* irq src_axi_* dst_axi_*} -filter "direction == output"]
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs
