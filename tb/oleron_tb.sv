module oleron_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_pkg::*;

  // clocks and resets
  real          core_period = 0.941;
  real          core_high = 0.470;
  real          core_low = 0.471;
  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         clocks_ready = 1'b0;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.941;
    period_ps = int'(core_period * 1000.0 + 0.5);
    core_high = real'(period_ps / 2) / 1000.0;
    core_low = real'(period_ps - period_ps / 2) / 1000.0;
    clocks_ready = 1'b1;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  // reg_clk starts at an unrelated phase
  initial begin
    #1.37;
    forever begin
      #2.5 reg_clk = 1'b1;
      #2.5 reg_clk = 1'b0;
    end
  end

  // device ports
  logic         gyro_valid;
  logic         gyro_ready;
  logic [63:0]  gyro_data;
  logic         csr_req;
  logic         csr_we;
  logic [11:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic         src_axi_arvalid;
  logic         src_axi_arready;
  logic [39:0]  src_axi_araddr;
  logic         src_axi_rvalid;
  logic         src_axi_rready;
  logic [127:0] src_axi_rdata;
  logic [1:0]   src_axi_rresp;
  logic         src_axi_rlast;
  logic         dst_axi_awvalid;
  logic         dst_axi_awready;
  logic [39:0]  dst_axi_awaddr;
  logic         dst_axi_wvalid;
  logic         dst_axi_wready;
  logic [127:0] dst_axi_wdata;
  logic         dst_axi_wlast;
  logic         dst_axi_bvalid;
  logic         dst_axi_bready;
  logic [1:0]   dst_axi_bresp;

  oleron dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .gyro_valid      (gyro_valid),
    .gyro_ready      (gyro_ready),
    .gyro_data       (gyro_data),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .irq             (irq),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .src_axi_arvalid (src_axi_arvalid),
    .src_axi_arready (src_axi_arready),
    .src_axi_araddr  (src_axi_araddr),
    .src_axi_rvalid  (src_axi_rvalid),
    .src_axi_rready  (src_axi_rready),
    .src_axi_rdata   (src_axi_rdata),
    .src_axi_rresp   (src_axi_rresp),
    .src_axi_rlast   (src_axi_rlast),
    .dst_axi_awvalid (dst_axi_awvalid),
    .dst_axi_awready (dst_axi_awready),
    .dst_axi_awaddr  (dst_axi_awaddr),
    .dst_axi_wvalid  (dst_axi_wvalid),
    .dst_axi_wready  (dst_axi_wready),
    .dst_axi_wdata   (dst_axi_wdata),
    .dst_axi_wlast   (dst_axi_wlast),
    .dst_axi_bvalid  (dst_axi_bvalid),
    .dst_axi_bready  (dst_axi_bready),
    .dst_axi_bresp   (dst_axi_bresp)
  );

  // memory layouts: slot 0 for ordinary frames, slot 1 for a configuration written mid-frame
  localparam logic [1:0][39:0] SRC_Y_BASE = {40'h30_0000_0400, 40'h10_0000_0000};
  localparam logic [1:0][39:0] SRC_C_BASE = {40'h31_0000_0800, 40'h11_0004_0000};
  localparam logic [1:0][39:0] DST_Y_BASE = {40'h40_0000_1000, 40'h20_0000_0000};
  localparam logic [1:0][39:0] DST_C_BASE = {40'h41_0000_0c00, 40'h21_0001_2340};

  logic [1:0][23:0] src_stride = '0;
  logic [1:0][23:0] dst_stride = '0;
  logic [1:0][12:0] layout_width = '0;
  logic [1:0][9:0]  picture_seed = '0;
  logic             active_slot = 1'b0;
  logic             reads_enabled = 1'b0;
  logic             writes_enabled = 1'b0;

  // source port
  int           read_latency_min = 150;
  int           read_latency_max = 150;
  int           ar_gap_pct = 0;
  int           r_gap_pct = 0;
  int           read_error_burst = -1;
  logic         read_error_window = 1'b0;
  logic [31:0]  random_seed = 1;
  int           reads_outstanding;
  int           peak_reads;
  int           read_bursts;
  int           read_errors_sent;

  tb_axi_source u_source (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .arvalid          (src_axi_arvalid),
    .arready          (src_axi_arready),
    .araddr           (src_axi_araddr),
    .rvalid           (src_axi_rvalid),
    .rready           (src_axi_rready),
    .rdata            (src_axi_rdata),
    .rresp            (src_axi_rresp),
    .rlast            (src_axi_rlast),
    .base_y           (SRC_Y_BASE),
    .base_c           (SRC_C_BASE),
    .stride           (src_stride),
    .width            (layout_width),
    .seed             (picture_seed),
    .active_slot      (active_slot),
    .enable           (reads_enabled),
    .latency_min      (read_latency_min),
    .latency_max      (read_latency_max),
    .ar_gap_pct       (ar_gap_pct),
    .r_gap_pct        (r_gap_pct),
    .error_burst      (read_error_burst),
    .error_window     (read_error_window),
    .random_seed      (random_seed),
    .outstanding      (reads_outstanding),
    .peak_outstanding (peak_reads),
    .bursts           (read_bursts),
    .errors_sent      (read_errors_sent)
  );

  // destination port
  int           aw_gap_pct = 0;
  int           w_gap_pct = 0;
  int           b_delay_max = 4;
  int           stall_after_beats = 0;
  int           stall_cycles = 0;
  int           stall_every = 0;
  int           write_error_burst = -1;
  logic         write_error_window = 1'b0;
  logic         store_valid;
  logic         store_plane;
  int           store_row;
  int           store_col;
  logic [127:0] store_data;
  int           write_bursts;
  int           written_bursts;
  int           write_responses;
  int           write_errors_sent;

  tb_axi_sink u_sink (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .awvalid           (dst_axi_awvalid),
    .awready           (dst_axi_awready),
    .awaddr            (dst_axi_awaddr),
    .wvalid            (dst_axi_wvalid),
    .wready            (dst_axi_wready),
    .wdata             (dst_axi_wdata),
    .wlast             (dst_axi_wlast),
    .bvalid            (dst_axi_bvalid),
    .bready            (dst_axi_bready),
    .bresp             (dst_axi_bresp),
    .base_y            (DST_Y_BASE),
    .base_c            (DST_C_BASE),
    .stride            (dst_stride),
    .width             (layout_width),
    .active_slot       (active_slot),
    .enable            (writes_enabled),
    .aw_gap_pct        (aw_gap_pct),
    .w_gap_pct         (w_gap_pct),
    .b_delay_max       (b_delay_max),
    .stall_after_beats (stall_after_beats),
    .stall_cycles      (stall_cycles),
    .stall_every       (stall_every),
    .error_burst       (write_error_burst),
    .error_window      (write_error_window),
    .random_seed       (random_seed ^ 32'h5a5a_0001),
    .store_valid       (store_valid),
    .store_plane       (store_plane),
    .store_row         (store_row),
    .store_col         (store_col),
    .store_data        (store_data),
    .bursts_accepted   (write_bursts),
    .bursts_written    (written_bursts),
    .responses         (write_responses),
    .errors_sent       (write_errors_sent)
  );

  // register port
  int           command_count = 0;
  logic         command_we = 1'b0;
  logic [11:0]  command_addr = '0;
  logic [31:0]  command_wdata = '0;
  int           done_count;
  logic [31:0]  done_rdata;
  logic         csr_lock = 1'b0;
  logic         csr_launch_early = 1'b0;

  tb_csr_master u_csr (
    .clk           (reg_clk),
    .rst_n         (reg_rst_n),
    .req           (csr_req),
    .we            (csr_we),
    .addr          (csr_addr),
    .wdata         (csr_wdata),
    .ack           (csr_ack),
    .rdata         (csr_rdata),
    .command_count (command_count),
    .command_we    (command_we),
    .command_addr  (command_addr),
    .command_wdata (command_wdata),
    .launch_early  (csr_launch_early),
    .done_count    (done_count),
    .done_rdata    (done_rdata)
  );

  // gyro stream
  int           push_count = 0;
  logic [63:0]  push_data = '0;
  int           flush_count = 0;
  int           gyro_taken;
  int           gyro_accepted;
  logic         gyro_idle;

  tb_gyro_source u_gyro (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .valid       (gyro_valid),
    .ready       (gyro_ready),
    .data        (gyro_data),
    .push_count  (push_count),
    .push_data   (push_data),
    .flush_count (flush_count),
    .taken_count (gyro_taken),
    .accepted    (gyro_accepted),
    .idle        (gyro_idle)
  );

  // reset windows: from the third edge after a pin falls until the domain leaves reset
  // (the second edge after the pin rises) no handshake output may be high
  longint       core_cycle = 0;
  int           core_fall_edges = 0;
  int           core_rise_edges = 0;
  int           reg_fall_edges = 0;
  int           reg_rise_edges = 0;
  int           gyro_transfer_edge = 0;
  int           csr_ack_edge = 0;

  always @(posedge core_clk) begin
    logic window;
    core_cycle++;
    if (!core_rst_n) begin
      if (core_fall_edges < 1000000) core_fall_edges++;
      core_rise_edges = 0;
      window = core_fall_edges >= 3;
    end else begin
      if (core_rise_edges < 1000000) core_rise_edges++;
      window = core_rise_edges <= 2 && core_fall_edges >= 3;
      if (core_rise_edges > 2) core_fall_edges = 0;
    end
    if (window) begin
      if (gyro_ready !== 1'b0) fail("gyro_ready is not low while the core is in reset");
      if (src_axi_arvalid !== 1'b0) fail("src_axi_arvalid is not low while the core is in reset");
      if (src_axi_rready !== 1'b0) fail("src_axi_rready is not low while the core is in reset");
      if (dst_axi_awvalid !== 1'b0) fail("dst_axi_awvalid is not low while the core is in reset");
      if (dst_axi_wvalid !== 1'b0) fail("dst_axi_wvalid is not low while the core is in reset");
      if (dst_axi_bready !== 1'b0) fail("dst_axi_bready is not low while the core is in reset");
    end
    if (core_rst_n && core_rise_edges >= 4 && !dst_axi_bready) fail("dst_axi_bready is low while the core is out of reset");
    if (gyro_valid && gyro_ready) gyro_transfer_edge = core_rise_edges;
    if (scan_out !== 12'd0) fail($sformatf("scan_out is 0x%03h in func mode", scan_out));
  end

  always @(posedge reg_clk) begin
    logic window;
    if (!reg_rst_n) begin
      if (reg_fall_edges < 1000000) reg_fall_edges++;
      reg_rise_edges = 0;
      window = reg_fall_edges >= 3;
    end else begin
      if (reg_rise_edges < 1000000) reg_rise_edges++;
      window = reg_rise_edges <= 2 && reg_fall_edges >= 3;
      if (reg_rise_edges > 2) reg_fall_edges = 0;
    end
    if (window && csr_ack !== 1'b0) fail("csr_ack is not low while the register port is in reset");
    if (window && reg_fall_edges >= 4 && irq !== 1'b0) fail("irq is not low while the register port is in reset");
  end

  // edges from the pin's rise to the edge that raises csr_ack
  int           csr_ack_core_edge = 0;

  always @(posedge csr_ack) begin
    csr_ack_edge = reg_rise_edges;
    csr_ack_core_edge = core_rise_edges;
  end

  // error responses at the ports, and cycles in which both ports return one
  int           read_error_beats = 0;
  int           write_error_responses = 0;
  int           both_error_cycles = 0;

  always @(posedge core_clk) begin
    logic read_error;
    logic write_error;
    read_error = src_axi_rvalid && src_axi_rready && src_axi_rresp != 2'd0;
    write_error = dst_axi_bvalid && dst_axi_bready && dst_axi_bresp != 2'd0;
    if (read_error) read_error_beats++;
    if (write_error) write_error_responses++;
    if (read_error && write_error) both_error_cycles++;
  end

  // case files
  string        case_name = "";
  string        case_folder = "tests/cases";
  logic [32:0]  case_in [16384];
  logic [32:0]  case_exp [8192];
  int           width = 0;
  int           height = 0;
  logic [31:0]  case_src_stride = 0;
  logic [31:0]  case_dst_stride = 0;
  logic [31:0]  case_filter_k = 0;
  logic [31:0]  case_clamp_sin = 0;
  logic [31:0]  case_clamp_cos = 0;
  int           case_seed = 0;
  int           gyro_count = 0;
  logic [63:0]  gyro_samples [8192];
  logic         exp_full = 1'b0;

  task automatic load_case(string name);
    string path;
    case_name = name;
    for (int i = 0; i < 16384; i++) case_in[i] = {1'b1, 32'd0};
    for (int i = 0; i < 8192; i++) case_exp[i] = {1'b1, 32'd0};
    path = {case_folder, "/", name, ".in.hex"};
    $readmemh(path, case_in);
    if (case_in[0][32] || case_in[7][32]) fail($sformatf("case file %s is missing or short", path));
    width = int'(case_in[0][31:0]);
    height = width / 2;
    case_src_stride = case_in[1][31:0];
    case_dst_stride = case_in[2][31:0];
    case_filter_k = case_in[3][31:0];
    case_clamp_sin = case_in[4][31:0];
    case_clamp_cos = case_in[5][31:0];
    case_seed = int'(case_in[6][31:0]);
    gyro_count = int'(case_in[7][31:0]);
    if (gyro_count > 8000) fail($sformatf("case %s has %0d gyro samples", name, gyro_count));
    for (int i = 0; i < gyro_count; i++) begin
      if (case_in[9 + 2 * i][32]) fail($sformatf("case file %s ends inside gyro sample %0d", path, i));
      gyro_samples[i] = {case_in[9 + 2 * i][31:0], case_in[8 + 2 * i][31:0]};
    end

    path = {case_folder, "/", name, ".exp.hex"};
    $readmemh(path, case_exp);
    for (int i = 0; i < 9; i++) frame_matrix[i] = int'(case_exp[i][31:0]);
    // rows of the whole frame, or of the first block row alone (32 luma and 16 chroma rows)
    if (!case_exp[9 + height + height / 2 - 1][32] && case_exp[9 + height + height / 2][32]) exp_full = 1'b1;
    else if (!case_exp[9 + 47][32] && case_exp[9 + 48][32]) exp_full = 1'b0;
    else fail($sformatf("case file %s does not hold the expected number of rows", path));
    note($sformatf("case %s: W %0d, %0d gyro samples, picture seed %0d, filter 0x%08h, clamp 0x%08h 0x%08h",
                   name, width, gyro_count, case_seed, case_filter_k, case_clamp_sin, case_clamp_cos));
  endtask

  // output planes as written, rows_luma then rows_chroma rows of W samples
  logic [15:0]  out_mem [];
  bit           out_written [];
  int           rows_luma = 0;
  int           rows_chroma = 0;
  int           written = 0;
  int           expected_samples = 0;
  longint       first_luma_beat [128];
  longint       last_luma_beat [128];
  longint       last_beat [128];
  longint       first_block_beat [32768];
  longint       last_block_beat [32768];
  longint       first_read_cycle = 0;
  longint       last_response_cycle = 0;
  int           read_handshakes = 0;
  bit           tile_rows_read [logic [39:0]];
  int           repeated_reads = 0;

  always @(posedge core_clk) begin
    int index;
    int block_row;
    int block;
    string plane_name;
    if (store_valid) begin
      block_row = store_plane ? store_row / 16 : store_row / 32;
      if (store_row < (store_plane ? rows_chroma : rows_luma)) begin
        index = (store_plane ? rows_luma + store_row : store_row) * width + store_col;
        for (int q = 0; q < 8; q++) begin
          if (out_written[index + q]) begin
            plane_name = store_plane ? "chroma" : "luma";
            fail($sformatf("%s row %0d column %0d written twice", plane_name, store_row, store_col + q));
            break;
          end
          out_written[index + q] = 1'b1;
          out_mem[index + q] = store_data[16*q +: 16];
        end
        written += 8;
      end
      if (block_row < 128) begin
        if (!store_plane) begin
          if (first_luma_beat[block_row] == 0) first_luma_beat[block_row] = core_cycle;
          last_luma_beat[block_row] = core_cycle;
          block = block_row * 256 + store_col / 32;
          if (first_block_beat[block] == 0) first_block_beat[block] = core_cycle;
          last_block_beat[block] = core_cycle;
        end
        last_beat[block_row] = core_cycle;
      end
    end
    if (src_axi_arvalid && src_axi_arready && core_rst_n) begin
      if (read_handshakes == 0) first_read_cycle = core_cycle;
      read_handshakes++;
      if (tile_rows_read.exists(src_axi_araddr)) repeated_reads++;
      else tile_rows_read[src_axi_araddr] = 1'b1;
    end
    if (dst_axi_bvalid && dst_axi_bready && core_rst_n) begin
      last_response_cycle = core_cycle;
    end
  end

  // register access
  task automatic csr_access(input logic write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] result);
    wait (!csr_lock);
    csr_lock = 1'b1;
    command_we = write;
    command_addr = address;
    command_wdata = value;
    command_count = command_count + 1;
    wait (done_count == command_count);
    result = done_rdata;
    csr_lock = 1'b0;
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    csr_access(1'b1, address, value, unused);
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] value);
    csr_access(1'b0, address, value, value);
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] result;
    csr_read(address, result);
    if ((result & mask) != (value & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, result, value, mask));
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // frame setup
  task automatic set_layout(int slot);
    layout_width[slot] = 13'(width);
    src_stride[slot] = case_src_stride[23:0] + (slot ? 24'd192 : 24'd0);
    dst_stride[slot] = case_dst_stride[23:0] + (slot ? 24'd320 : 24'd0);
    picture_seed[slot] = 10'(case_seed);
  endtask

  task automatic program_registers(int slot, logic [31:0] irq_enable);
    csr_write(REG_WIDTH, 32'(width));
    csr_write(REG_SRC_Y_LO, SRC_Y_BASE[slot][31:0]);
    csr_write(REG_SRC_Y_HI, 32'(SRC_Y_BASE[slot][39:32]));
    csr_write(REG_SRC_C_LO, SRC_C_BASE[slot][31:0]);
    csr_write(REG_SRC_C_HI, 32'(SRC_C_BASE[slot][39:32]));
    csr_write(REG_DST_Y_LO, DST_Y_BASE[slot][31:0]);
    csr_write(REG_DST_Y_HI, 32'(DST_Y_BASE[slot][39:32]));
    csr_write(REG_DST_C_LO, DST_C_BASE[slot][31:0]);
    csr_write(REG_DST_C_HI, 32'(DST_C_BASE[slot][39:32]));
    csr_write(REG_SRC_STRIDE, 32'(src_stride[slot]));
    csr_write(REG_DST_STRIDE, 32'(dst_stride[slot]));
    csr_write(REG_FILTER_K, case_filter_k);
    csr_write(REG_CLAMP_SIN, case_clamp_sin);
    csr_write(REG_CLAMP_COS, case_clamp_cos);
    csr_write(REG_IRQ_EN, irq_enable);
  endtask

  task automatic push_gyro(logic [63:0] sample);
    push_data = sample;
    push_count = push_count + 1;
    wait (gyro_taken == push_count);
  endtask

  // every sample is taken and its update has ended (gyro_ready is back) before a START
  task automatic wait_gyro_idle();
    wait (gyro_taken == push_count);
    core_cycles(2);
    wait (gyro_idle);
    core_cycles(3);
    while (!gyro_ready) @(posedge core_clk);
    core_cycles(2);
  endtask

  // the filter settings reach the core only with a command, so an orientation reset carries
  // them ahead of the stream
  task automatic feed_gyro();
    csr_write(REG_CTRL, 32'h2);
    wait_gyro_idle();
    for (int i = 0; i < gyro_count; i++) push_gyro(gyro_samples[i]);
    wait_gyro_idle();
  endtask

  task automatic prepare_output(int slot, int luma_rows, int chroma_rows);
    active_slot = slot[0];
    rows_luma = luma_rows;
    rows_chroma = chroma_rows;
    out_mem = new[width * (luma_rows + chroma_rows)];
    out_written = new[width * (luma_rows + chroma_rows)];
    for (int i = 0; i < width * (luma_rows + chroma_rows); i++) out_written[i] = 1'b0;
    written = 0;
    expected_samples = width * (luma_rows + chroma_rows);
    for (int i = 0; i < 128; i++) begin
      first_luma_beat[i] = 0;
      last_luma_beat[i] = 0;
      last_beat[i] = 0;
    end
    for (int i = 0; i < 32768; i++) begin
      first_block_beat[i] = 0;
      last_block_beat[i] = 0;
    end
    read_handshakes = 0;
    tile_rows_read.delete();
    repeated_reads = 0;
    reads_enabled = 1'b1;
    writes_enabled = 1'b1;
  endtask

  longint start_cycle = 0;
  longint start_ack_cycle = 0;
  logic   previous_ack = 1'b0;

  // the core edge at which the START write's acknowledge is first seen
  always @(posedge core_clk) begin
    if (csr_ack && !previous_ack && csr_we && csr_addr == REG_CTRL && csr_wdata[0]) start_ack_cycle = core_cycle;
    previous_ack = csr_ack;
  end

  task automatic start_frame();
    csr_write(REG_CTRL, 32'h1);
    start_cycle = start_ack_cycle;
  endtask

  task automatic wait_irq(string what, longint timeout_cycles);
    longint limit;
    limit = core_cycle + timeout_cycles;
    while (!irq) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("no interrupt for %s after %0d core cycles (%0d of %0d samples written, %0d reads outstanding)",
                       what, timeout_cycles, written, expected_samples, reads_outstanding));
    end
  endtask

  // an interrupt can come from an error event long before DONE
  task automatic wait_done_bit(string what, longint timeout_cycles);
    logic [31:0] status;
    longint limit;
    limit = core_cycle + timeout_cycles;
    status = 32'h0;
    while (!status[ST_DONE]) begin
      reg_cycles(16);
      csr_read(REG_STATUS, status);
      if (core_cycle > limit) fail($sformatf("no DONE for %s after %0d core cycles", what, timeout_cycles));
    end
  endtask

  // STATUS after an interrupt: exactly the expected events, then cleared
  task automatic check_status(logic [31:0] expected, string what);
    logic [31:0] status;
    csr_read(REG_STATUS, status);
    if ((status & (ST_EVENTS | 32'h1)) != expected)
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, status, expected));
    csr_write(REG_STATUS, status & ST_EVENTS);
    reg_cycles(2);
    csr_expect(REG_STATUS, ST_EVENTS, 32'h0, {what, ", STATUS after write-1-to-clear"});
    reg_cycles(2);
    if (irq) fail($sformatf("%s: irq still high after STATUS was cleared", what));
  endtask

  function automatic logic [31:0] row_crc(int first);
    logic [31:0] crc;
    crc = 32'hffff_ffff;
    for (int c = 0; c < width; c++) begin
      crc = crc32_byte(crc, out_mem[first + c][7:0]);
      crc = crc32_byte(crc, out_mem[first + c][15:8]);
    end
    return ~crc;
  endfunction

  task automatic check_output(string what);
    logic [31:0] crc;
    logic [31:0] expected;
    int bad_rows;
    int exp_index;
    string plane_name;
    if (written != expected_samples) begin
      for (int i = 0; i < expected_samples; i++) begin
        if (!out_written[i]) begin
          plane_name = i / width < rows_luma ? "luma" : "chroma";
          fail($sformatf("%s: %0d of %0d samples written, first missing is %s row %0d column %0d", what,
                         written, expected_samples, plane_name,
                         i / width < rows_luma ? i / width : i / width - rows_luma, i % width));
          break;
        end
      end
    end
    bad_rows = 0;
    for (int r = 0; r < rows_luma + rows_chroma; r++) begin
      crc = row_crc(r * width);
      if (r < rows_luma) exp_index = 9 + r;
      else exp_index = 9 + (exp_full ? height : rows_luma) + (r - rows_luma);
      expected = case_exp[exp_index][31:0];
      if (crc != expected) begin
        if (bad_rows == 0) begin
          plane_name = r < rows_luma ? "luma" : "chroma";
          $display("%s: first mismatching row is %s row %0d: crc 0x%08h, expected 0x%08h", what,
                   plane_name, r < rows_luma ? r : r - rows_luma, crc, expected);
          $display("  samples 0..7 of that row: %03h %03h %03h %03h %03h %03h %03h %03h",
                   out_mem[r * width][15:6], out_mem[r * width + 1][15:6], out_mem[r * width + 2][15:6],
                   out_mem[r * width + 3][15:6], out_mem[r * width + 4][15:6], out_mem[r * width + 5][15:6],
                   out_mem[r * width + 6][15:6], out_mem[r * width + 7][15:6]);
        end
        bad_rows++;
      end
    end
    if (bad_rows != 0) fail($sformatf("%s: %0d of %0d rows differ from %s", what, bad_rows,
                                      rows_luma + rows_chroma, case_name));
    note($sformatf("%s: %0d rows match %s", what, rows_luma + rows_chroma, case_name));
  endtask

  task automatic note_reads(string what);
    note($sformatf("%s: %0d read bursts, %0d of them repeat a tile row already read in the frame", what,
                   read_handshakes, repeated_reads));
  endtask

  // frame end at the ports: every burst answered and nothing left in flight
  task automatic check_idle_ports(string what);
    if (reads_outstanding != 0) fail($sformatf("%s: %0d read bursts still outstanding at DONE", what, reads_outstanding));
    if (write_responses != written_bursts || write_bursts != written_bursts)
      fail($sformatf("%s: %0d write addresses, %0d bursts of data, %0d responses at DONE", what,
                     write_bursts, written_bursts, write_responses));
    reads_enabled = 1'b0;
    writes_enabled = 1'b0;
  endtask

  // one whole frame of the loaded case, checked against its row CRCs
  task automatic run_frame(int slot, string what, longint timeout_cycles, logic [31:0] more_events);
    prepare_output(slot, height, height / 2);
    start_frame();
    csr_expect(REG_STATUS, 32'h1, 32'h1, {what, ", BUSY after START"});
    wait_irq(what, timeout_cycles);
    check_status({25'd0, 7'b000_0010} | more_events, what);
    check_idle_ports(what);
    check_output(what);
  endtask

  function automatic longint frame_timeout();
    return longint'(width) * longint'(height) * 3 + 60000;
  endfunction

  function automatic logic [63:0] junk_sample(int i);
    return {16'd20000, 16'(i * 37), 16'(1000 - i * 11), 16'(i * 53)};
  endfunction

  // tests
  string        test_name = "workload";
  int           seed = 1;
  real          watchdog_us = 4000.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("cases=%s", case_folder));
    random_seed = seed_state(seed, 0);
    run_name = {"test=", test_name};
    wait (clocks_ready);

    // resets from time 0; the core reset is longer than three reg_clk periods
    #(100.0 + 0.3 * core_period);
    core_rst_n = 1'b1;
    #(40.0);
    reg_rst_n = 1'b1;
    reg_cycles(4);

    case (test_name)
      "workload": test_workload();
      "identity": test_identity();
      "seam": test_seam();
      "wide": test_wide();
      "pole": test_single("pole128");
      "roll": test_single("roll256");
      "filter": test_single("filter128");
      "errors": test_errors();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "gyro_start": test_gyro_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    reg_cycles(4);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (clocks_ready);
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", watchdog_us));
  end

  task automatic test_single(string default_name);
    string name;
    if (!$value$plusargs("case=%s", name)) name = default_name;
    load_case(name);
    set_layout(0);
    program_registers(0, ST_EVENTS);
    feed_gyro();
    run_frame(0, name, frame_timeout(), 32'h0);
    figure("cycles", $sformatf("%0d", last_response_cycle - start_cycle));
    note_reads(name);
  endtask

  task automatic test_workload();
    string name;
    longint cycles;
    longint polar;
    longint others;
    longint previous;
    longint row_cycles;
    int block_rows;
    int samples;
    string line;
    if (!$value$plusargs("case=%s", name)) name = "workload";
    load_case(name);
    set_layout(0);
    program_registers(0, ST_EVENTS);
    feed_gyro();
    run_frame(0, name, frame_timeout(), 32'h0);

    // cycles from the core edge at which the START write was acknowledged to the last write response
    cycles = last_response_cycle - start_cycle;
    samples = width * height * 3 / 2;
    block_rows = height / 32;
    polar = 0;
    others = 0;
    previous = start_cycle;
    line = "block row cycles:";
    for (int b = 0; b < block_rows; b++) begin
      row_cycles = last_beat[b] - previous;
      previous = last_beat[b];
      line = {line, $sformatf(" %0d", row_cycles)};
      if (b < 2 || b >= block_rows - 2) polar += row_cycles;
      else others += row_cycles;
    end
    note(line);
    figure("samples_per_kcycle", $sformatf("%0d", longint'(samples) * 1000 / cycles));
    figure("cycles", $sformatf("%0d", cycles));
    figure("output_samples", $sformatf("%0d", samples));
    figure("start_to_first_read_cycles", $sformatf("%0d", first_read_cycle - start_cycle));
    figure("peak_outstanding_reads", $sformatf("%0d", peak_reads));
    figure("read_bursts", $sformatf("%0d", read_bursts));
    figure("read_bytes_per_sample_x100", $sformatf("%0d", longint'(read_bursts) * 3200 / samples));
    figure("repeated_read_bursts", $sformatf("%0d", repeated_reads));
    figure("polar_block_row_cycles", $sformatf("%0d", polar));
    figure("other_block_row_cycles", $sformatf("%0d", others));
    figure("polar_block_row_share_pct", $sformatf("%0d", polar * 100 / cycles));
  endtask

  // the seam frame, then three pure yaw frames at W = 256 on which the prefetch monitor also makes its
  // fetch-once check (seam256 is one too); in the last the write port stalls for 450 cycles after
  // every 64 beats, so that the lanes stop while the prefetched tiles of the next block arrive; four of
  // the frames follow at other read latencies
  task automatic test_seam();
    string more [3] = '{"yaw256a", "yaw256b", "yaw256c"};
    string late_name [4] = '{"yaw256a", "yaw256b", "seam256", "seam256"};
    int    late_min [4] = '{2, 30, 250, 20};
    int    late_max [4] = '{2, 30, 250, 400};
    int    late_gap_pct [4] = '{0, 0, 0, 30};
    string what;
    test_single("seam256");
    foreach (more[i]) begin
      load_case(more[i]);
      set_layout(0);
      program_registers(0, ST_EVENTS);
      feed_gyro();
      if (more[i] == "yaw256c") begin
        stall_after_beats = 0;
        stall_every = 64;
        stall_cycles = 450;
      end
      run_frame(0, more[i], frame_timeout(), 32'h0);
      stall_cycles = 0;
      note($sformatf("%s: %0d cycles", more[i], last_response_cycle - start_cycle));
    end

    // the checks again at other read latencies, where a walk can find its last tile present in the
    // cycle before the next walk starts; the last frame reads at a random latency with gaps on a source
    // stream of its own, stream 2, on which that frame alone fails when the mark is dropped, where streams
    // 1 and 3 do not show it
    foreach (late_name[i]) begin
      if (late_min[i] != late_max[i]) random_seed = seed_state(seed, 2);
      read_latency_min = late_min[i];
      read_latency_max = late_max[i];
      ar_gap_pct = late_gap_pct[i];
      r_gap_pct = late_gap_pct[i];
      what = $sformatf("%s at a read latency of %0d to %0d", late_name[i], late_min[i], late_max[i]);
      load_case(late_name[i]);
      set_layout(0);
      program_registers(0, ST_EVENTS);
      feed_gyro();
      run_frame(0, what, frame_timeout(), 32'h0);
      note($sformatf("%s: %0d cycles", what, last_response_cycle - start_cycle));
    end
    read_latency_min = 150;
    read_latency_max = 150;
    ar_gap_pct = 0;
    r_gap_pct = 0;

    // the eight frames are the ones on which the fetch-once and replacement checks run: a run in which
    // they did not run, or found no tile replaced and fetched again, has not made those checks
    if (u_prefetch_monitor.once_frames != 8 || u_prefetch_monitor.replace_fetched == 0) begin
      fail($sformatf("fetch-once and replacement checks ran on %0d frames, with %0d tiles fetched again after replacement; 8 frames and some tiles wanted",
                     u_prefetch_monitor.once_frames, u_prefetch_monitor.replace_fetched));
    end
  endtask

  // two frames back to back with different pictures: a tile kept from the first frame shows
  task automatic test_identity();
    longint luma_cycles;
    longint luma_samples;
    longint rate_x100;
    longint block_cycles;
    longint best_cycles;
    load_case("identity128");
    set_layout(0);
    program_registers(0, ST_EVENTS);
    run_frame(0, "identity128", frame_timeout(), 32'h0);
    figure("cycles", $sformatf("%0d", last_response_cycle - start_cycle));

    // luma pass rate, from the first to the last write beat of each block row's luma pass
    luma_cycles = 0;
    luma_samples = 0;
    for (int b = 0; b < height / 32; b++) begin
      luma_cycles += last_luma_beat[b] - first_luma_beat[b] + 1;
      luma_samples += 32 * width;
    end
    rate_x100 = luma_samples * 100 / luma_cycles;
    figure("luma_samples_per_cycle", $sformatf("%0d.%02d", rate_x100 / 100, rate_x100 % 100));

    // the fastest luma block, from its first to its last write beat
    best_cycles = 0;
    for (int b = 0; b < height / 32; b++) begin
      for (int x = 0; x < width / 32; x++) begin
        block_cycles = last_block_beat[b * 256 + x] - first_block_beat[b * 256 + x] + 1;
        if (best_cycles == 0 || block_cycles < best_cycles) best_cycles = block_cycles;
      end
    end
    rate_x100 = 102400 / best_cycles;
    figure("luma_samples_per_cycle_best_block", $sformatf("%0d.%02d", rate_x100 / 100, rate_x100 % 100));

    load_case("identity128b");
    set_layout(0);
    run_frame(0, "identity128b", frame_timeout(), 32'h0);

    // a wider frame, in which the mapper writes grid rows while the sequencer reads corners
    load_case("identity1024");
    set_layout(0);
    program_registers(0, ST_EVENTS);
    run_frame(0, "identity1024", frame_timeout(), 32'h0);
    note($sformatf("identity1024: %0d cycles", last_response_cycle - start_cycle));
    note_reads("identity1024");
  endtask

  // first block row of the widest frame, checked without waiting for DONE
  task automatic test_wide();
    longint limit;
    // at this read latency the sequencer reads block corners in the cycles in which the mapper writes
    // grid row 2 into the same rotation cache macro, twice in block row 0 of this frame
    read_latency_min = 94;
    read_latency_max = 94;
    load_case("wide7680");
    set_layout(0);
    program_registers(0, ST_EVENTS);
    feed_gyro();
    prepare_output(0, 32, 16);
    start_frame();
    limit = core_cycle + 1200000;
    while (written < expected_samples) begin
      @(posedge core_clk);
      if (core_cycle > limit) fail($sformatf("wide7680: %0d of %0d samples of block row 0 after %0d cycles",
                                             written, expected_samples, limit - start_cycle));
    end
    figure("cycles", $sformatf("%0d", core_cycle - start_cycle));
    check_output("wide7680 block row 0");
    if (irq) fail("wide7680: irq during the frame");
  endtask

  task automatic test_errors();
    logic [11:0] rw_regs [14];
    logic [31:0] rw_masks [14];
    logic [31:0] rw_reset [14];
    int illegal [3];

    // reset values and writable bits
    rw_regs = '{REG_IRQ_EN, REG_WIDTH, REG_SRC_Y_LO, REG_SRC_Y_HI, REG_SRC_C_LO, REG_SRC_C_HI,
                REG_DST_Y_LO, REG_DST_Y_HI, REG_DST_C_LO, REG_DST_C_HI, REG_SRC_STRIDE, REG_DST_STRIDE,
                REG_FILTER_K, REG_CLAMP_SIN};
    rw_masks = '{32'h0000_007e, 32'h0000_1fff, 32'hffff_ffc0, 32'h0000_00ff, 32'hffff_ffc0, 32'h0000_00ff,
                 32'hffff_ffc0, 32'h0000_00ff, 32'hffff_ffc0, 32'h0000_00ff, 32'h00ff_ffc0, 32'h00ff_ffc0,
                 32'hffff_ffff, 32'hffff_ffff};
    rw_reset = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                 32'h0, 32'h4000_0000};
    csr_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
    csr_expect(REG_STATUS, 32'hffff_ffff, 32'h0, "STATUS after reset");
    csr_expect(REG_CLAMP_COS, 32'hffff_ffff, 32'h0, "CLAMP_COS after reset");
    for (int i = 0; i < 14; i++) csr_expect(rw_regs[i], 32'hffff_ffff, rw_reset[i], "reset value");
    for (int i = 0; i < 14; i++) begin
      csr_write(rw_regs[i], 32'hffff_ffff);
      csr_expect(rw_regs[i], 32'hffff_ffff, rw_masks[i], "writable bits");
      csr_write(rw_regs[i], 32'h5555_5555);
      csr_expect(rw_regs[i], 32'hffff_ffff, rw_masks[i] & 32'h5555_5555, "writable bits");
    end
    csr_write(REG_CLAMP_COS, 32'h1234_5678);
    csr_expect(REG_CLAMP_COS, 32'hffff_ffff, 32'h1234_5678, "CLAMP_COS");
    csr_expect(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL reads 0");
    csr_write(12'h048, 32'hffff_ffff);
    csr_expect(12'h048, 32'hffff_ffff, 32'h0, "unmapped 0x048");
    csr_expect(12'hffc, 32'hffff_ffff, 32'h0, "unmapped 0xffc");
    csr_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after writes");

    // illegal widths: no frame, BAD_WIDTH
    load_case("identity128");
    set_layout(0);
    program_registers(0, ST_EVENTS);
    illegal = '{64, 100, 7744};
    for (int i = 0; i < 3; i++) begin
      csr_write(REG_WIDTH, 32'(illegal[i]));
      csr_write(REG_CTRL, 32'h1);
      wait_irq($sformatf("START at W = %0d", illegal[i]), 2000);
      check_status(32'h1 << ST_BAD_WIDTH, $sformatf("START at W = %0d", illegal[i]));
      core_cycles(300);
      if (read_handshakes != 0 || write_bursts != 0) fail($sformatf("W = %0d started a frame", illegal[i]));
    end
    csr_write(REG_WIDTH, 32'(width));

    // read and write errors, a second START, and the next frame's configuration written mid-frame
    read_error_burst = 37;
    write_error_burst = 21;
    prepare_output(0, height, height / 2);
    start_frame();
    csr_write(REG_CTRL, 32'h1);
    load_case("identity128b");
    set_layout(1);
    program_registers(1, ST_EVENTS);
    load_case("identity128");

    // an orientation reset takes a new copy of the configuration, which the running frame must not follow
    csr_write(REG_CTRL, 32'h2);
    if (written >= expected_samples / 2)
      fail($sformatf("frame with error responses: %0d of %0d samples written before the orientation reset",
                     written, expected_samples));
    csr_expect(REG_STATUS, 32'h1, 32'h1, "BUSY after the orientation reset during the frame");

    // error responses on both ports at once, so that the two events are raised in one cycle
    read_error_window = 1'b1;
    write_error_window = 1'b1;
    for (int i = 0; i < 3000 && both_error_cycles == 0; i++) @(posedge core_clk);
    read_error_window = 1'b0;
    write_error_window = 1'b0;
    if (both_error_cycles == 0) fail("frame with error responses: no cycle with a read and a write error response");
    note($sformatf("%0d read and %0d write error responses, %0d cycles with both", read_error_beats,
                   write_error_responses, both_error_cycles));
    wait_irq("frame with error responses", frame_timeout());
    wait_done_bit("frame with error responses", frame_timeout());
    check_status(32'h2 | (32'h1 << ST_RD_ERR) | (32'h1 << ST_WR_ERR) | (32'h1 << ST_OVERRUN),
                 "frame with error responses");
    if (read_errors_sent != 1 || write_errors_sent != 1) fail("error responses were not sent");
    check_idle_ports("frame with error responses");
    check_output("frame with error responses");

    // the configuration written during the last frame
    read_error_burst = -1;
    write_error_burst = -1;
    load_case("identity128b");
    run_frame(1, "identity128b in the second layout", frame_timeout(), 32'h0);
  endtask

  // random latency and gaps on every channel, and a write stall long enough to fill the writer
  task automatic test_backpressure();
    read_latency_min = 20;
    read_latency_max = 400;
    ar_gap_pct = 30;
    r_gap_pct = 30;
    aw_gap_pct = 30;
    w_gap_pct = 25;
    b_delay_max = 40;
    stall_after_beats = 1500;
    stall_cycles = 3000;
    test_single("roll256");
  endtask

  task automatic test_reset_core();
    logic [31:0] status;
    int taken;
    int attempts;
    realtime rise_time;
    realtime hold_end;
    load_case("pole128");
    set_layout(0);
    program_registers(0, ST_EVENTS);
    feed_gyro();
    prepare_output(0, height, height / 2);
    start_frame();

    // early in the frame, with reads, writes and gyro samples in flight
    wait (written >= 64);
    for (int i = 0; i < 200; i++) push_gyro(junk_sample(i));
    core_cycles(40);

    // hold off read addresses and write data so that requests wait on both ports at the reset
    ar_gap_pct = 100;
    w_gap_pct = 100;
    for (int i = 0; i < 4000 && !(src_axi_arvalid && dst_axi_wvalid); i++) @(posedge core_clk);
    if (!gyro_valid) fail("reset_core: no gyro sample is waiting at the reset");

    // a read error just before the pin falls, so that its event is crossing at the reset
    taken = read_error_beats;
    read_error_window = 1'b1;
    for (int i = 0; i < 400 && read_error_beats == taken; i++) @(posedge core_clk);
    read_error_window = 1'b0;
    if (read_error_beats == taken) fail("reset_core: no read error response before the reset");
    #(0.3 * core_period) core_rst_n = 1'b0;
    note($sformatf("core reset with %0d reads outstanding, read request %0d, write data %0d, %0d of %0d samples written",
                   reads_outstanding, src_axi_arvalid, dst_axi_wvalid, written, expected_samples));
    ar_gap_pct = 0;
    w_gap_pct = 0;
    flush_count = flush_count + 1;
    core_cycles(40);
    taken = gyro_accepted;
    #(0.3 * core_period) core_rst_n = 1'b1;

    // the sample held through the reset is taken once, at the first edge with gyro_ready high
    for (int i = 0; i < 200 && gyro_accepted == taken; i++) @(posedge core_clk);
    if (gyro_accepted != taken + 1) fail("reset_core: the gyro sample held through the reset was not taken");
    if (gyro_transfer_edge != 3)
      fail($sformatf("reset_core: held gyro sample taken at edge %0d after the pin rose, expected 3", gyro_transfer_edge));

    // ABORTED, and the read error's event either set or dropped
    wait_irq("core reset during a frame", 2000);
    csr_read(REG_STATUS, status);
    if ((status & ~(32'h1 << ST_RD_ERR)) != (32'h1 << ST_ABORTED))
      fail($sformatf("reset_core: STATUS 0x%08h after the reset, expected ABORTED and perhaps RD_ERR", status));
    note($sformatf("read error crossing at the core reset: RD_ERR %0d", status[ST_RD_ERR]));
    csr_write(REG_STATUS, ST_EVENTS);
    reads_enabled = 1'b0;
    writes_enabled = 1'b0;

    // the next frame runs from the identity, to which the pending samples are added; the
    // register side drops an ORIENT_RESET while it still sees the core in reset, so wait that out
    wait (core_rise_edges >= 2 + 64);
    reg_cycles(4);
    feed_gyro();
    run_frame(0, "pole128 after a core reset", frame_timeout(), 32'h0);

    // a core reset while a START crosses to the core cancels it, whether or not the core took it
    load_case("identity128");
    set_layout(0);
    fork
      csr_write(REG_CTRL, 32'h1);
      begin
        wait (csr_req && csr_we && csr_addr == REG_CTRL);
        @(posedge reg_clk);
        #(core_period) core_rst_n = 1'b0;
      end
    join
    core_cycles(40);
    #(0.3 * core_period) core_rst_n = 1'b1;
    csr_read(REG_STATUS, status);
    if (status != (32'h1 << ST_ABORTED))
      fail($sformatf("reset_core: START cut by a core reset gives STATUS 0x%08h, expected ABORTED alone", status));
    csr_write(REG_STATUS, ST_EVENTS);

    // a START sampled at the first reg_clk edge after the pin rises is refused, and so is every
    // START until the register side sees the core out of reset; the first after that runs
    @(posedge core_clk);
    #(0.3 * core_period) core_rst_n = 1'b0;
    core_cycles(40);
    prepare_output(0, height, height / 2);
    fork
      csr_write(REG_CTRL, 32'h1);
      begin
        @(posedge reg_clk);
        #0.5 core_rst_n = 1'b1;
        rise_time = $realtime;
      end
    join
    hold_end = rise_time + (2 + 64) * core_period + 4 * 5.0;
    attempts = 1;
    csr_read(REG_STATUS, status);
    while (status != 32'h1) begin
      if (status != (32'h1 << ST_ABORTED))
        fail($sformatf("reset_core: START %0d after the reset gives STATUS 0x%08h, expected ABORTED alone", attempts,
                       status));
      if ($realtime > hold_end + 30.0)
        fail($sformatf("reset_core: START still refused %0.1f ns after the pin rose", $realtime - rise_time));
      csr_write(REG_STATUS, ST_EVENTS);
      csr_write(REG_CTRL, 32'h1);
      attempts++;
      csr_read(REG_STATUS, status);
    end
    if (attempts < 2) fail("reset_core: the START at the first edge after the reset was accepted");
    note($sformatf("first START accepted at attempt %0d, %0.1f ns after the pin rose", attempts, $realtime - rise_time));
    wait_irq("identity128 after an idle core reset", frame_timeout());
    check_status(32'h2, "identity128 after an idle core reset");
    check_idle_ports("identity128 after an idle core reset");
    check_output("identity128 after an idle core reset");
  endtask

  // register traffic that runs through a register reset
  logic         traffic_run = 1'b0;
  logic         reg_reset_seen = 1'b0;
  logic         traffic_stopped = 1'b1;
  int           traffic_after = 0;
  logic [31:0]  traffic_value [2];
  logic [11:0]  traffic_address [2];

  task automatic register_traffic();
    logic [31:0] value;
    logic [11:0] address;
    int n;
    traffic_stopped = 1'b0;
    n = 0;
    while (traffic_run) begin
      address = n[0] ? REG_STATUS : REG_ID;
      csr_read(address, value);
      if (reg_rst_n && reg_reset_seen && traffic_after < 2) begin
        traffic_address[traffic_after] = address;
        traffic_value[traffic_after] = value;
        traffic_after++;
      end else if (address == REG_ID && value != ID_VALUE) begin
        fail($sformatf("reset_reg: ID reads 0x%08h during traffic", value));
      end
      n++;
    end
    traffic_stopped = 1'b1;
  endtask

  task automatic test_reset_reg();
    logic [31:0] status;
    longint limit;
    int errors_before;
    int errors_dropped;
    load_case("seam256");
    set_layout(0);
    program_registers(0, ST_EVENTS);
    feed_gyro();
    prepare_output(0, height, height / 2);

    // the pin falls just after the START write is performed: the core still takes the command,
    // and the write, held through the reset, is performed again and refused while the frame runs
    fork
      csr_write(REG_CTRL, 32'h1);
      begin
        wait (csr_req && csr_we && csr_addr == REG_CTRL);
        @(posedge reg_clk);
        #1.1 reg_rst_n = 1'b0;
        reg_cycles(5);
        #1.1 reg_rst_n = 1'b1;
      end
    join
    if (csr_ack_edge != 3)
      fail($sformatf("reset_reg: START held through the reset acknowledged at edge %0d after the pin rose, expected 3",
                     csr_ack_edge));
    csr_read(REG_STATUS, status);
    if (status != (32'h1 | (32'h1 << ST_OVERRUN)))
      fail($sformatf("reset_reg: STATUS 0x%08h after a START cut by the reset, expected BUSY and OVERRUN", status));
    csr_write(REG_STATUS, ST_EVENTS);
    wait (written >= expected_samples / 4);

    traffic_run = 1'b1;
    fork
      register_traffic();
    join_none
    // the pin falls in the cycle in which a request rises; read errors raised while the core
    // sees the register side in reset are dropped
    reg_cycles(7);
    @(posedge csr_req);
    #1.1 reg_rst_n = 1'b0;
    reg_reset_seen = 1'b1;
    errors_before = read_error_beats;
    #15.0 read_error_window = 1'b1;
    reg_cycles(3);
    read_error_window = 1'b0;
    reg_cycles(5);
    errors_dropped = read_error_beats - errors_before;
    #1.1 reg_rst_n = 1'b1;
    if (errors_dropped == 0) fail("reset_reg: no read error response while the register port was in reset");
    note($sformatf("%0d read error responses while the register port was in reset", errors_dropped));
    wait (traffic_after == 2);
    traffic_run = 1'b0;
    wait (traffic_stopped);
    if (read_error_beats != errors_before + errors_dropped)
      fail("reset_reg: a read error response came after the register reset ended");

    // the first accesses after the reset
    for (int i = 0; i < 2; i++) begin
      if (traffic_address[i] == REG_ID && traffic_value[i] != ID_VALUE)
        fail($sformatf("reset_reg: ID read right after the reset gives 0x%08h", traffic_value[i]));
      if (traffic_address[i] == REG_STATUS && traffic_value[i] != 32'h1)
        fail($sformatf("reset_reg: STATUS right after the reset is 0x%08h, expected BUSY alone", traffic_value[i]));
    end
    if (traffic_address[0] == traffic_address[1]) fail("reset_reg: traffic did not read both ID and STATUS");
    for (int i = 0; i < 2; i++)
      note($sformatf("read of 0x%03h after the register reset: 0x%08h", traffic_address[i], traffic_value[i]));

    // registers at their reset values while the core finishes its frame
    csr_expect(REG_IRQ_EN, 32'hffff_ffff, 32'h0, "IRQ_EN after the register reset");
    csr_expect(REG_WIDTH, 32'hffff_ffff, 32'h0, "WIDTH after the register reset");
    csr_expect(REG_SRC_Y_LO, 32'hffff_ffff, 32'h0, "SRC_Y_LO after the register reset");
    csr_expect(REG_DST_C_HI, 32'hffff_ffff, 32'h0, "DST_C_HI after the register reset");
    csr_expect(REG_DST_STRIDE, 32'hffff_ffff, 32'h0, "DST_STRIDE after the register reset");
    csr_expect(REG_FILTER_K, 32'hffff_ffff, 32'h0, "FILTER_K after the register reset");
    csr_expect(REG_CLAMP_SIN, 32'hffff_ffff, 32'h4000_0000, "CLAMP_SIN after the register reset");
    csr_expect(REG_CLAMP_COS, 32'hffff_ffff, 32'h0, "CLAMP_COS after the register reset");

    // BUSY follows the core to the end of its frame, which then sets DONE with no interrupt
    limit = core_cycle + frame_timeout();
    status = 32'h1;
    while (status[ST_BUSY]) begin
      reg_cycles(20);
      csr_read(REG_STATUS, status);
      if (irq) fail("reset_reg: irq with IRQ_EN at its reset value");
      if (core_cycle > limit) fail("reset_reg: BUSY still set long after the frame should have ended");
    end
    if (status != 32'h2) fail($sformatf("reset_reg: STATUS 0x%08h at the end of the frame, expected DONE", status));
    csr_write(REG_STATUS, ST_EVENTS);
    check_idle_ports("seam256 across a register reset");
    check_output("seam256 across a register reset");

    // a read sampled at the first reg_clk edge after the pin rises is performed two edges
    // later and sees the reset value
    csr_write(REG_WIDTH, 32'(width));
    @(posedge reg_clk);
    #1.1 reg_rst_n = 1'b0;
    reg_cycles(5);
    #0.1 csr_launch_early = 1'b1;
    fork
      csr_read(REG_WIDTH, status);
      begin
        @(posedge reg_clk);
        #1.1 reg_rst_n = 1'b1;
      end
    join
    csr_launch_early = 1'b0;
    if (csr_ack_edge != 3)
      fail($sformatf("reset_reg: first read acknowledged at edge %0d after the pin rose, expected 3", csr_ack_edge));
    if (status != 32'h0) fail($sformatf("reset_reg: WIDTH reads 0x%08h right after the reset, expected 0", status));

    // both resets, the core's released first: the register side leaves its reset while the
    // core's reset state is still crossing, so STATUS is 0 and a START is refused
    csr_write(REG_WIDTH, 32'(width));
    @(posedge core_clk);
    #(0.3 * core_period) core_rst_n = 1'b0;
    reg_cycles(2);
    #1.1 reg_rst_n = 1'b0;
    reg_cycles(5);
    @(posedge core_clk);
    #(0.3 * core_period) core_rst_n = 1'b1;
    @(posedge reg_clk);
    #0.1 csr_launch_early = 1'b1;
    fork
      csr_read(REG_STATUS, status);
      begin
        @(posedge reg_clk);
        #1.1 reg_rst_n = 1'b1;
      end
    join
    csr_launch_early = 1'b0;
    if (status != 32'h0) fail($sformatf("reset_reg: STATUS 0x%08h after both resets, expected 0", status));
    csr_write(REG_CTRL, 32'h1);
    note($sformatf("START performed %0d core edges after the core pin rose", csr_ack_core_edge));
    if (csr_ack_core_edge >= 2 + 64) fail("reset_reg: the START came after the core's reset state had crossed");
    csr_read(REG_STATUS, status);
    if (status != (32'h1 << ST_ABORTED))
      fail($sformatf("reset_reg: START while the core's reset state crosses gives STATUS 0x%08h, expected ABORTED",
                     status));
    csr_write(REG_STATUS, ST_EVENTS);

    // the block works normally afterwards, from the identity orientation
    wait (core_rise_edges >= 2 + 64);
    reg_cycles(4);
    program_registers(0, ST_EVENTS);
    feed_gyro();
    run_frame(0, "seam256 after both resets", frame_timeout(), 32'h0);
  endtask

  logic         watch_ready = 1'b0;
  logic         ready_seen = 1'b0;

  always @(posedge core_clk) begin
    if (watch_ready && gyro_ready) ready_seen = 1'b1;
  end

  // order tested: every sample of the case is taken and its update has ended before the START
  // write; further samples are offered from two reg_clk cycles after that write's acknowledge,
  // while the frame runs, and must not change it
  task automatic test_gyro_start();
    load_case("filter128");
    set_layout(0);
    program_registers(0, ST_EVENTS);

    // an orientation reset written while a gyro update runs takes effect when the update ends,
    // so that sample is undone and the case's samples start from the identity
    push_gyro(junk_sample(7));
    wait (gyro_accepted == push_count);
    ready_seen = 1'b0;
    watch_ready = 1'b1;
    csr_write(REG_CTRL, 32'h2);
    watch_ready = 1'b0;
    if (ready_seen || gyro_ready) fail("gyro_start: the gyro update ended before the orientation reset reached the core");
    wait_gyro_idle();
    for (int i = 0; i < gyro_count; i++) push_gyro(gyro_samples[i]);
    wait_gyro_idle();
    prepare_output(0, height, height / 2);
    start_frame();
    reg_cycles(2);
    for (int i = 0; i < gyro_count; i++) push_gyro(gyro_samples[gyro_count - 1 - i]);
    csr_expect(REG_STATUS, 32'h1, 32'h1, "BUSY after START");
    wait_irq("filter128 with gyro samples during the frame", frame_timeout());
    check_status(32'h2, "filter128 with gyro samples during the frame");
    check_idle_ports("filter128 with gyro samples during the frame");
    check_output("filter128 with gyro samples during the frame");
    wait_gyro_idle();
  endtask

  tb_prefetch_monitor u_prefetch_monitor (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .arvalid   (src_axi_arvalid),
    .arready   (src_axi_arready),
    .araddr    (src_axi_araddr),
    .rvalid    (src_axi_rvalid),
    .rready    (src_axi_rready),
    .awvalid   (dst_axi_awvalid),
    .awready   (dst_axi_awready),
    .awaddr    (dst_axi_awaddr),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata)
  );

endmodule
