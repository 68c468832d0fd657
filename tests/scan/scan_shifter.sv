// Scan shift driver and checker
`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 4,
  parameter int MARGIN = 64,
  parameter int MOST_CYCLES = 4096
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                misses
);

  logic [31:0] table_entry [CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  logic        sent [CHAINS][MOST_CYCLES];
  int          chain_misses [CHAINS];
  int          first_miss [CHAINS];
  int          checked [CHAINS];
  logic [31:0] random_state [CHAINS];
  int          cycles;
  int          edges;
  string       table_file;

  function automatic logic [31:0] next_random(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Read each chain's length and inversion from the traced table
  initial begin
    done = 1'b0;
    misses = 0;
    edges = 0;
    cycles = 0;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("ERROR: no +chains= table");
      $fatal(1, "scan_shifter: no chain table");
    end
    for (int chain = 0; chain < CHAINS; chain++) table_entry[chain] = 'x;
    $readmemh(table_file, table_entry);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_entry[chain]) || table_entry[chain] < 2) begin
        $display("ERROR: %s has no length for chain %0d", table_file, chain);
        $fatal(1, "scan_shifter: incomplete chain table");
      end
      length[chain] = table_entry[chain] >> 1;
      inverted[chain] = table_entry[chain][0];
      if (length[chain] + MARGIN > cycles) cycles = length[chain] + MARGIN;
      chain_misses[chain] = 0;
      first_miss[chain] = -1;
      checked[chain] = 0;
      random_state[chain] = 32'h1234_5679 + 32'(chain) * 32'h9e37_79b9;
    end
    if (cycles >= MOST_CYCLES) $fatal(1, "scan_shifter: %0d cycles exceed the history of %0d", cycles, MOST_CYCLES);
    $display("[%0t] shifting %0d chains for %0d cycles", $time, CHAINS, cycles);

    // The first bit goes in before the first edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = next_random(random_state[chain]);
      sent[chain][1] = random_state[chain][7];
      scan_in[chain] = sent[chain][1];
    end
  end

  always @(posedge clk) edges <= edges + 1;

  // Compare each chain's output with the bit sent one chain length ago, then
  // send the next bit
  always @(negedge clk) begin
    if (!done) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          logic expected;
          expected = sent[chain][edges - length[chain] + 1] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (chain_misses[chain] == 0) first_miss[chain] = edges;
            chain_misses[chain]++;
          end
        end
        random_state[chain] = next_random(random_state[chain]);
        sent[chain][edges + 1] = random_state[chain][7];
        scan_in[chain] = sent[chain][edges + 1];
      end
      if (edges % 500 == 0) $display("[%0t] %0d of %0d shift cycles", $time, edges, cycles);
      if (edges >= cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (chain_misses[chain] != 0) begin
            $display("ERROR: chain %0d of %0d flops: %0d of %0d bits wrong, the first after edge %0d", chain,
                     length[chain], chain_misses[chain], checked[chain], first_miss[chain]);
          end else begin
            $display("chain %0d: %0d flops, %0d bits out as sent%s", chain, length[chain], checked[chain],
                     inverted[chain] ? ", inverted" : "");
          end
          misses += chain_misses[chain];
        end
        done = 1'b1;
      end
    end
  end

endmodule
