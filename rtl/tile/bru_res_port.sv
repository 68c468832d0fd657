// Result output port
module bru_res_port #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Beats from the accumulator, sent only against credits
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  output logic        credit,

  // Pins
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  output logic        holding
);

  localparam int PTR_W = $clog2(DEPTH);

  // Beat buffer
  logic [63:0]    entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic           available;

  assign available = (count != '0);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    bru_clock_gate u_gate (
      .clk      (clk),
      .enable   (beat_valid && (write_ptr == PTR_W'(i))),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [63:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= beat_data;
    end

    assign entry[i] = entry_q;
  end

  // Output register loads when empty or when the partner takes its beat.
  // res_ready arrives late, so every next state is formed for both of its
  // values and res_ready only chooses.
  logic             valid_q;
  logic             pop;
  logic             pop_idle;
  logic [PTR_W:0]   count_push;
  logic [PTR_W:0]   count_push_pop;
  logic [PTR_W-1:0] read_ptr_next;

  assign pop_idle = ~valid_q & available;
  assign pop = res_ready ? available : pop_idle;
  assign count_push = count + {{PTR_W{1'b0}}, beat_valid};
  assign count_push_pop = count_push - 1'b1;
  assign read_ptr_next = read_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      valid_q <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (res_ready) begin
        count <= available ? count_push_pop : count_push;
        read_ptr <= available ? read_ptr_next : read_ptr;
        valid_q <= available;
      end else begin
        count <= pop_idle ? count_push_pop : count_push;
        read_ptr <= pop_idle ? read_ptr_next : read_ptr;
        valid_q <= valid_q | available;
      end
      credit <= pop;
    end
  end

  logic data_clk;

  bru_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (pop),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset) begin
      res_data <= 64'd0;
    end else begin
      res_data <= entry[read_ptr];
    end
  end

  assign res_valid = valid_q;
  assign holding = available | valid_q;

  // Credits keep the buffer from overflowing
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(beat_valid && (count == (PTR_W+1)'(DEPTH)) && !pop));

endmodule
