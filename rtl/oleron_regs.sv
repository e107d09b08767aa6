module oleron_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_sync_n,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        irq,

  output logic [12:0] cfg_width,
  output logic [39:6] cfg_src_y,
  output logic [39:6] cfg_src_c,
  output logic [39:6] cfg_dst_y,
  output logic [39:6] cfg_dst_c,
  output logic [23:6] cfg_src_stride,
  output logic [23:6] cfg_dst_stride,
  output logic [31:0] cfg_filter_k,
  output logic [31:0] cfg_clamp_sin,
  output logic [31:0] cfg_clamp_cos,
  output logic        cmd_start,
  output logic        cmd_orient_reset,

  input  logic        core_busy,
  input  logic        ev_done,
  input  logic        ev_rd_err,
  input  logic        ev_wr_err
);

  localparam logic [31:0] ID_VALUE = 32'h4F4C_0001;
  localparam logic [31:0] CLAMP_SIN_RESET = 32'h4000_0000;

  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_CTRL = 10'h001;
  localparam logic [9:0] A_STATUS = 10'h002;
  localparam logic [9:0] A_IRQ_EN = 10'h003;
  localparam logic [9:0] A_WIDTH = 10'h004;
  localparam logic [9:0] A_SRC_Y_LO = 10'h005;
  localparam logic [9:0] A_SRC_Y_HI = 10'h006;
  localparam logic [9:0] A_SRC_C_LO = 10'h007;
  localparam logic [9:0] A_SRC_C_HI = 10'h008;
  localparam logic [9:0] A_DST_Y_LO = 10'h009;
  localparam logic [9:0] A_DST_Y_HI = 10'h00A;
  localparam logic [9:0] A_DST_C_LO = 10'h00B;
  localparam logic [9:0] A_DST_C_HI = 10'h00C;
  localparam logic [9:0] A_SRC_STRIDE = 10'h00D;
  localparam logic [9:0] A_DST_STRIDE = 10'h00E;
  localparam logic [9:0] A_FILTER_K = 10'h00F;
  localparam logic [9:0] A_CLAMP_SIN = 10'h010;
  localparam logic [9:0] A_CLAMP_COS = 10'h011;

  // reg_clk side
  logic        reg_rst_sync_n;
  logic        core_in_reset_sync;
  logic        core_busy_sync;
  logic        cmd_ack_sync;
  logic        ev_req_sync;

  logic [6:1]  irq_en;
  logic [12:0] width;
  logic [31:6] src_y_lo;
  logic [7:0]  src_y_hi;
  logic [31:6] src_c_lo;
  logic [7:0]  src_c_hi;
  logic [31:6] dst_y_lo;
  logic [7:0]  dst_y_hi;
  logic [31:6] dst_c_lo;
  logic [7:0]  dst_c_hi;
  logic [23:6] src_stride;
  logic [23:6] dst_stride;
  logic [31:0] filter_k;
  logic [31:0] clamp_sin;
  logic [31:0] clamp_cos;
  logic [6:1]  status;
  logic [6:1]  status_set;
  logic [6:1]  status_clear;

  logic        ack;
  logic        ctrl_wait;
  logic        cmd_req;
  logic        cmd_start_bit;
  logic        cmd_orient_bit;
  logic        ev_ack;
  logic        core_reset_seen;
  logic        busy_prev;
  logic [2:0]  reg_settle;
  logic        done_seen;

  logic [9:0]  word;
  logic        access;
  logic        config_word;
  logic        hold;
  logic        perform;
  logic        write;
  logic        read;
  logic        command;
  logic        width_legal;
  logic        handshake_busy;
  logic        busy;
  logic        refuse_reset;
  logic        refuse_busy;
  logic        refuse_width;
  logic        send;
  logic        handshake_end;
  logic        abort;
  logic        capture;
  logic [31:0] read_value;

  // core_clk side
  logic        cmd_req_core;
  logic        ev_ack_core;
  logic        reg_out_of_reset_core;
  logic        core_in_reset;
  logic [5:0]  reset_hold;
  logic        cmd_ack_core;
  logic        busy_out;
  logic        take;
  logic        ev_req;
  logic [2:0]  ev_pending;
  logic [2:0]  ev_data;
  logic [2:0]  ev_new;
  logic        ev_send;

  // synchronisers into reg_clk
  oleron_sync u_reg_reset_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_rst_sync_n)
  );

  oleron_sync u_core_reset_sync (
    .clk (reg_clk),
    .d   (core_in_reset),
    .q   (core_in_reset_sync)
  );

  oleron_sync u_core_busy_sync (
    .clk (reg_clk),
    .d   (busy_out),
    .q   (core_busy_sync)
  );

  oleron_sync u_cmd_ack_sync (
    .clk (reg_clk),
    .d   (cmd_ack_core),
    .q   (cmd_ack_sync)
  );

  oleron_sync u_ev_req_sync (
    .clk (reg_clk),
    .d   (ev_req),
    .q   (ev_req_sync)
  );

  // access decode
  assign word = csr_addr[11:2];
  assign config_word = (word >= A_WIDTH) && (word <= A_CLAMP_COS);
  assign access = csr_req & ~ack & ~ctrl_wait & reg_rst_sync_n;
  assign hold = csr_we & config_word & handshake_busy;
  assign perform = access & ~hold;
  assign write = perform & csr_we;
  assign read = perform & ~csr_we;

  // command checks
  assign handshake_busy = cmd_req | cmd_ack_sync;
  assign busy = handshake_busy | (core_busy_sync & ~done_seen) | abort;
  assign width_legal = (width[5:0] == 6'd0) && (width >= 13'd128) && (width <= 13'd7680);
  assign command = write & (word == A_CTRL) & (csr_wdata[0] | csr_wdata[1]);
  assign refuse_reset = core_in_reset_sync;
  assign refuse_busy = csr_wdata[0] ? busy : handshake_busy;
  assign refuse_width = csr_wdata[0] & ~width_legal;
  assign send = command & ~refuse_reset & ~refuse_busy & ~refuse_width;
  assign handshake_end = cmd_ack_sync | core_in_reset_sync;

  // a core reset seen while busy abandons the frame or command; BUSY stays set while abort is, so that it falls at
  // the edge that sets ABORTED, and a reset seen once DONE is set finds the frame ended
  assign abort = core_in_reset_sync & ~core_reset_seen & ((busy_prev & ~done_seen) | handshake_busy);
  assign capture = ev_req_sync & ~ev_ack;

  assign status_set[1] = capture & ev_data[0];
  assign status_set[2] = capture & ev_data[1];
  assign status_set[3] = capture & ev_data[2];
  assign status_set[4] = abort | (command & refuse_reset & csr_wdata[0]);
  assign status_set[5] = command & ~refuse_reset & ~refuse_busy & refuse_width;
  assign status_set[6] = command & ~refuse_reset & refuse_busy;
  assign status_clear = (write && word == A_STATUS) ? csr_wdata[6:1] : 6'd0;

  // handshake with the master
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      ack <= 1'b0;
      ctrl_wait <= 1'b0;
    end else if (!csr_req) begin
      ack <= 1'b0;
    end else if (ctrl_wait && handshake_end) begin
      ack <= 1'b1;
      ctrl_wait <= 1'b0;
    end else if (send) begin
      ctrl_wait <= 1'b1;
    end else if (perform) begin
      ack <= 1'b1;
    end
  end

  assign csr_ack = ack & reg_rst_sync_n;

  always_comb begin
    case (word)
      A_ID: read_value = ID_VALUE;
      A_STATUS: read_value = {25'd0, status, busy};
      A_IRQ_EN: read_value = {25'd0, irq_en, 1'b0};
      A_WIDTH: read_value = {19'd0, width};
      A_SRC_Y_LO: read_value = {src_y_lo, 6'd0};
      A_SRC_Y_HI: read_value = {24'd0, src_y_hi};
      A_SRC_C_LO: read_value = {src_c_lo, 6'd0};
      A_SRC_C_HI: read_value = {24'd0, src_c_hi};
      A_DST_Y_LO: read_value = {dst_y_lo, 6'd0};
      A_DST_Y_HI: read_value = {24'd0, dst_y_hi};
      A_DST_C_LO: read_value = {dst_c_lo, 6'd0};
      A_DST_C_HI: read_value = {24'd0, dst_c_hi};
      A_SRC_STRIDE: read_value = {8'd0, src_stride, 6'd0};
      A_DST_STRIDE: read_value = {8'd0, dst_stride, 6'd0};
      A_FILTER_K: read_value = filter_k;
      A_CLAMP_SIN: read_value = clamp_sin;
      A_CLAMP_COS: read_value = clamp_cos;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      csr_rdata <= 32'd0;
    end else if (read) begin
      csr_rdata <= read_value;
    end
  end

  // register file
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      irq_en <= 6'd0;
      width <= 13'd0;
      src_y_lo <= 26'd0;
      src_y_hi <= 8'd0;
      src_c_lo <= 26'd0;
      src_c_hi <= 8'd0;
      dst_y_lo <= 26'd0;
      dst_y_hi <= 8'd0;
      dst_c_lo <= 26'd0;
      dst_c_hi <= 8'd0;
      src_stride <= 18'd0;
      dst_stride <= 18'd0;
      filter_k <= 32'd0;
      clamp_sin <= CLAMP_SIN_RESET;
      clamp_cos <= 32'd0;
    end else if (write) begin
      case (word)
        A_IRQ_EN: irq_en <= csr_wdata[6:1];
        A_WIDTH: width <= csr_wdata[12:0];
        A_SRC_Y_LO: src_y_lo <= csr_wdata[31:6];
        A_SRC_Y_HI: src_y_hi <= csr_wdata[7:0];
        A_SRC_C_LO: src_c_lo <= csr_wdata[31:6];
        A_SRC_C_HI: src_c_hi <= csr_wdata[7:0];
        A_DST_Y_LO: dst_y_lo <= csr_wdata[31:6];
        A_DST_Y_HI: dst_y_hi <= csr_wdata[7:0];
        A_DST_C_LO: dst_c_lo <= csr_wdata[31:6];
        A_DST_C_HI: dst_c_hi <= csr_wdata[7:0];
        A_SRC_STRIDE: src_stride <= csr_wdata[23:6];
        A_DST_STRIDE: dst_stride <= csr_wdata[23:6];
        A_FILTER_K: filter_k <= csr_wdata;
        A_CLAMP_SIN: clamp_sin <= csr_wdata;
        A_CLAMP_COS: clamp_cos <= csr_wdata;
        default: ;
      endcase
    end
  end

  // status and interrupt, a new event wins over a clearing write
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      status <= 6'd0;
      irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      irq <= |(status & irq_en);
    end
  end

  // command request towards the core
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      cmd_req <= 1'b0;
    end else if (send) begin
      cmd_req <= 1'b1;
    end else if (handshake_end) begin
      cmd_req <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (send) begin
      cmd_start_bit <= csr_wdata[0];
      cmd_orient_bit <= csr_wdata[1];
    end
  end

  // status events from the core and the core's reset state
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      ev_ack <= 1'b0;
      core_reset_seen <= 1'b0;
    end else begin
      ev_ack <= ev_req_sync;
      core_reset_seen <= core_in_reset_sync;
    end
  end

  // the core's busy level crosses after the frame's DONE, so it is masked from the edge that sets DONE until it
  // falls or a command is sent, and BUSY falls with DONE
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      done_seen <= 1'b0;
    end else if (status_set[1]) begin
      done_seen <= 1'b1;
    end else if (send || !core_busy_sync) begin
      done_seen <= 1'b0;
    end
  end

  // busy_prev stays 0 for four edges after the register reset, so that a core reset that crosses in that time
  // counts with it as a reset of both domains and sets no ABORTED
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      reg_settle <= 3'd0;
      busy_prev <= 1'b0;
    end else begin
      if (!reg_settle[2]) begin
        reg_settle <= reg_settle + 3'd1;
      end
      busy_prev <= busy & reg_settle[2];
    end
  end

  // synchronisers into core_clk
  oleron_sync u_cmd_req_sync (
    .clk (core_clk),
    .d   (cmd_req),
    .q   (cmd_req_core)
  );

  oleron_sync u_ev_ack_sync (
    .clk (core_clk),
    .d   (ev_ack),
    .q   (ev_ack_core)
  );

  oleron_sync u_reg_state_sync (
    .clk (core_clk),
    .d   (reg_rst_sync_n),
    .q   (reg_out_of_reset_core)
  );

  // the reset state is held 64 cycles past the reset, so that reg_clk sees even a short core reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      core_in_reset <= 1'b1;
      reset_hold <= 6'd0;
    end else if (core_in_reset) begin
      reset_hold <= reset_hold + 6'd1;
      if (reset_hold == 6'd63) begin
        core_in_reset <= 1'b0;
      end
    end
  end

  // busy falls one cycle after the reset state rises, so reg_clk never sees it fall first; it stays up while an
  // event is raised, pending or on its handshake, so that STATUS holds a frame's events before BUSY falls
  always_ff @(posedge core_clk) begin
    if (core_in_reset) begin
      busy_out <= 1'b0;
    end else begin
      busy_out <= core_busy | (|ev_new) | (|ev_pending) | ev_req;
    end
  end

  // command acknowledge and shadow copy
  assign take = cmd_req_core & ~cmd_ack_core & ~core_in_reset;

  always_ff @(posedge core_clk) begin
    if (core_in_reset) begin
      cmd_ack_core <= 1'b0;
      cmd_start <= 1'b0;
      cmd_orient_reset <= 1'b0;
    end else begin
      cmd_ack_core <= cmd_req_core;
      cmd_start <= take & cmd_start_bit;
      cmd_orient_reset <= take & cmd_orient_bit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      cfg_width <= 13'd0;
      cfg_src_y <= 34'd0;
      cfg_src_c <= 34'd0;
      cfg_dst_y <= 34'd0;
      cfg_dst_c <= 34'd0;
      cfg_src_stride <= 18'd0;
      cfg_dst_stride <= 18'd0;
      cfg_filter_k <= 32'd0;
      cfg_clamp_sin <= CLAMP_SIN_RESET;
      cfg_clamp_cos <= 32'd0;
    end else if (take) begin
      cfg_width <= width;
      cfg_src_y <= {src_y_hi, src_y_lo};
      cfg_src_c <= {src_c_hi, src_c_lo};
      cfg_dst_y <= {dst_y_hi, dst_y_lo};
      cfg_dst_c <= {dst_c_hi, dst_c_lo};
      cfg_src_stride <= src_stride;
      cfg_dst_stride <= dst_stride;
      cfg_filter_k <= filter_k;
      cfg_clamp_sin <= clamp_sin;
      cfg_clamp_cos <= clamp_cos;
    end
  end

  // status events towards reg_clk, kept pending until sent
  assign ev_new = {ev_wr_err, ev_rd_err, ev_done};
  assign ev_send = ~ev_req & ~ev_ack_core & (|ev_pending) & ~core_in_reset;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !reg_out_of_reset_core) begin
      ev_req <= 1'b0;
      ev_pending <= 3'd0;
    end else if (ev_send) begin
      ev_req <= 1'b1;
      ev_pending <= ev_new;
    end else begin
      if (ev_ack_core) begin
        ev_req <= 1'b0;
      end
      ev_pending <= ev_pending | ev_new;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ev_send) begin
      ev_data <= ev_pending;
    end
  end

endmodule
