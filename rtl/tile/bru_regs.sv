// Register file
module bru_regs (
  input  logic        clk,
  input  logic        reset,

  // One access a cycle from the register bridge
  input  logic        access,
  input  logic        write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // Hardware status and events
  input  logic        idle,
  input  logic        keys_ready,
  input  logic        key_overrun,

  // Configuration
  output logic        enable,
  output logic [15:0] q_high,
  output logic [10:0] n_steps,

  // Twiddle writes for the engines
  output logic        tw_write,
  output logic [10:0] tw_addr,
  output logic [31:0] tw_data
);

  localparam logic [15:0] ADDR_CONTROL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_ERROR = 16'h0002;
  localparam logic [15:0] ADDR_Q_HIGH = 16'h0003;
  localparam logic [15:0] ADDR_N_STEPS = 16'h0004;

  logic write_access;
  logic twiddle_addr;
  logic config_write;

  assign write_access = access & write;
  assign twiddle_addr = (addr[15:11] == 5'b00001);
  assign config_write = write_access && ((addr == ADDR_Q_HIGH) || (addr == ADDR_N_STEPS) || twiddle_addr);

  // Error bits, where hardware setting wins over a clear in the same cycle
  logic overrun_bit;
  logic locked_bit;
  logic clear_overrun;
  logic clear_locked;
  logic set_locked;

  assign clear_overrun = write_access && (addr == ADDR_ERROR) && wdata[0];
  assign clear_locked = write_access && (addr == ADDR_ERROR) && wdata[1];
  assign set_locked = config_write & enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      q_high <= 16'd0;
      n_steps <= 11'd0;
      overrun_bit <= 1'b0;
      locked_bit <= 1'b0;
    end else begin
      if (write_access && (addr == ADDR_CONTROL) && wdata[0]) begin
        enable <= 1'b1;
      end
      if (write_access && (addr == ADDR_Q_HIGH) && !enable) begin
        q_high <= wdata[15:0];
      end
      if (write_access && (addr == ADDR_N_STEPS) && !enable) begin
        n_steps <= wdata[10:0];
      end
      overrun_bit <= key_overrun | (overrun_bit & ~clear_overrun);
      locked_bit <= set_locked | (locked_bit & ~clear_locked);
    end
  end

  // Twiddle lane writes, first register on their way to the engines
  always_ff @(posedge clk) begin
    if (reset) begin
      tw_write <= 1'b0;
      tw_addr <= 11'd0;
      tw_data <= 32'd0;
    end else begin
      tw_write <= write_access & twiddle_addr & ~enable;
      if (write_access && twiddle_addr) begin
        tw_addr <= addr[10:0];
        tw_data <= wdata;
      end
    end
  end

  // Read data
  always_comb begin
    case (addr)
      ADDR_CONTROL: rdata = {31'd0, enable};
      ADDR_STATUS:  rdata = {29'd0, keys_ready, enable, idle};
      ADDR_ERROR:   rdata = {30'd0, locked_bit, overrun_bit};
      ADDR_Q_HIGH:  rdata = {16'd0, q_high};
      ADDR_N_STEPS: rdata = {21'd0, n_steps};
      default:      rdata = 32'd0;
    endcase
  end

endmodule
