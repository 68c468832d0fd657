// Key stream input port
module bru_key_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Pins
  input  logic         key_valid,
  input  logic [63:0]  key_data,
  output logic         key_credit,

  // One row of all four RAMs drained, 16 slots to return
  input  logic         rows_drained,

  // Complete row, from row register 0 for RAMs 0 and 2, 1 for RAMs 1 and 3
  output logic         row_write,
  output logic [1:0]   row_ram,
  output logic [7:0]   row_index,
  output logic [255:0] row_data_even,
  output logic [255:0] row_data_odd,

  output logic         overrun
);

  // Pin registers, with nothing in front of them for the short input budget
  logic        pin_valid;
  logic [63:0] pin_data;

  always_ff @(posedge clk) begin
    pin_valid <= key_valid;
    pin_data <= key_data;
  end

  // Hold-off after reset, then the initial credits
  logic [4:0] holdoff;
  logic       holdoff_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      holdoff <= 5'd0;
      holdoff_done <= 1'b0;
    end else if (!holdoff_done) begin
      holdoff <= holdoff + 5'd1;
      holdoff_done <= (holdoff == 5'(bru_pkg::CREDIT_HOLDOFF - 1));
    end
  end

  logic initial_credits;
  assign initial_credits = ~holdoff_done && (holdoff == 5'(bru_pkg::CREDIT_HOLDOFF - 1));

  // Credits owed to the fabric, returned one a cycle
  logic [12:0] owed;
  logic        credit_q;
  logic        credit_d;

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= 13'd0;
      credit_q <= 1'b0;
      credit_d <= 1'b0;
    end else begin
      owed <= owed
              + (initial_credits ? 13'(bru_pkg::KEY_BEATS) : 13'd0)
              + (rows_drained ? 13'd16 : 13'd0)
              - {12'd0, credit_q};
      credit_q <= initial_credits || (owed > {12'd0, credit_q});
      credit_d <= credit_q;
    end
  end

  assign key_credit = credit_q;

  // Credits held by the fabric. A credit counts from the second cycle after
  // its pulse, the first in which a beat sent against it reaches this logic.
  // The pin register holds the previous cycle's beat, so a beat that came
  // in the last cycle of reset is dropped without a flag.
  logic [12:0] outstanding;
  logic        accept;
  logic        reset_d;

  assign accept = pin_valid & (outstanding != 13'd0);

  always_ff @(posedge clk) begin
    reset_d <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 13'd0;
      overrun <= 1'b0;
    end else begin
      outstanding <= outstanding + {12'd0, credit_d} - {12'd0, accept};
      overrun <= pin_valid & ~reset_d & (outstanding == 13'd0);
    end
  end

  // Beat counter, RAM b[3:2], row b[11:4] and lane b[1:0]
  logic [11:0] beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= 12'd0;
    end else if (accept) begin
      beat <= beat + 12'd1;
    end
  end

  // Row registers, one clock gate a lane
  logic [255:0] row_reg [2];

  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar l = 0; l < 4; l++) begin : g_lane
      logic lane_clk;

      bru_clock_gate u_gate (
        .clk      (clk),
        .enable   (accept && (beat[2:0] == 3'(4 * r + l))),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(lane_clk)
      );

      logic [63:0] lane_q;

      always_ff @(posedge lane_clk) begin
        lane_q <= pin_data;
      end

      assign row_reg[r][64 * l +: 64] = lane_q;
    end
  end

  assign row_data_even = row_reg[0];
  assign row_data_odd = row_reg[1];

  // Row complete with its lane 3
  always_ff @(posedge clk) begin
    if (reset) begin
      row_write <= 1'b0;
      row_ram <= 2'd0;
      row_index <= 8'd0;
    end else begin
      row_write <= accept && (beat[1:0] == 2'd3);
      row_ram <= beat[3:2];
      row_index <= beat[11:4];
    end
  end

  // The fabric never holds more credits than the buffer has slots
  assert property (@(posedge clk) disable iff (reset !== 1'b0) outstanding <= 13'(bru_pkg::KEY_BEATS));

endmodule
