`timescale 1ns / 100fs

module xcheck_tb;

  localparam realtime CORE_PERIOD = 0.941;
  localparam realtime REG_PERIOD = 5.0;
  localparam int RESET_REG_CYCLES = 8;
  localparam int RUN_CORE_CYCLES = 600;
  localparam int ACK_TIMEOUT = 64;
  localparam int CONTROLS = 10;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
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
  logic         scan_en = 1'b0;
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

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // control outputs
  logic [CONTROLS-1:0][11:0] controls;
  string names [CONTROLS] = '{"gyro_ready", "csr_ack", "irq", "src_axi_arvalid", "src_axi_rready",
                              "dst_axi_awvalid", "dst_axi_wvalid", "dst_axi_wlast", "dst_axi_bready", "scan_out"};
  assign controls = {12'(scan_out), 12'(dst_axi_bready), 12'(dst_axi_wlast), 12'(dst_axi_wvalid),
                     12'(dst_axi_awvalid), 12'(src_axi_rready), 12'(src_axi_arvalid), 12'(irq), 12'(csr_ack),
                     12'(gyro_ready)};

  bit checking = 1'b0;
  bit [CONTROLS-1:0] reported = '0;
  int unknown_count = 0;
  int samples = 0;

  task automatic check_controls();
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        unknown_count++;
        if (!reported[i]) begin
          reported[i] = 1'b1;
          if (i == CONTROLS - 1)
            $error("xcheck: %s is %b at %t, after reset ended", names[i], controls[i], $realtime);
          else
            $error("xcheck: %s is %b at %t, after reset ended", names[i], controls[i][0], $realtime);
        end
      end
    end
    samples++;
  endtask

  // every change and every edge of either clock counts from the end of reset on
  always @(controls or posedge core_clk or posedge reg_clk or negedge core_clk or negedge reg_clk)
    if (checking) #0 check_controls();

  task automatic register_read(input logic [11:0] address);
    int waited;
    @(negedge reg_clk);
    csr_addr = address;
    csr_we = 1'b0;
    csr_req = 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (++waited > ACK_TIMEOUT) begin
        $error("xcheck: no csr_ack within %0d reg_clk cycles of a read of 0x%03h", ACK_TIMEOUT, address);
        return;
      end
    end
    if ($isunknown(csr_rdata)) $error("xcheck: csr_rdata is %h with csr_ack high", csr_rdata);
    $display("xcheck: read 0x%03h gave 0x%08h", address, csr_rdata);
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++waited > ACK_TIMEOUT) begin
        $error("xcheck: csr_ack still high %0d reg_clk cycles after csr_req fell", ACK_TIMEOUT);
        return;
      end
    end
  endtask

  initial begin
    int core_lead;
    $timeformat(-12, 0, " ps", 0);
    core_lead = $urandom_range(0, 4);

    // both resets, then release in a seed-dependent order
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    if (core_lead > 2) begin
      @(negedge reg_clk) reg_rst_n = 1'b1;
      repeat (core_lead) @(negedge core_clk);
      core_rst_n = 1'b1;
    end else begin
      @(negedge core_clk) core_rst_n = 1'b1;
      repeat (core_lead) @(negedge core_clk);
      @(negedge reg_clk) reg_rst_n = 1'b1;
    end
    checking = 1'b1;
    check_controls();

    repeat (RUN_CORE_CYCLES / 2) @(posedge core_clk);
    register_read(12'h000);
    register_read(12'h008);
    repeat (RUN_CORE_CYCLES / 2) @(posedge core_clk);

    if (samples < RUN_CORE_CYCLES) $error("xcheck: only %0d samples were taken", samples);
    if (unknown_count == 0 && samples >= RUN_CORE_CYCLES) begin
      $display("xcheck: %0d samples of %0d control outputs, none unknown", samples, CONTROLS);
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #(RUN_CORE_CYCLES * CORE_PERIOD * 4 + 4000);
    $error("xcheck: watchdog");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
