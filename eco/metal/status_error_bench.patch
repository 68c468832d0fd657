diff -ru a/tb/bru_tile_tb.sv b/tb/bru_tile_tb.sv
--- a/tb/bru_tile_tb.sv
+++ b/tb/bru_tile_tb.sv
@@ -21,6 +21,7 @@
   localparam logic [31:0] STATUS_IDLE = 32'h1;
   localparam logic [31:0] STATUS_ENABLE = 32'h2;
   localparam logic [31:0] STATUS_KEYS_READY = 32'h4;
+  localparam logic [31:0] STATUS_ERROR = 32'h8;
   localparam logic [31:0] ERROR_KEY_OVERRUN = 32'h1;
   localparam logic [31:0] ERROR_CONFIG_LOCKED = 32'h2;
   localparam logic [31:0] PORT_ABORTED = 32'h1;
@@ -537,6 +538,15 @@
     end
   endtask
 
+  // Check the status error bit alone
+  task automatic expect_status_error(input logic expected, input string what);
+    logic [31:0] data;
+    reg_read(REG_STATUS, data);
+    if (data[3] !== expected) begin
+      fail($sformatf("%s: status reads %08h, error bit %b, expected %b", what, data, data[3], expected));
+    end
+  endtask
+
   // Both resets from the same instant, each for exactly its minimum length
   task automatic both_reset_min();
     fork
@@ -619,6 +629,8 @@
   task automatic check_epoch(input logic [31:0] expected_error);
     int steps;
     int expected_credits;
+    logic [31:0] status_error;
+    status_error = (expected_error != 0) ? STATUS_ERROR : 32'h0;
     steps = (res_taken / N) * case_n;
     expected_credits = KEY_BEATS * (1 + steps);
     if (res_taken != res_expected) fail($sformatf("%0d result beats, expected %0d", res_taken, res_expected));
@@ -634,9 +646,9 @@
     end
     // The buffer holds a whole step again only if the stream had one more
     if (case_key_beats >= KEY_BEATS * (steps + 1)) begin
-      expect_reg(REG_STATUS, STATUS_IDLE | STATUS_ENABLE | STATUS_KEYS_READY, "status at the end");
+      expect_reg(REG_STATUS, STATUS_IDLE | STATUS_ENABLE | STATUS_KEYS_READY | status_error, "status at the end");
     end else begin
-      expect_reg(REG_STATUS, STATUS_IDLE | STATUS_ENABLE, "status at the end");
+      expect_reg(REG_STATUS, STATUS_IDLE | STATUS_ENABLE | status_error, "status at the end");
     end
     expect_reg(REG_ERROR, expected_error, "error bits at the end");
     for (int b = 1; b < bursts && b < 64; b++) begin
@@ -795,18 +807,23 @@
     start_partners();
 
     // Key beat without a credit, before any configuration
