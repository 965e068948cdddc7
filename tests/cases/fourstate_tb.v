// Four-state reset check
`timescale 1ns / 1ps
module fourstate_tb;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  reg  [159:0] snap_in_tdata;
  reg  [6:0]   snap_in_tuser;
  reg  [47:0]  err_in_data;
  wire [7:0]   scan_out;
  wire         err_in_ready;
  wire [159:0] snap_out_tdata;
  wire [6:0]   snap_out_tuser;
  wire         snap_out_tvalid;
  wire [47:0]  err_out_data;
  wire         err_out_valid;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  integer      cycle;
  integer      failures = 0;
  reg          skip_reset;

  mpt dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .snap_in_tdata   (snap_in_tdata),
    .snap_in_tuser   (snap_in_tuser),
    .snap_in_tvalid  (1'b0),
    .err_in_data     (err_in_data),
    .err_in_valid    (1'b0),
    .err_in_ready    (err_in_ready),
    .snap_out_tdata  (snap_out_tdata),
    .snap_out_tuser  (snap_out_tuser),
    .snap_out_tvalid (snap_out_tvalid),
    .err_out_data    (err_out_data),
    .err_out_valid   (err_out_valid),
    .err_out_ready   (1'b1),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'h000),
    .apb_pwdata      (32'h0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // clocks, unrelated phases
  always #3.759 clk = !clk;
  always #10.0 pclk = !pclk;

  // report a control output that is not 0 or 1
  task check_control;
    begin
      if (^{scan_out, err_in_ready, snap_out_tvalid, err_out_valid, apb_pready, apb_pslverr} === 1'bx) begin
        failures = failures + 1;
        if (failures <= 5) begin
          $display("fourstate: cycle %0d unknown control output: scan_out %b err_in_ready %b snap_out_tvalid %b err_out_valid %b apb_pready %b apb_pslverr %b",
                   cycle, scan_out, err_in_ready, snap_out_tvalid, err_out_valid, apb_pready, apb_pslverr);
        end
      end
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    snap_in_tdata = {160{1'bx}};
    snap_in_tuser = {7{1'bx}};
    err_in_data = {48{1'bx}};

    // hold both resets for ten core cycles, or never assert them
    if (skip_reset) begin
      rst_n = 1'b1;
      presetn = 1'b1;
      $display("fourstate: resets are never asserted in this case");
    end
    for (cycle = 0; cycle < 10; cycle = cycle + 1) begin
      @(posedge clk);
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("fourstate: resets released at %0t", $time);

    // check every core cycle through the clear after reset
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      check_control;
    end

    if (failures == 0) begin
      $display("fourstate: PASS, no control output unknown in 400 cycles after reset");
    end else begin
      $display("fourstate: FAIL, %0d cycles with an unknown control output", failures);
    end
    $finish;
  end

endmodule
