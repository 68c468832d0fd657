// Simulation model of the fakeram_256x128 macro
module fakeram_256x128 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // Read data after a write or a cycle without a read is undefined in the
  // macro; the model inverts it, so that a design that used it fails in
  // two-state simulation too, where an X may read as anything.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= ~rd_out;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= ~rd_out;
    end
  end

endmodule
