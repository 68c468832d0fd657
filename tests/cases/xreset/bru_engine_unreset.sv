// Engine whose busy flop has no reset
module bru_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  output logic        busy,
  input  logic [15:0] cfg_q_high,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        key_valid,
  input  logic [63:0] key_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        tw_write,
  input  logic [10:0] tw_addr,
  input  logic [31:0] tw_data,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  always_ff @(posedge clk) begin
    busy <= busy | cmd_valid;
    out_valid <= 1'b0;
    out_data <= '0;
  end

  assign scan_out = '0;

endmodule
