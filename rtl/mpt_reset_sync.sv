// Reset synchronizer
//
// sync_rst_n is asserted asynchronously with rst_n and released after the
// second rising clk edge that samples rst_n high. port_rst_n follows rst_n
// through two plain flops, so it is asserted and released on clk edges only:
// it falls after the second rising edge that samples rst_n low and rises
// after the second edge that samples it high, with sync_rst_n. The edge port
// registers take it as a synchronous reset, so a running neighbour never
// sees them change between clk edges.
module mpt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n,
  output logic port_rst_n
);

  logic first_stage;
  logic second_stage;
  logic port_first_stage;
  logic port_second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  always_ff @(posedge clk) begin
    port_first_stage <= rst_n;
    port_second_stage <= port_first_stage;
  end

  // bypass in test mode so that scan controls every reset pin
  assign sync_rst_n = test_mode ? rst_n : second_stage;
  assign port_rst_n = test_mode ? rst_n : port_second_stage;

endmodule
