module oleron (core_clk,
    src_axi_rvalid);
 input core_clk;
 input src_axi_rvalid;
endmodule
