// Radix-4 serial multiplier
module mpt_eval_serial_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic               done,
  output logic signed [35:0] product
);

  logic [3:0]         remaining;
  logic signed [17:0] multiplicand;
  logic [17:0]        multiplier;
  logic signed [19:0] digit_term;
  logic               operand_clk;

  assign done = (remaining == 4'd0);

  // Count the nine Booth digits, most significant first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (start) begin
      remaining <= 4'd9;
    end else if (!done) begin
      remaining <= remaining - 4'd1;
    end
  end

  // Select 0, a or 2a from the digit window, inverted for a negative digit
  always_comb begin
    case (multiplier[17:15])
      3'b001, 3'b010, 3'b101, 3'b110: digit_term = 20'(multiplicand);
      3'b011, 3'b100:                 digit_term = 20'(multiplicand) <<< 1;
      default:                        digit_term = '0;
    endcase
    if (multiplier[17]) begin
      digit_term = ~digit_term;
    end
  end

  mpt_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (start || !done),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  // Shift the product left by one digit and add the next term. The +1 that
  // completes a negative term goes into the two zero bits of the shift.
  always_ff @(posedge operand_clk) begin
    if (start) begin
      multiplicand <= a;
      multiplier <= b;
      product <= '0;
    end else begin
      multiplier <= {multiplier[15:0], 2'b00};
      product <= {product[33:0], 1'b0, multiplier[17]} + 36'(digit_term);
    end
  end

endmodule
