// Rotate, subtract and decompose
module bru_decompose (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [15:0]           q_high,

  // Group of four from the accumulator, with the bank of each rotated lane
  input  logic                  group_valid,
  input  logic [3:0][3:0]       group_select,
  input  logic [3:0]            group_negate,
  input  logic [1:0][3:0][31:0] aligned,
  input  logic [1:0][3:0][31:0] rotated,

  // Engine 2p + k takes digit k of polynomial p. The digits have no register
  // of their own and go straight into the engine boundary registers.
  output logic                  digit_valid,
  output logic [3:0][63:0]      digit_data
);

  // Local copy of the modulus
  logic [15:0] q_high_q;
  logic [15:0] q_high_less1;

  always_ff @(posedge clk) begin
    q_high_q <= q_high;
    q_high_less1 <= q_high_q - 16'd1;
  end

  // Put the rotated group in lane order. Lanes 0 and 1 are subtracted in
  // the first cycle after the group, lanes 2 and 3 in the second, each time
  // from registers alone. The upper lanes move down after the first cycle,
  // and the aligned lanes come from the accumulator's held group, which
  // lasts through the first cycle.
  logic first;
  logic second;

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= group_valid;
      second <= first;
    end
  end

  logic [1:0][3:0][31:0] lane_pick;

  for (genvar p = 0; p < 2; p++) begin : g_pick_poly
    for (genvar l = 0; l < 4; l++) begin : g_pick
      always_comb begin
        lane_pick[p][l] = 32'd0;
        for (int b = 0; b < 4; b++) begin
          lane_pick[p][l] = lane_pick[p][l] | (rotated[p][b] & {32{group_select[l][b]}});
        end
      end
    end
  end

  logic [1:0][1:0][31:0] rotated_low;
  logic [1:0][1:0][31:0] rotated_high;
  logic [1:0][1:0][31:0] aligned_low;
  logic [1:0][1:0]       negate_low;
  logic [1:0][1:0]       negate_high;
  logic                  low_clk;
  logic                  high_clk;

  bru_clock_gate u_low_gate (
    .clk      (clk),
    .enable   (group_valid | first),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(low_clk)
  );

  bru_clock_gate u_high_gate (
    .clk      (clk),
    .enable   (group_valid),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(high_clk)
  );

  // neg(0) = 0, so a zero coefficient is never negated
  for (genvar p = 0; p < 2; p++) begin : g_low_poly
    for (genvar c = 0; c < 2; c++) begin : g_low
      always_ff @(posedge low_clk) begin
        rotated_low[p][c] <= first ? rotated_high[p][c] : lane_pick[p][c];
        aligned_low[p][c] <= first ? aligned[p][c + 2] : aligned[p][c];
        negate_low[p][c] <= first ? negate_high[p][c] : (group_negate[c] && (lane_pick[p][c] != 32'd0));
      end

      always_ff @(posedge high_clk) begin
        rotated_high[p][c] <= lane_pick[p][c + 2];
        negate_high[p][c] <= group_negate[c + 2] && (lane_pick[p][c + 2] != 32'd0);
      end
    end
  end

  logic [1:0][1:0][31:0] difference;

  for (genvar p = 0; p < 2; p++) begin : g_poly
    for (genvar c = 0; c < 2; c++) begin : g_lane
      bru_rotate_subtract u_rotate_subtract (
        .rotated   (rotated_low[p][c]),
        .negate    (negate_low[p][c]),
        .aligned   (aligned_low[p][c]),
        .q_high    (q_high_q),
        .difference(difference[p][c])
      );
    end
  end

  logic                  difference_valid;
  logic [1:0][1:0][31:0] difference_q;
  logic                  difference_clk;

  bru_clock_gate u_difference_gate (
    .clk      (clk),
    .enable   (first | second),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_q <= difference;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= first | second;
    end
  end

  // Centre and split
  logic [1:0][1:0][31:0] digit0;
  logic [1:0][1:0][31:0] digit1;

  for (genvar p = 0; p < 2; p++) begin : g_split_poly
    for (genvar c = 0; c < 2; c++) begin : g_split
      bru_digit_split u_split (
        .difference  (difference_q[p][c]),
        .q_high      (q_high_q),
        .q_high_less1(q_high_less1),
        .digit0      (digit0[p][c]),
        .digit1      (digit1[p][c])
      );
    end
  end

  assign digit_valid = difference_valid;
  assign digit_data[0] = {digit0[0][1], digit0[0][0]};
  assign digit_data[1] = {digit1[0][1], digit1[0][0]};
  assign digit_data[2] = {digit0[1][1], digit0[1][0]};
  assign digit_data[3] = {digit1[1][1], digit1[1][0]};

  // Groups come every other cycle, each with one bank for each lane
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(group_valid && first));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) group_valid |-> ($onehot(group_select[0]) && $onehot(group_select[3])));

endmodule
