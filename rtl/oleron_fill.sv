module oleron_fill (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              frame_start,
  input  logic [12:0]       cfg_width,
  input  logic [39:6]       cfg_src_y,
  input  logic [39:6]       cfg_src_c,
  input  logic [23:6]       cfg_src_stride,
  input  logic              req_valid,
  output logic              req_ready,
  input  logic              req_plane,
  input  logic [8:0]        req_tc,
  input  logic [8:0]        req_tr,
  input  logic [5:0]        req_slot,
  output logic              done_valid,
  output logic [5:0]        done_slot,
  input  logic [7:0]        bank_read,
  output logic [7:0]        bank_we,
  output logic [7:0][7:0]   bank_waddr,
  output logic [7:0][127:0] bank_wdata,
  output logic              src_axi_arvalid,
  input  logic              src_axi_arready,
  output logic [39:0]       src_axi_araddr,
  input  logic              src_axi_rvalid,
  output logic              src_axi_rready,
  input  logic [127:0]      src_axi_rdata,
  input  logic [1:0]        src_axi_rresp,
  input  logic              src_axi_rlast,
  output logic              ev_rd_err,
  output logic              rd_idle
);

  // frame configuration
  logic [12:4] width;
  logic [39:6] base_y;
  logic [39:6] base_c;
  logic [23:6] stride;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      width <= cfg_width[12:4];
      base_y <= cfg_src_y;
      base_c <= cfg_src_c;
      stride <= cfg_src_stride;
    end
  end

  // tiles in flight, in request order
  logic [3:0]      entry_plane;
  logic [3:0][8:0] entry_tc;
  logic [3:0][8:0] entry_tr;
  logic [3:0][5:0] entry_slot;
  logic [2:0]      accept_ptr;
  logic [2:0]      issue_ptr;
  logic [2:0]      return_ptr;
  logic [2:0]      done_ptr;
  logic            accept;
  logic            issue_end;
  logic            return_end;
  logic            complete;

  assign req_ready = accept_ptr != {~done_ptr[2], done_ptr[1:0]};
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_plane[accept_ptr[1:0]] <= req_plane;
      entry_tc[accept_ptr[1:0]] <= req_tc;
      entry_tr[accept_ptr[1:0]] <= req_tr;
      entry_slot[accept_ptr[1:0]] <= req_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_ptr <= '0;
      issue_ptr <= '0;
      return_ptr <= '0;
      done_ptr <= '0;
    end else begin
      if (accept) begin
        accept_ptr <= accept_ptr + 3'd1;
      end
      if (issue_end) begin
        issue_ptr <= issue_ptr + 3'd1;
      end
      if (return_end) begin
        return_ptr <= return_ptr + 3'd1;
      end
      if (complete) begin
        done_ptr <= done_ptr + 3'd1;
      end
    end
  end

  // pole fold of the next tile to issue
  logic [1:0] next_entry;
  logic       next_plane;
  logic [8:0] next_tc;
  logic [8:0] next_tr;
  logic [7:0] last_row;
  logic       top_row;
  logic       bottom_row;
  logic [9:0] turned;
  logic [9:0] unwrapped;
  logic [8:0] turned_column;
  assign next_entry = issue_ptr[1:0];
  assign next_plane = entry_plane[next_entry];
  assign next_tc = entry_tc[next_entry];
  assign next_tr = entry_tr[next_entry];
  assign last_row = next_plane ? {1'b0, width[12:6]} : width[12:5];
  assign top_row = next_tr == 9'h1ff;
  assign bottom_row = next_tr == {1'b0, last_row};
  assign turned = {1'b0, next_tc} + {2'd0, width[12:5]};
  assign unwrapped = turned - {1'b0, width[12:4]};
  assign turned_column = unwrapped[9] ? turned[8:0] : unwrapped[8:0];

  // burst addresses in units of 64 bytes
  // the first row lies 16*multiplier strides in, one less on a folded tile, and the product takes one
  // multiplier bit a cycle
  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    SUM,
    SEND
  } issue_state_t;

  issue_state_t state;
  logic         tile_plane;
  logic         tile_fold;
  logic [8:0]   tile_column;
  logic [7:0]   multiplier;
  logic [2:0]   multiply_step;
  logic [25:0]  product;
  logic [39:6]  column_base;
  logic [39:6]  line;
  logic [39:6]  line_next;
  logic [3:0]   burst;
  logic         address_valid;
  logic         address_taken;
  logic         tile_waiting;
  assign tile_waiting = issue_ptr != accept_ptr;
  assign line_next = tile_fold ? line - 34'(stride) : line + 34'(stride);
  assign src_axi_arvalid = address_valid & rst_n;
  assign address_taken = src_axi_arvalid & src_axi_arready;
  assign issue_end = address_taken & (burst == 4'd15);
  assign src_axi_araddr = {line, tile_column[0], 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      address_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (tile_waiting) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (multiply_step == 3'd7) begin
            state <= SUM;
          end
        end
        SUM: begin
          state <= SEND;
          address_valid <= 1'b1;
        end
        default: begin
          if (issue_end) begin
            state <= IDLE;
            address_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (tile_waiting) begin
          tile_plane <= next_plane;
          tile_fold <= top_row | bottom_row;
          tile_column <= (top_row | bottom_row) ? turned_column : next_tc;
          multiplier <= top_row ? 8'd1 : next_tr[7:0];
          multiply_step <= '0;
          product <= '0;
        end
      end
      MULTIPLY: begin
        multiplier <= {multiplier[6:0], 1'b0};
        multiply_step <= multiply_step + 3'd1;
        product <= {product[24:0], 1'b0} + (multiplier[7] ? 26'(stride) : 26'd0);
        if (multiply_step == 3'd0) begin
          column_base <= (tile_plane ? base_c : base_y) + 34'(tile_column[8:1]);
        end else if (multiply_step == 3'd1 && tile_fold) begin
          column_base <= column_base - 34'(stride);
        end
      end
      SUM: begin
        line <= column_base + {4'd0, product, 4'd0};
        burst <= '0;
      end
      default: begin
        if (address_taken) begin
          line <= line_next;
          burst <= burst + 4'd1;
        end
      end
    endcase
  end

  // beat buffer
  // the beats of a tile go to banks 0 to 7 in turn, four times over, so entry b only ever holds a beat for
  // bank b and needs no multiplexer, and rready waits for the entry of the next beat
  logic [4:0]        beat;
  logic [7:0]        buffer_valid;
  logic [7:0][1:0]   buffer_tile;
  logic [7:0]        load;
  logic              receiving;
  logic              take;
  assign receiving = return_ptr != accept_ptr;
  assign src_axi_rready = receiving & ~buffer_valid[beat[2:0]] & rst_n;
  assign take = src_axi_rvalid & src_axi_rready;
  assign load = take ? 8'd1 << beat[2:0] : 8'd0;
  assign return_end = take & (beat == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      buffer_valid <= '0;
      ev_rd_err <= 1'b0;
    end else begin
      if (take) begin
        beat <= beat + 5'd1;
      end
      buffer_valid <= load | (buffer_valid & bank_read);
      ev_rd_err <= take & (src_axi_rresp != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (load[b]) begin
        bank_wdata[b] <= src_axi_rdata;
        bank_waddr[b] <= {entry_slot[return_ptr[1:0]], beat[4:3]};
        buffer_tile[b] <= return_ptr[1:0];
      end
    end
  end

  // bank_read may come late from the lookup, so it meets the buffer in one gate
  assign bank_we = buffer_valid & ~bank_read;

  // a tile is done once all its beats have arrived and none is left in the buffer
  logic [7:0] head_beats;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      head_beats[b] = buffer_valid[b] & (buffer_tile[b] == done_ptr[1:0]);
    end
  end

  assign complete = (return_ptr != done_ptr) & ~|head_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      done_slot <= entry_slot[done_ptr[1:0]];
    end
  end

  assign rd_idle = (accept_ptr == done_ptr) & ~done_valid;

endmodule
