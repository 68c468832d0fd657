// Step sequencer
module bru_sequencer (
  input  logic            clk,
  input  logic            reset,

  // Configuration
  input  logic            enable,
  input  logic [10:0]     n_steps,

  // Ciphertext port
  output logic            ct_grant,
  output logic [10:0]     ct_grant_beats,
  input  logic            beat_valid,
  input  logic [63:0]     beat_data,
  output logic            beat_take,
  input  logic            ct_holding,

  // Accumulator
  output logic            load_valid,
  output logic [63:0]     load_data,
  output logic            intake_request,
  output logic [10:0]     intake_mask,
  input  logic            intake_started,
  output logic            accumulate_request,
  input  logic            accumulate_done,
  output logic            readout_request,
  input  logic            readout_done,
  input  logic            acc_busy,
  input  logic            res_holding,

  // Key buffer
  input  logic            keys_ready,
  output logic            key_start,

  // Engines
  input  logic [3:0]      engine_busy,
  output logic [3:0]      cmd_valid,
  output logic [3:0][1:0] cmd_op,

  output logic            idle
);

  import bru_pkg::*;

  // Busy is ignored until a command has had time to raise it at the port registers
  localparam int SETTLE = 6;

  // The first digit reaches the engine pins 7 cycles after the intake starts,
  // and a command 2 cycles after it is issued
  localparam int FORWARD_LEAD = 4;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    LAUNCH,
    FORWARD,
    POINTWISE,
    INVERSE,
    READOUT
  } state_t;

  state_t      state;
  logic        granted;
  logic [9:0]  load_count;
  logic [10:0] n_latched;
  logic [10:0] remaining;
  logic        next_launched;
  logic [10:0] mask_next;
  logic        mask_valid;
  logic        forward_pending;
  logic [2:0]  settle;
  logic        engines_idle;

  assign engines_idle = (settle == 3'd0) && (engine_busy == 4'd0);

  // Take 1,024 accumulator beats, then mask beats one step ahead
  logic loading;
  logic load_take;
  logic mask_take;
  logic mask_phase;

  assign loading = ((state == IDLE) && granted) || (state == LOAD);
  assign load_take = loading & beat_valid;
  assign mask_phase = (state == LAUNCH) || (state == FORWARD) || (state == POINTWISE) || (state == INVERSE);
  assign mask_take = mask_phase & beat_valid & ~mask_valid;
  assign beat_take = load_take | mask_take;

  // Launch a step by handing its mask to the intake and asking for the
  // next one. remaining counts the steps after the current one.
  logic launch_now;
  logic launch_next;
  logic launch;
  logic more_after_launch;

  assign launch_now = (state == LAUNCH) && mask_valid;
  assign launch_next = (state == INVERSE) && !next_launched && mask_valid && (remaining != 11'd0);
  assign launch = launch_now | launch_next;
  assign more_after_launch = launch_next ? (remaining > 11'd1) : (remaining != 11'd0);

  // Commands
  logic issue_forward;
  logic issue_pointwise;
  logic issue_inverse;

  assign issue_forward = forward_pending & engines_idle;
  assign issue_pointwise = (state == FORWARD) && !forward_pending && engines_idle && keys_ready;
  assign issue_inverse = (state == POINTWISE) && engines_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      granted <= 1'b0;
      load_count <= 10'd0;
      n_latched <= 11'd0;
      remaining <= 11'd0;
      next_launched <= 1'b0;
      mask_next <= 11'd0;
      mask_valid <= 1'b0;
      forward_pending <= 1'b0;
      settle <= 3'd0;
      ct_grant <= 1'b0;
      ct_grant_beats <= 11'd0;
      intake_request <= 1'b0;
      intake_mask <= 11'd0;
      accumulate_request <= 1'b0;
      readout_request <= 1'b0;
      key_start <= 1'b0;
      cmd_valid <= 4'd0;
      cmd_op <= '0;
    end else begin
      ct_grant <= 1'b0;
      intake_request <= 1'b0;
      accumulate_request <= 1'b0;
      readout_request <= 1'b0;
      key_start <= 1'b0;
      cmd_valid <= 4'd0;

      // Settle window after each command
      if (issue_forward || issue_pointwise || issue_inverse) begin
        settle <= 3'(SETTLE);
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end

      // Mask register
      if (mask_take) begin
        mask_next <= beat_data[10:0];
      end
      if (mask_take) begin
        mask_valid <= 1'b1;
      end else if (launch) begin
        mask_valid <= 1'b0;
      end

      // Step launch
      if (launch) begin
        intake_request <= 1'b1;
        intake_mask <= mask_next;
        forward_pending <= 1'b1;
        if (more_after_launch) begin
          ct_grant <= 1'b1;
          ct_grant_beats <= 11'd1;
        end
      end
      if (launch_next) begin
        next_launched <= 1'b1;
      end

      // Forward on all four engines
      if (issue_forward) begin
        forward_pending <= 1'b0;
        cmd_valid <= 4'hF;
        cmd_op <= {OP_FORWARD, OP_FORWARD, OP_FORWARD, OP_FORWARD};
      end

      // Pointwise on engines 1 and 3, pointwise-sum on 0 and 2, with the keys
      if (issue_pointwise) begin
        cmd_valid <= 4'hF;
        cmd_op <= {OP_POINTWISE, OP_POINTWISE_SUM, OP_POINTWISE, OP_POINTWISE_SUM};
        key_start <= 1'b1;
      end

      // Inverse on engines 0 and 2, accumulated as it streams out
      if (issue_inverse) begin
        cmd_valid <= 4'b0101;
        cmd_op <= {OP_INVERSE, OP_INVERSE, OP_INVERSE, OP_INVERSE};
        accumulate_request <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (enable && !granted) begin
            granted <= 1'b1;
            ct_grant <= 1'b1;
            ct_grant_beats <= 11'(N);
          end
          if (load_take) begin
            state <= LOAD;
            load_count <= 10'd1;
            n_latched <= n_steps;
            if (n_steps != 11'd0) begin
              ct_grant <= 1'b1;
              ct_grant_beats <= 11'd1;
            end
          end
        end

        LOAD: begin
          if (load_take) begin
            load_count <= load_count + 10'd1;
            if (load_count == 10'(N - 1)) begin
              remaining <= n_latched - 11'd1;
              if (n_latched == 11'd0) begin
                state <= READOUT;
                readout_request <= 1'b1;
              end else begin
                state <= LAUNCH;
              end
            end
          end
        end

        LAUNCH: begin
          if (launch_now) begin
            state <= FORWARD;
          end
        end

        FORWARD: begin
          if (issue_pointwise) begin
            state <= POINTWISE;
          end
        end

        POINTWISE: begin
          if (issue_inverse) begin
            state <= INVERSE;
          end
        end

        INVERSE: begin
          if (accumulate_done) begin
            next_launched <= 1'b0;
            if (remaining == 11'd0) begin
              state <= READOUT;
              readout_request <= 1'b1;
            end else begin
              remaining <= remaining - 11'd1;
              state <= (next_launched || launch_next) ? FORWARD : LAUNCH;
            end
          end
        end

        READOUT: begin
          if (readout_done) begin
            state <= IDLE;
            granted <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Load beats, registered on their way to the accumulator
  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= load_take;
    end
  end

  always_ff @(posedge clk) begin
    load_data <= beat_data;
  end

  // Status
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b1;
    end else begin
      idle <= (state == IDLE) && !ct_holding && !res_holding && !acc_busy;
    end
  end

  // One command at a time, and the pointwise phase starts with the whole step's keys
  assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0({issue_forward, issue_pointwise, issue_inverse}));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(mask_take && launch));

  // The forward command reaches the engines before the step's first digit
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $past(intake_started, FORWARD_LEAD) |-> (issue_forward || !forward_pending));

endmodule
