// Tile outputs from an unknown start
`timescale 1ns/1ps

module bru_tile_xreset_tb;

  localparam int N = 1024;
  localparam real PERIOD_NS = 0.909;
  localparam real REG_PERIOD_NS = 5.0;
  localparam int RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 4;
  localparam int ACTED_EDGES = 6;
  localparam int REG_ACTED_EDGES = 4;
  localparam int KEY_BEATS = 4096;
  localparam real LIMIT_US = 40.0;

  localparam logic [15:0] REG_CONTROL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_Q_HIGH = 16'h0003;
  localparam logic [15:0] REG_N_STEPS = 16'h0004;
  localparam logic [15:0] REG_PORT_STATUS = 16'hffff;

  logic clk;
  logic clk_reg;
  logic rst_n;
  logic rst_reg_n;

  logic        ct_valid;
  logic [63:0] ct_data;
  logic        ct_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready;
  logic        key_credit;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [19:0] scan_out;

  bru_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .key_valid (1'b0),
    .key_data  (64'd0),
    .key_credit(key_credit),
    .ct_valid  (ct_valid),
    .ct_data   (ct_data),
    .ct_ready  (ct_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (20'd0),
    .scan_out  (scan_out)
  );

  // One ciphertext of no step: the result is the accumulator it brought
  logic [63:0] ct_mem [N];
  int          ct_index;
  int          res_index;
  int          res_errors;

  bru_tile_ct_source ct_source (
    .clk         (clk),
    .rst_n       (rst_n),
    .skew        (2'd0),
    .valid_pct   (100),
    .hold        (1'b0),
    .stream_beats(N),
    .seed        (2),
    .index       (ct_index),
    .this_beat   (ct_mem[ct_index % N]),
    .next_beat   (ct_mem[(ct_index + 1) % N]),
    .ct_valid    (ct_valid),
    .ct_data     (ct_data),
    .ct_ready    (ct_ready)
  );

  bru_tile_res_sink res_sink (
    .clk           (clk),
    .rst_n         (rst_n),
    .skew          (2'd0),
    .ready_pct     (100),
    .hold          (1'b0),
    .expected_beats(N),
    .seed          (3),
    .index         (res_index),
    .expected_data (ct_mem[res_index % N]),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .errors        (res_errors)
  );

  int          cmd_seq;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  int          done_seq;
  logic [31:0] done_rdata;
  logic        done_lost;
  int          done_edges;
  int          master_errors;

  bru_tile_reg_master master (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .cmd_seq   (cmd_seq),
    .cmd_write (cmd_write),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .cmd_gate  (1'b1),
    .raise_in_reset(1'b0),
    .done_seq  (done_seq),
    .done_rdata(done_rdata),
    .done_lost (done_lost),
    .done_edges(done_edges),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .errors    (master_errors)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    clk_reg = 1'b0;
    #(0.137);
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  // Judge the outputs between edges once each reset has acted. A data output
  // counts only with its valid (res_data with res_valid, reg_rdata with reg_ack).
  int edges;
  int reg_edges;
  int checked;
  int reg_checked;
  int unknown;
  int credits;

  initial begin
    edges = 0;
    reg_edges = 0;
    checked = 0;
    reg_checked = 0;
    unknown = 0;
    credits = 0;
  end

  always @(posedge clk) edges <= edges + 1;
  always @(posedge clk_reg) reg_edges <= reg_edges + 1;

  always @(negedge clk) begin
    if (edges >= ACTED_EDGES) begin
      checked++;
      if ($isunknown({key_credit, ct_ready, res_valid}) || (res_valid === 1'b1 && $isunknown(res_data))) begin
        if (unknown < 10) begin
          $display("ERROR: [%0t] clk cycle %0d: key_credit %b, ct_ready %b, res_valid %b, res_data %h", $time,
                   edges, key_credit, ct_ready, res_valid, res_data);
        end
        unknown++;
      end
      if (key_credit === 1'b1) credits++;
    end
  end

  always @(negedge clk_reg) begin
    if (reg_edges >= REG_ACTED_EDGES) begin
      reg_checked++;
      if ($isunknown(reg_ack) || (reg_ack === 1'b1 && $isunknown(reg_rdata))) begin
        if (unknown < 10) begin
          $display("ERROR: [%0t] clk_reg cycle %0d: reg_ack %b, reg_rdata %h", $time, reg_edges, reg_ack,
                   reg_rdata);
        end
        unknown++;
      end
    end
  end

  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] data);
    wait (done_seq == cmd_seq);
    cmd_write = write;
    cmd_addr = addr;
    cmd_wdata = data;
    cmd_seq = cmd_seq + 1;
    wait (done_seq == cmd_seq);
    $display("[%0t] register %04h %s %08h", $time, addr, write ? "written with" : "reads", write ? data : done_rdata);
  endtask

  initial begin
    #(LIMIT_US * 1000.0);
    $display("ERROR: [%0t] time limit of %.0f us reached with %0d of %0d result beats", $time, LIMIT_US, res_index, N);
    $display("bru_tile_xreset_tb: FAIL, %0d checks with an unknown output in %0d clk and %0d clk_reg cycles", unknown,
             checked, reg_checked);
    $fatal(1, "bru_tile_xreset_tb: timed out");
  end

  initial begin
    for (int beat = 0; beat < N; beat++) begin
      ct_mem[beat] = {32'(3 * beat + 1), 32'(beat)};
    end
    cmd_seq = 0;
    cmd_write = 1'b0;
    cmd_addr = '0;
    cmd_wdata = '0;

    // Both resets from the start, each for its minimum length
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      #(RESET_CYCLES * PERIOD_NS + 0.001) rst_n = 1'b1;
      #(REG_RESET_CYCLES * REG_PERIOD_NS + 0.001) rst_reg_n = 1'b1;
    join
    $display("[%0t] both resets released", $time);

    // Reads of the reset values, then one ciphertext of no step
    reg_access(1'b0, REG_STATUS, '0);
    reg_access(1'b0, REG_PORT_STATUS, '0);
    reg_access(1'b1, REG_Q_HIGH, 32'h8013);
    reg_access(1'b1, REG_N_STEPS, 32'h0);
    reg_access(1'b1, REG_CONTROL, 32'h1);
    reg_access(1'b0, REG_Q_HIGH, '0);
    wait (res_index >= N);
    wait (credits >= KEY_BEATS);
    repeat (20) @(posedge clk);
    reg_access(1'b0, REG_STATUS, '0);

    $display("[%0t] %0d result beats, %0d mismatches, %0d credits", $time, res_index, res_errors, credits);
    $display("FIGURE unknown_output_cycles %0d", unknown);
    if (res_errors != 0 || master_errors != 0) begin
      $display("ERROR: %0d result and %0d register port errors", res_errors, master_errors);
      unknown++;
    end
    if (unknown != 0) begin
      $display("bru_tile_xreset_tb: FAIL, %0d checks with an unknown output in %0d clk and %0d clk_reg cycles",
               unknown, checked, reg_checked);
      $fatal(1, "bru_tile_xreset_tb: unknown outputs after reset");
    end
    $display("bru_tile_xreset_tb: PASS, control outputs known in all %0d clk and %0d clk_reg cycles after reset",
             checked, reg_checked);
    $finish;
  end

endmodule
