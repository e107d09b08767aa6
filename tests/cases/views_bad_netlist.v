module oleron (core_clk,
    scan_en,
    scan_in,
    src_axi_rvalid);
 input core_clk;
 input scan_en;
 input [0:0] scan_in;
 input src_axi_rvalid;

 wire net1;

 SDFHx1_ASAP7_75t_L \u_gather.brr_data[0]$_DFFE_PP_  (.CLK(core_clk),
    .D(scan_in[0]),
    .SE(scan_en),
    .SI(net1));
 BUFx2_ASAP7_75t_L input1 (.A(src_axi_rvalid),
    .Y(net1));
 FILLERxp5_ASAP7_75t_L FILLER_0_1 ();
endmodule
