// Reciprocal square table
module mpt_recip_table (
  input  logic [6:0]  index,
  output logic [16:0] value
);

  // Round 2^30 / (128 + n)^2 to the nearest integer
  function automatic logic [16:0] entry_value(input int n);
    logic [63:0] square;
    square = 64'(128 + n) * 64'(128 + n);
    return 17'(((64'd1 << 31) + square) / (square << 1));
  endfunction

  logic [16:0] entries [128];

  for (genvar n = 0; n < 128; n++) begin : g_entry
    localparam logic [16:0] VALUE = entry_value(n);

    assign entries[n] = VALUE;
  end

  assign value = entries[index];

endmodule
