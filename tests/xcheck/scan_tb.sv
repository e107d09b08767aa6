`timescale 1ns / 1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10.0;
  localparam int PATTERN = 96;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         gyro_valid = 1'b0;
  logic         gyro_ready;
  logic [63:0]  gyro_data = '0;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [11:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         irq;
  logic         scan_en = 1'b1;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic         src_axi_arvalid;
  logic         src_axi_arready = 1'b0;
  logic [39:0]  src_axi_araddr;
  logic         src_axi_rvalid = 1'b0;
  logic         src_axi_rready;
  logic [127:0] src_axi_rdata = '0;
  logic [1:0]   src_axi_rresp = '0;
  logic         src_axi_rlast = 1'b0;
  logic         dst_axi_awvalid;
  logic         dst_axi_awready = 1'b0;
  logic [39:0]  dst_axi_awaddr;
  logic         dst_axi_wvalid;
  logic         dst_axi_wready = 1'b0;
  logic [127:0] dst_axi_wdata;
  logic         dst_axi_wlast;
  logic         dst_axi_bvalid = 1'b0;
  logic         dst_axi_bready;
  logic [1:0]   dst_axi_bresp = '0;

  oleron dut (.*);

  // both clocks in phase, as in shift mode
  always #(PERIOD / 2) begin
    core_clk = ~core_clk;
    reg_clk = ~reg_clk;
  end

  function automatic int longest();
    int result = 0;
    for (int c = 0; c < CHAINS; c++) result = LENGTH[c] > result ? LENGTH[c] : result;
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN;

  bit pattern [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int checked [CHAINS];

  initial begin
    int unsigned state;
    int failed_chains;

    // a different pseudo-random sequence on each chain
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1234_5677 + 32'h9e37_79b9 * c;
      for (int t = 0; t < CYCLES; t++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[c][t] = state[7];
      end
      mismatches[c] = 0;
      checked[c] = 0;
    end

    // the input of cycle t is set at the falling edge before rising edge t + 1, and scan_out is read at the
    // falling edge after rising edge t, when the bit shifted in at cycle t - LENGTH has reached it
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= LENGTH[c] && t < LENGTH[c] + PATTERN) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][t - LENGTH[c]] ^ INVERTED[c])) begin
            mismatches[c]++;
            if (mismatches[c] == 1)
              $display("scan-sim: chain %0d: scan_out is %b at cycle %0d, expected %b", c, scan_out[c], t,
                       pattern[c][t - LENGTH[c]] ^ INVERTED[c]);
          end
        end
        scan_in[c] = pattern[c][t];
      end
    end

    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan-sim: chain %0d: %0d flops, %0d bits checked, %0d wrong", c, LENGTH[c], checked[c],
               mismatches[c]);
      if (mismatches[c] != 0 || checked[c] != PATTERN) failed_chains++;
    end
    if (failed_chains == 0) begin
      $display("scan-sim: %0d chains shifted %0d bits each over %0d cycles", CHAINS, PATTERN, CYCLES);
      $display("SCAN PASS");
    end else begin
      $error("scan-sim: %0d of %0d chains failed", failed_chains, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
