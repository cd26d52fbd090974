package vendome_pkg;

  // sizes
  localparam int CHANNELS = 20;
  localparam int BANDS = 4;
  localparam int SUM_BITS = 20;
  localparam int PARAM_BITS = 24;
  localparam int CHIP_BITS = 14;
  localparam int BLOCK_BITS = 16;
  localparam int SAMPLE_INDEX_BITS = 11;

  // taps a channel, the partition's default
  localparam int TAPS = 7;

  // scan chains
  localparam int BAND_CHAINS = 8;
  localparam int TOP_CHAINS = 9;
  localparam int SCAN_CHAINS = BANDS * BAND_CHAINS + TOP_CHAINS;

  // update link message types, bits 63:61
  localparam logic [2:0] UPD_CONFIG = 3'd1;
  localparam logic [2:0] UPD_ENABLE = 3'd2;
  localparam logic [2:0] UPD_DISABLE = 3'd3;
  localparam logic [2:0] UPD_LOOP_CARRIER = 3'd4;
  localparam logic [2:0] UPD_LOOP_CODE = 3'd5;

  // channel configuration words
  localparam logic [2:0] CFG_CARRIER_PHASE = 3'd0;
  localparam logic [2:0] CFG_CODE_FRACTION = 3'd1;
  localparam logic [2:0] CFG_CARRIER_RATE = 3'd2;
  localparam logic [2:0] CFG_CODE_RATE = 3'd3;
  localparam logic [2:0] CFG_CODE_COUNT = 3'd4;
  localparam logic [2:0] CFG_CODE_STATE = 3'd5;
  localparam logic [2:0] CFG_G1 = 3'd6;
  localparam logic [2:0] CFG_G2 = 3'd7;

  // top level
  localparam int CHANNELS_ALL = BANDS * CHANNELS;
  localparam logic [7:0] CONFIG_MAP_BASE = 8'd240;
  localparam logic [31:0] ID_VALUE = 32'h5643_0002;
  localparam int RECORD_SLOTS = 2;

endpackage
