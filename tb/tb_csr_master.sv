module tb_csr_master
  import tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         req,
  output logic         we,
  output logic [11:0]  addr,
  output logic [31:0]  wdata,
  input  logic         ack,
  input  logic [31:0]  rdata,

  input  int           command_count,
  input  logic         command_we,
  input  logic [11:0]  command_addr,
  input  logic [31:0]  command_wdata,
  input  logic         launch_early,
  output int           done_count,
  output logic [31:0]  done_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum logic [1:0] {IDLE, WAIT_ACK, WAIT_RELEASE} state_t;

  state_t       state = IDLE;
  int           rise_edges = 0;
  logic         prev_ack = 0;
  logic [31:0]  prev_rdata = 0;
  int           quiet = 0;

  initial begin
    req = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    done_count = 0;
    done_rdata = '0;
  end

  always @(posedge clk) begin
    // the block's side of the four-phase handshake
    if (rst_n && quiet == 0) begin
      if (ack && !prev_ack && !req) fail("csr_ack rose without csr_req");
      if (!ack && prev_ack && req) fail("csr_ack fell while csr_req was high");
      if (ack && prev_ack && rdata != prev_rdata) fail("csr_rdata changed while csr_ack was high");
    end
    prev_ack = ack;
    prev_rdata = rdata;

    if (!rst_n) begin
      rise_edges = 0;
      quiet = 3;
    end else begin
      if (rise_edges < 1000) rise_edges++;
      if (quiet > 0) quiet--;
    end

    // an access that is in flight when the reset falls goes on; a new one waits for the
    // second edge after the pin rises, so its request is seen in the first cycle out of reset,
    // or with launch_early starts in the reset, so that the first edge after the pin rises samples it
    case (state)
      IDLE: begin
        if (command_count != done_count && (rise_edges >= 2 || launch_early)) begin
          req <= 1'b1;
          we <= command_we;
          addr <= command_addr;
          wdata <= command_wdata;
          state = WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        if (ack) begin
          done_rdata <= rdata;
          req <= 1'b0;
          state = WAIT_RELEASE;
        end
      end
      default: begin
        if (!ack) begin
          we <= 1'b0;
          done_count <= done_count + 1;
          state = IDLE;
        end
      end
    endcase
  end

endmodule
