module tb_axi_source
  import tb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                arvalid,
  output logic                arready,
  input  logic [39:0]         araddr,
  output logic                rvalid,
  input  logic                rready,
  output logic [127:0]        rdata,
  output logic [1:0]          rresp,
  output logic                rlast,

  input  logic [1:0][39:0]    base_y,
  input  logic [1:0][39:0]    base_c,
  input  logic [1:0][23:0]    stride,
  input  logic [1:0][12:0]    width,
  input  logic [1:0][9:0]     seed,
  input  logic                active_slot,
  input  logic                enable,

  input  int                  latency_min,
  input  int                  latency_max,
  input  int                  ar_gap_pct,
  input  int                  r_gap_pct,
  input  int                  error_burst,
  input  logic                error_window,
  input  logic [31:0]         random_seed,

  output int                  outstanding,
  output int                  peak_outstanding,
  output int                  bursts,
  output int                  errors_sent
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 128;
  localparam int MAX_OUTSTANDING = 64;

  logic [1:0]   queue_plane [DEPTH];
  int           queue_row [DEPTH];
  int           queue_col [DEPTH];
  longint       queue_due [DEPTH];
  logic         queue_error [DEPTH];
  int           head = 0;
  int           tail = 0;
  int           count = 0;
  int           beat = 0;
  longint       cycle = 0;
  longint       last_due = 0;
  logic [31:0]  random = 0;
  logic         seeded = 0;

  logic         prev_arvalid = 0;
  logic         prev_arready = 0;
  logic [39:0]  prev_araddr = 0;
  int           quiet = 0;
  logic [31:0]  seeded_from = '0;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'd0;
    rlast = 1'b0;
    outstanding = 0;
    peak_outstanding = 0;
    bursts = 0;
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

  // source plane and position of a tile-row read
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
        return (offset % longint'(stride[slot])) % 32 == 0 && col + 16 <= int'(width[slot]);
      end
    end
    plane = 2'd3;
    row = 0;
    col = 0;
    return 1'b0;
  endfunction

  function automatic logic [127:0] beat_data(int entry, int index);
    logic [127:0] data;
    int p;
    p = int'(queue_plane[entry]);
    for (int q = 0; q < 8; q++) begin
      data[16*q +: 16] = picture(p, queue_row[entry], queue_col[entry] + 8 * index + q,
                                 int'(seed[active_slot]));
    end
    return data;
  endfunction

  always @(posedge clk) begin
    logic [1:0] plane;
    int row;
    int col;
    logic good;
    logic [1:0] other_plane;
    int other_row;
    int other_col;
    logic present;

    // a new seed from the testbench starts a new stream, so that a frame can read at latencies of its own
    if (!seeded || random_seed != seeded_from) begin
      random = random_seed;
      seeded = 1'b1;
      seeded_from = random_seed;
    end

    // protocol of the address channel
    if (rst_n && prev_arvalid && !prev_arready && quiet == 0) begin
      if (!arvalid) fail("src_axi_arvalid fell before src_axi_arready");
      else if (araddr != prev_araddr) fail("src_axi_araddr changed while waiting for src_axi_arready");
    end
    prev_arvalid = arvalid;
    prev_arready = arready;
    prev_araddr = araddr;

    if (!rst_n) begin
      // the adapter is reset with the core, so every transaction is dropped
      head = 0;
      tail = 0;
      count = 0;
      beat = 0;
      last_due = 0;
      quiet = 3;
      outstanding <= 0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= 2'd0;
      arready <= 1'b0;
    end else begin
      if (quiet > 0) quiet--;
      cycle++;

      // address
      if (arvalid && arready) begin
        good = decode(active_slot, araddr, plane, row, col);
        if (!enable) begin
          fail($sformatf("read request 0x%010h while no frame is running", araddr));
        end else if (plane == 2'd3) begin
          if (decode(!active_slot, araddr, other_plane, other_row, other_col) || other_plane != 2'd3)
            fail($sformatf("read 0x%010h from the planes of another frame's configuration", araddr));
          else
            fail($sformatf("read 0x%010h outside the source planes", araddr));
        end else if (!good) begin
          fail($sformatf("read 0x%010h is not a 32-byte tile row inside plane %0d", araddr, plane));
        end
        if (count >= MAX_OUTSTANDING) fail("more than 64 read bursts outstanding");
        queue_plane[tail] = plane;
        queue_row[tail] = row;
        queue_col[tail] = col;
        queue_due[tail] = cycle + longint'(pick(latency_min, latency_max));
        if (queue_due[tail] < last_due) queue_due[tail] = last_due;
        last_due = queue_due[tail];
        queue_error[tail] = (bursts == error_burst);
        if (bursts == error_burst) errors_sent <= errors_sent + 1;
        tail = (tail + 1) % DEPTH;
        count++;
        bursts <= bursts + 1;
        if (count > peak_outstanding) peak_outstanding <= count;
      end

      // data
      present = rvalid;
      if (rvalid && rready) begin
        present = 1'b0;
        if (beat == 1) begin
          head = (head + 1) % DEPTH;
          count--;
          beat = 0;
        end else begin
          beat = 1;
        end
      end
      if (!present) begin
        if (count > 0 && queue_due[head] <= cycle + 1 && (r_gap_pct == 0 || pick(0, 99) >= r_gap_pct)) begin
          rvalid <= 1'b1;
          rdata <= beat_data(head, beat);
          rlast <= (beat == 1);
          rresp <= (queue_error[head] || error_window) ? 2'd2 : 2'd0;
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
          rresp <= 2'd0;
        end
      end
      outstanding <= count;

      arready <= (ar_gap_pct == 0) || (pick(0, 99) >= ar_gap_pct);
    end
  end

endmodule
