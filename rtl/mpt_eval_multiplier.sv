// Two-stage signed multiplier
module mpt_eval_multiplier #(
  parameter int A_BITS = 18,
  parameter int B_BITS = 12,
  parameter int SLICE_BITS = 6
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            partial_enable,
  input  logic                            product_enable,
  input  logic signed [A_BITS-1:0]        a,
  input  logic signed [B_BITS-1:0]        b,
  output logic signed [A_BITS+B_BITS-1:0] product
);

  localparam int SLICES = (B_BITS + SLICE_BITS - 1) / SLICE_BITS;
  localparam int PARTIAL_BITS = A_BITS + SLICE_BITS + 1;
  localparam int PRODUCT_BITS = A_BITS + B_BITS;

  logic signed [SLICES*SLICE_BITS-1:0] b_extended;
  logic [SLICES-1:0][PARTIAL_BITS-1:0] partial_next;
  logic [SLICES-1:0][PARTIAL_BITS-1:0] partial;
  logic signed [PRODUCT_BITS-1:0]      product_next;
  logic                                partial_clk;
  logic                                product_clk;

  assign b_extended = (SLICES*SLICE_BITS)'(b);

  // Multiply a by each slice of b, lower slices unsigned
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic signed [SLICE_BITS:0] b_slice;

    if (s == SLICES - 1) begin : g_top
      assign b_slice = {b_extended[SLICES*SLICE_BITS-1], b_extended[s*SLICE_BITS +: SLICE_BITS]};
    end else begin : g_lower
      assign b_slice = {1'b0, b_extended[s*SLICE_BITS +: SLICE_BITS]};
    end

    assign partial_next[s] = PARTIAL_BITS'(a * b_slice);
  end

  // Add the weighted slice products
  always_comb begin
    product_next = '0;
    for (int s = 0; s < SLICES; s++) begin
      product_next = product_next + (PRODUCT_BITS'($signed(partial[s])) <<< (s * SLICE_BITS));
    end
  end

  mpt_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (partial_enable),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  mpt_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_enable),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= partial_next;
  end

  always_ff @(posedge product_clk) begin
    product <= product_next;
  end

endmodule
