// Monopulse tracking engine
module mpt #(
  parameter int LANES = 6
) (
  // core clock and reset, south edge
  input  logic         clk,
  input  logic         rst_n,

  // scan, south edge
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // snapshot bus in, west edge
  input  logic [159:0] snap_in_tdata,
  input  logic [6:0]   snap_in_tuser,
  input  logic         snap_in_tvalid,

  // error chain in, west edge
  input  logic [47:0]  err_in_data,
  input  logic         err_in_valid,
  output logic         err_in_ready,

  // snapshot bus out, east edge
  output logic [159:0] snap_out_tdata,
  output logic [6:0]   snap_out_tuser,
  output logic         snap_out_tvalid,

  // error chain out, east edge
  output logic [47:0]  err_out_data,
  output logic         err_out_valid,
  input  logic         err_out_ready,

  // APB, north edge
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

endmodule
