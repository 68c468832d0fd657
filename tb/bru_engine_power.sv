// Engine RAM read and clock gate watch
`timescale 1ns/1ps

package bru_engine_power;

  localparam int MAX_WATCHED = 64;

  typedef enum int {
    BANK_RAM,
    TWIDDLE_RAM,
    DATA_GATE,
    KEY_GATE,
    TWIDDLE_GATE,
    LANE_GATE,
    MULTIPLIER_GATE,
    INTERNAL_GATE
  } kind_t;

  // Every watched RAM and gate, with the reads or clock pulses it has seen
  int    watched = 0;
  kind_t kind [MAX_WATCHED];
  int    lane [MAX_WATCHED];
  string path [MAX_WATCHED];
  int    events [MAX_WATCHED];

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int enter(kind_t what, string where, int lane_index = -1);
    int index;
    index = watched;
    if (index >= MAX_WATCHED) $fatal(1, "bru_engine_power: more than %0d RAMs and gates", MAX_WATCHED);
    kind[index] = what;
    lane[index] = lane_index;
    path[index] = where;
    events[index] = 0;
    watched = watched + 1;
    return index;
  endfunction

  // Sort a gate by its instance path, which the RTL and a flattened RTL both keep
  function automatic int enter_gate(string where);
    if (contains(where, "u_data_gate")) return enter(DATA_GATE, where);
    if (contains(where, "u_key_gate")) return enter(KEY_GATE, where);
    if (contains(where, "u_twiddle_gate")) return enter(TWIDDLE_GATE, where);
    for (int i = 0; i < 3; i++) begin
      if (contains(where, $sformatf("g_stage[%0d]", i))) return enter(LANE_GATE, where, i);
    end
    if (contains(where, "u_mul")) return enter(MULTIPLIER_GATE, where);
    return enter(INTERNAL_GATE, where);
  endfunction

  function automatic int count(kind_t what);
    int total;
    total = 0;
    for (int i = 0; i < watched; i++) begin
      if (kind[i] == what) total++;
    end
    return total;
  endfunction

endpackage

module bru_engine_bank_watch (
  input logic rclk,
  input logic ren_in
);

  int index;

  initial index = bru_engine_power::enter(bru_engine_power::BANK_RAM, $sformatf("%m"));

  always @(posedge rclk) begin
    if (ren_in === 1'b1) bru_engine_power::events[index]++;
  end

endmodule

module bru_engine_twiddle_watch (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int index;

  initial index = bru_engine_power::enter(bru_engine_power::TWIDDLE_RAM, $sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) bru_engine_power::events[index]++;
  end

endmodule

module bru_engine_gate_watch (
  input logic GCLK
);

  int index;

  initial index = bru_engine_power::enter_gate($sformatf("%m"));

  always @(posedge GCLK) begin
    bru_engine_power::events[index]++;
  end

endmodule

bind fakeregfile_128x64 bru_engine_bank_watch u_power_watch (.rclk(rclk), .ren_in(ren_in));
bind fakeram_256x128 bru_engine_twiddle_watch u_power_watch (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind ICGx1_ASAP7_75t_R bru_engine_gate_watch u_power_watch (.GCLK(GCLK));
