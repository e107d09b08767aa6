module oleron_gather #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              lk_valid,
  input  logic              lk_hit,
  input  logic              split,
  input  logic              wr_full,
  input  logic [LANES-1:0]  c5_mask,
  input  logic              c5_last,
  input  logic [7:0]        c5_bank_en,
  input  logic [7:0][127:0] bank_rd,
  output logic              stall,
  output logic              reread,
  output logic              en_up,
  output logic              en_dn,
  output logic [639:0]      brr_data,
  output logic [LANES-1:0]  brr_mask,
  output logic              brr_last,
  output logic              brr_valid
);

  // stall register, which clears one cycle after the held group hits again, with its re-read
  logic ready;
  logic release_now;
  logic stall_next;

  assign ready = (~lk_valid | lk_hit) & ~wr_full;
  assign release_now = reread & ready;
  assign stall_next = stall ? ~release_now : ((lk_valid & ~lk_hit) | wr_full);

  // en_dn is a second copy of the stall register, kept for the lane enables
  logic run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
      run <= 1'b1;
      reread <= 1'b0;
    end else begin
      stall <= stall_next;
      run <= ~stall_next;
      reread <= stall_next & ready;
    end
  end

  assign en_dn = run;
  assign en_up = run & ~split;

  // C6 read on the bank outputs
  logic             c6_valid;
  logic [LANES-1:0] c6_mask;
  logic             c6_last;
  logic [7:0]       c6_bank_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c6_valid <= 1'b0;
    end else if (run) begin
      c6_valid <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      c6_mask <= c5_mask;
      c6_last <= c5_last;
      c6_bank_en <= c5_bank_en;
    end
  end

  // C7 bank read register, upper ten bits of each sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      brr_valid <= 1'b0;
    end else if (run) begin
      brr_valid <= c6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      brr_mask <= c6_mask;
      brr_last <= c6_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (run && c6_valid && c6_bank_en[b]) begin
        for (int s = 0; s < 8; s++) begin
          brr_data[(8 * b + s) * 10 +: 10] <= bank_rd[b][16 * s + 6 +: 10];
        end
      end
    end
  end

endmodule
