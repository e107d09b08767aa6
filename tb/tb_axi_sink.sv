module tb_axi_sink
  import tb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                awvalid,
  output logic                awready,
  input  logic [39:0]         awaddr,
  input  logic                wvalid,
  output logic                wready,
  input  logic [127:0]        wdata,
  input  logic                wlast,
  output logic                bvalid,
  input  logic                bready,
  output logic [1:0]          bresp,

  input  logic [1:0][39:0]    base_y,
  input  logic [1:0][39:0]    base_c,
  input  logic [1:0][23:0]    stride,
  input  logic [1:0][12:0]    width,
  input  logic                active_slot,
  input  logic                enable,

  input  int                  aw_gap_pct,
  input  int                  w_gap_pct,
  input  int                  b_delay_max,
  input  int                  stall_after_beats,
  input  int                  stall_cycles,
  input  int                  stall_every,
  input  int                  error_burst,
  input  logic                error_window,
  input  logic [31:0]         random_seed,

  output logic                store_valid,
  output logic                store_plane,
  output int                  store_row,
  output int                  store_col,
  output logic [127:0]        store_data,
  output int                  bursts_accepted,
  output int                  bursts_written,
  output int                  responses,
  output int                  errors_sent
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 256;

  logic         aw_plane [DEPTH];
  int           aw_row [DEPTH];
  int           aw_col [DEPTH];
  int           aw_head = 0;
  int           aw_tail = 0;
  int           aw_count = 0;
  int           beat = 0;

  longint       b_due [DEPTH];
  logic         b_error [DEPTH];
  int           b_head = 0;
  int           b_tail = 0;
  int           b_count = 0;

  longint       cycle = 0;
  int           beats = 0;
  int           stall_left = 0;
  logic         stalled_once = 0;
  int           next_stall = 0;
  logic [31:0]  random = 0;
  logic         seeded = 0;

  logic         prev_awvalid = 0;
  logic         prev_awready = 0;
  logic [39:0]  prev_awaddr = 0;
  logic         prev_wvalid = 0;
  logic         prev_wready = 0;
  logic [127:0] prev_wdata = 0;
  logic         prev_wlast = 0;
  int           quiet = 0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'd0;
    store_valid = 1'b0;
    store_plane = 1'b0;
    store_row = 0;
    store_col = 0;
    store_data = '0;
    bursts_accepted = 0;
    bursts_written = 0;
    responses = 0;
    errors_sent = 0;
  end

  function automatic logic [31:0] roll();
    random = next_random(random);
    return random;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(roll() % (high - low + 1));
  endfunction

  // destination plane and position of a 64-byte block row
  function automatic logic decode(logic slot, logic [39:0] addr, output logic [1:0] plane,
                                  output int row, output int col);
    logic [39:0] base;
    longint offset;
    int rows;
    for (int p = 0; p < 2; p++) begin
      base = p ? base_c[slot] : base_y[slot];
      rows = p ? int'(width[slot]) / 4 : int'(width[slot]) / 2;
      if (addr >= base && addr < base + 40'(rows) * 40'(stride[slot])) begin
        offset = longint'(addr - base);
        row = int'(offset / longint'(stride[slot]));
        col = int'((offset % longint'(stride[slot])) / 2);
        plane = 2'(p);
        return (offset % longint'(stride[slot])) % 64 == 0 && col + 32 <= int'(width[slot]);
      end
    end
    plane = 2'd3;
    row = 0;
    col = 0;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    logic [1:0] plane;
    int row;
    int col;
    logic good;
    logic [1:0] other_plane;
    int other_row;
    int other_col;
    logic aw_now;

    if (!seeded) begin
      random = random_seed;
      seeded = 1'b1;
    end

    // protocol of the address and data channels
    if (rst_n && quiet == 0) begin
      if (prev_awvalid && !prev_awready) begin
        if (!awvalid) fail("dst_axi_awvalid fell before dst_axi_awready");
        else if (awaddr != prev_awaddr) fail("dst_axi_awaddr changed while waiting for dst_axi_awready");
      end
      if (prev_wvalid && !prev_wready) begin
        if (!wvalid) fail("dst_axi_wvalid fell before dst_axi_wready");
        else if (wdata != prev_wdata || wlast != prev_wlast)
          fail("dst_axi_wdata or dst_axi_wlast changed while waiting for dst_axi_wready");
      end
    end
    prev_awvalid = awvalid;
    prev_awready = awready;
    prev_awaddr = awaddr;
    prev_wvalid = wvalid;
    prev_wready = wready;
    prev_wdata = wdata;
    prev_wlast = wlast;
    store_valid <= 1'b0;

    if (!rst_n) begin
      // the adapter is reset with the core, so every transaction is dropped
      aw_head = 0;
      aw_tail = 0;
      aw_count = 0;
      beat = 0;
      b_head = 0;
      b_tail = 0;
      b_count = 0;
      quiet = 3;
      bursts_accepted <= 0;
      bursts_written <= 0;
      responses <= 0;
      bvalid <= 1'b0;
      bresp <= 2'd0;
      awready <= 1'b0;
      wready <= 1'b0;
    end else begin
      if (quiet > 0) quiet--;
      cycle++;

      // a burst's first beat may be presented with its address, but never before it
      if (wvalid && aw_count == 0 && !awvalid) fail("dst_axi_wvalid is high before the burst's address is presented");

      // address
      aw_now = awvalid && awready;
      if (aw_now) begin
        good = decode(active_slot, awaddr, plane, row, col);
        if (!enable) begin
          fail($sformatf("write burst 0x%010h while no frame is running", awaddr));
        end else if (plane == 2'd3) begin
          if (decode(!active_slot, awaddr, other_plane, other_row, other_col) || other_plane != 2'd3)
            fail($sformatf("write 0x%010h into the planes of another frame's configuration", awaddr));
          else
            fail($sformatf("write 0x%010h outside the destination planes", awaddr));
        end else if (!good) begin
          fail($sformatf("write 0x%010h is not a 64-byte block row inside plane %0d", awaddr, plane));
        end
        aw_plane[aw_tail] = plane[0];
        aw_row[aw_tail] = row;
        aw_col[aw_tail] = col;
        aw_tail = (aw_tail + 1) % DEPTH;
        aw_count++;
        if (aw_count + b_count > 128) fail("more than 128 write bursts outstanding");
        bursts_accepted <= bursts_accepted + 1;
      end

      // data
      if (wvalid && wready) begin
        if (wlast != (beat == 3))
          fail($sformatf("dst_axi_wlast is %0d on beat %0d of a 4-beat burst", wlast, beat));
        store_valid <= 1'b1;
        store_plane <= aw_plane[aw_head];
        store_row <= aw_row[aw_head];
        store_col <= aw_col[aw_head] + 8 * beat;
        store_data <= wdata;
        beats++;
        if (beat == 3) begin
          beat = 0;
          aw_head = (aw_head + 1) % DEPTH;
          aw_count--;
          b_due[b_tail] = cycle + longint'(pick(1, b_delay_max));
          b_error[b_tail] = (bursts_written == error_burst);
          if (bursts_written == error_burst) errors_sent <= errors_sent + 1;
          b_tail = (b_tail + 1) % DEPTH;
          b_count++;
          bursts_written <= bursts_written + 1;
        end else begin
          beat++;
        end
      end

      // response
      if (bvalid && bready) begin
        b_head = (b_head + 1) % DEPTH;
        b_count--;
        responses <= responses + 1;
      end
      if (!bvalid || bready) begin
        if (b_count > 0 && b_due[b_head] <= cycle + 1) begin
          bvalid <= 1'b1;
          bresp <= (b_error[b_head] || error_window) ? 2'd2 : 2'd0;
        end else begin
          bvalid <= 1'b0;
          bresp <= 2'd0;
        end
      end

      // a long data stall fills the writer and stalls the lanes; with stall_every it comes again after
      // that many more beats
      if (stall_cycles > 0 && beats >= stall_after_beats
          && (!stalled_once || (stall_every > 0 && beats >= next_stall))) begin
        stalled_once = 1'b1;
        stall_left = stall_cycles;
        next_stall = beats + stall_every;
      end
      if (stall_left > 0) begin
        stall_left--;
        wready <= 1'b0;
      end else begin
        // this subordinate waits for an address before it takes data, as AXI allows
        wready <= (aw_count > 0) && ((w_gap_pct == 0) || (pick(0, 99) >= w_gap_pct));
      end
      awready <= (aw_gap_pct == 0) || (pick(0, 99) >= aw_gap_pct);
    end
  end

endmodule
