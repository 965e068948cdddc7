// Complex multiply-accumulate unit
module mpt_cmac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               operand_valid,
  input  logic               operand_first,
  input  logic               operand_last,
  input  logic               operand_conjugate,
  input  logic signed [17:0] a_real,
  input  logic signed [17:0] a_imag,
  input  logic signed [11:0] b_real,
  input  logic signed [11:0] b_imag,
  output logic               sum_valid,
  output logic signed [35:0] sum_real,
  output logic signed [31:0] sum_imag
);

  // Control pipeline
  logic [4:0] stage_valid;
  logic [4:0] stage_first;
  logic [4:0] stage_last;
  logic [4:0] stage_conjugate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      sum_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:0], operand_valid};
      sum_valid <= stage_valid[4] & stage_last[4];
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[3:0], operand_first};
    stage_last <= {stage_last[3:0], operand_last};
    stage_conjugate <= {stage_conjugate[3:0], operand_conjugate};
  end

  // Operand registers
  logic signed [17:0] held_a_real;
  logic signed [17:0] held_a_imag;
  logic signed [11:0] held_b_real;
  logic signed [11:0] held_b_imag;
  logic               operand_clk;

  mpt_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    held_a_real <= a_real;
    held_a_imag <= a_imag;
    held_b_real <= b_real;
    held_b_imag <= b_imag;
  end

  // Pre-add for three real products (Gauss), conjugating a on request
  logic signed [18:0] k1_a;
  logic signed [11:0] k1_b;
  logic signed [17:0] k2_a;
  logic signed [12:0] k2_b;
  logic signed [17:0] k3_a;
  logic signed [12:0] k3_b;
  logic               pre_add_clk;

  mpt_clock_gate u_pre_add_gate (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (pre_add_clk)
  );

  always_ff @(posedge pre_add_clk) begin
    if (stage_conjugate[0]) begin
      k1_a <= 19'(held_a_real) - 19'(held_a_imag);
    end else begin
      k1_a <= 19'(held_a_real) + 19'(held_a_imag);
    end
    k1_b <= held_b_real;
    k2_a <= held_a_real;
    k2_b <= 13'(held_b_imag) - 13'(held_b_real);
    k3_a <= held_a_imag;
    k3_b <= 13'(held_b_real) + 13'(held_b_imag);
  end

  // Real products k1 = br(ar + ai), k2 = ar(bi - br), k3 = ai(br + bi)
  logic signed [30:0] k1;
  logic signed [30:0] k2;
  logic signed [30:0] k3;

  mpt_eval_multiplier #(
    .A_BITS     (19),
    .B_BITS     (12),
    .SLICE_BITS (6)
  ) u_k1 (
    .clk            (clk),
    .scan_en        (scan_en),
    .partial_enable (stage_valid[1]),
    .product_enable (stage_valid[2]),
    .a              (k1_a),
    .b              (k1_b),
    .product        (k1)
  );

  mpt_eval_multiplier #(
    .A_BITS     (18),
    .B_BITS     (13),
    .SLICE_BITS (7)
  ) u_k2 (
    .clk            (clk),
    .scan_en        (scan_en),
    .partial_enable (stage_valid[1]),
    .product_enable (stage_valid[2]),
    .a              (k2_a),
    .b              (k2_b),
    .product        (k2)
  );

  mpt_eval_multiplier #(
    .A_BITS     (18),
    .B_BITS     (13),
    .SLICE_BITS (7)
  ) u_k3 (
    .clk            (clk),
    .scan_en        (scan_en),
    .partial_enable (stage_valid[1]),
    .product_enable (stage_valid[2]),
    .a              (k3_a),
    .b              (k3_b),
    .product        (k3)
  );

  // Combine the three products
  logic signed [31:0] term_real;
  logic signed [31:0] term_imag;
  logic               term_clk;
  logic               sum_clk;

  mpt_clock_gate u_term_gate (
    .clk       (clk),
    .enable    (stage_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  always_ff @(posedge term_clk) begin
    if (stage_conjugate[3]) begin
      term_real <= 32'(k1) + 32'(k3);
    end else begin
      term_real <= 32'(k1) - 32'(k3);
    end
    term_imag <= 32'(k1) + 32'(k2);
  end

  // Accumulate
  mpt_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (stage_valid[4]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (stage_first[4]) begin
      sum_real <= 36'(term_real);
      sum_imag <= term_imag;
    end else begin
      sum_real <= sum_real + 36'(term_real);
      sum_imag <= sum_imag + term_imag;
    end
  end

endmodule
