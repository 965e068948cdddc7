// Reset synchronizer
//
// With ASYNC_ASSERT set, sync_rst_n falls at once with rst_n. Without it,
// rst_n passes through two plain flops, so sync_rst_n falls after the second
// rising clk edge that samples rst_n low and changes on clk edges only. Either
// way it rises after the second edge that samples rst_n high.
module mpt_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic clear_n;
  logic first_stage;
  logic second_stage;

  assign clear_n = ASYNC_ASSERT ? rst_n : 1'b1;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= ASYNC_ASSERT ? 1'b1 : rst_n;
      second_stage <= first_stage;
    end
  end

  // bypass in test mode so that scan controls every reset pin
  assign sync_rst_n = test_mode ? rst_n : second_stage;

endmodule
