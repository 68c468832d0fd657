// Key fabric model
`timescale 1ns/1ps
module bru_tile_key_fabric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  skew,
  input  int          latency,
  input  logic        latency_sweep,
  input  int          send_pct,
  input  int          stop_at,
  input  int          stream_beats,
  input  int          inject_seq,
  input  int unsigned seed,
  output int          index,
  input  logic [63:0] beat_data,
  input  logic        key_credit,
  output logic        key_valid,
  output logic [63:0] key_data,
  output logic        key_injected,
  output logic        released,
  output int          credits_total,
  output int          beats_sent,
  output int          inject_done
);

  localparam int FIFO_DEPTH = 8192;

  logic [4:0]  sync;
  int          due [FIFO_DEPTH];
  int          head;
  int          tail;
  int          edge_count;
  int unsigned random_state;

  // Release two edges after rst_n, plus the skew
  assign released = sync[1 + skew];

  function automatic int unsigned next_random(input int unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  initial begin
    sync = '0;
    key_valid = 1'b0;
    key_data = '0;
    key_injected = 1'b0;
    index = 0;
    credits_total = 0;
    beats_sent = 0;
    inject_done = 0;
    head = 0;
    tail = 0;
    edge_count = 0;
    random_state = 32'h1;
  end

  always @(posedge clk) begin
    int unsigned r;
    int lat;
    int tail_now;
    logic send;

    sync <= {sync[3:0], rst_n};
    edge_count <= edge_count + 1;
    r = next_random(random_state);
    random_state <= r;
    key_valid <= 1'b0;
    key_injected <= 1'b0;

    // Stand in for a faulty fabric: one beat that no credit covers
    if (inject_seq != inject_done) begin
      key_valid <= 1'b1;
      key_injected <= 1'b1;
      key_data <= 64'hdead_beef_0bad_f00d;
      inject_done <= inject_seq;
    end else if (!released) begin
      head <= 0;
      tail <= 0;
      index <= 0;
      credits_total <= 0;
      beats_sent <= 0;
      random_state <= seed | 32'h1;
    end else begin
      // Stamp each credit with the edge that must sample its beat at the earliest
      tail_now = tail;
      if (key_credit) begin
        lat = latency;
        if (latency_sweep) begin
          lat = latency + (credits_total / 4096) % 4;
        end
        due[tail % FIFO_DEPTH] = edge_count + lat;
        tail_now = tail + 1;
        credits_total <= credits_total + 1;
      end
      tail <= tail_now;

      send = (head != tail_now) && (due[head % FIFO_DEPTH] <= edge_count + 1)
             && (beats_sent < stop_at) && (index < stream_beats)
             && ((r % 100) < send_pct);
      if (send) begin
        key_valid <= 1'b1;
        key_data <= beat_data;
        index <= index + 1;
        beats_sent <= beats_sent + 1;
        head <= head + 1;
      end
    end
  end

endmodule
