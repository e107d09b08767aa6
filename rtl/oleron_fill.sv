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
  logic [7:0]      entry_plane;
  logic [7:0][8:0] entry_tc;
  logic [7:0][8:0] entry_tr;
  logic [7:0][5:0] entry_slot;
  logic [3:0]      accept_ptr;
  logic [3:0]      prepare_ptr;
  logic [3:0]      return_ptr;
  logic [3:0]      done_ptr;
  logic [3:0]      in_flight;
  logic            accept;
  logic            start;
  logic            return_end;
  logic            complete;

  // a request is taken only when the tile before it has started its bursts, so a later demand fill
  // never waits behind more than one queued tile
  assign in_flight = accept_ptr - done_ptr;
  assign req_ready = (accept_ptr == prepare_ptr) & ~in_flight[3];
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_plane[accept_ptr[2:0]] <= req_plane;
      entry_tc[accept_ptr[2:0]] <= req_tc;
      entry_tr[accept_ptr[2:0]] <= req_tr;
      entry_slot[accept_ptr[2:0]] <= req_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_ptr <= '0;
      prepare_ptr <= '0;
      return_ptr <= '0;
      done_ptr <= '0;
    end else begin
      if (accept) begin
        accept_ptr <= accept_ptr + 4'd1;
      end
      if (start) begin
        prepare_ptr <= prepare_ptr + 4'd1;
      end
      if (return_end) begin
        return_ptr <= return_ptr + 4'd1;
      end
      if (complete) begin
        done_ptr <= done_ptr + 4'd1;
      end
    end
  end

  // pole fold of the next tile to prepare
  logic [2:0] next_entry;
  logic       next_plane;
  logic [8:0] next_tc;
  logic [8:0] next_tr;
  logic [7:0] last_row;
  logic       top_row;
  logic       bottom_row;
  logic [9:0] turned;
  logic [9:0] unwrapped;
  logic [8:0] turned_column;
  assign next_entry = prepare_ptr[2:0];
  assign next_plane = entry_plane[next_entry];
  assign next_tc = entry_tc[next_entry];
  assign next_tr = entry_tr[next_entry];
  assign last_row = next_plane ? {1'b0, width[12:6]} : width[12:5];
  assign top_row = next_tr == 9'h1ff;
  assign bottom_row = next_tr == {1'b0, last_row};
  assign turned = {1'b0, next_tc} + {2'd0, width[12:5]};
  assign unwrapped = turned - {1'b0, width[12:4]};
  assign turned_column = unwrapped[9] ? turned[8:0] : unwrapped[8:0];

  // first burst address of the tile, in units of 64 bytes, prepared while the bursts of the tile before
  // it go out
  // the first row lies 16*multiplier strides in, one less on a folded tile, and the product takes one
  // multiplier bit a cycle
  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    SUM,
    READY
  } prepare_state_t;

  prepare_state_t state;
  logic           tile_plane;
  logic           tile_fold;
  logic [8:0]     tile_column;
  logic [7:0]     multiplier;
  logic [2:0]     multiply_step;
  logic [25:0]    product;
  logic [39:6]    column_base;
  logic [39:6]    first_line;
  logic           tile_waiting;
  assign tile_waiting = prepare_ptr != accept_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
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
          state <= READY;
        end
        default: begin
          if (start) begin
            state <= IDLE;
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
        first_line <= column_base + {4'd0, product, 4'd0};
      end
      default: begin
      end
    endcase
  end

  // burst generator, one tile of 16 bursts at a time
  // the next line is summed over two cycles, low bits first, which fits because bursts leave at most
  // every other cycle
  logic        send_valid;
  logic [3:0]  send_burst;
  logic        send_fold;
  logic        send_half;
  logic [39:6] send_line;
  logic        send_move;
  logic        send_sum_ready;
  logic [18:0] send_low;
  logic [39:6] send_next;

  assign start = (state == READY) & ~send_valid;
  assign send_next = {send_line[39:24] + {16{send_fold}} + {15'd0, send_low[18]}, send_low[17:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_sum_ready <= 1'b0;
    end else begin
      if (start) begin
        send_valid <= 1'b1;
      end else if (send_move && send_burst == 4'd15) begin
        send_valid <= 1'b0;
      end
      send_sum_ready <= ~start & ~send_move;
    end
  end

  always_ff @(posedge clk) begin
    send_low <= {1'b0, send_line[23:6]} + (send_fold ? {1'b0, ~stride} : {1'b0, stride}) + {18'd0, send_fold};
    if (start) begin
      send_burst <= '0;
      send_fold <= tile_fold;
      send_half <= tile_column[0];
      send_line <= first_line;
    end else if (send_move) begin
      send_burst <= send_burst + 4'd1;
      send_line <= send_next;
    end
  end

  // address register; a burst counts as outstanding from its entry here until its second beat, whose
  // cycle may already fill the register again, and arready only clears the register, because a burst
  // every other cycle matches the data channel
  logic        address_valid;
  logic [39:6] address_line;
  logic        address_half;
  logic [6:0]  outstanding;
  logic        burst_end;

  assign send_move = send_valid & send_sum_ready & ~address_valid & ((outstanding != 7'd64) | burst_end);
  assign src_axi_arvalid = address_valid & rst_n;
  assign src_axi_araddr = {address_line, address_half, 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      if (address_valid) begin
        address_valid <= ~src_axi_arready;
      end else begin
        address_valid <= send_move;
      end
      outstanding <= outstanding + {6'd0, send_move} - {6'd0, burst_end};
    end
  end

  always_ff @(posedge clk) begin
    if (send_move) begin
      address_line <= send_line;
      address_half <= send_half;
    end
  end

  // beat buffer
  // the beats of a tile go to banks 0 to 7 in turn, four times over, so entry b only ever holds a beat for
  // bank b and needs no multiplexer, and rready waits for the entry of the next beat
  logic [4:0]        beat;
  logic [7:0]        buffer_valid;
  logic [7:0][2:0]   buffer_tile;
  logic [7:0]        load;
  logic              ready;
  logic              take;
  logic [4:0]        beat_next;
  logic [7:0]        buffer_next;
  logic              ready_next;

  // rready is a register, loaded with what the next state of the buffer allows
  assign src_axi_rready = ready & rst_n;
  assign take = src_axi_rvalid & src_axi_rready;
  assign load = take ? 8'd1 << beat[2:0] : 8'd0;
  assign burst_end = take & beat[0];
  assign return_end = take & (beat == 5'd31);
  assign beat_next = take ? beat + 5'd1 : beat;
  assign buffer_next = load | (buffer_valid & bank_read);
  assign ready_next = ((return_ptr + {3'd0, return_end}) != (accept_ptr + {3'd0, accept})) & ~buffer_next[beat_next[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      buffer_valid <= '0;
      ready <= 1'b0;
      ev_rd_err <= 1'b0;
    end else begin
      beat <= beat_next;
      buffer_valid <= buffer_next;
      ready <= ready_next;
      ev_rd_err <= take & (src_axi_rresp != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (load[b]) begin
        bank_wdata[b] <= src_axi_rdata;
        bank_waddr[b] <= {entry_slot[return_ptr[2:0]], beat[4:3]};
        buffer_tile[b] <= return_ptr[2:0];
      end
    end
  end

  // bank_read may come late from the lookup, so it meets the buffer in one gate
  assign bank_we = buffer_valid & ~bank_read;

  // a tile is done once all its beats have arrived and none is left in the buffer
  logic [7:0] head_beats;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      head_beats[b] = buffer_valid[b] & (buffer_tile[b] == done_ptr[2:0]);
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
      done_slot <= entry_slot[done_ptr[2:0]];
    end
  end

  assign rd_idle = (accept_ptr == done_ptr) & ~done_valid;

endmodule
