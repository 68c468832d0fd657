// Quillback-BRU shared parameters
package bru_pkg;

  // Ring and data widths
  localparam int N = 1024;
  localparam int LOG_N = 10;
  localparam int COEF_W = 32;
  localparam int BEAT_W = 64;
  localparam int QH_W = 16;

  // Butterflies an engine; this release is built and signed off with 2
  localparam int BUTTERFLIES = 2;

  // Engine commands
  localparam logic [1:0] OP_FORWARD = 2'd0;
  localparam logic [1:0] OP_POINTWISE = 2'd1;
  localparam logic [1:0] OP_POINTWISE_SUM = 2'd2;
  localparam logic [1:0] OP_INVERSE = 2'd3;

  // Twiddle address: table, word, lane
  localparam int TW_ADDR_W = 11;

  // Key stream
  localparam int KEY_BEATS = 4096;
  localparam int CREDIT_HOLDOFF = 16;

endpackage
