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
  localparam int ERROR_WORD_BITS = 48;

  // memory rows
  localparam int WEIGHT_ROWS_PER_BIN = 12;
  localparam int WEIGHT_STAGING_ROW = 192;
  localparam int WEIGHT_USED_ROWS = 204;

  // rows of one bin in every bank
  function automatic int rows_per_bin(input int lanes);
    return (PAIRS + lanes - 1) / lanes;
  endfunction

  // bank of pair p
  function automatic int bank_of_pair(input int pair, input int lanes);
    return pair % lanes;
  endfunction

  // row of entry (bin, pair)
  function automatic int row_of_entry(input int bin, input int pair, input int lanes);
    return bin * rows_per_bin(lanes) + pair / lanes;
  endfunction

  // first row of the capture copy
  function automatic int capture_row(input int lanes);
    return LOCAL_BINS * rows_per_bin(lanes);
  endfunction

  // rows cleared after reset
  function automatic int bank_used_rows(input int lanes);
    return (LOCAL_BINS + 1) * rows_per_bin(lanes);
  endfunction

endpackage
