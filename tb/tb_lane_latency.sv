package tb_lane_latency_pkg;

  longint entry_cycles [$];
  longint hit_max = 0;
  longint hit_samples = 0;
  longint held_max = 0;
  longint held_samples = 0;
  longint extra_max = 0;
  longint stalled_samples = 0;
  logic   advanced [4096];

endpackage

// coordinates enter the lanes when a group is issued into C1
module tb_lane_entry
  import tb_lane_latency_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic en_up,
  input  logic g_valid,
  input  logic ev_done
);

  timeunit 1ns;
  timeprecision 1ps;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      entry_cycles.delete();
    end else begin
      if (en_up && g_valid) entry_cycles.push_back(cycle);
      if (ev_done) begin
        if (entry_cycles.size() != 0)
          $error("lane latency: %0d groups issued into the lanes never reached the writer", entry_cycles.size());
        $display("lane latency: max %0d cycles over %0d samples", hit_max, hit_samples);
        $display("lane latency: max %0d cycles over %0d samples held by up to %0d extra reads, %0d samples stalled",
                 held_max, held_samples, extra_max, stalled_samples);
      end
    end
  end

endmodule

// edges at which C1 to C5 advance; they hold while a split group takes its further reads
module tb_lane_advance
  import tb_lane_latency_pkg::*;
(
  input  logic clk,
  input  logic en_up
);

  timeunit 1ns;
  timeprecision 1ps;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
    advanced[cycle % 4096] = en_up;
  end

endmodule

// filtered samples leave the lanes when the writer takes their group
module tb_lane_exit
  import tb_lane_latency_pkg::*;
#(
  parameter int LANES = 8,
  parameter int LIMIT = 14
) (
  input  logic clk,
  input  logic rst_n,
  input  logic en_dn,
  input  logic out_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  longint cycle = 0;
  longint last_stall = 0;

  // a group leaves C5 at the fifth edge after its entry at which C1 to C5 advance, and the writer
  // takes it at the seventh edge after that, so a plain hit takes 12 cycles and each extra read
  // of its own or of a split group ahead of it adds one
  always @(posedge clk) begin
    longint entry;
    longint latency;
    longint extra;
    int advances;
    cycle++;
    if (rst_n === 1'b1) begin
      if (!en_dn) last_stall = cycle;
      if (en_dn && out_valid) begin
        if (entry_cycles.size() == 0) begin
          $error("lane latency: a sample reached the writer with no coordinate in the lanes");
        end else begin
          entry = entry_cycles.pop_front();
          latency = cycle - entry;
          if (last_stall > entry) begin
            stalled_samples += LANES;
          end else begin
            advances = 0;
            extra = 0;
            for (longint c = entry + 1; c < cycle && advances < 5; c++) begin
              if (advanced[c % 4096]) advances++;
              else extra++;
            end
            if (latency - extra > LIMIT)
              $error("lane latency: group issued at cycle %0d took %0d cycles with %0d extra reads, over %0d",
                     entry, latency, extra, LIMIT);
            if (extra == 0) begin
              if (latency > hit_max) hit_max = latency;
              hit_samples += LANES;
            end else begin
              if (latency > held_max) held_max = latency;
              if (extra > extra_max) extra_max = extra;
              held_samples += LANES;
            end
          end
        end
      end
    end
  end

endmodule

bind oleron_seq tb_lane_entry u_lane_entry (
  .clk     (clk),
  .rst_n   (rst_n),
  .en_up   (en_up),
  .g_valid (g_valid),
  .ev_done (ev_done)
);

bind oleron_gather tb_lane_advance u_lane_advance (
  .clk   (clk),
  .en_up (en_up)
);

bind oleron_writer tb_lane_exit #(.LANES(LANES)) u_lane_exit (
  .clk       (clk),
  .rst_n     (rst_n),
  .en_dn     (en_dn),
  .out_valid (out_valid)
);
