// Ciphertext partner model
`timescale 1ns/1ps
module bru_tile_ct_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  skew,
  input  int          valid_pct,
  input  logic        hold,
  input  int          stream_beats,
  input  int unsigned seed,
  output int          index,
  input  logic [63:0] this_beat,
  input  logic [63:0] next_beat,
  output logic        ct_valid,
  output logic [63:0] ct_data,
  input  logic        ct_ready
);

  logic [4:0]  sync;
  logic        released;
  int unsigned random_state;

  assign released = sync[1 + skew];

  function automatic int unsigned next_random(input int unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  initial begin
    sync = '0;
    ct_valid = 1'b0;
    ct_data = '0;
    index = 0;
    random_state = 32'h1;
  end

  always @(posedge clk) begin
    int unsigned r;
    int next_index;

    sync <= {sync[3:0], rst_n};
    r = next_random(random_state);
    random_state <= r;

    if (!released) begin
      ct_valid <= 1'b0;
      index <= 0;
      random_state <= seed | 32'h1;
    end else begin
      // Hold each beat until it is taken, then offer the next after a random
      // gap; hold offers no new beat but keeps one already offered
      next_index = index;
      if (ct_valid && ct_ready) begin
        next_index = index + 1;
      end
      index <= next_index;
      if (!ct_valid || ct_ready) begin
        ct_valid <= !hold && (next_index < stream_beats) && ((r % 100) < valid_pct);
        ct_data <= (next_index == index) ? this_beat : next_beat;
      end
    end
  end

endmodule
