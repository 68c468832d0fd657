// Result partner model and checker
`timescale 1ns/1ps
module bru_tile_res_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  skew,
  input  int          ready_pct,
  input  logic        hold,
  input  int          expected_beats,
  input  int unsigned seed,
  output int          index,
  input  logic [63:0] expected_data,
  input  logic        res_valid,
  input  logic [63:0] res_data,
  output logic        res_ready,
  output int          errors
);

  localparam int N = 1024;
  localparam int REPORTED = 8;

  logic [4:0]  sync;
  logic        released;
  int unsigned random_state;
  int          high_edges;
  logic        was_waiting;
  logic [63:0] held_data;

  assign released = sync[1 + skew];

  function automatic int unsigned next_random(input int unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  initial begin
    sync = '0;
    res_ready = 1'b0;
    index = 0;
    errors = 0;
    random_state = 32'h1;
    high_edges = 0;
    was_waiting = 1'b0;
    held_data = '0;
  end

  always @(posedge clk) begin
    int unsigned r;

    sync <= {sync[3:0], rst_n};
    high_edges <= rst_n ? high_edges + 1 : 0;
    r = next_random(random_state);
    random_state <= r;

    // Check that a waiting beat stays offered and unchanged
    if (rst_n && high_edges > 8 && was_waiting) begin
      if (res_valid !== 1'b1) begin
        $display("ERROR: [%0t] res_valid fell before beat %0d was taken", $time, index);
        errors <= errors + 1;
      end else if (res_data !== held_data) begin
        $display("ERROR: [%0t] res_data changed while beat %0d waited", $time, index);
        errors <= errors + 1;
      end
    end
    was_waiting <= res_valid === 1'b1 && !res_ready && rst_n;
    held_data <= res_data;

    if (!released) begin
      res_ready <= 1'b0;
      index <= 0;
      random_state <= seed | 32'h1;
    end else begin
      if (res_valid === 1'b1 && res_ready) begin
        if (index >= expected_beats) begin
          $display("ERROR: [%0t] result beat %0d arrived, but only %0d are expected", $time, index,
                   expected_beats);
          errors <= errors + 1;
        end else if (res_data !== expected_data) begin
          if (errors < REPORTED) begin
            $display("ERROR: [%0t] result %0d beat %0d: got %016h, expected %016h", $time,
                     index / N, index % N, res_data, expected_data);
          end
          errors <= errors + 1;
        end
        index <= index + 1;
        if ((index + 1) % N == 0) begin
          $display("[%0t] result %0d received", $time, index / N);
        end
      end
      res_ready <= !hold && ((r % 100) < ready_pct);
    end
  end

endmodule
