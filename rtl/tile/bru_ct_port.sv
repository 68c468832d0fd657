// Ciphertext input port
module bru_ct_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Pins
  input  logic        ct_valid,
  input  logic [63:0] ct_data,
  output logic        ct_ready,

  // Beats the sequencer allows the port to take
  input  logic        grant,
  input  logic [10:0] grant_beats,

  // Stream to the sequencer
  output logic        beat_valid,
  output logic [63:0] beat_data,
  input  logic        beat_take,
  output logic        holding
);

  localparam int DEPTH = 3;

  // Pin registers
  logic        pin_valid;
  logic [63:0] pin_data;
  logic        ready_q;
  logic        ready_d;

  always_ff @(posedge clk) begin
    pin_valid <= ct_valid;
    pin_data <= ct_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_d <= 1'b0;
    end else begin
      ready_d <= ready_q;
    end
  end

  assign ct_ready = ready_q;

  // Transfer of the previous cycle, now in the pin registers
  logic push;
  assign push = pin_valid & ready_d;

  // Beat buffer
  logic [63:0] entry [DEPTH];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [1:0]  count;
  logic        pop;
  logic [1:0]  count_next;

  assign pop = beat_take & beat_valid;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 2'd0;
    end else begin
      count <= count_next;
      if (push) begin
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    bru_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && (write_ptr == 2'(i))),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [63:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= pin_data;
    end

    assign entry[i] = entry_q;
  end

  assign beat_valid = (count != 2'd0);
  assign beat_data = (read_ptr == 2'd0) ? entry[0] : ((read_ptr == 2'd1) ? entry[1] : entry[2]);
  assign holding = beat_valid | push;

  // Allowance, counting every cycle with ct_ready = 1 as a taken beat until
  // the pin register shows that none came
  logic [10:0] allow;
  logic [10:0] allow_next;
  logic        refund;

  assign refund = ready_d & ~pin_valid;
  assign allow_next = allow + (grant ? grant_beats : 11'd0) - {10'd0, ready_q} + {10'd0, refund};

  always_ff @(posedge clk) begin
    if (reset) begin
      allow <= 11'd0;
    end else begin
      allow <= allow_next;
    end
  end

  // Ready only where a beat taken now still finds room after the one in flight
  logic room;
  assign room = ({1'b0, count_next} + {2'b00, ready_q}) <= 3'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= room && (allow_next != 11'd0);
    end
  end

  // Buffer never overflows
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && (count == 2'(DEPTH)) && !pop));

endmodule
