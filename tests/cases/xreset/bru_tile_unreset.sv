// Tile whose credit flop has no reset
module bru_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        key_valid,
  input  logic [63:0] key_data,
  output logic        key_credit,
  input  logic        ct_valid,
  input  logic [63:0] ct_data,
  output logic        ct_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // The credit toggles from its unknown start, whatever the reset
  always_ff @(posedge clk) begin
    key_credit <= ~key_credit;
    ct_ready <= 1'b0;
    res_valid <= 1'b0;
    res_data <= '0;
  end

  always_ff @(posedge clk_reg) begin
    reg_ack <= reg_req & rst_reg_n;
    reg_rdata <= '0;
  end

  assign scan_out = '0;

endmodule
