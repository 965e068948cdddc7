// Covariance bank macro model with a same-row check
package mpt_bank_check_pkg;
  int checked_banks = 0;
endpackage

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,

  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

`ifdef FUNCTIONAL

  // kit's behavioural core
  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_2P_behavioral_bm_bist (.*);

  // count this bank for the testbench
  initial begin
    mpt_bank_check_pkg::checked_banks++;
  end

  // Stop the run when both ports access one row in one cycle, because the
  // macro leaves the read data of such a cycle undefined while the core model
  // returns the old word. Both ports are sampled on the falling edge, when
  // they already hold what the next rising edge takes.
  always @(negedge A_CLK) begin
    if (A_MEN && B_MEN && (A_WEN || B_WEN) && A_ADDR == B_ADDR) begin
      $display("BENCH FAIL %m: port A and port B access row %0d at %0.3f ns", A_ADDR, $realtime);
      $finish;
    end
  end

`endif

endmodule
