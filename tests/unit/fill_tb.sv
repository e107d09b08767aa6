`timescale 1ns/1ps

module fill_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.4705 clk = ~clk;

  int width = 128;
  int width2 = 0;
  int seed = 1;
  int tiles = 200;
  int gap_pct = 20;
  int busy_pct = 40;
  int err_pct = 2;
  int latency = 150;
  int jitter = 40;
  int reset_at = 0;
  int stream = 0;
  int errors = 0;
  int cycle = 0;
  int state_random;

  localparam logic [39:0] BASE_Y = 40'h12_3456_7800;
  localparam logic [39:0] BASE_C = 40'h34_0000_1040;

  int stride;
  int frame_width;

  function automatic int next_random();
    state_random = state_random ^ (state_random << 13);
    state_random = state_random ^ (state_random >>> 17);
    state_random = state_random ^ (state_random << 5);
    return state_random & 32'h7fffffff;
  endfunction

  function automatic logic [15:0] pixel(input int plane, input int row, input int col);
    int v;
    v = 3 * col + 5 * row + 17 * ((col >> 3) ^ (row >> 3)) + 256 * plane + seed;
    return 16'((v & 1023) << 6);
  endfunction

  function automatic int plane_rows(input int plane);
    return plane ? frame_width / 4 : frame_width / 2;
  endfunction

  // source row of local row k and tile column, with the pole fold
  function automatic int source_row(input int plane, input int tr, input int k);
    if (tr == -1) return 15 - k;
    if (tr == plane_rows(plane) / 16) return plane_rows(plane) - 1 - k;
    return 16 * tr + k;
  endfunction

  function automatic int source_tile_column(input int plane, input int tc, input int tr);
    if (tr == -1 || tr == plane_rows(plane) / 16) return (tc + frame_width / 32) % (frame_width / 16);
    return tc;
  endfunction

  function automatic logic [127:0] tile_word(input int plane, input int tc, input int tr, input int k, input int half);
    logic [127:0] w;
    int r;
    int c;
    r = source_row(plane, tr, k);
    c = 16 * source_tile_column(plane, tc, tr) + 8 * half;
    for (int i = 0; i < 8; i++) begin
      w[16 * i +: 16] = pixel(plane, r, c + i);
    end
    return w;
  endfunction

  function automatic logic [39:0] burst_address(input int plane, input int tc, input int tr, input int k);
    logic [39:0] base;
    base = plane ? BASE_C : BASE_Y;
    return base + 40'(source_row(plane, tr, k)) * 40'(stride) + 40'(32 * source_tile_column(plane, tc, tr));
  endfunction

  // dut
  logic              frame_start = 1'b0;
  logic              req_valid = 1'b0;
  logic              req_ready;
  logic              req_plane = 1'b0;
  logic [8:0]        req_tc = '0;
  logic [8:0]        req_tr = '0;
  logic [5:0]        req_slot = '0;
  logic              done_valid;
  logic [5:0]        done_slot;
  logic [7:0]        bank_read = '0;
  logic [7:0]        bank_we;
  logic [7:0][7:0]   bank_waddr;
  logic [7:0][127:0] bank_wdata;
  logic              arvalid;
  logic              arready = 1'b0;
  logic [39:0]       araddr;
  logic              rvalid = 1'b0;
  logic              rready;
  logic [127:0]      rdata = '0;
  logic [1:0]        rresp = '0;
  logic              rlast = 1'b0;
  logic              ev_rd_err;
  logic              rd_idle;

  oleron_fill dut (
    .clk(clk), .rst_n(rst_n), .frame_start(frame_start), .cfg_width(13'(frame_width)),
    .cfg_src_y(BASE_Y[39:6]), .cfg_src_c(BASE_C[39:6]), .cfg_src_stride(18'(stride / 64)),
    .req_valid(req_valid), .req_ready(req_ready), .req_plane(req_plane), .req_tc(req_tc),
    .req_tr(req_tr), .req_slot(req_slot), .done_valid(done_valid), .done_slot(done_slot),
    .bank_read(bank_read), .bank_we(bank_we), .bank_waddr(bank_waddr), .bank_wdata(bank_wdata),
    .src_axi_arvalid(arvalid), .src_axi_arready(arready), .src_axi_araddr(araddr),
    .src_axi_rvalid(rvalid), .src_axi_rready(rready), .src_axi_rdata(rdata),
    .src_axi_rresp(rresp), .src_axi_rlast(rlast), .ev_rd_err(ev_rd_err), .rd_idle(rd_idle)
  );

  // bench state
  typedef struct {
    int plane;
    int tc;
    int tr;
    int slot;
  } tile_t;

  typedef struct {
    logic [39:0] addr;
    int          due;
  } burst_t;

  tile_t       slot_tile [64];
  bit          slot_busy [64];
  int          slot_written [64];
  tile_t       in_flight [$];
  logic [39:0] expect_ar [$];
  burst_t      read_queue [$];
  int          read_beat = 0;
  int          occupancy = 0;
  int          outstanding = 0;
  int          peak_outstanding = 0;
  int          peak_occupancy = 0;
  int          requested = 0;
  int          accepted = 0;
  int          completed = 0;
  bit          ar_held = 1'b0;
  logic [39:0] ar_last;
  int          words_written = 0;
  int          beats_taken = 0;
  int          error_beats = 0;
  int          error_pulses = 0;
  int          full_cycles = 0;
  int          folded_tiles = 0;
  int          seam_tiles = 0;
  int          blocked_cycles = 0;
  bit          err_due = 1'b0;
  bit          sending = 1'b0;
  bit          second_frame = 1'b0;
  int          regime = 0;
  int          first_ar = -1;
  int          last_done = 0;
  int          reset_left = 0;
  bit          resets_done = 1'b0;

  function automatic void fail(input string what);
    $error("cycle %0d: %s", cycle, what);
    errors++;
  endfunction

  function automatic tile_t random_tile();
    tile_t t;
    int rows;
    int pick;
    t.plane = next_random() % 2;
    rows = plane_rows(t.plane) / 16;
    pick = next_random() % 10;
    if (pick < 2) t.tr = -1;
    else if (pick < 4) t.tr = rows;
    else if (pick < 5) t.tr = rows - 1;
    else if (pick < 6) t.tr = 0;
    else t.tr = next_random() % rows;
    pick = next_random() % 8;
    if (pick == 0) t.tc = 0;
    else if (pick == 1) t.tc = frame_width / 16 - 1;
    else if (pick == 2) t.tc = frame_width / 32 - 1;
    else if (pick == 3) t.tc = frame_width / 32;
    else t.tc = next_random() % (frame_width / 16);
    do begin
      t.slot = next_random() % 64;
    end while (slot_busy[t.slot]);
    return t;
  endfunction

  function automatic void clear_models();
    for (int s = 0; s < 64; s++) begin
      slot_busy[s] = 1'b0;
      slot_written[s] = 0;
    end
    in_flight.delete();
    expect_ar.delete();
    read_queue.delete();
    read_beat = 0;
    occupancy = 0;
    outstanding = 0;
    err_due = 1'b0;
    sending = 1'b0;
    ar_held = 1'b0;
  endfunction

  // free, random, a window of some rows, or every bank
  function automatic logic [7:0] lookup_banks();
    logic [7:0] banks;
    if (stream != 0 || regime == 0) return 8'h00;
    if (regime == 3) return 8'hff;
    if (regime == 2) begin
      logic [3:0] rows;
      rows = 4'(next_random() % 16);
      for (int b = 0; b < 8; b++) banks[b] = rows[b / 2];
      return banks;
    end
    for (int b = 0; b < 8; b++) banks[b] = next_random() % 100 < busy_pct;
    return banks;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // reset in mid traffic: the handshakes are off for as long as rst_n is low
    if (!rst_n) begin
      if (arvalid !== 1'b0) fail("arvalid high in reset");
      if (rready !== 1'b0) fail("rready high in reset");
    end

    if (!rst_n || reset_left > 0) begin
      clear_models();
      req_valid <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      bank_read <= '0;
      frame_start <= 1'b0;
    end else begin
      int written_now;
      int inflight_count;
      bit frame_switch;

      inflight_count = accepted - completed;
      if ($isunknown({req_ready, done_valid, bank_we, arvalid, rready, ev_rd_err, rd_idle})) fail("control output unknown after reset");

      // request port
      // a request is taken while fewer than 8 tiles are in flight and no accepted tile waits for its bursts
      if (req_ready === 1'b1 && (inflight_count - int'(done_valid)) >= 8) fail($sformatf("req_ready with %0d tiles in flight", inflight_count));
      if (req_ready !== 1'b1 && inflight_count == 0) fail("req_ready low with no tile in flight");
      if (expect_ar.size() > 33) fail($sformatf("%0d bursts of accepted tiles not yet sent", expect_ar.size()));
      if (rd_idle !== (inflight_count == 0)) fail($sformatf("rd_idle %b with %0d tiles in flight", rd_idle, inflight_count));
      if (req_valid && req_ready) begin
        tile_t t;
        t.plane = int'(req_plane);
        t.tc = int'(req_tc);
        t.tr = int'($signed(req_tr));
        t.slot = int'(req_slot);
        slot_tile[t.slot] = t;
        slot_written[t.slot] = 0;
        in_flight.push_back(t);
        for (int k = 0; k < 16; k++) expect_ar.push_back(burst_address(t.plane, t.tc, t.tr, k));
        if (t.tr == -1 || t.tr == plane_rows(t.plane) / 16) folded_tiles++;
        if (source_tile_column(t.plane, t.tc, t.tr) == 0 || source_tile_column(t.plane, t.tc, t.tr) == frame_width / 16 - 1) seam_tiles++;
        accepted++;
      end

      // read address channel; an address stays until it is taken
      if (ar_held && (arvalid !== 1'b1 || araddr !== ar_last)) fail("burst address withdrawn or changed before arready");
      ar_held = arvalid && !arready;
      ar_last = araddr;
      if (arvalid && arready) begin
        int extra;
        burst_t b;
        if (first_ar < 0) first_ar = cycle;
        if (expect_ar.size() == 0) begin
          fail($sformatf("burst %h with no tile requested", araddr));
        end else begin
          logic [39:0] want;
          want = expect_ar.pop_front();
          if (araddr !== want) fail($sformatf("burst address %h, expected %h", araddr, want));
        end
        extra = (jitter > 0) ? next_random() % jitter : 0;
        b.addr = araddr;
        b.due = cycle + latency + extra;
        if (read_queue.size() > 0 && read_queue[read_queue.size() - 1].due > b.due) b.due = read_queue[read_queue.size() - 1].due;
        read_queue.push_back(b);
        outstanding++;
        if (outstanding > 64) fail($sformatf("%0d bursts outstanding", outstanding));
        if (outstanding > peak_outstanding) peak_outstanding = outstanding;
      end

      // full buffer holds rready low
      if (occupancy >= 8) begin
        full_cycles++;
        if (rready !== 1'b0) fail("rready high with a full buffer");
      end
      if (rvalid && !rready) blocked_cycles++;

      // read data channel
      if (rvalid && rready) begin
        beats_taken++;
        occupancy++;
        if (rresp != 2'b00) error_beats++;
        if (read_beat == 1) begin
          void'(read_queue.pop_front());
          outstanding--;
          read_beat = 0;
        end else begin
          read_beat = 1;
        end
      end

      // error event, one cycle after its beat
      if (ev_rd_err !== err_due) fail($sformatf("ev_rd_err %b, expected %b", ev_rd_err, err_due));
      if (ev_rd_err) error_pulses++;
      err_due = rvalid && rready && rresp != 2'b00;

      // bank writes
      written_now = 0;
      for (int b = 0; b < 8; b++) begin
        if (bank_we[b] === 1'b1) begin
          int slot;
          int k;
          int half;
          slot = int'(bank_waddr[b][7:2]);
          k = 4 * int'(bank_waddr[b][1:0]) + b / 2;
          half = b % 2;
          written_now++;
          words_written++;
          if (bank_read[b]) fail($sformatf("write into bank %0d while it is read", b));
          if (!slot_busy[slot]) begin
            fail($sformatf("write into slot %0d, which has no fill", slot));
          end else begin
            tile_t t;
            logic [127:0] want;
            t = slot_tile[slot];
            want = tile_word(t.plane, t.tc, t.tr, k, half);
            if (bank_wdata[b] !== want) fail($sformatf("slot %0d row %0d half %0d: %h, expected %h", slot, k, half, bank_wdata[b], want));
            if (slot_written[slot][2 * k + half]) fail($sformatf("slot %0d row %0d half %0d written twice", slot, k, half));
            slot_written[slot][2 * k + half] = 1'b1;
          end
        end else if (bank_we[b] !== 1'b0) begin
          fail($sformatf("bank_we[%0d] unknown", b));
        end
      end
      occupancy -= written_now;
      if (occupancy < 0 || occupancy > 8) fail($sformatf("buffer holds %0d beats", occupancy));
      if (occupancy > peak_occupancy) peak_occupancy = occupancy;

      // completions in request order
      if (done_valid === 1'b1) begin
        if (in_flight.size() == 0) begin
          fail("done with no tile in flight");
        end else begin
          tile_t t;
          t = in_flight.pop_front();
          if (int'(done_slot) != t.slot) fail($sformatf("done for slot %0d, expected %0d", done_slot, t.slot));
          if (slot_written[t.slot] != 32'hffff_ffff) fail($sformatf("done for slot %0d with words %h written", t.slot, slot_written[t.slot]));
          slot_busy[t.slot] = 1'b0;
          completed++;
          last_done = cycle;
        end
      end else if (done_valid !== 1'b0) begin
        fail("done_valid unknown");
      end

      // next requests; a second frame starts once the first has gone idle
      frame_switch = width2 != 0 && !second_frame && requested == tiles / 2 && accepted == completed && !req_valid && rd_idle;
      frame_start <= frame_switch;
      if (frame_switch) begin
        second_frame = 1'b1;
        frame_width = width2;
        stride = 2 * width2 + 192;
      end
      if (req_valid && req_ready) begin
        req_valid <= 1'b0;
        sending = 1'b0;
      end
      if (!sending && requested < tiles && !frame_switch && !(width2 != 0 && !second_frame && requested == tiles / 2)) begin
        if (stream != 0 || next_random() % 100 < 70) begin
          tile_t t;
          t = random_tile();
          slot_busy[t.slot] = 1'b1;
          req_plane <= 1'(t.plane);
          req_tc <= 9'(t.tc);
          req_tr <= 9'(t.tr);
          req_slot <= 6'(t.slot);
          req_valid <= 1'b1;
          sending = 1'b1;
          requested++;
        end
      end

      // read slave: ready gaps, in-order data after the latency, random error responses
      arready <= stream != 0 || next_random() % 100 >= gap_pct;
      if (!rvalid || rready) begin
        rvalid <= 1'b0;
        if (read_queue.size() > 0 && read_queue[0].due <= cycle && (stream != 0 || next_random() % 100 >= gap_pct)) begin
          logic [39:0] a;
          int plane;
          int offset;
          int row;
          int col;
          a = read_queue[0].addr;
          plane = a >= BASE_C ? 1 : 0;
          offset = int'(a - (plane ? BASE_C : BASE_Y));
          row = offset / stride;
          col = (offset % stride) / 2 + 8 * read_beat;
          for (int i = 0; i < 8; i++) rdata[16 * i +: 16] <= pixel(plane, row, col + i);
          rvalid <= 1'b1;
          rlast <= read_beat == 1;
          rresp <= (next_random() % 100 < err_pct) ? 2'b10 : 2'b00;
        end
      end

      // bank reads of the lookup: free, random or all busy, in stretches of 64 cycles
      if (cycle % 64 == 0) regime = next_random() % 4;
      bank_read <= lookup_banks();
    end

    if (reset_left > 0) begin
      reset_left--;
      // a request in the first cycle after reset, beside frame_start
      if (reset_left == 0) begin
        tile_t t;
        rst_n <= 1'b1;
        frame_start <= 1'b1;
        t = random_tile();
        slot_busy[t.slot] = 1'b1;
        req_plane <= 1'(t.plane);
        req_tc <= 9'(t.tc);
        req_tr <= 9'(t.tr);
        req_slot <= 6'(t.slot);
        req_valid <= 1'b1;
        sending = 1'b1;
        requested++;
      end
    end else if (reset_at != 0 && !resets_done && cycle >= reset_at && arvalid && !arready && rready) begin
      rst_n <= 1'b0;
      reset_left = 5;
      resets_done = 1'b1;
      completed = 0;
      accepted = 0;
      requested = 0;
      $display("core reset at cycle %0d", cycle);
    end
  end

  initial begin
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("width2=%d", width2));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tiles=%d", tiles));
    void'($value$plusargs("gap=%d", gap_pct));
    void'($value$plusargs("busy=%d", busy_pct));
    void'($value$plusargs("err=%d", err_pct));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("jitter=%d", jitter));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("stream=%d", stream));
    state_random = seed * 7919 + 1;
    frame_width = width;
    stride = 2 * width + 192;
    if (stream != 0) begin
      jitter = 0;
      err_pct = 0;
    end
    reset_left = 4;
    $display("width %0d, second width %0d, seed %0d, tiles %0d, gaps %0d%%, errors %0d%%, latency %0d+%0d", width, width2, seed, tiles, gap_pct, err_pct, latency, jitter);
    fork
      begin
        wait (completed == tiles && requested == tiles && (reset_at == 0 || resets_done));
        repeat (4) @(posedge clk);
      end
      begin
        repeat (200 * tiles + 20000) @(posedge clk);
        fail("watchdog: tiles did not complete");
      end
    join_any
    if (!rd_idle) fail("rd_idle low at the end");
    if (occupancy != 0 || outstanding != 0) fail($sformatf("%0d beats buffered, %0d bursts outstanding at the end", occupancy, outstanding));
    if (error_pulses != error_beats) fail($sformatf("%0d error pulses for %0d error beats", error_pulses, error_beats));
    $display("tiles %0d (folded %0d, seam %0d), beats %0d, words %0d, error beats %0d", completed, folded_tiles, seam_tiles, beats_taken, words_written, error_beats);
    $display("peak outstanding bursts %0d, peak buffered beats %0d, cycles with a full buffer %0d, rvalid held by rready %0d", peak_outstanding, peak_occupancy, full_cycles, blocked_cycles);
    if (stream != 0) $display("FIGURE cycles_per_tile %0.2f", real'(last_done - first_ar) / real'(completed));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
