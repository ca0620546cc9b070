// Kunzum-STM shared constants
package stm_pkg;

  // Sizing
  localparam int MASTERS = 16;
  localparam int PORTS = 4;
  localparam int MASTER_BITS = 5;
  localparam int ALL_MASTERS = MASTERS * PORTS;
  localparam int FIFO_DEPTH = 16;
  localparam int TRIGGERS = 4;

  // Word format
  localparam int WORD_NIBBLES = 30;
  localparam int WORD_COUNT_LSB = 120;
  localparam int WORD_RESYNC_BIT = 125;

  // Beat format
  localparam int BEAT_NIBBLES = 32;

  // Packet types from awaddr[4:3]
  localparam logic [1:0] TYPE_PLAIN = 2'd0;
  localparam logic [1:0] TYPE_MARKED = 2'd1;
  localparam logic [1:0] TYPE_TIMESTAMPED = 2'd2;
  localparam logic [1:0] TYPE_FLAG = 2'd3;

  // Opcodes, first nibble
  localparam logic [3:0] OP_NULL = 4'h0;
  localparam logic [3:0] OP_M8 = 4'h1;
  localparam logic [3:0] OP_OVF = 4'h2;
  localparam logic [3:0] OP_D32 = 4'h6;
  localparam logic [3:0] OP_D64 = 4'h7;
  localparam logic [3:0] OP_FLAG_TS = 4'hE;
  localparam logic [3:0] OP_EXTEND = 4'hF;

  // Opcodes, second nibble after OP_EXTEND
  localparam logic [3:0] OPX_C16 = 4'h3;
  localparam logic [3:0] OPX_D32M = 4'h6;
  localparam logic [3:0] OPX_D64M = 4'h7;
  localparam logic [3:0] OPX_D32TS = 4'hA;
  localparam logic [3:0] OPX_D64TS = 4'hB;

  // ASYNC is 21 nibbles of F followed by one 0
  localparam int ASYNC_NIBBLES = 22;

endpackage
