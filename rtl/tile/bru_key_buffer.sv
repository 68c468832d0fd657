// Key buffer and serializers
module bru_key_buffer (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Row writes from the key port
  input  logic             row_write,
  input  logic [1:0]       row_ram,
  input  logic [7:0]       row_index,
  input  logic [255:0]     row_data_even,
  input  logic [255:0]     row_data_odd,
  output logic             rows_drained,

  // Pointwise phase
  input  logic             start,
  output logic             keys_ready,
  output logic             key_valid,
  output logic [3:0][63:0] key_data
);

  // Row reads, one every four cycles on all four RAMs
  logic       read_active;
  logic [9:0] read_count;
  logic       current_active;
  logic [9:0] current_count;
  logic       read_next;

  assign current_active = start | read_active;
  assign current_count = start ? 10'd0 : read_count;
  assign read_next = current_active && (current_count[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_count <= 10'd0;
    end else begin
      read_active <= current_active && (current_count != 10'd1023);
      read_count <= current_count + 10'd1;
    end
  end

  // Row writes wait a cycle where they meet a read
  logic       pending_valid;
  logic [1:0] pending_ram;
  logic [7:0] pending_row;
  logic       write_request;
  logic [1:0] write_ram;
  logic [7:0] write_row;
  logic       write_next;

  assign write_request = row_write | pending_valid;
  assign write_ram = pending_valid ? pending_ram : row_ram;
  assign write_row = pending_valid ? pending_row : row_index;
  assign write_next = write_request & ~read_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_ram <= 2'd0;
      pending_row <= 8'd0;
    end else begin
      pending_valid <= write_request & read_next;
      pending_ram <= write_ram;
      pending_row <= write_row;
    end
  end

  // RAM inputs
  logic       read_q;
  logic       read_d;
  logic       wrote;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
      read_d <= 1'b0;
      rows_drained <= 1'b0;
      wrote <= 1'b0;
    end else begin
      read_q <= read_next;
      read_d <= read_q;
      rows_drained <= read_next;
      wrote <= write_next;
    end
  end

  // Lane k of a row leaves the serializer three cycles after its count
  logic [2:0]      lane_valid;
  logic [2:0][1:0] lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 3'd0;
      lane <= '0;
    end else begin
      lane_valid <= {lane_valid[1:0], current_active};
      lane <= {lane[1:0], current_count[1:0]};
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_ram
    logic         enable_q;
    logic         write_q;
    logic [7:0]   addr_q;
    logic [255:0] read_data;
    logic [255:0] capture;
    logic         capture_clk;
    logic [63:0]  beat_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
        addr_q <= 8'd0;
      end else begin
        enable_q <= read_next | (write_next && (write_ram == 2'(e)));
        write_q <= ~read_next & write_next & (write_ram == 2'(e));
        addr_q <= read_next ? current_count[9:2] : write_row;
      end
    end

    bru_ram_key u_ram (
      .clk         (clk),
      .enable      (enable_q),
      .write_enable(write_q),
      .addr        (addr_q),
      .write_data  ((e % 2 == 0) ? row_data_even : row_data_odd),
      .read_data   (read_data)
    );

    // Capture the row at the RAM
    bru_clock_gate u_capture_gate (
      .clk      (clk),
      .enable   (read_d),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= read_data;
    end

    // Serializer output register
    always_ff @(posedge clk) begin
      beat_q <= capture[64 * lane[2] +: 64];
    end

    assign key_data[e] = beat_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= lane_valid[2];
    end
  end

  // Row accounting for the next step
  logic [10:0] rows_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_held <= 11'd0;
      keys_ready <= 1'b0;
    end else begin
      rows_held <= (start ? 11'd0 : rows_held) + {10'd0, wrote};
      keys_ready <= ((start ? 11'd0 : rows_held) + {10'd0, wrote}) == 11'd1024;
    end
  end

  // A row write slips at most one cycle, and a step holds 1,024 rows
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(row_write && pending_valid));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) rows_held <= 11'd1024);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(start && !keys_ready));

endmodule
