package estimator_pkg;

  // settings registers 0x0004 to 0x0007
  localparam logic [31:0] SETTINGS_RESET [4] = '{32'h0400_0EB8, 32'h0400_0400, 32'h0400_0400, 32'h1F06_0D09};
  localparam logic [31:0] SETTINGS_MASK [4] = '{32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h1F1F_1F1F};

  // merge weight of a new dump, 2^-AVERAGE_SHIFT
  localparam int AVERAGE_SHIFT = 2;

  // history and parameter memory layout
  localparam int HISTORY_WORDS = 12;
  localparam int STATE_WORD = 11;
  localparam int PARAM_WORDS = 3;

  // fit
  localparam int ITERATIONS = 8;
  localparam int LOOP_OFF = 31;

endpackage
