// Register port requester model
`timescale 1ns/1ps
module bru_tile_reg_master (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  int          cmd_seq,
  input  logic        cmd_write,
  input  logic [15:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  input  logic        cmd_gate,
  input  logic        raise_in_reset,
  output int          done_seq,
  output logic [31:0] done_rdata,
  output logic        done_lost,
  output int          done_edges,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output int          errors
);

  localparam int ACK_LOW_LIMIT = 64;

  typedef enum logic [1:0] {IDLE, SETUP, WAIT_ACK, WAIT_LOW} state_t;

  state_t state;
  int     edges;
  int     reset_edges;
  logic   ack_seen;
  logic   staged;

  initial begin
    state = IDLE;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    done_seq = 0;
    done_rdata = '0;
    done_lost = 1'b0;
    done_edges = 0;
    edges = 0;
    reset_edges = 0;
    ack_seen = 1'b0;
    staged = 1'b0;
    errors = 0;
  end

  always @(posedge clk_reg) begin
    reset_edges <= rst_reg_n ? 0 : reset_edges + 1;
    ack_seen <= reg_ack === 1'b1;

    // Judge the acknowledge only once rst_reg_n has acted
    if (rst_reg_n && reg_ack === 1'b1 && !ack_seen && state != WAIT_ACK) begin
      $display("ERROR: [%0t] reg_ack rose with no request under way", $time);
      errors <= errors + 1;
    end
    if (!rst_reg_n && reset_edges >= 3 && reg_ack !== 1'b0) begin
      $display("ERROR: [%0t] reg_ack is not 0 while rst_reg_n is asserted", $time);
      errors <= errors + 1;
    end

    if (!rst_reg_n) begin
      // Lose a request under way, and stage a new one so that it starts on the first edge after release
      reg_req <= 1'b0;
      staged <= 1'b0;
      state <= IDLE;
      if (state == SETUP || state == WAIT_ACK) begin
        done_lost <= 1'b1;
        done_rdata <= '0;
        done_seq <= cmd_seq;
      end else if (state == WAIT_LOW) begin
        done_lost <= 1'b0;
        done_seq <= cmd_seq;
      end else if (cmd_seq != done_seq) begin
        reg_write <= cmd_write;
        reg_addr <= cmd_addr;
        reg_wdata <= cmd_wdata;
        staged <= 1'b1;
        // Raise a staged request on a reset edge when asked; the bench then
        // releases rst_reg_n before the next edge, so that the tile samples
        // the request in its first cycle out of reset
        if (staged && raise_in_reset) begin
          reg_req <= 1'b1;
          staged <= 1'b0;
          edges <= 0;
          state <= WAIT_ACK;
        end
      end
    end else begin
      case (state)
        IDLE: begin
          // A closed gate stages the request, which then starts on the first edge the gate is open
          if (cmd_seq != done_seq && !cmd_gate) begin
            reg_write <= cmd_write;
            reg_addr <= cmd_addr;
            reg_wdata <= cmd_wdata;
            staged <= 1'b1;
          end else if (cmd_seq != done_seq && reg_ack === 1'b0) begin
            if (staged) begin
              reg_req <= 1'b1;
              edges <= 0;
              staged <= 1'b0;
              state <= WAIT_ACK;
            end else begin
              reg_write <= cmd_write;
              reg_addr <= cmd_addr;
              reg_wdata <= cmd_wdata;
              state <= SETUP;
            end
          end
        end
        SETUP: begin
          reg_req <= 1'b1;
          edges <= 0;
          state <= WAIT_ACK;
        end
        WAIT_ACK: begin
          edges <= edges + 1;
          if (reg_ack === 1'b1) begin
            if (reg_write && reg_rdata !== '0) begin
              $display("ERROR: [%0t] reg_rdata is %08h, not 0, for a write", $time, reg_rdata);
              errors <= errors + 1;
            end
            done_rdata <= reg_rdata;
            done_edges <= edges + 1;
            reg_req <= 1'b0;
            edges <= 0;
            state <= WAIT_LOW;
          end
        end
        WAIT_LOW: begin
          edges <= edges + 1;
          if (reg_ack === 1'b0) begin
            done_lost <= 1'b0;
            done_seq <= cmd_seq;
            state <= IDLE;
          end else if (edges > ACK_LOW_LIMIT) begin
            $display("ERROR: [%0t] reg_ack stayed 1 after reg_req fell", $time);
            errors <= errors + 1;
            edges <= 0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
