module tb_gyro_source
  import tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         valid,
  input  logic         ready,
  output logic [63:0]  data,

  input  int           push_count,
  input  logic [63:0]  push_data,
  input  int           flush_count,
  output int           taken_count,
  output int           accepted,
  output logic         idle
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 1024;

  logic [63:0]  queue [DEPTH];
  int           head = 0;
  int           tail = 0;
  int           flushed = 0;
  int           update_cycles = 0;
  logic         prev_valid = 0;
  logic         prev_ready = 0;
  logic [63:0]  prev_data = 0;

  initial begin
    valid = 1'b0;
    data = '0;
    taken_count = 0;
    accepted = 0;
    idle = 1'b1;
  end

  // the bridge is not reset with the core, so a sample that waits through a core reset
  // stays on the port, unchanged, until the block takes it
  always @(posedge clk) begin
    logic busy;

    // the source's own side, and the length of an update
    if (prev_valid && !prev_ready && (!valid || data != prev_data))
      fail("gyro_data changed or gyro_valid fell before gyro_ready");
    if (!rst_n) update_cycles = 0;
    else if (valid && ready) update_cycles = 1;
    else if (update_cycles > 0 && !ready) update_cycles++;
    else update_cycles = 0;
    if (update_cycles > 1000) fail("gyro_ready low for 1,000 core cycles after a transfer");
    prev_valid = valid;
    prev_ready = ready;
    prev_data = data;

    if (push_count != taken_count) begin
      queue[tail] = push_data;
      tail = (tail + 1) % DEPTH;
      taken_count <= taken_count + 1;
    end

    busy = valid;
    if (valid && ready) begin
      busy = 1'b0;
      head = (head + 1) % DEPTH;
      accepted <= accepted + 1;
    end
    if (!busy && flush_count != flushed) begin
      head = tail;
      flushed = flush_count;
    end
    if (!busy) begin
      if (head != tail) begin
        valid <= 1'b1;
        data <= queue[head];
      end else begin
        valid <= 1'b0;
      end
    end
    idle <= !busy && head == tail && push_count == taken_count;
  end

endmodule
