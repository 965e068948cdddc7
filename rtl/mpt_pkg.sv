// Monopulse tracking engine parameters
package mpt_pkg;

  // sizes
  localparam int ELEMENTS = 8;
  localparam int PAIRS = 36;
  localparam int LOCAL_BINS = 16;
  localparam int WEIGHTS = 24;
  localparam int SAMPLE_BITS = 10;
  localparam int ENTRY_BITS = 16;
  localparam int WEIGHT_BITS = 12;
  localparam int ERROR_BITS = 12;
  localparam int ERR_WORD_BITS = 48;

  // memory rows
  localparam int BANK_ROW_BITS = 8;
  localparam int WEIGHT_ROWS_PER_BIN = 12;
  localparam int WEIGHT_STAGING_ROW = 192;

endpackage
