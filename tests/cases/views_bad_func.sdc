create_clock -name core_clk -period 941 [get_ports core_clk]
set_input_delay -clock core_clk -max 330 [get_ports src_axi_rvalid]
set_input_delay -clock core_clk -max 330 [get_ports src_axi_rdata*]
