`timescale 1ns / 100fs

module port_tb
  import tb_pkg::*;
#(
  parameter int LANES = 6
);

  localparam realtime CORE_PERIOD = 0.941;
  localparam realtime REG_PERIOD = 5.0;
  localparam int READ_LATENCY = 40;
  localparam int RESPONSE_LATENCY = 2;
  localparam realtime PHASE_STEP = 0.4;
  localparam int PHASES = 25;
  localparam int ACK_LIMIT = 64;
  localparam int END_LIMIT = 4000;
  localparam int RESET_REG_CYCLES = 6;
  localparam realtime REG_PULSE = 30.0;
  localparam realtime CORE_PULSE = 20.0;

  localparam logic [39:0] SRC_Y = 40'h02_0000_0000;
  localparam logic [39:0] SRC_C = 40'h02_0040_0000;
  localparam logic [39:0] DST_Y = 40'h01_0010_0000;
  localparam logic [39:0] DST_C = 40'h01_0080_0000;
  localparam int STRIDE = 1024;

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
  logic         src_axi_arready = 1'b1;
  logic [39:0]  src_axi_araddr;
  logic         src_axi_rvalid = 1'b0;
  logic         src_axi_rready;
  logic [127:0] src_axi_rdata = '0;
  logic [1:0]   src_axi_rresp = '0;
  logic         src_axi_rlast = 1'b0;
  logic         dst_axi_awvalid;
  logic         dst_axi_awready = 1'b1;
  logic [39:0]  dst_axi_awaddr;
  logic         dst_axi_wvalid;
  logic         dst_axi_wready = 1'b1;
  logic [127:0] dst_axi_wdata;
  logic         dst_axi_wlast;
  logic         dst_axi_bvalid = 1'b0;
  logic         dst_axi_bready;
  logic [1:0]   dst_axi_bresp = '0;

  oleron #(
    .LANES (LANES)
  ) dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  string       test_name = "port";
  string       step = "";
  logic [31:0] random_state;
  longint      core_cycles = 0;
  int          reg_edges = 0;

  always @(posedge core_clk) core_cycles++;
  always @(posedge reg_clk) reg_edges++;

  function automatic void fail(string message);
    $error("%s: %s%s", test_name, step == "" ? "" : {step, ": "}, message);
    $fatal(1, "%s: failed", test_name);
  endfunction

  function automatic int draw(int low, int high);
    random_state = next_random(random_state);
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  // frame layout at the write port
  int          frame_width = 0;
  logic [39:0] frame_dst_y;
  logic [39:0] frame_dst_c;
  int          frame_stride;
  bit          frame_open = 1'b0;
  bit          check_writes = 1'b1;
  longint      frame_start_cycle;

  function automatic int frame_bursts(int width);
    return (width / 64) * (width / 32) * 48;
  endfunction

  // luma rows of every column, then chroma rows of every column, block row by block row
  function automatic logic [39:0] burst_address(int index);
    int columns;
    int by;
    int rest;
    columns = frame_width / 32;
    by = index / (columns * 48);
    rest = index % (columns * 48);
    if (rest < columns * 32) begin
      return frame_dst_y + 40'((32 * by + rest % 32) * frame_stride + 64 * (rest / 32));
    end
    rest = rest - columns * 32;
    return frame_dst_c + 40'((16 * by + rest % 16) * frame_stride + 64 * (rest / 16));
  endfunction

  // source reads, answered in order with data made from the address
  logic [39:0] read_address [$];
  longint      read_due [$];
  int          read_beat = 0;

  // a frame's source reads and write beats, kept to compare a frame with its reference run
  int           stream_run = -1;
  logic [39:0]  reference_reads [$];
  logic [39:0]  case_reads [$];
  logic [127:0] reference_beats [$];
  logic [127:0] case_beats [$];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_address.delete();
      read_due.delete();
      read_beat = 0;
      src_axi_rvalid <= 1'b0;
      src_axi_rlast <= 1'b0;
    end else begin
      if (src_axi_arvalid && src_axi_arready) begin
        read_address.push_back(src_axi_araddr);
        read_due.push_back(core_cycles + READ_LATENCY);
        if (stream_run == 0) reference_reads.push_back(src_axi_araddr);
        if (stream_run == 1) case_reads.push_back(src_axi_araddr);
      end
      if (src_axi_rvalid && src_axi_rready) begin
        if (read_beat == 1) begin
          read_address.pop_front();
          read_due.pop_front();
        end
        read_beat = 1 - read_beat;
      end
      if (!src_axi_rvalid || src_axi_rready) begin
        if (read_address.size() > 0 && read_due[0] <= core_cycles) begin
          src_axi_rvalid <= 1'b1;
          src_axi_rdata <= {4{read_address[0][31:0] + 32'(16 * read_beat)}};
          src_axi_rlast <= read_beat == 1;
        end else begin
          src_axi_rvalid <= 1'b0;
          src_axi_rlast <= 1'b0;
        end
      end
    end
  end

  // output writes, each address checked against the frame's layout
  int          aw_count = 0;
  int          w_count = 0;
  int          w_beat = 0;
  int          answered = 0;
  int          b_count = 0;
  int          error_burst = -1;
  longint      last_response_cycle = 0;
  longint      b_due [$];
  logic [1:0]  b_resp [$];
  bit          b_last [$];
  int          response_latency = RESPONSE_LATENCY;
  realtime     response_phase = -1.0;
  realtime     phase_origin = 0.0;

  // the frame's last response waits for an edge that falls in its window of two reg_clk periods from a read
  function automatic bit response_phase_reached();
    realtime phase;
    if (response_phase < 0.0) return 1'b1;
    phase = $realtime + CORE_PERIOD - phase_origin;
    phase = phase - 2 * REG_PERIOD * $floor(phase / (2 * REG_PERIOD));
    return phase >= response_phase && phase < response_phase + PHASE_STEP;
  endfunction

  function automatic void open_frame(int width);
    frame_width = width;
    frame_dst_y = DST_Y;
    frame_dst_c = DST_C;
    frame_stride = STRIDE;
    aw_count = 0;
    w_count = 0;
    answered = 0;
    b_count = 0;
    frame_open = 1'b1;
    frame_start_cycle = core_cycles;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      aw_count = 0;
      w_count = 0;
      w_beat = 0;
      answered = 0;
      b_due.delete();
      b_resp.delete();
      b_last.delete();
      dst_axi_bvalid <= 1'b0;
      dst_axi_bresp <= 2'd0;
    end else begin
      if (dst_axi_awvalid && dst_axi_awready) begin
        if (check_writes) begin
          if (!frame_open) begin
            fail($sformatf("write burst to 0x%010h while no frame runs", dst_axi_awaddr));
          end else if (aw_count >= frame_bursts(frame_width)) begin
            fail($sformatf("burst %0d to 0x%010h, beyond the %0d bursts of the W = %0d frame", aw_count,
                           dst_axi_awaddr, frame_bursts(frame_width), frame_width));
          end else if (dst_axi_awaddr !== burst_address(aw_count)) begin
            fail($sformatf("burst %0d of the W = %0d frame went to 0x%010h, not 0x%010h", aw_count, frame_width,
                           dst_axi_awaddr, burst_address(aw_count)));
          end
        end
        aw_count++;
      end

      if (dst_axi_wvalid && dst_axi_wready) begin
        if (stream_run == 0) reference_beats.push_back(dst_axi_wdata);
        if (stream_run == 1) case_beats.push_back(dst_axi_wdata);
        if (dst_axi_wlast !== (w_beat == 3)) begin
          fail($sformatf("dst_axi_wlast is %b on beat %0d of burst %0d", dst_axi_wlast, w_beat, w_count));
        end
        if (w_beat == 3) begin
          w_beat = 0;
          w_count++;
        end else begin
          w_beat++;
        end
      end

      // a burst is answered once its address and its four beats are in
      while (answered < aw_count && answered < w_count) begin
        b_due.push_back(core_cycles + response_latency);
        b_resp.push_back(answered == error_burst ? 2'b10 : 2'b00);
        b_last.push_back(answered == frame_bursts(frame_width) - 1);
        answered++;
      end

      if (dst_axi_bvalid && dst_axi_bready) begin
        b_count++;
        last_response_cycle = core_cycles;
      end
      if (!dst_axi_bvalid || dst_axi_bready) begin
        if (b_due.size() > 0 && b_due[0] <= core_cycles && (!b_last[0] || response_phase_reached())) begin
          dst_axi_bvalid <= 1'b1;
          dst_axi_bresp <= b_resp.pop_front();
          b_due.pop_front();
          b_last.pop_front();
        end else begin
          dst_axi_bvalid <= 1'b0;
          dst_axi_bresp <= 2'd0;
        end
      end
    end
  end

  // register port, four-phase, driven on the falling edge of reg_clk
  int          performed_edge;
  realtime     performed_time;
  int          ack_edge;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input bit immediate, output logic [31:0] value);
    int first;
    if (!immediate) @(negedge reg_clk);
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    first = reg_edges;
    performed_edge = first + 1;
    performed_time = $realtime + REG_PERIOD / 2;
    do @(negedge reg_clk); while (csr_ack !== 1'b1 && reg_edges - first < ACK_LIMIT);
    if (csr_ack !== 1'b1) begin
      fail($sformatf("no csr_ack within %0d reg_clk edges of an access to 0x%03h", ACK_LIMIT, address));
    end
    ack_edge = reg_edges;
    value = csr_rdata;
    if (!write && $isunknown(value)) begin
      fail($sformatf("csr_rdata is 0x%08h with csr_ack high, reading 0x%03h", value, address));
    end
    csr_req = 1'b0;
    first = reg_edges;
    do @(negedge reg_clk); while (csr_ack !== 1'b0 && reg_edges - first < ACK_LIMIT);
    if (csr_ack !== 1'b0) fail($sformatf("csr_ack still high %0d reg_clk edges after csr_req fell", ACK_LIMIT));
    csr_we = 1'b0;
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, 1'b0, unused);
  endtask

  task automatic csr_read(input logic [11:0] address, input bit immediate, output logic [31:0] value);
    access(1'b0, address, 32'd0, immediate, value);
  endtask

  // an accepted command is acknowledged once the core has taken it
  task automatic command(input logic [31:0] bits);
    logic [31:0] unused;
    int delay;
    access(1'b1, REG_CTRL, bits, 1'b0, unused);
    delay = ack_edge - performed_edge;
    if (delay < 3 || delay > 4) begin
      fail($sformatf("CTRL = 0x%0h acknowledged %0d reg_clk edges after it was performed, not 3 or 4", bits, delay));
    end
  endtask

  task automatic program_frame(input int width);
    csr_write(REG_WIDTH, width);
    csr_write(REG_SRC_Y_LO, SRC_Y[31:0]);
    csr_write(REG_SRC_Y_HI, 32'(SRC_Y[39:32]));
    csr_write(REG_SRC_C_LO, SRC_C[31:0]);
    csr_write(REG_SRC_C_HI, 32'(SRC_C[39:32]));
    csr_write(REG_DST_Y_LO, DST_Y[31:0]);
    csr_write(REG_DST_Y_HI, 32'(DST_Y[39:32]));
    csr_write(REG_DST_C_LO, DST_C[31:0]);
    csr_write(REG_DST_C_HI, 32'(DST_C[39:32]));
    csr_write(REG_SRC_STRIDE, STRIDE);
    csr_write(REG_DST_STRIDE, STRIDE);
  endtask

  task automatic start_frame(input int width);
    csr_write(REG_STATUS, ST_EVENTS);
    open_frame(width);
    command(32'h1);
  endtask

  // STATUS read back to back until BUSY falls; a frame that outlives its writes fails
  task automatic wait_frame_end(output logic [31:0] status);
    longint budget;
    budget = 200 * frame_bursts(frame_width) + 20000;
    csr_read(REG_STATUS, 1'b0, status);
    while (status[ST_BUSY]) begin
      if (b_count >= frame_bursts(frame_width) && core_cycles - last_response_cycle > END_LIMIT) begin
        fail($sformatf("BUSY still set %0d core cycles after the last write response, STATUS 0x%02h", END_LIMIT,
                       status));
      end
      if (core_cycles - frame_start_cycle > budget) begin
        fail($sformatf("W = %0d frame not done after %0d core cycles, %0d of %0d bursts written, STATUS 0x%02h",
                       frame_width, budget, b_count, frame_bursts(frame_width), status));
      end
      csr_read(REG_STATUS, 1'b1, status);
    end
    if (aw_count != frame_bursts(frame_width)) begin
      fail($sformatf("W = %0d frame ended after %0d bursts, not %0d", frame_width, aw_count,
                     frame_bursts(frame_width)));
    end
    frame_open = 1'b0;
  endtask

  // the frame's events may still cross after BUSY falls, which only the busy_done case holds against the block
  task automatic settled_status(output logic [31:0] status);
    repeat (20) @(negedge reg_clk);
    csr_read(REG_STATUS, 1'b0, status);
  endtask

  task automatic reset_both();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (24) @(posedge reg_clk);
  endtask

  // a frame that ends with DONE alone
  task automatic end_frame(input int width);
    logic [31:0] status;
    wait_frame_end(status);
    stream_run = -1;
    settled_status(status);
    if (status[6:0] !== 7'h02) begin
      fail($sformatf("STATUS 0x%02h after the W = %0d frame, not DONE alone", status, width));
    end
  endtask

  // the bench's read data follow the address, so the frame reads and writes exactly what its reference run did
  task automatic compare_streams(input int width);
    for (int i = 0; i < case_reads.size() && i < reference_reads.size(); i++) begin
      if (case_reads[i] !== reference_reads[i]) begin
        fail($sformatf("source read %0d of the W = %0d frame went to 0x%010h, not 0x%010h as without the ORIENT_RESET",
                       i, width, case_reads[i], reference_reads[i]));
      end
    end
    if (case_reads.size() != reference_reads.size()) begin
      fail($sformatf("%0d source reads in the W = %0d frame, not %0d as without the ORIENT_RESET", case_reads.size(),
                     width, reference_reads.size()));
    end
    for (int i = 0; i < case_beats.size() && i < reference_beats.size(); i++) begin
      if (case_beats[i] !== reference_beats[i]) begin
        fail($sformatf("write beat %0d of burst %0d of the W = %0d frame is 0x%032h, not 0x%032h as without the %s",
                       i % 4, i / 4, width, case_beats[i], reference_beats[i], "ORIENT_RESET"));
      end
    end
    if (case_beats.size() != reference_beats.size()) begin
      fail($sformatf("%0d write beats in the W = %0d frame, not %0d as without the ORIENT_RESET", case_beats.size(),
                     width, reference_beats.size()));
    end
  endtask

  // an ORIENT_RESET in mid-frame, after the new width or a register reset, against the same frame without it;
  // both runs start from a reset, since the tile cache keeps its tiles from one frame to the next
  task automatic orient_case(input string label, input int width, input int new_width, input int after_bursts);
    step = {label, ", reference"};
    reset_both();
    program_frame(width);
    reference_reads.delete();
    reference_beats.delete();
    stream_run = 0;
    start_frame(width);
    end_frame(width);

    step = label;
    reset_both();
    program_frame(width);
    case_reads.delete();
    case_beats.delete();
    stream_run = 1;
    start_frame(width);
    while (aw_count < after_bursts) begin
      @(negedge reg_clk);
      if (core_cycles - frame_start_cycle > 200 * frame_bursts(width) + 20000) begin
        fail($sformatf("only %0d bursts written before the ORIENT_RESET was due", aw_count));
      end
    end

    if (new_width > 0) begin
      csr_write(REG_WIDTH, new_width);
    end else begin
      @(negedge reg_clk) reg_rst_n = 1'b0;
      repeat (RESET_REG_CYCLES) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      repeat (2) @(negedge reg_clk);
    end
    command(32'h2);

    end_frame(width);
    compare_streams(width);
    $display("%s: %s: W = %0d, ORIENT_RESET after burst %0d, %0d bursts in order, %0d reads and %0d beats as %s",
             test_name, label, width, after_bursts, aw_count, case_reads.size(), case_beats.size(),
             "in the reference run, DONE");
    step = "";
  endtask

  task automatic run_orient_width();
    string part;

    if (!$value$plusargs("part=%s", part)) part = "all";
    if (part == "all" || part == "early") begin
      orient_case("early", 128, 192, 10);
      step = "early, next frame";
      start_frame(192);
      end_frame(192);
      $display("%s: %s: W = 192, %0d bursts in order, DONE", test_name, step, aw_count);
      step = "";
    end
    if (part == "all" || part == "late") orient_case("late", 128, 192, 370);
    if (part == "all" || part == "narrow") orient_case("narrow", 256, 128, 140);
    if (part == "all" || part == "register_reset") orient_case("register_reset", 128, 0, 10);
  endtask

  // reset pulses on a running frame: the core pin falls at an offset from the register pin's rise
  task automatic run_both_resets();
    int pulses;
    int both;
    int core_alone;
    logic [31:0] status;
    realtime offset;
    realtime lead;
    int kind;
    bit core_alone_pulse;

    if (!$value$plusargs("pulses=%d", pulses)) pulses = 300;
    check_writes = 1'b0;
    both = 0;
    core_alone = 0;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      csr_write(REG_WIDTH, 128);
      csr_write(REG_SRC_STRIDE, STRIDE);
      csr_write(REG_DST_STRIDE, STRIDE);
      start_frame(128);
      repeat (draw(20, 300)) @(posedge core_clk);
      csr_read(REG_STATUS, 1'b0, status);
      if (!status[ST_BUSY]) fail($sformatf("pulse %0d: BUSY is not set in the running frame", pulse));

      // most pulses put the core pin in the last 6 ns of the register pulse, where the register side leaves
      // reset next to the core's reset; the pins move 0.3 ps off the whole picosecond, where no clock edge lies
      kind = draw(0, 19);
      if (kind < 12) offset = -6.0 + 0.01 * draw(0, 600);
      else if (kind < 14) offset = -REG_PULSE + 0.01 * draw(0, 2400);
      else if (kind < 17) offset = 0.01 * draw(0, 499);
      else offset = 6 * REG_PERIOD + 0.01 + 0.01 * draw(0, 3000);
      offset = offset + 0.0003;
      core_alone_pulse = kind >= 17;
      lead = 0.001 * draw(0, 4999) + 0.0003;
      #(lead);

      fork
        begin
          reg_rst_n = 1'b0;
          #(REG_PULSE);
          reg_rst_n = 1'b1;
        end
        begin
          #(REG_PULSE + offset);
          core_rst_n = 1'b0;
          #(CORE_PULSE);
          core_rst_n = 1'b1;
        end
      join
      repeat (10) @(posedge reg_clk);
      csr_read(REG_STATUS, 1'b0, status);

      if (!core_alone_pulse) begin
        both++;
        if (status !== 32'h0) begin
          fail($sformatf("pulse %0d: core pin fell %0.3f ns after the register pin rose, STATUS 0x%02h, not 0",
                         pulse, offset, status));
        end
      end else begin
        core_alone++;
        if (status !== 32'h1 << ST_ABORTED) begin
          fail($sformatf("pulse %0d: core pin fell %0.3f ns after the register pin rose, STATUS 0x%02h, not ABORTED",
                         pulse, offset, status));
        end
      end

      // the next START waits until the register side sees the core out of reset
      repeat (24) @(posedge reg_clk);
    end
    $display("%s: %0d pulses, STATUS 0 after %0d resets of both domains, ABORTED after %0d core resets alone",
             test_name, pulses, both, core_alone);
  endtask

  // BUSY and DONE from the register's own view, for the figure
  bit watch_status = 1'b0;
  int done_edge;
  int busy_low_edge;

  always @(posedge reg_clk) begin
    if (watch_status) begin
      if (done_edge < 0 && dut.u_regs.status[1] === 1'b1) done_edge = reg_edges;
      if (busy_low_edge < 0 && dut.u_regs.busy === 1'b0) busy_low_edge = reg_edges;
    end
  end

  // the last write response of each plain frame is held to a window PHASE_STEP later than the previous one, so that
  // the plain frames end at every phase of two reg_clk periods, since the STATUS reads fall on every other edge
  task automatic run_busy_done();
    int frames;
    int width;
    bit error_frame;
    int first_phase;
    int plain_frames;
    int gap;
    int largest_gap;
    logic [31:0] status;
    logic [31:0] expected;

    if (!$value$plusargs("frames=%d", frames)) frames = 30;
    first_phase = draw(0, PHASES - 1);
    plain_frames = 0;
    largest_gap = 0;
    for (int frame = 0; frame < frames; frame++) begin
      width = frame % 4 == 3 ? 192 : 128;
      error_frame = frame % 6 == 5;
      program_frame(width);
      error_burst = error_frame ? frame_bursts(width) - 1 : -1;
      response_latency = draw(0, 5);
      if (error_frame) begin
        response_phase = PHASE_STEP * draw(0, PHASES - 1);
      end else begin
        response_phase = PHASE_STEP * ((first_phase + plain_frames) % PHASES);
        plain_frames++;
      end

      repeat (draw(0, 15)) @(negedge reg_clk);
      start_frame(width);
      done_edge = -1;
      busy_low_edge = -1;
      watch_status = 1'b1;

      // STATUS read back to back until BUSY falls
      csr_read(REG_STATUS, 1'b0, status);
      phase_origin = performed_time;
      while (status[ST_BUSY]) begin
        if (status[ST_DONE]) begin
          fail($sformatf("frame %0d: W = %0d, the read at reg_clk edge %0d shows DONE with BUSY set, STATUS 0x%02h",
                         frame, width, performed_edge, status));
        end
        if (core_cycles - frame_start_cycle > 200 * frame_bursts(width) + 20000) begin
          fail($sformatf("frame %0d: W = %0d frame not done, %0d of %0d bursts written", frame, width, b_count,
                         frame_bursts(width)));
        end
        csr_read(REG_STATUS, 1'b1, status);
      end
      watch_status = 1'b0;

      expected = (32'h1 << ST_DONE) | (error_frame ? 32'h1 << ST_WR_ERR : 32'h0);
      if (status !== expected) begin
        fail($sformatf("frame %0d: W = %0d, first read with BUSY 0 gave STATUS 0x%02h, not 0x%02h", frame, width,
                       status, expected));
      end
      if (aw_count != frame_bursts(width)) begin
        fail($sformatf("frame %0d: %0d bursts, not %0d", frame, aw_count, frame_bursts(width)));
      end
      frame_open = 1'b0;

      gap = busy_low_edge - done_edge;
      if ((gap < 0 ? -gap : gap) > (largest_gap < 0 ? -largest_gap : largest_gap)) largest_gap = gap;
      $display("%s: frame %0d: W = %0d%s, last response at %0.1f ns, STATUS 0x%02h as BUSY falls, %0d edges after DONE",
               test_name, frame, width, error_frame ? ", last burst SLVERR" : "", response_phase, status, gap);
    end
    error_burst = -1;
    response_latency = RESPONSE_LATENCY;
    response_phase = -1.0;
    $display("FIGURE done_to_busy_low_edges %0d", largest_gap);
    if (largest_gap != 0) begin
      fail($sformatf("BUSY fell %0d reg_clk edges after DONE was set, not at the same edge", largest_gap));
    end
  endtask

  // STATUS as a read performed at each reg_clk edge would return it: never DONE or ABORTED with BUSY, BUSY falling
  // only with one of them, and no BUSY at all while no command runs
  bit         watch_edges = 1'b0;
  bit         expect_idle = 1'b0;
  logic       edge_busy = 1'b0;
  int         edge_faults = 0;
  string      edge_fault = "";

  always @(posedge reg_clk) begin
    logic       busy_now;
    logic [6:1] events;
    string      fault;
    busy_now = dut.u_regs.busy;
    events = dut.u_regs.status;
    fault = "";
    if (watch_edges) begin
      if ($isunknown({events, busy_now})) begin
        fault = "is unknown";
      end else if (busy_now && (events[ST_DONE] || events[ST_ABORTED])) begin
        fault = "shows an event with BUSY";
      end else if (edge_busy === 1'b1 && !busy_now && !events[ST_DONE] && !events[ST_ABORTED]) begin
        fault = "shows BUSY fallen with DONE and ABORTED clear";
      end else if (expect_idle && busy_now) begin
        fault = "shows BUSY while no command runs";
      end
    end
    if (fault != "") begin
      if (edge_faults == 0) edge_fault = $sformatf("a read at reg_clk edge %0d gives 0x%02h, which %s", reg_edges,
                                                   {events, busy_now}, fault);
      edge_faults++;
    end
    edge_busy = busy_now;
  end

  function automatic void check_edges(string label);
    if (edge_faults > 0) fail($sformatf("%s: %s (%0d such edges)", label, edge_fault, edge_faults));
  endfunction

  // STATUS read back to back until BUSY reads 0; no read may show DONE or ABORTED with BUSY set
  task automatic read_until_idle(input string label, input longint limit, output logic [31:0] status,
                                 output realtime idle_time);
    csr_read(REG_STATUS, 1'b1, status);
    while (status[ST_BUSY]) begin
      if (status[ST_DONE] || status[ST_ABORTED]) begin
        fail($sformatf("%s: the read at reg_clk edge %0d shows STATUS 0x%02h, an event with BUSY set", label,
                       performed_edge, status));
      end
      if (core_cycles - frame_start_cycle > limit) begin
        fail($sformatf("%s: BUSY still set after %0d core cycles, STATUS 0x%02h", label, limit, status));
      end
      csr_read(REG_STATUS, 1'b1, status);
    end
    idle_time = performed_time;
  endtask

  task automatic pulse_core_reset(input int low_cycles, input realtime lead);
    core_rst_n = 1'b0;
    repeat (low_cycles) @(posedge core_clk);
    #(lead);
    core_rst_n = 1'b1;
  endtask

  // core resets 200 to 1,000 cycles into a frame: the first read with BUSY 0 shows ABORTED
  task automatic abort_in_frame(input int resets);
    int width;
    int wait_cycles;
    int low_cycles;
    realtime lead;
    realtime fell_time;
    realtime idle_time;
    logic [31:0] status;
    string label;

    for (int reset = 0; reset < resets; reset++) begin
      width = draw(0, 1) == 0 ? 128 : 192;
      wait_cycles = draw(200, 1000);
      low_cycles = draw(4, 20);
      lead = 0.001 * draw(0, 940) + 0.0003;
      label = $sformatf("frame, reset %0d", reset);
      program_frame(width);
      start_frame(width);
      edge_faults = 0;
      watch_edges = 1'b1;
      fork
        begin
          repeat (wait_cycles) @(posedge core_clk);
          #(lead);
          fell_time = $realtime;
          pulse_core_reset(low_cycles, lead);
        end
        read_until_idle(label, wait_cycles + 2000, status, idle_time);
      join
      frame_open = 1'b0;
      if (idle_time < fell_time) begin
        fail($sformatf("%s: W = %0d, BUSY read 0 before the core pin fell, STATUS 0x%02h", label, width, status));
      end
      if (status !== 32'h1 << ST_ABORTED) begin
        fail($sformatf("%s: W = %0d, core pin low %0d cycles from core cycle %0d of the frame, the first read %s", label,
                       width, low_cycles, wait_cycles,
                       $sformatf("with BUSY 0, %0.2f reg_clk cycles after the pin fell, gave STATUS 0x%02h, not 0x%02h",
                                 (idle_time - fell_time) / REG_PERIOD, status, 32'h1 << ST_ABORTED)));
      end
      repeat (30) @(posedge reg_clk);
      watch_edges = 1'b0;
      check_edges(label);
    end
    $display("%s: frame: %0d core resets in mid-frame, ABORTED with BUSY falling after each", test_name, resets);
  endtask

  // core resets from 0 to 23 core cycles after a frame's last write response, across the crossing of its DONE: the
  // first read with BUSY 0 shows DONE alone and STATUS keeps it so, or shows ABORTED
  task automatic abort_at_done();
    realtime lead;
    realtime idle_time;
    logic [31:0] status;
    logic [31:0] settled;
    string label;
    int done_first;
    int aborted_first;

    done_first = 0;
    aborted_first = 0;
    for (int delay = 0; delay < 24; delay++) begin
      for (int phase = 0; phase < 2; phase++) begin
        lead = 0.47 * phase + 0.001 * draw(0, 400) + 0.0003;
        label = $sformatf("done, reset %0d core cycles after the last response", delay);
        program_frame(128);
        start_frame(128);
        edge_faults = 0;
        watch_edges = 1'b1;
        fork
          begin
            wait (b_count == frame_bursts(128));
            repeat (delay) @(posedge core_clk);
            #(lead);
            pulse_core_reset(6, lead);
          end
          read_until_idle(label, 200 * frame_bursts(128) + 20000, status, idle_time);
        join
        frame_open = 1'b0;
        repeat (30) @(posedge reg_clk);
        watch_edges = 1'b0;
        check_edges(label);
        csr_read(REG_STATUS, 1'b0, settled);
        if (status === 32'h1 << ST_DONE) begin
          done_first++;
          if (settled !== status) begin
            fail($sformatf("%s: the first read with BUSY 0 gave DONE alone, and STATUS then read 0x%02h", label,
                           settled));
          end
        end else if (status === 32'h1 << ST_ABORTED || status === (32'h1 << ST_ABORTED | 32'h1 << ST_DONE)) begin
          aborted_first++;
          if (settled[ST_ABORTED] !== 1'b1 || settled[ST_BUSY] !== 1'b0) begin
            fail($sformatf("%s: the first read with BUSY 0 gave 0x%02h, and STATUS then read 0x%02h", label, status,
                           settled));
          end
        end else begin
          fail($sformatf("%s: the first read with BUSY 0 gave STATUS 0x%02h, not DONE alone or ABORTED", label, status));
        end
      end
    end
    $display("%s: done: 48 core resets around the frame's end, %0d with DONE alone, %0d with ABORTED", test_name,
             done_first, aborted_first);
    if (done_first == 0 || aborted_first == 0) begin
      fail("the resets around the frame's end did not reach both outcomes, so they missed the crossing of DONE");
    end
  endtask

  // core resets across a START's handshake, from before the CTRL write to after it ends: STATUS ends with ABORTED
  // alone, and the write's csr_ack rises
  task automatic abort_in_handshake();
    realtime offset;
    realtime idle_time;
    logic [31:0] status;
    logic [31:0] unused;
    string label;

    for (int step_index = 0; step_index < 90; step_index++) begin
      offset = -7.4 + 0.37 * step_index + 0.0003;
      label = $sformatf("handshake, core pin %0.2f ns from the CTRL request", offset);
      program_frame(128);
      csr_write(REG_STATUS, ST_EVENTS);
      open_frame(128);
      edge_faults = 0;
      watch_edges = 1'b1;
      @(negedge reg_clk);
      fork
        begin
          #(2 * REG_PERIOD + offset);
          pulse_core_reset(6, 0.0);
        end
        begin
          repeat (2) @(negedge reg_clk);
          access(1'b1, REG_CTRL, 32'h1, 1'b1, unused);
          read_until_idle(label, 20000, status, idle_time);
        end
      join
      frame_open = 1'b0;
      if (status !== 32'h1 << ST_ABORTED) begin
        fail($sformatf("%s: the first read with BUSY 0 gave STATUS 0x%02h, not 0x%02h", label, status,
                       32'h1 << ST_ABORTED));
      end
      repeat (30) @(posedge reg_clk);
      watch_edges = 1'b0;
      check_edges(label);
    end
    $display("%s: handshake: 90 core resets across a START's handshake, ABORTED after each", test_name);
  endtask

  // core resets with no command: BUSY never rises and STATUS stays 0
  task automatic abort_when_idle();
    logic [31:0] status;
    string label;

    csr_write(REG_STATUS, ST_EVENTS);
    for (int reset = 0; reset < 40; reset++) begin
      label = $sformatf("idle, reset %0d", reset);
      edge_faults = 0;
      watch_edges = 1'b1;
      expect_idle = 1'b1;
      #(0.0003 + 0.123 * reset);
      pulse_core_reset(draw(4, 6), 0.0);
      repeat (30) @(posedge reg_clk);
      watch_edges = 1'b0;
      expect_idle = 1'b0;
      check_edges(label);
      csr_read(REG_STATUS, 1'b0, status);
      if (status !== 32'h0) fail($sformatf("%s: STATUS 0x%02h after a core reset with no command", label, status));
    end
    $display("%s: idle: 40 core resets with no command, STATUS 0 and no BUSY after each", test_name);
  endtask

  task automatic run_busy_abort();
    string part;
    int resets;

    if (!$value$plusargs("part=%s", part)) part = "all";
    if (!$value$plusargs("resets=%d", resets)) resets = 40;
    if (part == "all" || part == "frame") abort_in_frame(resets);
    if (part == "all" || part == "done") abort_at_done();
    if (part == "all" || part == "handshake") abort_in_handshake();
    if (part == "all" || part == "idle") abort_when_idle();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed_state(seed, 0);
    $display("%s: LANES = %0d, seed %0d", test_name, LANES, seed);
    reset_both();

    case (test_name)
      "orient_width": run_orient_width();
      "both_resets": run_both_resets();
      "busy_done": run_busy_done();
      "busy_abort": run_busy_abort();
      default: fail("no such case; +test= takes orient_width, both_resets, busy_done or busy_abort");
    endcase

    $display("%s: %0.1f us, %0d core cycles", test_name, $realtime / 1000.0, core_cycles);
    $display("PORT TEST PASS %s", test_name);
    $finish;
  end

  initial begin
    #2_000_000;
    fail("watchdog");
  end

endmodule
