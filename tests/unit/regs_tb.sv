`timescale 1ps/1ps

module regs_tb;

  logic reg_clk = 1'b0;
  logic core_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_rst_sync_n;

  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [11:0] csr_addr = 12'd0;
  logic [31:0] csr_wdata = 32'd0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic irq;

  logic [12:0] cfg_width;
  logic [39:6] cfg_src_y;
  logic [39:6] cfg_src_c;
  logic [39:6] cfg_dst_y;
  logic [39:6] cfg_dst_c;
  logic [23:6] cfg_src_stride;
  logic [23:6] cfg_dst_stride;
  logic [31:0] cfg_filter_k;
  logic [31:0] cfg_clamp_sin;
  logic [31:0] cfg_clamp_cos;
  logic cmd_start;
  logic cmd_orient_reset;
  logic core_busy = 1'b0;
  logic ev_done = 1'b0;
  logic ev_rd_err = 1'b0;
  logic ev_wr_err = 1'b0;

  int errors = 0;
  int starts = 0;
  int orient_resets = 0;
  int start_time = 0;

  always #2500 reg_clk = ~reg_clk;
  always #470 core_clk = ~core_clk;

  oleron_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  oleron_regs dut (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .core_clk         (core_clk),
    .core_rst_sync_n  (core_rst_sync_n),
    .csr_req          (csr_req),
    .csr_we           (csr_we),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .irq              (irq),
    .cfg_width        (cfg_width),
    .cfg_src_y        (cfg_src_y),
    .cfg_src_c        (cfg_src_c),
    .cfg_dst_y        (cfg_dst_y),
    .cfg_dst_c        (cfg_dst_c),
    .cfg_src_stride   (cfg_src_stride),
    .cfg_dst_stride   (cfg_dst_stride),
    .cfg_filter_k     (cfg_filter_k),
    .cfg_clamp_sin    (cfg_clamp_sin),
    .cfg_clamp_cos    (cfg_clamp_cos),
    .cmd_start        (cmd_start),
    .cmd_orient_reset (cmd_orient_reset),
    .core_busy        (core_busy),
    .ev_done          (ev_done),
    .ev_rd_err        (ev_rd_err),
    .ev_wr_err        (ev_wr_err)
  );

  // core side seen by the bench: a command pulse is one cycle wide
  logic cmd_start_prev = 1'b0;
  always @(posedge core_clk) begin
    cmd_start_prev <= cmd_start;
    if (cmd_start) begin
      starts <= starts + 1;
      start_time <= $time;
      if (cmd_start_prev) begin
        errors <= errors + 1;
        $display("FAIL cmd_start longer than one cycle");
      end
    end
    if (cmd_orient_reset) orient_resets <= orient_resets + 1;
  end

  // a frame model: busy from the start pulse until the bench ends it
  logic frame_end = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      core_busy <= 1'b0;
    end else if (cmd_start) begin
      core_busy <= 1'b1;
    end else if (frame_end) begin
      core_busy <= 1'b0;
    end
  end

  task automatic fail(input string text);
    errors++;
    $display("FAIL %s at %0t", text, $time);
  endtask

  task automatic csr_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int wait_cycles;
    @(posedge reg_clk);
    #200;
    csr_req = 1'b1;
    csr_we = we;
    csr_addr = addr;
    csr_wdata = wdata;
    wait_cycles = 0;
    @(posedge reg_clk);
    #100;
    while (!csr_ack) begin
      wait_cycles++;
      if (wait_cycles > 200) begin
        fail("csr_ack never rises");
        break;
      end
      @(posedge reg_clk);
      #100;
    end
    rdata = csr_rdata;
    #100;
    csr_req = 1'b0;
    @(posedge reg_clk);
    #100;
    if (csr_ack) fail("csr_ack still high after csr_req fell");
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, addr, data, unused);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    csr_access(1'b0, addr, 32'd0, value);
    if (value !== expected) begin
      errors++;
      $display("FAIL %s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value, expected);
    end
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  task automatic pulse_event(input int which);
    @(posedge core_clk);
    #100;
    if (which == 0) ev_done = 1'b1;
    if (which == 1) ev_rd_err = 1'b1;
    if (which == 2) ev_wr_err = 1'b1;
    @(posedge core_clk);
    #100;
    ev_done = 1'b0;
    ev_rd_err = 1'b0;
    ev_wr_err = 1'b0;
  endtask

  task automatic end_frame();
    @(posedge core_clk);
    #100;
    frame_end = 1'b1;
    ev_done = 1'b1;
    @(posedge core_clk);
    #100;
    frame_end = 1'b0;
    ev_done = 1'b0;
  endtask

  task automatic release_resets();
    reg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    wait_reg(4);
    #1300;
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_reg(30);
  endtask

  task automatic program_config(input logic [12:0] width);
    write_reg(12'h010, {19'd0, width});
    write_reg(12'h014, 32'h1234_5640);
    write_reg(12'h018, 32'h0000_00a5);
    write_reg(12'h01c, 32'h2345_6780);
    write_reg(12'h020, 32'h0000_005a);
    write_reg(12'h024, 32'h3456_78c0);
    write_reg(12'h028, 32'h0000_00c3);
    write_reg(12'h02c, 32'h4567_8900);
    write_reg(12'h030, 32'h0000_003c);
    write_reg(12'h034, 32'h0000_0f00);
    write_reg(12'h038, 32'h0001_0040);
    write_reg(12'h03c, 32'h0400_0000);
    write_reg(12'h040, 32'h01ac_e214);
    write_reg(12'h044, 32'h3ffa_62b7);
  endtask

  task automatic check_shadow(input logic [12:0] width);
    if (cfg_width !== width) fail("cfg_width");
    if (cfg_src_y !== {8'ha5, 26'h48d159}) fail("cfg_src_y");
    if (cfg_src_c !== {8'h5a, 26'h8d159e}) fail("cfg_src_c");
    if (cfg_dst_y !== {8'hc3, 26'hd159e3}) fail("cfg_dst_y");
    if (cfg_dst_c !== {8'h3c, 26'h1159e24}) fail("cfg_dst_c");
    if (cfg_src_stride !== 18'h3c) fail("cfg_src_stride");
    if (cfg_dst_stride !== 18'h401) fail("cfg_dst_stride");
    if (cfg_filter_k !== 32'h0400_0000) fail("cfg_filter_k");
    if (cfg_clamp_sin !== 32'h01ac_e214) fail("cfg_clamp_sin");
    if (cfg_clamp_cos !== 32'h3ffa_62b7) fail("cfg_clamp_cos");
  endtask

  // every register: reset value, write, mask, read back
  task automatic test_registers();
    logic [11:0] addr;
    logic [31:0] masks [18];
    logic [31:0] resets [18];
    masks = '{32'h0, 32'h0, 32'h0, 32'h7e, 32'h1fff, 32'hffff_ffc0, 32'hff, 32'hffff_ffc0, 32'hff,
              32'hffff_ffc0, 32'hff, 32'hffff_ffc0, 32'hff, 32'h00ff_ffc0, 32'h00ff_ffc0,
              32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff};
    resets = '{32'h4F4C_0001, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
               32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h4000_0000, 32'h0};
    for (int r = 0; r < 18; r++) begin
      expect_reg(12'(4 * r), resets[r], "reset value");
    end
    for (int r = 3; r < 18; r++) begin
      addr = 12'(4 * r);
      write_reg(addr, 32'hffff_ffff);
      expect_reg(addr, masks[r], "all ones");
      write_reg(addr, 32'ha5c3_5a3c);
      expect_reg(addr, 32'ha5c3_5a3c & masks[r], "pattern");
      write_reg(addr, 32'h0);
      expect_reg(addr, 32'h0, "zero");
    end
    write_reg(12'h000, 32'h0);
    expect_reg(12'h000, 32'h4F4C_0001, "ID after a write");
    write_reg(12'h048, 32'hffff_ffff);
    expect_reg(12'h048, 32'h0, "unmapped");
    write_reg(12'hffc, 32'hffff_ffff);
    expect_reg(12'hffc, 32'h0, "unmapped top");
    expect_reg(12'h013, 32'h0, "byte offset ignored");
    write_reg(12'h041, 32'h1234_5678);
    expect_reg(12'h040, 32'h1234_5678, "byte offset of a write ignored");
    write_reg(12'h040, 32'h4000_0000);
    if (starts != 0 || orient_resets != 0) fail("command from a register write");
  endtask

  task automatic test_widths();
    int illegal [6];
    illegal = '{0, 64, 100, 7744, 8191, 192 + 32};
    write_reg(12'h008, 32'h7e);
    foreach (illegal[n]) begin
      write_reg(12'h010, illegal[n]);
      write_reg(12'h004, 32'h1);
      expect_reg(12'h008, 32'h20, "BAD_WIDTH");
      write_reg(12'h008, 32'h20);
    end
    write_reg(12'h010, 32'd64);
    write_reg(12'h004, 32'h3);
    expect_reg(12'h008, 32'h20, "BAD_WIDTH with ORIENT_RESET");
    write_reg(12'h008, 32'h20);
    wait_reg(4);
    if (starts != 0 || orient_resets != 0) fail("command with an illegal width");
  endtask

  // start, shadow copy, busy, done and the interrupt
  task automatic test_command();
    int ack_time;
    program_config(13'd7680);
    write_reg(12'h00c, 32'h7e);
    write_reg(12'h004, 32'h1);
    ack_time = $time;
    if (starts != 1) fail("START not taken before its csr_ack");
    check_shadow(13'd7680);
    expect_reg(12'h008, 32'h1, "BUSY during a frame");
    write_reg(12'h010, 32'd128);
    write_reg(12'h040, 32'h0);
    check_shadow(13'd7680);
    expect_reg(12'h010, 32'd128, "WIDTH written during a frame");
    write_reg(12'h004, 32'h1);
    expect_reg(12'h008, 32'h41, "OVERRUN");
    write_reg(12'h004, 32'h2);
    wait_reg(2);
    if (orient_resets != 1) fail("ORIENT_RESET during a frame");
    if (starts != 1) fail("START while BUSY was sent");
    if (irq !== 1'b1) fail("irq for OVERRUN");
    write_reg(12'h008, 32'h40);
    wait_reg(1);
    if (irq !== 1'b0) fail("irq after clearing");
    end_frame();
    wait_reg(8);
    expect_reg(12'h008, 32'h2, "DONE");
    if (irq !== 1'b1) fail("irq for DONE");
    write_reg(12'h00c, 32'h0);
    wait_reg(1);
    if (irq !== 1'b0) fail("irq masked");
    write_reg(12'h008, 32'h4);
    expect_reg(12'h008, 32'h2, "clearing another bit");
    write_reg(12'h008, 32'h2);
    expect_reg(12'h008, 32'h0, "DONE cleared");
    write_reg(12'h040, 32'h01ac_e214);
    write_reg(12'h010, 32'd128);
    write_reg(12'h004, 32'h3);
    if (starts != 2 || orient_resets != 2) fail("START with ORIENT_RESET");
    check_shadow(13'd128);
    end_frame();
    wait_reg(8);
    write_reg(12'h008, 32'h7e);
  endtask

  // a configuration write in the tail of a handshake is held and misses that copy
  task automatic test_held_write();
    int held;
    @(posedge reg_clk);
    #200;
    csr_req = 1'b1;
    csr_we = 1'b1;
    csr_addr = 12'h004;
    csr_wdata = 32'h2;
    @(posedge reg_clk);
    #100;
    while (!csr_ack) begin
      @(posedge reg_clk);
      #100;
    end
    csr_req = 1'b0;
    @(posedge reg_clk);
    #200;
    csr_req = 1'b1;
    csr_we = 1'b1;
    csr_addr = 12'h03c;
    csr_wdata = 32'h1111_1111;
    held = 0;
    @(posedge reg_clk);
    #100;
    while (!csr_ack) begin
      held++;
      @(posedge reg_clk);
      #100;
    end
    csr_req = 1'b0;
    @(posedge reg_clk);
    if (held == 0) fail("write not held during a handshake");
    if (cfg_filter_k !== 32'h0400_0000) fail("held write reached the copy");
    expect_reg(12'h03c, 32'h1111_1111, "held write lands");
    write_reg(12'h03c, 32'h0400_0000);
    $display("held write waited %0d reg_clk cycles", held);
  endtask

  // an event in the cycle of a clearing write leaves the bit set
  int coincidences = 0;
  always @(posedge reg_clk) begin
    if (dut.status_set[1] && dut.status_clear[1]) begin
      coincidences <= coincidences + 1;
      #100;
      if (dut.status[1] !== 1'b1) fail("clearing write won over a new event");
    end
  end

  task automatic test_set_and_clear();
    for (int k = 0; k < 40; k++) begin
      fork
        pulse_event(0);
        begin
          repeat (k) @(posedge core_clk);
          write_reg(12'h008, 32'h2);
        end
      join
      wait_reg(10);
    end
    write_reg(12'h008, 32'h2);
    if (coincidences == 0) fail("no event met a clearing write");
    $display("events met clearing writes %0d times", coincidences);
  endtask

  task automatic test_events();
    write_reg(12'h00c, 32'h0e);
    pulse_event(1);
    pulse_event(2);
    pulse_event(1);
    pulse_event(0);
    wait_reg(10);
    expect_reg(12'h008, 32'h0e, "events");
    if (irq !== 1'b1) fail("irq for events");
    write_reg(12'h008, 32'h0c);
    expect_reg(12'h008, 32'h02, "events cleared");
    write_reg(12'h008, 32'h02);
    write_reg(12'h00c, 32'h0);
  endtask

  // core reset while a start is in the handshake, and a short core reset in a frame
  task automatic test_core_reset();
    int starts_before;
    logic [31:0] unused;
    starts_before = starts;
    write_reg(12'h008, 32'h7e);
    fork
      write_reg(12'h004, 32'h1);
      begin
        @(posedge cmd_start);
        #300;
        core_rst_n = 1'b0;
        repeat (6) @(posedge core_clk);
        #100;
        core_rst_n = 1'b1;
      end
    join
    wait_reg(3);
    expect_reg(12'h008, 32'h10, "ABORTED by a core reset in a handshake");
    wait_reg(20);
    expect_reg(12'h008, 32'h10, "BUSY after the core reset");
    if (cfg_width !== 13'd0) fail("shadow after core reset");
    write_reg(12'h008, 32'h10);

    // the first start after the reset
    write_reg(12'h004, 32'h1);
    if (starts != starts_before + 2) fail("START after a core reset");
    wait_reg(2);
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #100;
    core_rst_n = 1'b1;
    wait_reg(30);
    expect_reg(12'h008, 32'h10, "ABORTED by a four-cycle core reset");
    write_reg(12'h008, 32'h10);

    // start refused while the core is in reset, then accepted
    core_rst_n = 1'b0;
    wait_reg(4);
    write_reg(12'h004, 32'h1);
    expect_reg(12'h008, 32'h10, "START in core reset");
    write_reg(12'h008, 32'h10);
    write_reg(12'h004, 32'h2);
    expect_reg(12'h008, 32'h0, "ORIENT_RESET in core reset");
    core_rst_n = 1'b1;
    wait_reg(30);
    if (starts != starts_before + 2) fail("command taken in core reset");
    write_reg(12'h004, 32'h1);
    if (starts != starts_before + 3) fail("START after the core left reset");
    end_frame();
    wait_reg(8);
    write_reg(12'h008, 32'h7e);

    // idle core reset leaves no status
    core_rst_n = 1'b0;
    wait_reg(4);
    core_rst_n = 1'b1;
    wait_reg(30);
    expect_reg(12'h008, 32'h0, "idle core reset");
  endtask

  // reg reset during a frame: the frame goes on with its copy, events in the reset are dropped
  task automatic test_reg_reset();
    int ack_rises;
    program_config(13'd1920);
    write_reg(12'h004, 32'h1);
    check_shadow(13'd1920);
    @(posedge reg_clk);
    #200;
    csr_req = 1'b1;
    csr_we = 1'b0;
    csr_addr = 12'h000;
    reg_rst_n = 1'b0;
    ack_rises = 0;
    repeat (2) begin
      @(posedge reg_clk);
      #100;
    end
    repeat (6) begin
      @(posedge reg_clk);
      #100;
      if (csr_ack) fail("csr_ack high from the third edge of a reg reset");
    end
    pulse_event(2);
    if (dut.reg_rst_sync_n !== 1'b0) fail("event not inside the reg reset");
    #100;
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    #100;
    if (csr_ack) fail("csr_ack in the first cycle after a reg reset");
    @(posedge reg_clk);
    #100;
    while (!csr_ack) begin
      @(posedge reg_clk);
      #100;
    end
    if (csr_rdata !== 32'h4F4C_0001) fail("first access after a reg reset");
    csr_req = 1'b0;
    @(posedge reg_clk);
    check_shadow(13'd1920);
    expect_reg(12'h008, 32'h1, "BUSY after a reg reset");
    expect_reg(12'h010, 32'h0, "WIDTH after a reg reset");
    expect_reg(12'h040, 32'h4000_0000, "CLAMP_SIN after a reg reset");
    end_frame();
    wait_reg(10);
    expect_reg(12'h008, 32'h2, "DONE after a reg reset, WR_ERR dropped");
    if (irq !== 1'b0) fail("irq after a reg reset");
    write_reg(12'h008, 32'h2);
  endtask

  // csr_ack at a reset in mid-access and the access in the first cycle after it
  task automatic test_ack_reset();
    @(posedge reg_clk);
    #200;
    csr_req = 1'b1;
    csr_we = 1'b1;
    csr_addr = 12'h03c;
    csr_wdata = 32'h0bad_0bad;
    @(posedge reg_clk);
    #100;
    if (!csr_ack) fail("no csr_ack before the reset");
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    #100;
    @(posedge reg_clk);
    #100;
    if (csr_ack) fail("csr_ack high after the second edge of reset");
    repeat (3) @(posedge reg_clk);
    #100;
    csr_req = 1'b0;
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    #200;
    csr_req = 1'b1;
    csr_we = 1'b1;
    csr_addr = 12'h03c;
    csr_wdata = 32'h0000_1234;
    while (!csr_ack) begin
      @(posedge reg_clk);
      #100;
    end
    csr_req = 1'b0;
    @(posedge reg_clk);
    expect_reg(12'h03c, 32'h0000_1234, "write in the first cycle after reset");
  endtask

  initial begin
    csr_req = 1'b0;
    #3000;
    if (csr_ack !== 1'b0 && csr_ack !== 1'bx) fail("csr_ack in reset");
    release_resets();
    if (csr_ack !== 1'b0) fail("csr_ack after reset");
    test_registers();
    test_widths();
    test_command();
    test_held_write();
    test_events();
    test_set_and_clear();
    test_core_reset();
    test_reg_reset();
    test_ack_reset();
    $display("starts %0d, orient resets %0d", starts, orient_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd100_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
