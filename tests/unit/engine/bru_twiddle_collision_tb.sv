// Bad input for the twiddle checker: a table word written in the cycle that
// reads the same table. The bench passes only if the bound checker stops it;
// run.sh expects the assertion's message.
module bru_twiddle_collision_tb;
  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        scan_en = 1'b0;
  logic        write = 1'b0;
  logic [10:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic        read = 1'b0;
  logic        read_inverse = 1'b0;
  logic [7:0]  read_word = '0;
  logic [1:0]  even_lane = '0;
  logic [1:0]  odd_lane = '0;
  logic [31:0] even_twiddle;
  logic [31:0] odd_twiddle;

  bru_twiddle dut (.*);

  always #1 clk = ~clk;

  initial begin
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    // Fetch from the forward table; the read is held one cycle
    @(posedge clk);
    read <= 1'b1;
    // Write lane 3 of forward word 0 in the cycle of the held read
    @(posedge clk);
    read <= 1'b0;
    write <= 1'b1;
    write_address <= 11'd3;
    @(posedge clk);
    write <= 1'b0;
    repeat (3) @(posedge clk);
    $display("bru_twiddle_collision_tb: the checker did not fire");
    $finish;
  end
endmodule
