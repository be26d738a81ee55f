package amo_pkg;

  // sizes
  localparam int LINE_WIDTH = 46;
  localparam int ENTRY_WIDTH = 6;
  localparam int HALF_WIDTH = 256;
  localparam int BYTE_COUNT = 32;
  localparam int HEADER_WIDTH = 64;
  localparam int OPERAND_WIDTH = 320;
  localparam int CPL_WIDTH = 192;
  localparam int CPL_DATA_WIDTH = 128;

  // ingress header word
  localparam int HDR_ADDR_LSB = 0;
  localparam int HDR_OP_LSB = 52;
  localparam int HDR_SIZE_LSB = 56;
  localparam int HDR_BEAT_BIT = 59;
  localparam int HDR_TAG_LSB = 60;

  // ingress operand word
  localparam int OPD_BE_LSB = 256;
  localparam int OPD_ATTR_LSB = 288;
  localparam int OPD_REQUESTER_LSB = 300;
  localparam int OPD_TAG_LSB = 316;

  // request opcodes
  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_SWAP = 4'd1;
  localparam logic [3:0] OP_CAS = 4'd2;
  localparam logic [3:0] OP_WRITE = 4'd3;

  // request sizes
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [2:0] SIZE_DOUBLE = 3'd3;
  localparam logic [2:0] SIZE_QUAD = 3'd4;
  localparam logic [2:0] SIZE_HALF = 3'd5;
  localparam logic [2:0] SIZE_LINE = 3'd6;

  // request classes after decode
  localparam logic [1:0] CLASS_ATOMIC = 2'd0;
  localparam logic [1:0] CLASS_HALF = 2'd1;
  localparam logic [1:0] CLASS_LINE = 2'd2;
  localparam logic [1:0] CLASS_UNSUPPORTED = 2'd3;

  // tracker entry states
  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_PENDING = 3'd1;
  localparam logic [2:0] STATE_OWNED = 3'd2;
  localparam logic [2:0] STATE_BUSY = 3'd3;
  localparam logic [2:0] STATE_EVICTING = 3'd4;

  // completion status
  localparam logic [1:0] STATUS_SUCCESS = 2'd0;
  localparam logic [1:0] STATUS_RETRY = 2'd1;
  localparam logic [1:0] STATUS_UNSUPPORTED = 2'd2;

  // ownership request kinds
  localparam logic [1:0] OWN_ATOMIC = 2'd0;
  localparam logic [1:0] OWN_HALF = 2'd1;
  localparam logic [1:0] OWN_LINE = 2'd3;

  // writeback message kinds
  localparam logic [1:0] WB_EVICT_CLEAN = 2'd0;
  localparam logic [1:0] WB_EVICT_DIRTY = 2'd1;
  localparam logic [1:0] WB_SNOOP_ACK = 2'd2;
  localparam logic [1:0] WB_SNOOP_DATA = 2'd3;

  // snoop kinds
  localparam logic [1:0] SNP_INV = 2'd0;
  localparam logic [1:0] SNP_CLEAN = 2'd1;
  localparam logic [1:0] SNP_INV_DATA = 2'd2;
  localparam logic [1:0] SNP_CLEAN_DATA = 2'd3;

  // cycles an entry stays BUSY after its last issue, until W0 has written
  localparam int BUSY_CYCLES = 5;

endpackage
