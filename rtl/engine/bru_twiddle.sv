// Twiddle tables
module bru_twiddle (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Lane writes
  input  logic        write,
  input  logic [10:0] write_address,
  input  logic [31:0] write_data,

  // Fetch, three cycles ahead of the twiddles
  input  logic        read,
  input  logic        read_inverse,
  input  logic [7:0]  read_word,
  input  logic [1:0]  even_lane,
  input  logic [1:0]  odd_lane,
  output logic [31:0] even_twiddle,
  output logic [31:0] odd_twiddle
);

  localparam int TABLES = 2;

  // Stage lanes 0 to 2, reset to 0 so that a partial word is defined
  logic [2:0]       lane_load;
  logic [2:0][31:0] staged;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      lane_load[lane] = write && (write_address[1:0] == 2'(lane));
    end
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_stage
    logic        stage_clk;
    logic [31:0] value;

    bru_clock_gate u_gate (
      .clk      (clk),
      .enable   (lane_load[lane]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign staged[lane] = value;
  end

  // Write the whole word with lane 3
  logic         word_write;
  logic [127:0] word_data;

  assign word_write = write && (write_address[1:0] == 2'd3);
  assign word_data = {write_data, staged[2], staged[1], staged[0]};

  // Delay the fetch by a cycle, so that a lane write taken in the last idle
  // cycle reaches its RAM ahead of the first read
  logic            read_held;
  logic [7:0]      word_held;
  logic [2:0]      inverse_line;
  logic [2:0][1:0] even_line;
  logic [2:0][1:0] odd_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_held <= 1'b0;
    end else begin
      read_held <= read;
    end
  end

  always_ff @(posedge clk) begin
    word_held <= read_word;
    inverse_line <= {inverse_line[1:0], read_inverse};
    even_line <= {even_line[1:0], even_lane};
    odd_line <= {odd_line[1:0], odd_lane};
  end

  // Keep the forward table in RAM 0 and the inverse table in RAM 1
  logic [TABLES-1:0]        ram_enable;
  logic [TABLES-1:0]        ram_write;
  logic [TABLES-1:0][7:0]   ram_address;
  logic [TABLES-1:0][127:0] ram_data;
  logic [TABLES-1:0]        data_load;
  logic [TABLES-1:0][127:0] data_held;

  for (genvar table_index = 0; table_index < TABLES; table_index++) begin : g_table
    logic         is_table_write;
    logic         is_table_read;
    logic         load;
    logic         data_clk;
    logic [127:0] held;

    assign is_table_write = word_write && (write_address[10] == 1'(table_index));
    assign is_table_read = read_held && (inverse_line[0] == 1'(table_index));
    assign ram_enable[table_index] = is_table_write || is_table_read;
    assign ram_write[table_index] = is_table_write;
    assign ram_address[table_index] = is_table_write ? write_address[9:2] : word_held;

    bru_ram_twiddle u_ram (
      .clk         (clk),
      .enable      (ram_enable[table_index]),
      .write_enable(ram_write[table_index]),
      .addr        (ram_address[table_index]),
      .write_data  (word_data),
      .read_data   (ram_data[table_index])
    );

    // Register the read data at the RAM
    always_ff @(posedge clk) begin
      if (reset) begin
        load <= 1'b0;
      end else begin
        load <= is_table_read;
      end
    end

    assign data_load[table_index] = load;

    bru_clock_gate u_gate (
      .clk      (clk),
      .enable   (data_load[table_index]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      held <= ram_data[table_index];
    end

    assign data_held[table_index] = held;
  end

  // Select the lanes, aligned with the registered read data
  logic [127:0] selected_word;

  assign selected_word = inverse_line[2] ? data_held[1] : data_held[0];

  always_comb begin
    even_twiddle = selected_word[32*even_line[2] +: 32];
    odd_twiddle = selected_word[32*odd_line[2] +: 32];
  end

endmodule
