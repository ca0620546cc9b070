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

  // Partition
  localparam int CDC_DEPTH = 8;
  localparam int RESP_DEPTH = 4;
  localparam int ENTRY_BITS = 87;
  localparam int ENTRY_CHANNEL_LSB = 4;
  localparam int ENTRY_TYPE_LSB = 20;
  localparam int ENTRY_DATA_LSB = 22;
  localparam int ENTRY_SIZE_BIT = 86;
  localparam int TS_NIBBLES = 10;
  localparam int C16_NIBBLES = 6;
  localparam int PACKET_NIBBLES = 35;

  // Top
  localparam int BANKS = 2 * PORTS;
  localparam int BANK_MASTERS = MASTERS / 2;
  localparam int FIFO_POINTER_BITS = 4;
  localparam int FIFO_COUNT_BITS = FIFO_POINTER_BITS + 1;
  localparam int RESYNC_FREE = FIFO_DEPTH / 2;
  localparam int ALL_MASTER_BITS = 6;
  localparam int WORD_OVF_BIT = 126;
  localparam int HEADER_NIBBLES = 6;
  localparam int CHUNK_NIBBLES = HEADER_NIBBLES + WORD_NIBBLES;
  localparam int PACK_QUEUE = 4;
  localparam logic [6:0] TRACEID_RESET = 7'h01;
  localparam logic [31:0] BLOCK_ID = 32'h53544D01;

endpackage
