// Engine boundary registers
module bru_engine_port (
  input  logic        clk,
  input  logic        reset,

  // From the spine
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic        digit_valid,
  input  logic [63:0] digit_data,
  input  logic        sum_valid,
  input  logic [31:0] sum_data,
  input  logic        key_valid,
  input  logic [63:0] key_data,
  input  logic        tw_write,
  input  logic [10:0] tw_addr,
  input  logic [31:0] tw_data,
  input  logic [15:0] q_high,

  // To the spine
  output logic        busy,
  output logic        out_valid,
  output logic [63:0] out_data,

  // Engine pins
  output logic        engine_cmd_valid,
  output logic [1:0]  engine_cmd_op,
  output logic [15:0] engine_q_high,
  output logic        engine_in_valid,
  output logic [63:0] engine_in_data,
  output logic        engine_key_valid,
  output logic [63:0] engine_key_data,
  output logic        engine_tw_write,
  output logic [10:0] engine_tw_addr,
  output logic [31:0] engine_tw_data,
  input  logic        engine_busy,
  input  logic        engine_out_valid,
  input  logic [63:0] engine_out_data
);

  // Toward the engine
  always_ff @(posedge clk) begin
    if (reset) begin
      engine_cmd_valid <= 1'b0;
      engine_cmd_op <= 2'd0;
      engine_in_valid <= 1'b0;
      engine_key_valid <= 1'b0;
      engine_tw_write <= 1'b0;
    end else begin
      engine_cmd_valid <= cmd_valid;
      engine_cmd_op <= cmd_op;
      engine_in_valid <= digit_valid | sum_valid;
      engine_key_valid <= key_valid;
      engine_tw_write <= tw_write;
    end
  end

  // Digits during intake, sums during pointwise-sum
  always_ff @(posedge clk) begin
    engine_in_data <= sum_valid ? {32'd0, sum_data} : digit_data;
    engine_key_data <= key_data;
    engine_tw_addr <= tw_addr;
    engine_tw_data <= tw_data;
    engine_q_high <= q_high;
  end

  // From the engine
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      busy <= engine_busy;
      out_valid <= engine_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= engine_out_data;
  end

  // Digits and sums never meet
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(digit_valid && sum_valid));

endmodule
