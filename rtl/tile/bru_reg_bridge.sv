// Register port crossing
module bru_reg_bridge (
  // Register port side
  input  logic        clk_reg,
  input  logic        reg_reset,
  input  logic        core_in_reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk,
  input  logic        core_reset,
  output logic        access,
  output logic        write,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic [31:0] rdata
);

  localparam logic [15:0] ADDR_PORT_STATUS = 16'hFFFF;

  // Pin registers. The request register samples the pin in reset too, so
  // that a request held across rst_reg_n is seen as the lost one.
  logic        req_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk_reg) begin
    req_q <= reg_req;
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // Request level toward the core and its acknowledge back. Both
  // synchronizers reset to 1, so that after a reset of either side the
  // other side counts as busy until a real sample shows it idle. A request
  // high across a core reset is therefore never taken again.
  logic        cross_req;
  logic        cross_ack;
  logic        cross_req_sync;
  logic        cross_ack_sync;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] core_rdata;

  bru_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk  (clk_reg),
    .reset(reg_reset),
    .d    (cross_ack),
    .q    (cross_ack_sync)
  );

  bru_sync #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk  (clk),
    .reset(core_reset),
    .d    (cross_req),
    .q    (cross_req_sync)
  );

  // Port side, one request at a time
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ABORT,
    PORT_DONE
  } port_state_t;

  port_state_t port_state;
  logic        aborted;
  logic        port_armed;

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      port_state <= PORT_IDLE;
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      aborted <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_armed && req_q && (addr_q == ADDR_PORT_STATUS)) begin
            reg_ack <= 1'b1;
            reg_rdata <= write_q ? 32'd0 : {30'd0, core_in_reset, aborted};
            if (write_q && wdata_q[0]) begin
              aborted <= 1'b0;
            end
            port_state <= PORT_DONE;
          end else if (port_armed && req_q && !core_in_reset && !cross_ack_sync) begin
            cross_req <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end

        PORT_WAIT: begin
          if (core_in_reset) begin
            cross_req <= 1'b0;
            port_state <= PORT_ABORT;
          end else if (cross_ack_sync) begin
            cross_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= hold_write ? 32'd0 : core_rdata;
            port_state <= PORT_DONE;
          end
        end

        // Acknowledge a request ended by a core reset once the core is back
        PORT_ABORT: begin
          if (!core_in_reset && !cross_ack_sync) begin
            reg_ack <= 1'b1;
            reg_rdata <= 32'd0;
            aborted <= 1'b1;
            port_state <= PORT_DONE;
          end
        end

        PORT_DONE: begin
          if (!req_q) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            port_state <= PORT_IDLE;
          end
        end

        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // A request counts as new only once the request line has been low since
  // rst_reg_n was entered, so that a request held across that reset stays
  // lost, while one raised as the reset ends is taken
  logic reg_reset_d;

  always_ff @(posedge clk_reg) begin
    reg_reset_d <= reg_reset;
    if (reg_reset && !reg_reset_d) begin
      port_armed <= ~req_q;
    end else if (!req_q) begin
      port_armed <= 1'b1;
    end
  end

  // Address and data held while they cross
  always_ff @(posedge clk_reg) begin
    if (port_state == PORT_IDLE) begin
      hold_write <= write_q;
      hold_addr <= addr_q;
      hold_wdata <= wdata_q;
    end
  end

  // Core side, which takes a request on a rising level seen after its reset
  logic armed;
  logic pending;
  logic start;

  assign start = cross_req_sync & armed & ~pending & ~cross_ack;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      armed <= 1'b0;
      pending <= 1'b0;
    end else begin
      pending <= start;
      if (!cross_req_sync) begin
        armed <= 1'b1;
      end else if (start) begin
        armed <= 1'b0;
      end
    end
  end

  // The acknowledge and the read data stay out of the core reset. The port
  // side sees that reset two clk_reg cycles late, so it may still take an
  // acknowledge that the reset would otherwise cut short, with its data.
  // The acknowledge falls only once the request is seen low, which the
  // request synchronizer's reset value holds off until the core is back.
  always_ff @(posedge clk) begin
    if (!cross_req_sync) begin
      cross_ack <= 1'b0;
    end else if (pending && !core_reset) begin
      cross_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pending && !core_reset) begin
      core_rdata <= rdata;
    end
  end

  // Access registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write <= 1'b0;
      addr <= 16'd0;
      wdata <= 32'd0;
    end else if (start) begin
      write <= hold_write;
      addr <= hold_addr;
      wdata <= hold_wdata;
    end
  end

  assign access = pending;

endmodule
