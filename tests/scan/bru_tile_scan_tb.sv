// Tile scan shift through every chain
`timescale 1ns/1ps

module bru_tile_scan_tb;

  localparam int CHAINS = 20;
  localparam real PERIOD_NS = 5.0;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               key_credit;
  wire               ct_ready;
  wire               res_valid;
  wire  [63:0]       res_data;
  wire               reg_ack;
  wire  [31:0]       reg_rdata;
  logic              done;
  int                misses;

  // Shift mode: scan_en high with both resets asserted and both clocks at
  // the shift period, every other input low
  bru_tile dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .clk_reg   (clk),
    .rst_reg_n (1'b0),
    .key_valid (1'b0),
    .key_data  (64'd0),
    .key_credit(key_credit),
    .ct_valid  (1'b0),
    .ct_data   (64'd0),
    .ct_ready  (ct_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (1'b0),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shifter #(.CHAINS(CHAINS)) shifter (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out),
    .done    (done),
    .misses  (misses)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    wait (done);
    $display("FIGURE scan_shift_misses %0d", misses);
    if (misses != 0) $fatal(1, "bru_tile_scan_tb: %0d bits came out of the chains wrong", misses);
    $display("bru_tile_scan_tb: PASS, every chain shifts its length with its inversion");
    $finish;
  end

endmodule
