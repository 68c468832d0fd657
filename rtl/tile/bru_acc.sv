// Accumulator banks
module bru_acc #(
  parameter int RESULT_CREDITS = 8,
  parameter int INTAKE_GAP = 0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [15:0]           q_high,

  // Load, beat j = {A1[j], A0[j]} in order
  input  logic                  load_valid,
  input  logic [63:0]           load_data,

  // Intake of one step
  input  logic                  intake_request,
  input  logic [10:0]           intake_mask,
  output logic                  intake_started,

  // Accumulate of the inverse outputs of engines 0 and 2
  input  logic                  accumulate_request,
  input  logic                  inverse_valid,
  input  logic [63:0]           inverse_data0,
  input  logic [63:0]           inverse_data1,
  output logic                  accumulate_done,

  // Read-out toward the result port
  input  logic                  readout_request,
  output logic                  readout_done,
  input  logic                  result_credit,
  output logic                  result_valid,
  output logic [63:0]           result_data,

  // Groups for the decomposer
  output logic                  group_valid,
  output logic [3:0][3:0]       group_select,
  output logic [3:0]            group_negate,
  output logic [1:0][3:0][31:0] aligned,
  output logic [1:0][3:0][31:0] rotated,

  output logic                  busy
);

  localparam int GAP_W = $clog2(INTAKE_GAP + 2);
  localparam int CREDIT_W = $clog2(RESULT_CREDITS + 1);

  // Local copy of the modulus
  logic [15:0] q_high_q;
  logic [31:0] q;

  always_ff @(posedge clk) begin
    q_high_q <= q_high;
  end

  assign q = {q_high_q, 16'h0001};

  // RAM output registers and the aligned group held beside them
  logic [1:0][3:0][31:0] read_q;
  logic [1:0][3:0][31:0] hold_q;

  // Load counter
  logic [9:0] load_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_beat <= 10'd0;
    end else if (load_valid) begin
      load_beat <= load_beat + 10'd1;
    end
  end

  // Accumulate. Rows 0 and 1 are prefetched, and later reads run three
  // beats ahead of the engine outputs. Beats 0 and 1 come from the held
  // group, beats 2 and 3 from the RAM output registers.
  logic       accumulating;
  logic       prefetch_first;
  logic       prefetch_second;
  logic [8:0] beat;
  logic       take;
  logic       last_take;
  logic [9:0] ahead;

  assign take = accumulating & inverse_valid;
  assign last_take = take && (beat == 9'd511);
  assign ahead = {1'b0, beat} + 10'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulating <= 1'b0;
      prefetch_first <= 1'b0;
      prefetch_second <= 1'b0;
      beat <= 9'd0;
      accumulate_done <= 1'b0;
    end else begin
      prefetch_first <= accumulate_request;
      prefetch_second <= prefetch_first;
      accumulate_done <= last_take;
      if (accumulate_request) begin
        accumulating <= 1'b1;
        beat <= 9'd0;
      end else if (take) begin
        accumulating <= ~last_take;
        beat <= beat + 9'd1;
      end
    end
  end

  // Select the old values, banks {0, 1} for even beats and {2, 3} for odd
  // ones. The choice is registered one-hot ahead of each beat to keep it out
  // of the adder's path.
  logic [8:0] beat_next;
  logic [3:0] old_select;

  assign beat_next = accumulate_request ? 9'd0 : beat + {8'd0, take};

  always_ff @(posedge clk) begin
    if (reset) begin
      old_select <= 4'd0;
    end else begin
      old_select[0] <= (beat_next < 9'd2) && !beat_next[0];
      old_select[1] <= (beat_next < 9'd2) && beat_next[0];
      old_select[2] <= (beat_next >= 9'd2) && !beat_next[0];
      old_select[3] <= (beat_next >= 9'd2) && beat_next[0];
    end
  end

  // Accumulate add, two coefficients of each polynomial
  logic [1:0][1:0][31:0] acc_sum;

  for (genvar p = 0; p < 2; p++) begin : g_add_poly
    for (genvar l = 0; l < 2; l++) begin : g_add
      logic [31:0] old_value;
      logic [31:0] new_value;

      assign old_value = (hold_q[p][l] & {32{old_select[0]}})
                       | (hold_q[p][l + 2] & {32{old_select[1]}})
                       | (read_q[p][l] & {32{old_select[2]}})
                       | (read_q[p][l + 2] & {32{old_select[3]}});
      assign new_value = (p == 0) ? inverse_data0[32 * l +: 32] : inverse_data1[32 * l +: 32];

      bru_mod_add u_add (
        .a  (old_value),
        .b  (new_value),
        .q  (q),
        .sum(acc_sum[p][l])
      );
    end
  end

  // Hold a chained intake back where the engines' busy falls too late for
  // the forward command to reach them before the first digit
  logic [GAP_W-1:0] gap;
  logic             gap_done;

  assign gap_done = (gap == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      gap <= '0;
    end else if (last_take) begin
      gap <= GAP_W'(INTAKE_GAP);
    end else if (!gap_done) begin
      gap <= gap - 1'b1;
    end
  end

  // Intake, the aligned group g and then the rotated group j - a_i
  logic       intake_pending;
  logic       intake_active;
  logic       intake_start;
  logic       intake_now;
  logic [7:0] group;
  logic [7:0] group_now;
  logic       phase;
  logic       phase_now;
  logic [7:0] mask_row;
  logic [1:0] mask_shift;
  logic       mask_flip;
  logic       readout_active;
  logic       port_free;

  assign port_free = ~accumulating & ~prefetch_first & ~prefetch_second & ~load_valid & ~readout_active;
  assign intake_start = intake_pending & ~intake_active & port_free & gap_done;
  assign intake_now = intake_start | intake_active;
  assign intake_started = intake_start;
  assign group_now = intake_start ? 8'd0 : group;
  assign phase_now = intake_start ? 1'b0 : phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_pending <= 1'b0;
      intake_active <= 1'b0;
      group <= 8'd0;
      phase <= 1'b0;
      mask_row <= 8'd0;
      mask_shift <= 2'd0;
      mask_flip <= 1'b0;
    end else begin
      if (intake_request) begin
        intake_pending <= 1'b1;
        mask_row <= intake_mask[9:2];
        mask_shift <= intake_mask[1:0];
        mask_flip <= intake_mask[10];
      end else if (intake_start) begin
        intake_pending <= 1'b0;
      end
      if (intake_now) begin
        phase <= ~phase_now;
        group <= group_now + {7'd0, phase_now};
        intake_active <= ~(phase_now && (group_now == 8'd255));
      end
    end
  end

  // Rotated rows. Bank b holds lane (b + s) mod 4, one row back where that wraps.
  logic [3:0][7:0] rotated_row;
  logic [3:0]      negate_now;
  logic            group_before;

  for (genvar b = 0; b < 4; b++) begin : g_rotated_row
    logic wraps;
    assign wraps = ({1'b0, mask_shift} + 3'(b)) >= 3'd4;
    assign rotated_row[b] = group_now - mask_row - {7'd0, wraps};
  end

  // Coefficient j = 4g + l is negated where (j < a_i mod N) differs from a_i[10]
  assign group_before = (group_now < mask_row);

  for (genvar l = 0; l < 4; l++) begin : g_negate
    logic lane_before;
    assign lane_before = ({1'b0, mask_shift} > 3'(l));
    assign negate_now[l] = (group_before || ((group_now == mask_row) && lane_before)) ^ mask_flip;
  end

  // Read-out against the result port's credits
  logic                readout_pending;
  logic [9:0]          readout_beat;
  logic [CREDIT_W-1:0] credits;
  logic                readout_issue;

  assign readout_issue = readout_active && (credits != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      readout_pending <= 1'b0;
      readout_active <= 1'b0;
      readout_beat <= 10'd0;
      readout_done <= 1'b0;
      credits <= CREDIT_W'(RESULT_CREDITS);
    end else begin
      credits <= credits - {{(CREDIT_W - 1){1'b0}}, readout_issue} + {{(CREDIT_W - 1){1'b0}}, result_credit};
      readout_done <= readout_issue && (readout_beat == 10'd1023);
      if (readout_request) begin
        readout_pending <= 1'b1;
      end else if (readout_pending && !readout_active && port_free && !intake_now) begin
        readout_pending <= 1'b0;
        readout_active <= 1'b1;
        readout_beat <= 10'd0;
      end else if (readout_issue) begin
        readout_beat <= readout_beat + 10'd1;
        readout_active <= (readout_beat != 10'd1023);
      end
    end
  end

  // Bank requests for the next cycle, the same for both polynomials
  logic [3:0]      bank_read;
  logic [3:0]      bank_write;
  logic [3:0][7:0] bank_addr;
  logic            tag_aligned;
  logic            tag_rotated;
  logic            tag_readout;
  logic [1:0]      tag_lane;

  always_comb begin
    bank_read = 4'd0;
    bank_write = 4'd0;
    bank_addr = '0;
    tag_aligned = 1'b0;
    tag_rotated = 1'b0;
    tag_readout = 1'b0;
    tag_lane = readout_beat[1:0];

    if (load_valid) begin
      bank_write[load_beat[1:0]] = 1'b1;
      for (int b = 0; b < 4; b++) begin
        bank_addr[b] = load_beat[9:2];
      end
    end

    if (take) begin
      for (int b = 0; b < 4; b++) begin
        if (b / 2 == int'(ahead[0]) && (beat != 9'd0) && (ahead <= 10'd511)) begin
          bank_read[b] = 1'b1;
          bank_addr[b] = ahead[8:1];
        end
        if (b / 2 == int'(beat[0])) begin
          bank_write[b] = 1'b1;
          bank_addr[b] = beat[8:1];
        end
      end
    end

    if (prefetch_first || prefetch_second) begin
      bank_read = 4'hF;
      for (int b = 0; b < 4; b++) begin
        bank_addr[b] = {7'd0, prefetch_second};
      end
      tag_aligned = prefetch_first;
    end

    if (intake_now) begin
      bank_read = 4'hF;
      for (int b = 0; b < 4; b++) begin
        bank_addr[b] = phase_now ? rotated_row[b] : group_now;
      end
      tag_aligned = ~phase_now;
      tag_rotated = phase_now;
    end

    if (readout_issue) begin
      bank_read[readout_beat[1:0]] = 1'b1;
      for (int b = 0; b < 4; b++) begin
        bank_addr[b] = readout_beat[9:2];
      end
      tag_readout = 1'b1;
    end
  end

  // Write data. Sums go in one register for banks 0 and 2 and one for banks
  // 1 and 3, load beats in a register of their own, chosen at the RAM pins.
  logic [1:0][1:0][31:0] sum_q;
  logic [63:0]           load_q;
  logic                  load_write_q;

  always_ff @(posedge clk) begin
    sum_q <= acc_sum;
    load_q <= load_data;
  end

  // RAM input registers
  logic [3:0]      enable_q;
  logic [3:0]      write_q;
  logic [3:0][7:0] addr_q;
  logic [3:0]      read_d;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 4'd0;
      write_q <= 4'd0;
      addr_q <= '0;
      read_d <= 4'd0;
      load_write_q <= 1'b0;
    end else begin
      enable_q <= bank_read | bank_write;
      write_q <= bank_write;
      addr_q <= bank_addr;
      read_d <= enable_q & ~write_q;
      load_write_q <= load_valid;
    end
  end

  // Tags that follow each read to the RAM output register
  logic [2:0]      tag_aligned_q;
  logic [2:0]      tag_rotated_q;
  logic [2:0]      tag_readout_q;
  logic [2:0][3:0] tag_negate_q;
  logic [1:0][1:0] tag_shift_q;
  logic [2:0][1:0] tag_lane_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_aligned_q <= 3'd0;
      tag_rotated_q <= 3'd0;
      tag_readout_q <= 3'd0;
      tag_negate_q <= '0;
      tag_shift_q <= '0;
      tag_lane_q <= '0;
    end else begin
      tag_aligned_q <= {tag_aligned_q[1:0], tag_aligned};
      tag_rotated_q <= {tag_rotated_q[1:0], tag_rotated};
      tag_readout_q <= {tag_readout_q[1:0], tag_readout};
      tag_negate_q <= {tag_negate_q[1:0], negate_now};
      tag_shift_q <= {tag_shift_q[0], mask_shift};
      tag_lane_q <= {tag_lane_q[1:0], tag_lane};
    end
  end

  assign group_valid = tag_rotated_q[2];
  assign group_negate = tag_negate_q[2];

  // Lane l of a rotated group lies in bank (l - s) mod 4
  always_ff @(posedge clk) begin
    if (reset) begin
      group_select <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        for (int b = 0; b < 4; b++) begin
          group_select[l][b] <= tag_rotated_q[1] && (2'(b) == 2'(l) - tag_shift_q[1]);
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_poly
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic [31:0] ram_data;
      logic        read_clk;
      logic        hold_clk;

      bru_ram_acc u_ram (
        .clk         (clk),
        .enable      (enable_q[b]),
        .write_enable(write_q[b]),
        .addr        (addr_q[b]),
        .write_data  (load_write_q ? load_q[32 * p +: 32] : sum_q[p][b % 2]),
        .read_data   (ram_data)
      );

      // Output register at the RAM
      bru_clock_gate u_read_gate (
        .clk      (clk),
        .enable   (read_d[b]),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(read_clk)
      );

      logic [31:0] read_value;
      logic [31:0] hold_value;

      always_ff @(posedge read_clk) begin
        read_value <= ram_data;
      end

      assign read_q[p][b] = read_value;

      // Aligned group, kept while the rotated group arrives
      bru_clock_gate u_hold_gate (
        .clk      (clk),
        .enable   (tag_aligned_q[2]),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        hold_value <= read_value;
      end

      assign hold_q[p][b] = hold_value;
    end
  end

  assign aligned = hold_q;
  assign rotated = read_q;

  // Result beat
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= tag_readout_q[2];
    end
  end

  always_ff @(posedge clk) begin
    result_data <= {read_q[1][tag_lane_q[2]], read_q[0][tag_lane_q[2]]};
  end

  assign busy = readout_pending | readout_active | (|tag_readout_q) | result_valid;

  // No bank sees a read and a write in one cycle, and one source uses the banks at a time
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (bank_read & bank_write) == 4'd0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $onehot0({load_valid, take, prefetch_first | prefetch_second, intake_now, readout_issue}));

  // The inverse outputs come on consecutive cycles once they start
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (take && beat != 9'd511) |=> inverse_valid);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(inverse_valid && (prefetch_first || prefetch_second)));

endmodule
