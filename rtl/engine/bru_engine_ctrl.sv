// Engine phase control
module bru_engine_ctrl #(
  parameter int PRODUCT_DELAY = 10,
  parameter int READ_TO_WRITE = 11
) (
  input  logic                   clk,
  input  logic                   reset,

  // Registered ports
  input  logic                   command_valid,
  input  logic [1:0]             command_op,
  input  logic                   in_valid,
  input  logic                   key_valid,
  output logic                   busy,
  output logic                   idle_seen,

  // Address generator
  output logic                   start,
  output logic                   inverse,
  output logic                   stage_next,
  output logic                   pair_read,
  output logic                   pair_write,
  input  logic                   pair_read_last,
  input  logic                   stage_last,
  output logic                   coefficient_read,
  output logic                   word_write,
  output logic                   coefficient_write,
  input  logic                   coefficient_read_last,
  input  logic                   word_write_last,
  input  logic                   coefficient_write_last,

  // Datapath
  output logic                   forward_run,
  output logic                   inverse_run,
  output logic                   pointwise_run,
  output logic                   out_load,
  output logic [READ_TO_WRITE:1] read_line
);

  import bru_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    INTAKE,
    STAGE_READ,
    STAGE_DRAIN,
    POINTWISE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] op;
  logic       sum_run;
  logic       emit;
  logic       keys_done;
  logic       sums_done;
  logic       sums_complete;
  logic       accept;
  logic       drained;
  logic       write_finishing;
  logic       output_finishing;

  // Take a command only if busy was 0 at the port in its cycle
  assign accept = (state == IDLE) && command_valid && idle_seen;
  assign start = accept;
  assign inverse = (command_op == OP_INVERSE);

  // Decode the running phase
  assign forward_run = (op == OP_FORWARD);
  assign inverse_run = (op == OP_INVERSE);
  assign sum_run = (op == OP_POINTWISE_SUM);
  assign pointwise_run = (op == OP_POINTWISE) || sum_run;
  assign emit = pointwise_run || (inverse_run && stage_last);

  // Drive the accesses of each state
  assign word_write = (state == INTAKE) && in_valid;
  assign pair_read = (state == STAGE_READ);
  assign coefficient_read = (state == POINTWISE) && key_valid && !keys_done;
  assign coefficient_write = (state == POINTWISE) && sum_run && in_valid && !sums_done;
  assign pair_write = read_line[READ_TO_WRITE] && !emit;
  assign out_load = read_line[PRODUCT_DELAY] && emit;

  // A stage may read once the previous stage's last write is at the RAM
  assign drained = (read_line[READ_TO_WRITE-1:1] == '0);
  assign stage_next = (state == STAGE_DRAIN) && drained && !stage_last;

  // End a phase in the cycle of its last write or output beat, so that busy
  // is already 0 at the port beside the last output
  assign write_finishing = (read_line[READ_TO_WRITE-2:1] == '0);
  assign output_finishing = (read_line[PRODUCT_DELAY-1:1] == '0);
  assign sums_complete = !sum_run || sums_done || (coefficient_write && coefficient_write_last);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          case (command_op)
            OP_FORWARD: state_next = INTAKE;
            OP_INVERSE: state_next = STAGE_READ;
            default:    state_next = POINTWISE;
          endcase
        end
      end
      INTAKE: begin
        if (word_write && word_write_last) begin
          state_next = STAGE_READ;
        end
      end
      STAGE_READ: begin
        if (pair_read_last) begin
          state_next = STAGE_DRAIN;
        end
      end
      STAGE_DRAIN: begin
        if (!stage_last) begin
          if (drained) begin
            state_next = STAGE_READ;
          end
        end else if (inverse_run ? output_finishing : write_finishing) begin
          state_next = IDLE;
        end
      end
      POINTWISE: begin
        if (keys_done && output_finishing && sums_complete) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      op <= OP_FORWARD;
      keys_done <= 1'b0;
      sums_done <= 1'b0;
      busy <= 1'b0;
      idle_seen <= 1'b1;
      read_line <= '0;
    end else begin
      state <= state_next;
      busy <= (state_next != IDLE);
      idle_seen <= !busy;
      read_line <= {read_line[READ_TO_WRITE-1:1], pair_read || coefficient_read};
      if (accept) begin
        op <= command_op;
        keys_done <= 1'b0;
        sums_done <= 1'b0;
      end else begin
        if (coefficient_read && coefficient_read_last) begin
          keys_done <= 1'b1;
        end
        if (coefficient_write && coefficient_write_last) begin
          sums_done <= 1'b1;
        end
      end
    end
  end

endmodule
