`timescale 1ns/1ps

module writer_tb;

  parameter int LANES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.4705 clk = ~clk;

  int width = 128;
  int seed = 5;
  int ready_pct = 100;
  int gap_pct = 0;
  int error_burst = -1;
  int frames = 1;
  int errors = 0;
  int bursts = 0;
  int beats = 0;
  int full_cycles = 0;
  int error_events = 0;
  int lcg;

  localparam logic [39:0] BASE_Y = 40'h12_3456_7800;
  localparam logic [39:0] BASE_C = 40'h34_0000_1000;
  localparam int STRIDE = 4160;

  function automatic int next_random();
    lcg = lcg * 1103515245 + 12345;
    return (lcg >>> 8) & 32'hffff;
  endfunction

  function automatic logic [9:0] value(input int plane, input int bx, input int by, input int s);
    return 10'((s * 7 + bx * 131 + by * 29 + plane * 517 + seed) ^ (s >> 3));
  endfunction

  logic                   frame_start;
  logic                   en_dn;
  logic                   out_valid;
  logic [LANES-1:0][9:0]  out_data;
  logic                   wr_full;
  logic                   wr_idle;
  logic                   ev_wr_err;
  logic                   awvalid;
  logic                   awready;
  logic [39:0]            awaddr;
  logic                   wvalid;
  logic                   wready;
  logic [127:0]           wdata;
  logic                   wlast;
  logic                   bvalid;
  logic                   bready;
  logic [1:0]             bresp;

  oleron_writer #(.LANES(LANES)) dut (
    .clk(clk), .rst_n(rst_n), .frame_start(frame_start), .cfg_width(13'(width)),
    .cfg_dst_y(BASE_Y[39:6]), .cfg_dst_c(BASE_C[39:6]), .cfg_dst_stride(18'(STRIDE / 64)),
    .en_dn(en_dn), .out_valid(out_valid), .out_data(out_data),
    .wr_full(wr_full), .wr_idle(wr_idle), .ev_wr_err(ev_wr_err),
    .dst_axi_awvalid(awvalid), .dst_axi_awready(awready), .dst_axi_awaddr(awaddr),
    .dst_axi_wvalid(wvalid), .dst_axi_wready(wready), .dst_axi_wdata(wdata), .dst_axi_wlast(wlast),
    .dst_axi_bvalid(bvalid), .dst_axi_bready(bready), .dst_axi_bresp(bresp)
  );

  // expected bursts in frame order
  typedef struct {
    logic [39:0] addr;
    int plane;
    int bx;
    int by;
    int j;
  } burst_t;

  burst_t expect_aw [$];
  burst_t expect_w [$];
  int aw_seen = 0;
  int     b_pending [$];

  task automatic queue_frame();
    for (int by = 0; by < width / 64; by++) begin
      for (int plane = 0; plane < 2; plane++) begin
        for (int bx = 0; bx < width / 32; bx++) begin
          for (int j = 0; j < (plane ? 16 : 32); j++) begin
            burst_t b;
            int y = plane ? 16 * by + j : 32 * by + j;
            b.addr = (plane ? BASE_C : BASE_Y) + 40'(y) * 40'(STRIDE) + 40'(64 * bx);
            b.plane = plane;
            b.bx = bx;
            b.by = by;
            b.j = j;
            expect_aw.push_back(b);
            expect_w.push_back(b);
          end
        end
      end
    end
  endtask

  // write slave with random ready and response delays
  int beat_index = 0;
  int b_delay = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= 2'b00;
    end else begin
      awready <= (next_random() % 100) < ready_pct;
      wready <= (next_random() % 100) < ready_pct;
      if (wr_full) full_cycles++;
      if (awvalid && awready) begin
        burst_t b;
        if (expect_aw.size() == 0) begin
          $error("burst beyond the frame at %h", awaddr);
          errors++;
        end else begin
          b = expect_aw.pop_front();
          if (awaddr !== b.addr) begin
            $error("burst %0d: address %h, expected %h", bursts, awaddr, b.addr);
            errors++;
          end
          aw_seen++;
        end
      end
      if (wvalid && wready) begin
        burst_t b;
        // data may lead its address, but never by more than the addresses presented
        if (expect_w.size() == 0 || !(awvalid || aw_seen > bursts)) begin
          $error("write data ahead of any presented address");
          errors++;
        end else begin
          b = expect_w[0];
          for (int q = 0; q < 8; q++) begin
            int s;
            logic [15:0] want;
            s = 32 * b.j + 8 * beat_index + q;
            want = {value(b.plane, b.bx, b.by, s), 6'd0};
            if (wdata[16 * q +: 16] !== want) begin
              $error("burst %0d beat %0d sample %0d: %h, expected %h", bursts, beat_index, q, wdata[16 * q +: 16], want);
              errors++;
            end
          end
          if (wlast !== (beat_index == 3)) begin
            $error("wlast wrong on beat %0d of burst %0d", beat_index, bursts);
            errors++;
          end
          beats++;
          if (beat_index == 3) begin
            void'(expect_w.pop_front());
            b_pending.push_back(bursts);
            bursts++;
            beat_index = 0;
          end else begin
            beat_index++;
          end
        end
      end
      if (bvalid && bready) begin
        bvalid <= 1'b0;
      end else if (!bvalid && b_pending.size() > 0 && (next_random() % 100) < ready_pct) begin
        int n;
        n = b_pending.pop_front();
        bvalid <= 1'b1;
        bresp <= (n == error_burst) ? 2'b10 : 2'b00;
      end
      if (ev_wr_err) error_events++;
    end
  end

  // lane groups; after wr_full rises one group may arrive, then the nine that c4 to c12 hold
  int after_full = 0;
  logic sending = 1'b0;
  int g_plane;
  int g_bx;
  int g_by;
  int g_s0;
  int groups_left;

  always @(posedge clk) begin
    if (!rst_n || !sending) begin
      out_valid <= 1'b0;
      en_dn <= 1'b0;
      after_full <= 0;
    end else begin
      logic go;
      after_full <= wr_full ? after_full + 1 : 0;
      go = (next_random() % 100) >= gap_pct && (!wr_full || after_full < 9) && groups_left > 0;
      en_dn <= 1'b1;
      out_valid <= go;
      if (go) begin
        int size;
        size = g_plane ? 512 : 1024;
        for (int l = 0; l < LANES; l++) begin
          out_data[l] <= (g_s0 + l < size) ? value(g_plane, g_bx, g_by, g_s0 + l) : 10'h3ff;
        end
        groups_left <= groups_left - 1;
        if (g_s0 + LANES >= size) begin
          g_s0 <= 0;
          if (g_bx == width / 32 - 1) begin
            g_bx <= 0;
            if (g_plane == 1) g_by <= g_by + 1;
            g_plane <= 1 - g_plane;
          end else begin
            g_bx <= g_bx + 1;
          end
        end else begin
          g_s0 <= g_s0 + LANES;
        end
      end
    end
  end

  initial begin
    int cycles;
    int per_block;
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready_pct));
    void'($value$plusargs("gap=%d", gap_pct));
    void'($value$plusargs("error=%d", error_burst));
    void'($value$plusargs("frames=%d", frames));
    lcg = seed;
    frame_start = 1'b0;
    repeat (5) @(posedge clk);
    if (awvalid !== 1'b0 || wvalid !== 1'b0 || bready !== 1'b0) begin
      $error("handshake outputs not low in reset");
      errors++;
    end
    rst_n <= 1'b1;
    @(posedge clk);
    if (wr_idle !== 1'b1 || wr_full !== 1'b0) begin
      $error("writer not idle after reset");
      errors++;
    end
    for (int frame = 0; frame < frames; frame++) begin
      int start_bursts;
      start_bursts = bursts;
      queue_frame();
      g_plane = 0;
      g_bx = 0;
      g_by = 0;
      g_s0 = 0;
      per_block = (1024 + LANES - 1) / LANES + (512 + LANES - 1) / LANES;
      groups_left = per_block * (width / 32) * (width / 64);
      frame_start <= 1'b1;
      @(posedge clk);
      frame_start <= 1'b0;
      sending <= 1'b1;
      @(posedge clk);
      if (wr_idle !== 1'b0) begin
        $error("wr_idle high during a frame");
        errors++;
      end
      cycles = 0;
      while (!wr_idle && cycles < 1000000) begin
        @(posedge clk);
        cycles++;
        if (wr_idle && (expect_aw.size() != 0 || expect_w.size() != 0 || b_pending.size() != 0 || bvalid)) begin
          $error("wr_idle before the frame's last response");
          errors++;
        end
      end
      sending <= 1'b0;
      if (!wr_idle || expect_aw.size() != 0) begin
        $error("frame %0d not written: %0d bursts left", frame, expect_aw.size());
        errors++;
      end
      $display("frame %0d: W %0d, %0d bursts in %0d cycles, wr_full for %0d cycles", frame, width,
               bursts - start_bursts, cycles, full_cycles);
      repeat (3) @(posedge clk);
    end
    if (error_burst >= 0 && error_events != 1) begin
      $error("%0d write error events, expected 1", error_events);
      errors++;
    end
    $display("%0d bursts, %0d beats checked, %0d errors", bursts, beats, errors);
    if (errors == 0 && bursts > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
