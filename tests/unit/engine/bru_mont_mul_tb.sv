// Montgomery multiplier unit bench
`timescale 1ns/1ps

module bru_mont_mul_tb;

  localparam int LATENCY = 6;
  localparam int RANDOM_PRODUCTS = 20000;
  localparam int DIGIT_PRODUCTS = 2000;
  localparam int MODULUS_DRAWS = 2000;

  logic        clk;
  logic        reset;
  logic        valid;
  logic [31:0] a;
  logic [31:0] b;
  logic [15:0] q_high;
  logic [31:0] product;

  bru_mont_mul u_dut (
    .clk    (clk),
    .reset  (reset),
    .scan_en(1'b0),
    .valid  (valid),
    .a      (a),
    .b      (b),
    .q_high (q_high),
    .product(product)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // Expected products, by the definition a * b * 2^-32 mod q
  longint unsigned expected [$];
  int              errors;
  int              checked;
  longint unsigned q;
  longint unsigned r_inverse;

  function automatic longint unsigned inverse_mod(longint unsigned value, longint unsigned modulus);
    longint old_r;
    longint r;
    longint old_s;
    longint s;
    longint quotient;
    longint swap;
    old_r = longint'(value % modulus);
    r = longint'(modulus);
    old_s = 1;
    s = 0;
    while (r != 0) begin
      quotient = old_r / r;
      swap = r;
      r = old_r - quotient * r;
      old_r = swap;
      swap = s;
      s = old_s - quotient * s;
      old_s = swap;
    end
    if (old_s < 0) old_s = old_s + longint'(modulus);
    return longint'(old_s);
  endfunction

  function automatic longint unsigned reference(longint unsigned x, longint unsigned y);
    longint unsigned product_mod;
    longint unsigned result;
    product_mod = (x * y) % q;
    result = (product_mod * r_inverse) % q;
    if (result == 0 && x * y != 0) result = q;
    return result;
  endfunction

  // Compare each product at the fixed latency, between the edges
  logic [LATENCY-1:0] valid_line;

  always @(posedge clk) begin
    valid_line <= {valid_line[LATENCY-2:0], valid};
  end

  always @(negedge clk) begin
    if (!reset && valid_line[LATENCY-1]) begin
      longint unsigned want;
      want = expected.pop_front();
      checked++;
      if (product !== 32'(want)) begin
        errors++;
        if (errors <= 10) $display("bru_mont_mul_tb: q_high %h: got %h, want %h", q_high, product, want);
      end
    end
  end

  // Inputs change at the falling edge
  task automatic drive(longint unsigned x, longint unsigned y);
    @(negedge clk);
    valid = 1'b1;
    a = 32'(x);
    b = 32'(y);
    expected.push_back(reference(x, y));
  endtask

  task automatic pause();
    @(negedge clk);
    valid = 1'b0;
    a = 32'hDEAD_BEEF;
  endtask

  // Booth windows of q_high that a modulus has shown to the reductions, by
  // digit. Digit 0 takes a 0 below q_high, and digit 7 has bit 15 set in
  // every q_high, so half of their windows can't occur.
  bit [7:0][7:0] windows_seen;
  int            windows_missing;

  function automatic logic [2:0] window_of(logic [15:0] high, int digit);
    logic [16:0] padded;
    padded = {high, 1'b0};
    return padded[2*digit +: 3];
  endfunction

  function automatic int windows_new(logic [15:0] high);
    int count;
    count = 0;
    for (int digit = 0; digit < 8; digit++) begin
      if (!windows_seen[digit][window_of(high, digit)]) count++;
    end
    return count;
  endfunction

  task automatic mark_windows(logic [15:0] high);
    for (int digit = 0; digit < 8; digit++) begin
      if (!windows_seen[digit][window_of(high, digit)]) begin
        windows_seen[digit][window_of(high, digit)] = 1'b1;
        windows_missing--;
      end
    end
  endtask

  task automatic run_modulus(logic [15:0] high, int products);
    mark_windows(high);
    @(negedge clk);
    q_high = high;
    q = {32'd0, high, 16'h0001};
    r_inverse = inverse_mod((64'd1 << 32) % q, q);
    $display("bru_mont_mul_tb: q = %0d", q);

    // Zero, one, q - 1 and the key alias q
    drive(0, 0);
    drive(q, 0);
    drive(0, q - 1);
    drive(q, 1);
    drive(q, q - 1);
    drive(q - 1, q - 1);
    drive(1, 1);
    drive(q - 1, 1);
    drive(1, q - 1);
    drive((64'd1 << 32) % q, 1);
    drive((64'd1 << 32) % q, q - 1);

    // Random operands, with gaps in the valid stream
    for (int i = 0; i < products; i++) begin
      longint unsigned x;
      longint unsigned y;
      x = {$urandom, $urandom} % (q + 1);
      y = {$urandom, $urandom} % q;
      if ($urandom_range(7) == 0) begin
        pause();
      end
      drive(x, y);
    end
    pause();
    repeat (LATENCY + 2) @(negedge clk);
  endtask

  int moduli;

  initial begin
    errors = 0;
    checked = 0;
    moduli = 4;
    windows_missing = 0;
    for (int digit = 0; digit < 8; digit++) begin
      for (int window = 0; window < 8; window++) begin
        windows_seen[digit][window] = (digit == 0 && window[0]) || (digit == 7 && !window[2]);
        if (!windows_seen[digit][window]) windows_missing++;
      end
    end
    valid = 1'b0;
    a = '0;
    b = '0;
    q_high = 16'h8013;
    valid_line = '0;
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    run_modulus(16'h8013, RANDOM_PRODUCTS);
    run_modulus(16'hFFF0, RANDOM_PRODUCTS);
    run_modulus(16'hC2A1, RANDOM_PRODUCTS);
    run_modulus(16'hFFFE, RANDOM_PRODUCTS);

    // Draw further moduli until every digit of q_high has shown the
    // reductions each window it can take
    for (int i = 0; i < MODULUS_DRAWS && windows_missing > 0; i++) begin
      logic [15:0] high;
      high = 16'($urandom_range(16'hFFFE, 16'h8000));
      if (windows_new(high) > 0) begin
        moduli++;
        run_modulus(high, DIGIT_PRODUCTS);
      end
    end
    $display("bru_mont_mul_tb: %0d moduli in all, %0d Booth windows of q_high not reached", moduli, windows_missing);
    if (windows_missing != 0) begin
      errors++;
    end

    if (expected.size() != 0) begin
      errors++;
      $display("bru_mont_mul_tb: %0d products never came out", expected.size());
    end
    $display("bru_mont_mul_tb: %0d products checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("bru_mont_mul_tb: FAIL");
    end
    $finish;
  end

endmodule
