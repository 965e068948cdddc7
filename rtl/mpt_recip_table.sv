// Reciprocal square table
module mpt_recip_table (
  input  logic [6:0]  index,
  output logic [16:0] value
);

  // Round 2^30 / (128 + n)^2 to the nearest integer
  function automatic logic [127:0][16:0] build_table();
    logic [127:0][16:0] entries;
    logic [63:0] square;
    for (int n = 0; n < 128; n++) begin
      square = 64'(128 + n) * 64'(128 + n);
      entries[n] = 17'(((64'd1 << 31) + square) / (square << 1));
    end
    return entries;
  endfunction

  localparam logic [127:0][16:0] TABLE = build_table();

  assign value = TABLE[index];

endmodule
