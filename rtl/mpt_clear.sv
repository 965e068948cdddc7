// Clear engine
module mpt_clear
  import mpt_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clear_write_valid,
  output logic [7:0] clear_write_row,
  output logic       ready
);

  localparam int CLEAR_ROWS = bank_used_rows(LANES) > WEIGHT_USED_ROWS ? bank_used_rows(LANES) : WEIGHT_USED_ROWS;
  localparam logic [7:0] LAST_ROW = 8'(CLEAR_ROWS - 1);

  // Write one row a cycle from the first cycle after reset, then stop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_write_valid <= 1'b1;
      clear_write_row <= '0;
      ready <= 1'b0;
    end else if (clear_write_valid) begin
      clear_write_valid <= clear_write_row != LAST_ROW;
      clear_write_row <= clear_write_row + 8'd1;
      ready <= clear_write_row == LAST_ROW;
    end
  end

endmodule
