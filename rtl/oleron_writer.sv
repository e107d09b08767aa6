module oleron_writer #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   frame_start,
  input  logic [12:0]            cfg_width,
  input  logic [39:6]            cfg_dst_y,
  input  logic [39:6]            cfg_dst_c,
  input  logic [23:6]            cfg_dst_stride,
  input  logic                   en_dn,
  input  logic                   out_valid,
  input  logic [LANES-1:0][9:0]  out_data,
  output logic                   wr_full,
  output logic                   wr_idle,
  output logic                   ev_wr_err,
  output logic                   dst_axi_awvalid,
  input  logic                   dst_axi_awready,
  output logic [39:0]            dst_axi_awaddr,
  output logic                   dst_axi_wvalid,
  input  logic                   dst_axi_wready,
  output logic [127:0]           dst_axi_wdata,
  output logic                   dst_axi_wlast,
  input  logic                   dst_axi_bvalid,
  output logic                   dst_axi_bready,
  input  logic [1:0]             dst_axi_bresp
);

  localparam int DEPTH = 14;
  // after wr_full rises, one arriving group and the nine that c4 to c12 can hold still fit
  localparam int SLACK = 10;

  logic       active;
  logic       take;
  logic [7:0] columns;
  logic [6:0] block_rows;
  assign block_rows = columns[7:1];
  assign take = en_dn & out_valid & active;

  // every command reloads the configuration copy, so the frame's width is held from its start
  always_ff @(posedge clk) begin
    if (frame_start) begin
      columns <= cfg_width[12:5];
    end
  end

  // packing into beats of eight samples
  logic            push;
  logic [7:0][9:0] push_beat;

  generate
    if (LANES == 8) begin : g_direct
      assign push = take;
      assign push_beat = out_data;
    end else begin : g_pack
      // groups straddle beats; a block ends on a beat boundary with a partial group
      logic [9:0]              in_s0;
      logic                    in_plane;
      logic [7:0]              in_bx;
      logic [10:0]             in_size;
      logic [10:0]             in_after;
      logic                    in_block_end;
      logic [3:0]              in_count;
      logic [2:0]              fill;
      logic [4:0]              total;
      logic [LANES+6:0][9:0]   hold;
      logic [LANES+6:0][9:0]   merged;
      assign in_size = in_plane ? 11'd512 : 11'd1024;
      assign in_after = {1'b0, in_s0} + 11'(LANES);
      assign in_block_end = in_after >= in_size;
      assign in_count = in_block_end ? 4'(in_size - {1'b0, in_s0}) : 4'(LANES);
      assign total = {2'd0, fill} + {1'b0, in_count};

      always_comb begin
        merged = hold;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane < 32'(in_count)) begin
            merged[32'(fill) + lane] = out_data[lane];
          end
        end
      end

      assign push = take & total[3];
      assign push_beat = merged[7:0];

      always_ff @(posedge clk) begin
        if (!rst_n || frame_start) begin
          in_s0 <= '0;
          in_plane <= 1'b0;
          in_bx <= '0;
          fill <= '0;
        end else if (take) begin
          fill <= total[2:0];
          if (in_block_end) begin
            in_s0 <= '0;
            in_bx <= (in_bx == columns - 8'd1) ? 8'd0 : in_bx + 8'd1;
            if (in_bx == columns - 8'd1) begin
              in_plane <= ~in_plane;
            end
          end else begin
            in_s0 <= in_after[9:0];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (take) begin
          hold <= total[3] ? merged >> 80 : merged;
        end
      end
    end
  endgenerate

  // beat buffer
  logic [DEPTH-1:0][79:0] buffer;
  logic [3:0]             write_ptr;
  logic [3:0]             read_ptr;
  logic [4:0]             count;
  logic [4:0]             count_next;
  logic                   pop;
  logic [1:0]             in_beat;
  logic [2:0]             aw_credit;
  assign count_next = count + {4'd0, push} - {4'd0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_ptr] <= push_beat;
    end
  end

  logic aw_load;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      in_beat <= '0;
      aw_credit <= '0;
      wr_full <= 1'b0;
    end else begin
      count <= count_next;
      wr_full <= count_next >= 5'(DEPTH - SLACK);
      if (push) begin
        write_ptr <= (write_ptr == 4'(DEPTH - 1)) ? 4'd0 : write_ptr + 4'd1;
        in_beat <= in_beat + 2'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 4'(DEPTH - 1)) ? 4'd0 : read_ptr + 4'd1;
      end
      aw_credit <= aw_credit + {2'd0, push && in_beat == 2'd0} - {2'd0, aw_load};
    end
  end

  // burst addresses in frame order, in units of 64 bytes; the stride is taken once a frame,
  // and the next address is kept whole, so that no adder sits in front of awaddr
  logic [17:0] stride;
  logic [33:0] aw_row;
  logic [33:0] aw_top;
  logic [33:0] next_top;
  logic [33:0] row0_y;
  logic [33:0] row0_c;
  logic [4:0]  aw_j;
  logic [7:0]  aw_bx;
  logic [6:0]  aw_by;
  logic        aw_plane;
  logic        aw_done;
  logic [7:0]  outstanding;
  logic        aw_accept;
  logic        awvalid_q;
  logic        b_accept;
  logic        aw_row_end;
  logic        aw_pass_end;
  assign aw_row_end = aw_j == (aw_plane ? 5'd15 : 5'd31);
  assign aw_pass_end = aw_bx == columns - 8'd1;
  assign aw_accept = dst_axi_awvalid & dst_axi_awready;
  assign next_top = aw_top + 34'd1;
  // an address is loaded only into an empty register, which keeps awready off the tracker
  assign aw_load = ~awvalid_q & (aw_credit != 3'd0) & ~aw_done & ~outstanding[7];

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      awvalid_q <= 1'b0;
      aw_j <= '0;
      aw_bx <= '0;
      aw_by <= '0;
      aw_plane <= 1'b0;
      aw_done <= 1'b0;
    end else if (aw_load) begin
      awvalid_q <= 1'b1;
      if (!aw_row_end) begin
        aw_j <= aw_j + 5'd1;
      end else begin
        aw_j <= '0;
        if (!aw_pass_end) begin
          aw_bx <= aw_bx + 8'd1;
        end else begin
          aw_bx <= '0;
          aw_plane <= ~aw_plane;
          if (aw_plane) begin
            aw_by <= aw_by + 7'd1;
            if (aw_by == block_rows - 7'd1) begin
              aw_done <= 1'b1;
            end
          end
        end
      end
    end else if (dst_axi_awready) begin
      awvalid_q <= 1'b0;
    end
  end

  // the addresses are loaded at frame start and need no reset, which keeps them off the reset tree
  always_ff @(posedge clk) begin
    if (frame_start) begin
      stride <= cfg_dst_stride;
      aw_row <= cfg_dst_y;
      aw_top <= cfg_dst_y;
      row0_y <= cfg_dst_y;
      row0_c <= cfg_dst_c;
    end else if (aw_load) begin
      dst_axi_awaddr <= {aw_row, 6'd0};
      if (!aw_row_end) begin
        aw_row <= aw_row + {16'd0, stride};
      end else if (!aw_pass_end) begin
        aw_top <= next_top;
        aw_row <= next_top;
      end else if (!aw_plane) begin
        row0_y <= row0_y + {11'd0, stride, 5'd0};
        aw_top <= row0_c;
        aw_row <= row0_c;
      end else begin
        row0_c <= row0_c + {12'd0, stride, 4'd0};
        aw_top <= row0_y;
        aw_row <= row0_y;
      end
    end
  end

  assign dst_axi_awvalid = awvalid_q & rst_n;

  // write data; a burst's beats follow the presentation of its address, not its acceptance,
  // because an AXI master must not wait for awready before raising wvalid
  logic       wvalid_q;
  logic [1:0] out_beat;
  logic [2:0] aw_lead;
  logic       w_start;
  logic [79:0] head;
  assign head = buffer[read_ptr];
  assign pop = (~dst_axi_wvalid | dst_axi_wready) & (count != 5'd0) & ((out_beat != 2'd0) | (aw_lead != 3'd0));
  assign w_start = pop & (out_beat == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      wvalid_q <= 1'b0;
      out_beat <= '0;
      aw_lead <= '0;
    end else begin
      aw_lead <= aw_lead + {2'd0, aw_load} - {2'd0, w_start};
      if (pop) begin
        wvalid_q <= 1'b1;
        out_beat <= out_beat + 2'd1;
      end else if (dst_axi_wready) begin
        wvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dst_axi_wlast <= 1'b0;
    end else if (pop) begin
      dst_axi_wlast <= out_beat == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int q = 0; q < 8; q++) begin
        dst_axi_wdata[16 * q +: 16] <= {head[10 * q +: 10], 6'd0};
      end
    end
  end

  assign dst_axi_wvalid = wvalid_q & rst_n;

  // write responses
  assign dst_axi_bready = rst_n;
  assign b_accept = dst_axi_bvalid & dst_axi_bready;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {7'd0, aw_accept} - {7'd0, b_accept};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_wr_err <= 1'b0;
    end else begin
      ev_wr_err <= b_accept & (dst_axi_bresp != 2'b00);
    end
  end

  // frame activity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (frame_start) begin
      active <= 1'b1;
    end else if (aw_done && count == 5'd0 && !wvalid_q && !awvalid_q && outstanding == 8'd0) begin
      active <= 1'b0;
    end
  end

  assign wr_idle = ~active;

endmodule
