// Covariance bank
module mpt_cov_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // port A reads from the band read register
  input  logic        read_valid,
  input  logic [7:0]  read_row,

  // port B writes from the band write register
  input  logic        write_valid,
  input  logic [7:0]  write_row,
  input  logic [31:0] write_data,

  // read capture register
  output logic [31:0] read_data
);

  logic        read_pending;
  logic        capture_clk;
  logic [31:0] macro_read_data;

  // macro
  RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (read_valid && !scan_en),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_row),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_valid && !scan_en),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_row),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .B_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // capture enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  mpt_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // Keep the macro output straight into this register, since the access
  // leaves only about 1.4 ns at the slow corner.
  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data;
  end

  // Check for a same-row conflict on the falling edge, when the band registers
  // hold what the macro takes next. Before the first rising edge they hold
  // random values that the design never set.
  always @(negedge clk) begin
    if (read_valid && write_valid) begin
      assert (read_row != write_row);
    end
  end

endmodule
