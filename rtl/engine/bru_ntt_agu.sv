// Working memory and twiddle address generator
module bru_ntt_agu (
  input  logic             clk,
  input  logic             reset,

  // Phase start, which clears every counter
  input  logic             start,
  input  logic             inverse,

  // Transform stages
  input  logic             stage_next,
  input  logic             pair_read,
  input  logic             pair_write,
  output logic             pair_read_last,
  output logic             stage_last,
  output logic             within_word,
  output logic             last_pass,

  // Coefficient and word accesses of the intake and pointwise phases
  input  logic             coefficient_read,
  input  logic             word_write,
  input  logic             coefficient_write,
  output logic             coefficient_read_last,
  output logic             word_write_last,
  output logic             coefficient_write_last,

  // Bank ports
  output logic [3:0]       bank_read,
  output logic [3:0][6:0]  bank_read_row,
  output logic [3:0]       bank_write,
  output logic [3:0][6:0]  bank_write_row,
  output logic [3:0][1:0]  bank_write_half,
  output logic [3:0]       bank_write_odd,

  // Routing of the words read now
  output logic [1:0]       even_bank,
  output logic [1:0]       odd_bank,
  output logic             coefficient_half,

  // Twiddle fetch for the pair read now
  output logic             twiddle_read,
  output logic [7:0]       twiddle_word,
  output logic [1:0]       even_lane,
  output logic [1:0]       odd_lane
);

  import bru_pkg::*;

  localparam int STAGES = LOG_N;

  // Map a word to its bank, w[1:0] ^ {0, parity(w[8:2])}
  function automatic logic [1:0] bank_of(input logic [8:0] word);
    bank_of = word[1:0] ^ {^word[8:2], 1'b0};
  endfunction

  // Insert a 0 into the pair index at bit k, giving the lower word of the pair
  function automatic logic [8:0] spread(input logic [7:0] pair, input logic [3:0] k);
    for (int i = 0; i < 9; i++) begin
      if (i < int'(k)) begin
        spread[i] = pair[i];
      end else if (i == int'(k)) begin
        spread[i] = 1'b0;
      end else begin
        spread[i] = pair[i-1];
      end
    end
  endfunction

  // Count stages, pairs and coefficients
  logic       inverse_run;
  logic [3:0] stage;
  logic [8:0] read_pair;
  logic [7:0] write_pair;
  logic [9:0] read_coefficient;
  logic [9:0] write_coefficient;

  always_ff @(posedge clk) begin
    if (reset) begin
      inverse_run <= 1'b0;
      stage <= '0;
      read_pair <= '0;
      write_pair <= '0;
      read_coefficient <= '0;
      write_coefficient <= '0;
    end else if (start) begin
      inverse_run <= inverse;
      stage <= '0;
      read_pair <= '0;
      write_pair <= '0;
      read_coefficient <= '0;
      write_coefficient <= '0;
    end else begin
      if (stage_next) begin
        stage <= stage + 4'd1;
        read_pair <= '0;
        write_pair <= '0;
      end else begin
        if (pair_read) begin
          read_pair <= read_pair + 9'd1;
        end
        if (pair_write) begin
          write_pair <= write_pair + 8'd1;
        end
      end
      if (coefficient_read) begin
        read_coefficient <= read_coefficient + 10'd1;
      end
      if (word_write || coefficient_write) begin
        write_coefficient <= write_coefficient + 10'd1;
      end
    end
  end

  // Find the bit k in which the two words of a pair differ
  logic [3:0] distance_bit;
  logic       inverse_last;

  assign stage_last = (stage == 4'(STAGES - 1));
  assign inverse_last = inverse_run && stage_last;

  always_comb begin
    if (inverse_run) begin
      if (stage == 4'd0) begin
        distance_bit = 4'd0;
      end else if (stage_last) begin
        distance_bit = 4'd8;
      end else begin
        distance_bit = stage - 4'd1;
      end
    end else begin
      if (stage_last) begin
        distance_bit = 4'd0;
      end else begin
        distance_bit = 4'd8 - stage;
      end
    end
  end

  assign within_word = inverse_run ? (stage == 4'd0) : stage_last;
  assign last_pass = inverse_last && read_pair[8];
  assign pair_read_last = inverse_last ? (read_pair == 9'd511) : (read_pair[7:0] == 8'd255);

  // Form the pair words
  logic [8:0] read_even_word;
  logic [8:0] read_odd_word;
  logic [8:0] write_even_word;
  logic [8:0] write_odd_word;

  assign read_even_word = spread(read_pair[7:0], distance_bit);
  assign read_odd_word = read_even_word | (9'd1 << distance_bit);
  assign write_even_word = spread(write_pair, distance_bit);
  assign write_odd_word = write_even_word | (9'd1 << distance_bit);

  // Form the coefficient words
  logic [8:0] read_coefficient_word;
  logic [8:0] write_word;

  assign read_coefficient_word = read_coefficient[9:1];
  assign write_word = word_write ? write_coefficient[8:0] : write_coefficient[9:1];

  assign coefficient_read_last = (read_coefficient == 10'(N - 1));
  assign word_write_last = (write_coefficient[8:0] == 9'(N / 2 - 1));
  assign coefficient_write_last = (write_coefficient == 10'(N - 1));

  // Drive the read ports
  logic [1:0] read_even_bank;
  logic [1:0] read_odd_bank;
  logic [1:0] read_coefficient_bank;

  assign read_even_bank = bank_of(read_even_word);
  assign read_odd_bank = bank_of(read_odd_word);
  assign read_coefficient_bank = bank_of(read_coefficient_word);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (coefficient_read) begin
        bank_read[bank] = (read_coefficient_bank == 2'(bank));
        bank_read_row[bank] = read_coefficient_word[8:2];
      end else begin
        bank_read[bank] = pair_read && (read_even_bank == 2'(bank) || read_odd_bank == 2'(bank));
        if (read_odd_bank == 2'(bank)) begin
          bank_read_row[bank] = read_odd_word[8:2];
        end else begin
          bank_read_row[bank] = read_even_word[8:2];
        end
      end
    end
  end

  assign even_bank = coefficient_read ? read_coefficient_bank : read_even_bank;
  assign odd_bank = coefficient_read ? read_coefficient_bank : read_odd_bank;
  assign coefficient_half = read_coefficient[0];

  // Drive the write ports
  logic [1:0] write_even_bank;
  logic [1:0] write_odd_bank;
  logic [1:0] write_word_bank;
  logic [1:0] write_word_half;

  assign write_even_bank = bank_of(write_even_word);
  assign write_odd_bank = bank_of(write_odd_word);
  assign write_word_bank = bank_of(write_word);

  always_comb begin
    if (coefficient_write) begin
      write_word_half = write_coefficient[0] ? 2'b10 : 2'b01;
    end else begin
      write_word_half = 2'b11;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write_half[bank] = 2'b11;
      bank_write_odd[bank] = 1'b0;
      if (word_write || coefficient_write) begin
        bank_write[bank] = (write_word_bank == 2'(bank));
        bank_write_row[bank] = write_word[8:2];
        bank_write_half[bank] = write_word_half;
      end else begin
        bank_write[bank] = pair_write && (write_even_bank == 2'(bank) || write_odd_bank == 2'(bank));
        bank_write_odd[bank] = (write_odd_bank == 2'(bank));
        if (write_odd_bank == 2'(bank)) begin
          bank_write_row[bank] = write_odd_word[8:2];
        end else begin
          bank_write_row[bank] = write_even_word[8:2];
        end
      end
    end
  end

  // Pick the twiddle word and lanes. Stages with t >= 2 take entry
  // 2^(8 - k) + (pair >> k) in both directions. The t = 1 stages take entries
  // 512 + 2 * pair and the next one, which share a word. The last inverse stage
  // takes entries 0 and 1.
  logic [8:0] entry;

  assign entry = (9'd1 << (4'd8 - distance_bit)) + 9'(read_pair[7:0] >> distance_bit);
  assign twiddle_read = pair_read;

  always_comb begin
    if (inverse_last) begin
      twiddle_word = 8'd0;
      even_lane = {1'b0, read_pair[8]};
      odd_lane = {1'b0, read_pair[8]};
    end else if (within_word) begin
      twiddle_word = {1'b1, read_pair[7:1]};
      even_lane = {read_pair[0], 1'b0};
      odd_lane = {read_pair[0], 1'b1};
    end else begin
      twiddle_word = {1'b0, entry[8:2]};
      even_lane = entry[1:0];
      odd_lane = entry[1:0];
    end
  end

endmodule
