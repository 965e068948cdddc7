// Covariance update lane
module mpt_lane #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // pair from the scheduler issue register
  input  logic                   issue_valid,
  input  logic [2:0]             issue_bank,
  input  logic [7:0]             issue_row,
  input  logic [19:0]            issue_sample_i,
  input  logic [19:0]            issue_sample_j,
  input  logic [3:0]             issue_forget_shift,
  input  logic [2:0]             issue_product_shift,

  // bank capture registers
  input  logic [LANES-1:0][31:0] bank_read_data,

  // updated entry to the crossbar
  output logic                   write_valid,
  output logic [2:0]             write_bank,
  output logic [7:0]             write_row,
  output logic [31:0]            write_data
);

  // saturate a scaled product to Q1.15
  function automatic logic [15:0] clamp_product(input logic [24:0] value);
    if ((value[24:15] == '0) || (value[24:15] == '1)) begin
      return value[15:0];
    end
    return value[24] ? 16'h8000 : 16'h7fff;
  endfunction

  // round half to even, as {quotient, round up}
  function automatic logic [17:0] round_shift(input logic [16:0] difference, input logic [3:0] shift);
    logic [16:0] quotient;
    logic [16:0] half;
    logic [16:0] below;
    logic        guard;
    logic        sticky;
    quotient = 17'($signed(difference) >>> shift);
    half = (17'd1 << shift) >> 1;
    below = ((17'd1 << shift) - 17'd1) >> 1;
    guard = |(difference & half);
    sticky = |(difference & below);
    return {quotient, guard && (sticky || quotient[0])};
  endfunction

  // add the step and saturate
  function automatic logic [15:0] accumulate(input logic [15:0] entry, input logic [17:0] step);
    logic [17:0] total;
    total = {entry[15], entry[15], entry} + {step[17], step[17:1]} + 18'(step[0]);
    if ((total[17:15] == '0) || (total[17:15] == '1)) begin
      return total[15:0];
    end
    return total[17] ? 16'h8000 : 16'h7fff;
  endfunction

  logic [6:1] stage_valid;
  logic [6:1] stage_enable;
  logic [6:1] stage_clk;

  logic [6:1][2:0] stage_bank;
  logic [6:1][7:0] stage_row;
  logic [4:1][3:0] stage_forget_shift;
  logic [3:1][2:0] stage_product_shift;

  logic [19:0]        sample_i;
  logic [19:0]        sample_j;
  logic signed [9:0]  sample_i_real;
  logic signed [9:0]  sample_i_imag;
  logic signed [5:0]  sample_j_real_low;
  logic signed [5:0]  sample_j_imag_low;
  logic signed [4:0]  sample_j_real_high;
  logic signed [4:0]  sample_j_imag_high;
  logic signed [14:0] product_real_real_low;
  logic signed [14:0] product_imag_imag_low;
  logic signed [14:0] product_imag_real_low;
  logic signed [14:0] product_real_imag_low;
  logic signed [14:0] product_real_real_high;
  logic signed [14:0] product_imag_imag_high;
  logic signed [14:0] product_imag_real_high;
  logic signed [14:0] product_real_imag_high;
  logic signed [20:0] sum_real;
  logic signed [20:0] sum_imag;
  logic signed [24:0] scaled_real;
  logic signed [24:0] scaled_imag;
  logic [31:0]        scaled_entry;
  logic [31:0]        product_entry;
  logic [LANES-1:0]   read_select;
  logic [31:0]        read_word;
  logic [31:0]        old_entry;
  logic [31:0]        kept_entry;
  logic [16:0]        difference_real;
  logic [16:0]        difference_imag;
  logic [17:0]        step_real;
  logic [17:0]        step_imag;

  // stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], issue_valid};
    end
  end

  // gate each stage on the valid before it
  assign stage_enable = {stage_valid[5:1], issue_valid};

  for (genvar stage = 1; stage <= 6; stage++) begin : g_stage_gate
    mpt_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // take the pair from the issue register
  always_ff @(posedge stage_clk[1]) begin
    sample_i <= issue_sample_i;
    sample_j <= issue_sample_j;
    stage_bank[1] <= issue_bank;
    stage_row[1] <= issue_row;
    stage_forget_shift[1] <= issue_forget_shift;
    stage_product_shift[1] <= issue_product_shift;
  end

  // form partial products
  // Each product is split on x_j into 5-bit halves and summed in the next
  // stage, which keeps every multiply and adder tree well inside one cycle.
  assign sample_i_real = $signed(sample_i[9:0]);
  assign sample_i_imag = $signed(sample_i[19:10]);
  assign sample_j_real_low = $signed({1'b0, sample_j[4:0]});
  assign sample_j_real_high = $signed(sample_j[9:5]);
  assign sample_j_imag_low = $signed({1'b0, sample_j[14:10]});
  assign sample_j_imag_high = $signed(sample_j[19:15]);

  always_ff @(posedge stage_clk[2]) begin
    product_real_real_low <= 15'(sample_i_real * sample_j_real_low);
    product_imag_imag_low <= 15'(sample_i_imag * sample_j_imag_low);
    product_imag_real_low <= 15'(sample_i_imag * sample_j_real_low);
    product_real_imag_low <= 15'(sample_i_real * sample_j_imag_low);
    product_real_real_high <= 15'(sample_i_real * sample_j_real_high);
    product_imag_imag_high <= 15'(sample_i_imag * sample_j_imag_high);
    product_imag_real_high <= 15'(sample_i_imag * sample_j_real_high);
    product_real_imag_high <= 15'(sample_i_real * sample_j_imag_high);
    stage_bank[2] <= stage_bank[1];
    stage_row[2] <= stage_row[1];
    stage_forget_shift[2] <= stage_forget_shift[1];
    stage_product_shift[2] <= stage_product_shift[1];
  end

  // sum the partial products
  always_ff @(posedge stage_clk[3]) begin
    sum_real <= 21'(product_real_real_low) + 21'(product_imag_imag_low) + ((21'(product_real_real_high) + 21'(product_imag_imag_high)) <<< 5);
    sum_imag <= 21'(product_imag_real_low) - 21'(product_real_imag_low) + ((21'(product_imag_real_high) - 21'(product_real_imag_high)) <<< 5);
    for (int bank = 0; bank < LANES; bank++) begin
      read_select[bank] <= (stage_bank[2] == 3'(bank));
    end
    stage_bank[3] <= stage_bank[2];
    stage_row[3] <= stage_row[2];
    stage_forget_shift[3] <= stage_forget_shift[2];
    stage_product_shift[3] <= stage_product_shift[2];
  end

  // scale the product to Q1.15
  // Shifting left by 7 and then right by 10 - PRODUCT_SHIFT gives
  // (p << PRODUCT_SHIFT) >>> 3 exactly in one arithmetic shift.
  assign scaled_real = 25'($signed({sum_real, 7'd0}) >>> (4'd10 - 4'(stage_product_shift[3])));
  assign scaled_imag = 25'($signed({sum_imag, 7'd0}) >>> (4'd10 - 4'(stage_product_shift[3])));
  assign scaled_entry = {clamp_product(scaled_imag), clamp_product(scaled_real)};

  // select the old entry
  always_comb begin
    read_word = '0;
    for (int bank = 0; bank < LANES; bank++) begin
      read_word = read_word | (bank_read_data[bank] & {32{read_select[bank]}});
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    product_entry <= scaled_entry;
    old_entry <= read_word;
    stage_bank[4] <= stage_bank[3];
    stage_row[4] <= stage_row[3];
    stage_forget_shift[4] <= stage_forget_shift[3];
  end

  // round the difference
  assign difference_real = {product_entry[15], product_entry[15:0]} - {old_entry[15], old_entry[15:0]};
  assign difference_imag = {product_entry[31], product_entry[31:16]} - {old_entry[31], old_entry[31:16]};

  always_ff @(posedge stage_clk[5]) begin
    step_real <= round_shift(difference_real, stage_forget_shift[4]);
    step_imag <= round_shift(difference_imag, stage_forget_shift[4]);
    kept_entry <= old_entry;
    stage_bank[5] <= stage_bank[4];
    stage_row[5] <= stage_row[4];
  end

  // add and saturate
  always_ff @(posedge stage_clk[6]) begin
    write_data <= {accumulate(kept_entry[31:16], step_imag), accumulate(kept_entry[15:0], step_real)};
    stage_bank[6] <= stage_bank[5];
    stage_row[6] <= stage_row[5];
  end

  assign write_valid = stage_valid[6];
  assign write_bank = stage_bank[6];
  assign write_row = stage_row[6];

endmodule
