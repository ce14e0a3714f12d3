package pcf_pkg;

  // sizing
  localparam int TILE_LANES = 4;
  localparam int TILES = 8;
  localparam int LANES = TILES * TILE_LANES;

  // instruction and window
  localparam int INSN_BITS = 56;
  localparam int PROG_DEPTH = 64;
  localparam int WINDOW_BYTES = 64;
  localparam int HALF_BITS = 256;
  localparam int LENGTH_BITS = 14;
  localparam int VERDICT_BITS = 18;

  // packets and rings
  localparam int MAX_STORED_LENGTH = 9600;
  localparam int RING_BEATS = 512;
  localparam int META_ENTRIES = 106;
  localparam int HOST_RINGS = 4;
  localparam int FLUSH_CYCLES = 32;

  // scan
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PROG_LEN = 12'h00c;
  localparam logic [11:0] REG_TIME_INC = 12'h010;
  localparam logic [11:0] REG_TIME_SET_LO = 12'h014;
  localparam logic [11:0] REG_TIME_SET_HI = 12'h018;
  localparam logic [11:0] REG_TIME_LO = 12'h020;
  localparam logic [11:0] REG_TIME_HI = 12'h024;
  localparam logic [11:0] REG_COUNT_ADMITTED = 12'h030;
  localparam logic [11:0] REG_COUNT_DISCARDED = 12'h034;
  localparam logic [11:0] REG_COUNT_CAPTURED = 12'h038;
  localparam logic [11:0] REG_COUNT_DROPPED = 12'h03c;
  localparam logic [11:0] REG_COUNT_CUT = 12'h040;
  localparam logic [11:0] REG_PROGRAM = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h5043_4601;
  localparam logic [31:0] TIME_INC_DEFAULT = 32'h0400_0000;

  // classic BPF opcodes
  localparam logic [7:0] OP_LD_IMM = 8'h00;
  localparam logic [7:0] OP_LD_ABS_W = 8'h20;
  localparam logic [7:0] OP_LD_ABS_H = 8'h28;
  localparam logic [7:0] OP_LD_ABS_B = 8'h30;
  localparam logic [7:0] OP_LD_IND_W = 8'h40;
  localparam logic [7:0] OP_LD_IND_H = 8'h48;
  localparam logic [7:0] OP_LD_IND_B = 8'h50;
  localparam logic [7:0] OP_LD_MEM = 8'h60;
  localparam logic [7:0] OP_LD_LEN = 8'h80;
  localparam logic [7:0] OP_LDX_IMM = 8'h01;
  localparam logic [7:0] OP_LDX_MEM = 8'h61;
  localparam logic [7:0] OP_LDX_LEN = 8'h81;
  localparam logic [7:0] OP_LDX_MSH = 8'hb1;
  localparam logic [7:0] OP_ST = 8'h02;
  localparam logic [7:0] OP_STX = 8'h03;
  localparam logic [7:0] OP_ADD_K = 8'h04;
  localparam logic [7:0] OP_ADD_X = 8'h0c;
  localparam logic [7:0] OP_SUB_K = 8'h14;
  localparam logic [7:0] OP_SUB_X = 8'h1c;
  localparam logic [7:0] OP_OR_K = 8'h44;
  localparam logic [7:0] OP_OR_X = 8'h4c;
  localparam logic [7:0] OP_AND_K = 8'h54;
  localparam logic [7:0] OP_AND_X = 8'h5c;
  localparam logic [7:0] OP_LSH_K = 8'h64;
  localparam logic [7:0] OP_LSH_X = 8'h6c;
  localparam logic [7:0] OP_RSH_K = 8'h74;
  localparam logic [7:0] OP_RSH_X = 8'h7c;
  localparam logic [7:0] OP_NEG = 8'h84;
  localparam logic [7:0] OP_XOR_K = 8'ha4;
  localparam logic [7:0] OP_XOR_X = 8'hac;
  localparam logic [7:0] OP_JA = 8'h05;
  localparam logic [7:0] OP_JEQ_K = 8'h15;
  localparam logic [7:0] OP_JEQ_X = 8'h1d;
  localparam logic [7:0] OP_JGT_K = 8'h25;
  localparam logic [7:0] OP_JGT_X = 8'h2d;
  localparam logic [7:0] OP_JGE_K = 8'h35;
  localparam logic [7:0] OP_JGE_X = 8'h3d;
  localparam logic [7:0] OP_JSET_K = 8'h45;
  localparam logic [7:0] OP_JSET_X = 8'h4d;
  localparam logic [7:0] OP_RET_K = 8'h06;
  localparam logic [7:0] OP_RET_A = 8'h16;
  localparam logic [7:0] OP_TAX = 8'h07;
  localparam logic [7:0] OP_TXA = 8'h87;

endpackage
