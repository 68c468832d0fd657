// Quillback-BRU blind-rotation tile
module bru_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // Key stream
  input  logic        key_valid,
  input  logic [63:0] key_data,
  output logic        key_credit,

  // Ciphertext port
  input  logic        ct_valid,
  input  logic [63:0] ct_data,
  output logic        ct_ready,

  // Result port
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Cycles from an engine's last inverse output to its busy falling at the
  // port (the engine drops busy beside its last output), and the most that
  // the step loop absorbs before the intake has to wait for the command
  localparam int ENGINE_BUSY_TAIL = 0;
  localparam int BUSY_TAIL_ABSORBED = 5;
  localparam int INTAKE_GAP = (ENGINE_BUSY_TAIL > BUSY_TAIL_ABSORBED) ? ENGINE_BUSY_TAIL - BUSY_TAIL_ABSORBED : 0;
  localparam int RESULT_DEPTH = 8;

  // Resets
  logic core_reset;
  logic reg_reset;
  logic core_in_reset;

  bru_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_async(rst_n),
    .reset      (core_reset)
  );

  bru_reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_n_async(rst_reg_n),
    .reset      (reg_reset)
  );

  bru_reset_sync u_core_reset_reg (
    .clk        (clk_reg),
    .rst_n_async(rst_n),
    .reset      (core_in_reset)
  );

  // Register port and register file
  logic        reg_access;
  logic        reg_access_write;
  logic [15:0] reg_access_addr;
  logic [31:0] reg_access_wdata;
  logic [31:0] reg_access_rdata;
  logic        enable;
  logic [15:0] q_high;
  logic [10:0] n_steps;
  logic        tw_write;
  logic [10:0] tw_addr;
  logic [31:0] tw_data;
  logic        idle;
  logic        keys_ready;
  logic        key_overrun;

  bru_reg_bridge u_reg_bridge (
    .clk_reg      (clk_reg),
    .reg_reset    (reg_reset),
    .core_in_reset(core_in_reset),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .core_reset   (core_reset),
    .access       (reg_access),
    .write        (reg_access_write),
    .addr         (reg_access_addr),
    .wdata        (reg_access_wdata),
    .rdata        (reg_access_rdata)
  );

  bru_regs u_regs (
    .clk        (clk),
    .reset      (core_reset),
    .access     (reg_access),
    .write      (reg_access_write),
    .addr       (reg_access_addr),
    .wdata      (reg_access_wdata),
    .rdata      (reg_access_rdata),
    .idle       (idle),
    .keys_ready (keys_ready),
    .key_overrun(key_overrun),
    .enable     (enable),
    .q_high     (q_high),
    .n_steps    (n_steps),
    .tw_write   (tw_write),
    .tw_addr    (tw_addr),
    .tw_data    (tw_data)
  );

  // Key stream and key buffer
  logic         rows_drained;
  logic         row_write;
  logic [1:0]   row_ram;
  logic [7:0]   row_index;
  logic [255:0] row_data_even;
  logic [255:0] row_data_odd;
  logic         key_start;
  logic         serial_valid;
  logic [3:0][63:0] serial_data;

  bru_key_port u_key_port (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .key_valid    (key_valid),
    .key_data     (key_data),
    .key_credit   (key_credit),
    .rows_drained (rows_drained),
    .row_write    (row_write),
    .row_ram      (row_ram),
    .row_index    (row_index),
    .row_data_even(row_data_even),
    .row_data_odd (row_data_odd),
    .overrun      (key_overrun)
  );

  bru_key_buffer u_key_buffer (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .row_write    (row_write),
    .row_ram      (row_ram),
    .row_index    (row_index),
    .row_data_even(row_data_even),
    .row_data_odd (row_data_odd),
    .rows_drained (rows_drained),
    .start        (key_start),
    .keys_ready   (keys_ready),
    .key_valid    (serial_valid),
    .key_data     (serial_data)
  );

  // Ciphertext and result ports
  logic        ct_grant;
  logic [10:0] ct_grant_beats;
  logic        ct_beat_valid;
  logic [63:0] ct_beat_data;
  logic        ct_beat_take;
  logic        ct_holding;
  logic        result_valid;
  logic [63:0] result_data;
  logic        result_credit;
  logic        res_holding;

  bru_ct_port u_ct_port (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .ct_valid   (ct_valid),
    .ct_data    (ct_data),
    .ct_ready   (ct_ready),
    .grant      (ct_grant),
    .grant_beats(ct_grant_beats),
    .beat_valid (ct_beat_valid),
    .beat_data  (ct_beat_data),
    .beat_take  (ct_beat_take),
    .holding    (ct_holding)
  );

  bru_res_port #(.DEPTH(RESULT_DEPTH)) u_res_port (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .beat_valid(result_valid),
    .beat_data (result_data),
    .credit    (result_credit),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .holding   (res_holding)
  );

  // Engine boundary signals
  logic [3:0]       engine_busy;
  logic [3:0]       engine_out_valid;
  logic [3:0][63:0] engine_out_data;
  logic [3:0]       cmd_valid;
  logic [3:0][1:0]  cmd_op;

  // Sequencer
  logic        load_valid;
  logic [63:0] load_data;
  logic        intake_request;
  logic [10:0] intake_mask;
  logic        intake_started;
  logic        accumulate_request;
  logic        accumulate_done;
  logic        readout_request;
  logic        readout_done;
  logic        acc_busy;

  bru_sequencer u_sequencer (
    .clk               (clk),
    .reset             (core_reset),
    .enable            (enable),
    .n_steps           (n_steps),
    .ct_grant          (ct_grant),
    .ct_grant_beats    (ct_grant_beats),
    .beat_valid        (ct_beat_valid),
    .beat_data         (ct_beat_data),
    .beat_take         (ct_beat_take),
    .ct_holding        (ct_holding),
    .load_valid        (load_valid),
    .load_data         (load_data),
    .intake_request    (intake_request),
    .intake_mask       (intake_mask),
    .intake_started    (intake_started),
    .accumulate_request(accumulate_request),
    .accumulate_done   (accumulate_done),
    .readout_request   (readout_request),
    .readout_done      (readout_done),
    .acc_busy          (acc_busy),
    .res_holding       (res_holding),
    .keys_ready        (keys_ready),
    .key_start         (key_start),
    .engine_busy       (engine_busy),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .idle              (idle)
  );

  // Accumulator and decomposer
  logic                  group_valid;
  logic [3:0][3:0]       group_select;
  logic [3:0]            group_negate;
  logic [1:0][3:0][31:0] group_aligned;
  logic [1:0][3:0][31:0] group_rotated;
  logic                  digit_valid;
  logic [3:0][63:0]      digit_data;

  bru_acc #(
    .RESULT_CREDITS(RESULT_DEPTH),
    .INTAKE_GAP    (INTAKE_GAP)
  ) u_acc (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .q_high            (q_high),
    .load_valid        (load_valid),
    .load_data         (load_data),
    .intake_request    (intake_request),
    .intake_mask       (intake_mask),
    .intake_started    (intake_started),
    .accumulate_request(accumulate_request),
    .inverse_valid     (engine_out_valid[0]),
    .inverse_data0     (engine_out_data[0]),
    .inverse_data1     (engine_out_data[2]),
    .accumulate_done   (accumulate_done),
    .readout_request   (readout_request),
    .readout_done      (readout_done),
    .result_credit     (result_credit),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .group_valid       (group_valid),
    .group_select      (group_select),
    .group_negate      (group_negate),
    .aligned           (group_aligned),
    .rotated           (group_rotated),
    .busy              (acc_busy)
  );

  bru_decompose u_decompose (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .q_high      (q_high),
    .group_valid (group_valid),
    .group_select(group_select),
    .group_negate(group_negate),
    .aligned     (group_aligned),
    .rotated     (group_rotated),
    .digit_valid (digit_valid),
    .digit_data  (digit_data)
  );

  // Spine adder
  logic        sum_valid;
  logic [31:0] sum0;
  logic [31:0] sum1;

  bru_spine_adder u_spine_adder (
    .clk          (clk),
    .reset        (core_reset),
    .q_high       (q_high),
    .product_valid(engine_out_valid),
    .product      (engine_out_data),
    .sum_valid    (sum_valid),
    .sum0         (sum0),
    .sum1         (sum1)
  );

  // Engines, each behind its boundary registers
  logic [3:0]       port_cmd_valid;
  logic [3:0][1:0]  port_cmd_op;
  logic [3:0][15:0] port_q_high;
  logic [3:0]       port_in_valid;
  logic [3:0][63:0] port_in_data;
  logic [3:0]       port_key_valid;
  logic [3:0][63:0] port_key_data;
  logic [3:0]       port_tw_write;
  logic [3:0][10:0] port_tw_addr;
  logic [3:0][31:0] port_tw_data;
  logic [3:0]       pin_busy;
  logic [3:0]       pin_out_valid;
  logic [3:0][63:0] pin_out_data;
  logic [3:0]       engine_sum_valid;
  logic [3:0][31:0] engine_sum_data;

  assign engine_sum_valid = {1'b0, sum_valid, 1'b0, sum_valid};
  assign engine_sum_data = {32'd0, sum1, 32'd0, sum0};

  bru_engine_port u_engine_port0 (
    .clk             (clk),
    .reset           (core_reset),
    .cmd_valid       (cmd_valid[0]),
    .cmd_op          (cmd_op[0]),
    .digit_valid     (digit_valid),
    .digit_data      (digit_data[0]),
    .sum_valid       (engine_sum_valid[0]),
    .sum_data        (engine_sum_data[0]),
    .key_valid       (serial_valid),
    .key_data        (serial_data[0]),
    .tw_write        (tw_write),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .q_high          (q_high),
    .busy            (engine_busy[0]),
    .out_valid       (engine_out_valid[0]),
    .out_data        (engine_out_data[0]),
    .engine_cmd_valid(port_cmd_valid[0]),
    .engine_cmd_op   (port_cmd_op[0]),
    .engine_q_high   (port_q_high[0]),
    .engine_in_valid (port_in_valid[0]),
    .engine_in_data  (port_in_data[0]),
    .engine_key_valid(port_key_valid[0]),
    .engine_key_data (port_key_data[0]),
    .engine_tw_write (port_tw_write[0]),
    .engine_tw_addr  (port_tw_addr[0]),
    .engine_tw_data  (port_tw_data[0]),
    .engine_busy     (pin_busy[0]),
    .engine_out_valid(pin_out_valid[0]),
    .engine_out_data (pin_out_data[0])
  );

  bru_engine_port u_engine_port1 (
    .clk             (clk),
    .reset           (core_reset),
    .cmd_valid       (cmd_valid[1]),
    .cmd_op          (cmd_op[1]),
    .digit_valid     (digit_valid),
    .digit_data      (digit_data[1]),
    .sum_valid       (engine_sum_valid[1]),
    .sum_data        (engine_sum_data[1]),
    .key_valid       (serial_valid),
    .key_data        (serial_data[1]),
    .tw_write        (tw_write),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .q_high          (q_high),
    .busy            (engine_busy[1]),
    .out_valid       (engine_out_valid[1]),
    .out_data        (engine_out_data[1]),
    .engine_cmd_valid(port_cmd_valid[1]),
    .engine_cmd_op   (port_cmd_op[1]),
    .engine_q_high   (port_q_high[1]),
    .engine_in_valid (port_in_valid[1]),
    .engine_in_data  (port_in_data[1]),
    .engine_key_valid(port_key_valid[1]),
    .engine_key_data (port_key_data[1]),
    .engine_tw_write (port_tw_write[1]),
    .engine_tw_addr  (port_tw_addr[1]),
    .engine_tw_data  (port_tw_data[1]),
    .engine_busy     (pin_busy[1]),
    .engine_out_valid(pin_out_valid[1]),
    .engine_out_data (pin_out_data[1])
  );

  bru_engine_port u_engine_port2 (
    .clk             (clk),
    .reset           (core_reset),
    .cmd_valid       (cmd_valid[2]),
    .cmd_op          (cmd_op[2]),
    .digit_valid     (digit_valid),
    .digit_data      (digit_data[2]),
    .sum_valid       (engine_sum_valid[2]),
    .sum_data        (engine_sum_data[2]),
    .key_valid       (serial_valid),
    .key_data        (serial_data[2]),
    .tw_write        (tw_write),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .q_high          (q_high),
    .busy            (engine_busy[2]),
    .out_valid       (engine_out_valid[2]),
    .out_data        (engine_out_data[2]),
    .engine_cmd_valid(port_cmd_valid[2]),
    .engine_cmd_op   (port_cmd_op[2]),
    .engine_q_high   (port_q_high[2]),
    .engine_in_valid (port_in_valid[2]),
    .engine_in_data  (port_in_data[2]),
    .engine_key_valid(port_key_valid[2]),
    .engine_key_data (port_key_data[2]),
    .engine_tw_write (port_tw_write[2]),
    .engine_tw_addr  (port_tw_addr[2]),
    .engine_tw_data  (port_tw_data[2]),
    .engine_busy     (pin_busy[2]),
    .engine_out_valid(pin_out_valid[2]),
    .engine_out_data (pin_out_data[2])
  );

  bru_engine_port u_engine_port3 (
    .clk             (clk),
    .reset           (core_reset),
    .cmd_valid       (cmd_valid[3]),
    .cmd_op          (cmd_op[3]),
    .digit_valid     (digit_valid),
    .digit_data      (digit_data[3]),
    .sum_valid       (engine_sum_valid[3]),
    .sum_data        (engine_sum_data[3]),
    .key_valid       (serial_valid),
    .key_data        (serial_data[3]),
    .tw_write        (tw_write),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .q_high          (q_high),
    .busy            (engine_busy[3]),
    .out_valid       (engine_out_valid[3]),
    .out_data        (engine_out_data[3]),
    .engine_cmd_valid(port_cmd_valid[3]),
    .engine_cmd_op   (port_cmd_op[3]),
    .engine_q_high   (port_q_high[3]),
    .engine_in_valid (port_in_valid[3]),
    .engine_in_data  (port_in_data[3]),
    .engine_key_valid(port_key_valid[3]),
    .engine_key_data (port_key_data[3]),
    .engine_tw_write (port_tw_write[3]),
    .engine_tw_addr  (port_tw_addr[3]),
    .engine_tw_data  (port_tw_data[3]),
    .engine_busy     (pin_busy[3]),
    .engine_out_valid(pin_out_valid[3]),
    .engine_out_data (pin_out_data[3])
  );

  logic [3:0][3:0] engine_scan_out;

  bru_engine u_engine0 (
    .clk       (clk),
    .rst_n     (~core_reset),
    .cmd_valid (port_cmd_valid[0]),
    .cmd_op    (port_cmd_op[0]),
    .busy      (pin_busy[0]),
    .cfg_q_high(port_q_high[0]),
    .in_valid  (port_in_valid[0]),
    .in_data   (port_in_data[0]),
    .key_valid (port_key_valid[0]),
    .key_data  (port_key_data[0]),
    .out_valid (pin_out_valid[0]),
    .out_data  (pin_out_data[0]),
    .tw_write  (port_tw_write[0]),
    .tw_addr   (port_tw_addr[0]),
    .tw_data   (port_tw_data[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (engine_scan_out[0])
  );

  bru_engine u_engine1 (
    .clk       (clk),
    .rst_n     (~core_reset),
    .cmd_valid (port_cmd_valid[1]),
    .cmd_op    (port_cmd_op[1]),
    .busy      (pin_busy[1]),
    .cfg_q_high(port_q_high[1]),
    .in_valid  (port_in_valid[1]),
    .in_data   (port_in_data[1]),
    .key_valid (port_key_valid[1]),
    .key_data  (port_key_data[1]),
    .out_valid (pin_out_valid[1]),
    .out_data  (pin_out_data[1]),
    .tw_write  (port_tw_write[1]),
    .tw_addr   (port_tw_addr[1]),
    .tw_data   (port_tw_data[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (engine_scan_out[1])
  );

  bru_engine u_engine2 (
    .clk       (clk),
    .rst_n     (~core_reset),
    .cmd_valid (port_cmd_valid[2]),
    .cmd_op    (port_cmd_op[2]),
    .busy      (pin_busy[2]),
    .cfg_q_high(port_q_high[2]),
    .in_valid  (port_in_valid[2]),
    .in_data   (port_in_data[2]),
    .key_valid (port_key_valid[2]),
    .key_data  (port_key_data[2]),
    .out_valid (pin_out_valid[2]),
    .out_data  (pin_out_data[2]),
    .tw_write  (port_tw_write[2]),
    .tw_addr   (port_tw_addr[2]),
    .tw_data   (port_tw_data[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (engine_scan_out[2])
  );

  bru_engine u_engine3 (
    .clk       (clk),
    .rst_n     (~core_reset),
    .cmd_valid (port_cmd_valid[3]),
    .cmd_op    (port_cmd_op[3]),
    .busy      (pin_busy[3]),
    .cfg_q_high(port_q_high[3]),
    .in_valid  (port_in_valid[3]),
    .in_data   (port_in_data[3]),
    .key_valid (port_key_valid[3]),
    .key_data  (port_key_data[3]),
    .out_valid (pin_out_valid[3]),
    .out_data  (pin_out_data[3]),
    .tw_write  (port_tw_write[3]),
    .tw_addr   (port_tw_addr[3]),
    .tw_data   (port_tw_data[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (engine_scan_out[3])
  );

  // Chains 16 to 19 hold the top's own flip-flops and are stitched in the layout
  assign scan_out = {4'd0, engine_scan_out[3], engine_scan_out[2], engine_scan_out[1], engine_scan_out[0]};

endmodule
