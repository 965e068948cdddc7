// Weight memory
module mpt_weight_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic        memory_enable;
  logic [63:0] ram_data;
  logic        read_pending;
  logic        capture_clk;

  // Keep the macro disabled while shifting
  assign memory_enable = (read | write) & ~scan_en;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (row),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (ram_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Mark the cycle in which read data leaves the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  // Capture read data beside the macro
  mpt_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= ram_data;
  end

endmodule
