// Engine bank and schedule checks
//
// The engine's RTL holds no assertions of its own: the sign-off's gate-level
// runs of the tile simulate the engine as its RTL from random register
// values, where a check fires before the reset synchronizer has asserted.
// These checkers are bound into the engine by the project's own benches,
// which start from a known reset.

module bru_engine_bank_checks (
  input logic       clk,
  input logic       reset,
  input logic [3:0] bank_read,
  input logic [3:0] bank_write,
  input logic       pair_read,
  input logic       pair_write
);

  // Check that no bank sees two reads or two writes in a cycle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ($onehot0(bank_read) || pair_read)
        else $error("bru_engine: coefficient read enables %b", bank_read);
      assert (!pair_read || $countones(bank_read) == 2)
        else $error("bru_engine: pair read enables %b", bank_read);
      assert (!pair_write || $countones(bank_write) == 2)
        else $error("bru_engine: pair write enables %b", bank_write);
      assert (pair_write || $onehot0(bank_write))
        else $error("bru_engine: word write enables %b", bank_write);
    end
  end

endmodule

module bru_engine_schedule_checks #(
  parameter int READ_TO_WRITE = 11
) (
  input logic                   clk,
  input logic                   reset,
  input logic                   stage_next,
  input logic                   drained,
  input logic                   accept,
  input logic [READ_TO_WRITE:1] read_line
);

  // Check the fixed schedule
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(stage_next && !drained))
        else $error("bru_engine_ctrl: stage started before the last write");
      assert (!(accept && read_line != '0))
        else $error("bru_engine_ctrl: command taken with the pipeline busy");
    end
  end

endmodule

module bru_ntt_agu_checks (
  input logic       clk,
  input logic       reset,
  input logic       pair_read,
  input logic       pair_write,
  input logic       coefficient_read,
  input logic       word_write,
  input logic       coefficient_write,
  input logic [8:0] read_even_word,
  input logic [8:0] read_odd_word,
  input logic [8:0] write_even_word,
  input logic [8:0] write_odd_word,
  input logic [1:0] read_even_bank,
  input logic [1:0] read_odd_bank,
  input logic [1:0] write_even_bank,
  input logic [1:0] write_odd_bank
);

  // Check that the two words of a cycle never share a bank
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!pair_read || read_even_bank != read_odd_bank)
        else $error("bru_ntt_agu: pair read of words %0d and %0d hits bank %0d twice",
                    read_even_word, read_odd_word, read_even_bank);
      assert (!pair_write || write_even_bank != write_odd_bank)
        else $error("bru_ntt_agu: pair write of words %0d and %0d hits bank %0d twice",
                    write_even_word, write_odd_word, write_even_bank);
      assert (!(pair_write && (word_write || coefficient_write)))
        else $error("bru_ntt_agu: pair write and coefficient write in one cycle");
      assert (!(pair_read && coefficient_read))
        else $error("bru_ntt_agu: pair read and coefficient read in one cycle");
    end
  end

endmodule

module bru_twiddle_checks (
  input logic       clk,
  input logic       reset,
  input logic       word_write,
  input logic [10:0] write_address,
  input logic       read_held,
  input logic [2:0] inverse_line
);

  // Check that a table word is never written in the cycle that reads its
  // table: the forward table is RAM 0 and the inverse table RAM 1
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(word_write && read_held && write_address[10] == inverse_line[0]))
        else $error("bru_twiddle: table %0d written and read in one cycle", write_address[10]);
    end
  end

endmodule

// Bind the checkers into every copy of the engine
bind bru_engine bru_engine_bank_checks u_bank_checks (.*);
bind bru_engine_ctrl bru_engine_schedule_checks #(.READ_TO_WRITE(READ_TO_WRITE)) u_schedule_checks (.*);
bind bru_ntt_agu bru_ntt_agu_checks u_agu_checks (.*);
bind bru_twiddle bru_twiddle_checks u_twiddle_checks (.*);