+    expect_status_error(1'b0, "status error after reset");
     wait (fabric_beats == KEY_BEATS);
     wait_cycles(20);
     fabric_inject_seq++;
     wait (fabric_inject_done == fabric_inject_seq);
     wait_cycles(20);
     expect_reg(REG_ERROR, ERROR_KEY_OVERRUN, "key beat without a credit");
+    expect_status_error(1'b1, "status error with key_overrun");
     reg_write_word(REG_ERROR, ERROR_CONFIG_LOCKED);
     expect_reg(REG_ERROR, ERROR_KEY_OVERRUN, "W1C of the other bit");
+    expect_status_error(1'b1, "status error after W1C of the other bit");
     reg_write_word(REG_ERROR, 32'h0);
     expect_reg(REG_ERROR, ERROR_KEY_OVERRUN, "W1C of no bit");
+    expect_status_error(1'b1, "status error after W1C of no bit");
     reg_write_word(REG_ERROR, ERROR_KEY_OVERRUN);
     expect_reg(REG_ERROR, 32'h0, "W1C of key_overrun");
+    expect_status_error(1'b0, "status error after W1C of key_overrun");
 
     // The ciphertext has been offered since reset and must not be taken
     configure(1'b1, 1'b0);
@@ -823,17 +840,23 @@
     wait (ct_taken >= N + 1);
     reg_write_word(REG_Q_HIGH, 32'h0000_fff0);
     expect_reg(REG_ERROR, ERROR_CONFIG_LOCKED, "q_high written while enabled");
+    expect_status_error(1'b1, "status error after a locked q_high write");
     expect_reg(REG_Q_HIGH, {16'h0, case_q_high}, "q_high after a locked write");
     reg_write_word(REG_ERROR, ERROR_CONFIG_LOCKED);
     expect_reg(REG_ERROR, 32'h0, "W1C of config_locked");
+    expect_status_error(1'b0, "status error after W1C of config_locked");
     reg_write_word(REG_N_STEPS, 32'h2);
     expect_reg(REG_ERROR, ERROR_CONFIG_LOCKED, "n_steps written while enabled");
+    expect_status_error(1'b1, "status error after a locked n_steps write");
     expect_reg(REG_N_STEPS, case_n, "n_steps after a locked write");
     reg_write_word(REG_ERROR, ERROR_CONFIG_LOCKED);
+    expect_status_error(1'b0, "status error after W1C of config_locked");
     reg_write_word(REG_TWIDDLE + 16'd40, 32'h1234_5678);
     expect_reg(REG_ERROR, ERROR_CONFIG_LOCKED, "twiddle written during a step");
+    expect_status_error(1'b1, "status error after a locked twiddle write");
     reg_write_word(REG_ERROR, ERROR_KEY_OVERRUN | ERROR_CONFIG_LOCKED);
     expect_reg(REG_ERROR, 32'h0, "W1C of both bits");
+    expect_status_error(1'b0, "status error after W1C of both bits");
     reg_read(REG_STATUS, data);
     if ((data & ~STATUS_KEYS_READY) !== STATUS_ENABLE) fail($sformatf("status during a step reads %08h", data));
 
@@ -850,11 +873,27 @@
     expect_reg(REG_ERROR, ERROR_CONFIG_LOCKED, "twiddles written while enabled");
     reg_write_word(REG_Q_HIGH, 32'h0000_fff0);
     reg_write_word(REG_N_STEPS, 32'h2);
+
+    // Both error bits: a key beat without a credit once the next step's keys
+    // are all in, which the held result keeps from being drained
+    wait (fabric_credits == 2 * KEY_BEATS && fabric_beats == fabric_credits);
+    wait_cycles(20);
+    fabric_inject_seq++;
+    wait (fabric_inject_done == fabric_inject_seq);
+    wait_cycles(20);
+    expect_reg(REG_ERROR, ERROR_KEY_OVERRUN | ERROR_CONFIG_LOCKED, "key beat without a credit while enabled");
+    expect_status_error(1'b1, "status error with both bits");
+    reg_write_word(REG_ERROR, ERROR_KEY_OVERRUN);
+    expect_reg(REG_ERROR, ERROR_CONFIG_LOCKED, "W1C of key_overrun with both bits set");
+    expect_status_error(1'b1, "status error after W1C of key_overrun, config_locked still set");
     res_hold = 1'b0;
 
     // Every result must be the model's, including the ciphertext whose keys are all q
     wait_results();
     check_epoch(ERROR_CONFIG_LOCKED);
+    reg_write_word(REG_ERROR, ERROR_CONFIG_LOCKED);
+    expect_reg(REG_ERROR, 32'h0, "W1C of config_locked at the end");
+    expect_status_error(1'b0, "status error after W1C of the last bit");
   endtask
 
   // rst_n with a read under way: the read must be acknowledged after the
@@ -894,6 +933,7 @@
     fabric_inject_seq++;
     wait_cycles(20);
     expect_reg(REG_ERROR, ERROR_KEY_OVERRUN | ERROR_CONFIG_LOCKED, "error bits before rst_n");
+    expect_status_error(1'b1, "status error with both bits before rst_n");
 
     // During step 1 of the first ciphertext, with a read under way
     wait (bursts >= 3);
@@ -908,6 +948,7 @@
     expect_reg(REG_Q_HIGH, 32'h0, "q_high after rst_n");
     expect_reg(REG_N_STEPS, 32'h0, "n_steps after rst_n");
     expect_reg(REG_ERROR, 32'h0, "error after rst_n");
+    expect_status_error(1'b0, "status error after rst_n");
     wait (epoch_credits == KEY_BEATS);
     wait_cycles(10);
     if (fabric_credits != KEY_BEATS) fail($sformatf("fabric with skew 1 counted %0d credits", fabric_credits));
@@ -944,6 +985,7 @@
     wait_cycles(10);
     if (fabric_credits != KEY_BEATS) fail($sformatf("fabric with skew 2 counted %0d credits", fabric_credits));
     expect_reg(REG_ERROR, ERROR_KEY_OVERRUN, "key beat in the hold-off after rst_n");
+    expect_status_error(1'b1, "status error after a key beat in the hold-off");
 
     // A third rst_n of minimum length, with a key beat and a register request
     // in the first cycle after it, and the other modulus loaded meanwhile
@@ -975,7 +1017,9 @@
     reg_read(REG_ERROR, data);
     $display("[%0t] error bits after a key beat in the first cycle: %08h", $time, data);
     if ((data & ~ERROR_KEY_OVERRUN) != 0) fail($sformatf("error reads %08h after rst_n", data));
+    expect_status_error(data != 0, "status error after a key beat in the first cycle");
     reg_write_word(REG_ERROR, ERROR_KEY_OVERRUN);
+    expect_status_error(1'b0, "status error after W1C of key_overrun");
 
     // The other modulus from a fresh configuration
     configure(1'b1, 1'b0);
@@ -1010,7 +1054,9 @@
     // The lost write may or may not have set config_locked; clear it
     reg_read(REG_ERROR, data);
     if ((data & ~ERROR_CONFIG_LOCKED) != 0) fail($sformatf("error reads %08h after rst_reg_n", data));
+    expect_status_error(data != 0, "status error after rst_reg_n");
     reg_write_word(REG_ERROR, ERROR_CONFIG_LOCKED);
+    expect_status_error(1'b0, "status error after W1C of config_locked");
 
     // rst_reg_n alone from idle, with a read already at the pins in the
     // first cycle after the release
@@ -1091,6 +1137,7 @@
     // Reset values, with no key beat sent yet
     expect_reg(REG_CONTROL, 32'h0, "control reset value");
     expect_reg(REG_STATUS, STATUS_IDLE, "status reset value");
+    expect_status_error(1'b0, "status error after reset");
     expect_reg(REG_ERROR, 32'h0, "error reset value");
     expect_reg(REG_Q_HIGH, 32'h0, "q_high reset value");
     expect_reg(REG_N_STEPS, 32'h0, "n_steps reset value");
@@ -1137,12 +1184,16 @@
     wait (fabric_inject_done == fabric_inject_seq);
     wait_cycles(20);
     expect_reg(REG_ERROR, ERROR_KEY_OVERRUN, "key beat without a credit");
+    expect_reg(REG_STATUS, STATUS_IDLE | STATUS_KEYS_READY | STATUS_ERROR, "status with key_overrun");
     reg_write_word(REG_ERROR, ERROR_CONFIG_LOCKED);
     expect_reg(REG_ERROR, ERROR_KEY_OVERRUN, "W1C of the other bit");
+    expect_status_error(1'b1, "status error after W1C of the other bit");
     reg_write_word(REG_ERROR, 32'h0);
     expect_reg(REG_ERROR, ERROR_KEY_OVERRUN, "W1C of no bit");
+    expect_status_error(1'b1, "status error after W1C of no bit");
     reg_write_word(REG_ERROR, ERROR_KEY_OVERRUN);
     expect_reg(REG_ERROR, 32'h0, "W1C of key_overrun");
+    expect_reg(REG_STATUS, STATUS_IDLE | STATUS_KEYS_READY, "status after W1C of key_overrun");
 
     // Enable, config_locked and its W1C
     configure(1'b0, 1'b0);
@@ -1155,12 +1206,31 @@
     res_hold = 1'b1;
     reg_write_word(REG_Q_HIGH, 32'h0000_8015);
     expect_reg(REG_ERROR, ERROR_CONFIG_LOCKED, "q_high written while enabled");
+    expect_status_error(1'b1, "status error with config_locked");
     reg_write_word(REG_ERROR, ERROR_KEY_OVERRUN);
     expect_reg(REG_ERROR, ERROR_CONFIG_LOCKED, "W1C of the other bit");
+    expect_status_error(1'b1, "status error after W1C of the other bit");
     reg_write_word(REG_ERROR, ERROR_CONFIG_LOCKED);
     expect_reg(REG_ERROR, 32'h0, "W1C of config_locked");
+    expect_status_error(1'b0, "status error after W1C of config_locked");
     expect_reg(REG_Q_HIGH, {16'h0, case_q_high}, "q_high after a locked write");
 
+    // Both bits, cleared in the other order from the errors run: the case has
+    // no step, so the key buffer keeps its beats and takes no more
+    reg_write_word(REG_N_STEPS, 32'h0000_0155);
+    fabric_inject_seq++;
+    wait (fabric_inject_done == fabric_inject_seq);
+    wait_cycles(20);
+    expect_reg(REG_ERROR, ERROR_KEY_OVERRUN | ERROR_CONFIG_LOCKED, "both error bits");
+    expect_status_error(1'b1, "status error with both bits");
+    reg_write_word(REG_ERROR, ERROR_CONFIG_LOCKED);
+    expect_reg(REG_ERROR, ERROR_KEY_OVERRUN, "W1C of config_locked with both bits set");
+    expect_status_error(1'b1, "status error after W1C of config_locked, key_overrun still set");
+    reg_write_word(REG_ERROR, ERROR_KEY_OVERRUN);
+    expect_reg(REG_ERROR, 32'h0, "W1C of the last bit");
+    expect_status_error(1'b0, "status error after W1C of the last bit");
+    expect_reg(REG_N_STEPS, case_n, "n_steps after a locked write");
+
     // idle is 0 while a result waits at the port
     wait (ct_taken >= N);
     wait_cycles(200);
