// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  localparam integer MARGIN = 16;
  localparam real HALF_PERIOD = 20.0;

  reg       clk = 1'b0;
  reg       pclk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  // Hold the resets inactive and the functional inputs low
  mpt dut (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (1'b1),
    .presetn        (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .snap_in_tvalid (1'b0),
    .snap_in_tdata  (160'd0),
    .snap_in_tuser  (7'd0),
    .err_in_valid   (1'b0),
    .err_in_data    (48'd0),
    .err_out_ready  (1'b0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0)
  );

`include "scan_chains.svh"

  reg [MAX_LENGTH-1:0] expected [0:7];
  reg [MAX_LENGTH-1:0] state;
  reg [MAX_LENGTH-1:0] filled;
  reg [2*MAX_LENGTH+2*MARGIN-1:0] observed [0:7];
  integer checked [0:7];
  integer port_errors [0:7];
  integer flop_errors [0:7];
  integer flops = 0;
  integer failed_chains = 0;
  string failed_list = "";

  // Alternating bits, then a single one at an offset that differs between chains
  function automatic reg stream_bit(input integer chain, input integer cycle);
    integer walk;
    walk = cycle - chain_length(chain) - MARGIN;
    if (walk < 0)
      stream_bit = (cycle + chain) % 2;
    else
      stream_bit = (walk == chain);
  endfunction

  // Find the delay at which scan_out repeats scan_in
  function automatic integer measured_latency(input integer chain, input integer cycles);
    integer delay;
    integer cycle;
    reg match;
    measured_latency = -1;
    for (delay = chain_length(chain) - MARGIN; delay <= chain_length(chain) + MARGIN; delay++) begin
      match = (delay >= 1 && measured_latency < 0);
      for (cycle = delay - 1; cycle < cycles && match; cycle++)
        if (observed[chain][cycle] !== stream_bit(chain, cycle + 1 - delay))
          match = 1'b0;
      if (match)
        measured_latency = delay;
    end
  endfunction

  // Check one chain after a shift edge
  task automatic check_chain(input integer chain, input integer cycle);
    integer length;
    integer position;
    integer first;
    reg wanted;
    length = chain_length(chain);
    expected[chain] = {expected[chain][MAX_LENGTH-2:0], stream_bit(chain, cycle)};

    // Compare every loaded flop with the model
    filled = {MAX_LENGTH{1'b1}} >> (MAX_LENGTH - (cycle + 1 < length ? cycle + 1 : length));
    sample_chain(chain, state);
    if (((state ^ expected[chain]) & filled) !== {MAX_LENGTH{1'b0}}) begin
      if (flop_errors[chain] == 0) begin
        first = -1;
        for (position = 0; first < 0 && position < length; position++)
          if (filled[position] && state[position] !== expected[chain][position])
            first = position;
        $display("scan_shift: chain %0d, edge %0d: flop %0d (%0s) holds %b, expected %b",
                 chain, cycle + 1, first, flop_name(chain, first), state[first], expected[chain][first]);
      end
      flop_errors[chain]++;
    end

    // Compare scan_out with the bit shifted in one chain length earlier
    observed[chain][cycle] = scan_out[chain_out(chain)];
    if (cycle + 1 >= length) begin
      wanted = stream_bit(chain, cycle + 1 - length);
      checked[chain]++;
      if (scan_out[chain_out(chain)] !== wanted) begin
        if (port_errors[chain] == 0)
          $display("scan_shift: chain %0d, edge %0d: scan_out[%0d] is %b, expected %b (bit %0d shifted in)",
                   chain, cycle + 1, chain_out(chain), scan_out[chain_out(chain)], wanted, cycle + 1 - length);
        port_errors[chain]++;
      end
    end
  endtask

  // Shift every chain of one clock while the other clock stays low
  task automatic shift(input integer on_pclk);
    integer chain;
    integer cycle;
    integer cycles;
    integer latency;
    string clock_name;
    string latency_text;
    clock_name = on_pclk ? "pclk" : "clk";
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain++)
      if (chain_on_pclk(chain) == on_pclk && 2 * (chain_length(chain) + MARGIN) > cycles)
        cycles = 2 * (chain_length(chain) + MARGIN);
    $display("scan_shift: shifting the %0s chains for %0d cycles", clock_name, cycles);

    for (cycle = 0; cycle < cycles; cycle++) begin
      for (chain = 0; chain < CHAINS; chain++)
        if (chain_on_pclk(chain) == on_pclk)
          scan_in[chain_in(chain)] = stream_bit(chain, cycle);
      #(HALF_PERIOD);
      if (on_pclk)
        pclk = 1'b1;
      else
        clk = 1'b1;
      #(HALF_PERIOD - 1.0);
      for (chain = 0; chain < CHAINS; chain++)
        if (chain_on_pclk(chain) == on_pclk)
          check_chain(chain, cycle);
      #1.0;
      if (on_pclk)
        pclk = 1'b0;
      else
        clk = 1'b0;
      if ((cycle + 1) % 500 == 0)
        $display("scan_shift: %0s edge %0d of %0d", clock_name, cycle + 1, cycles);
    end

    // Report each chain
    for (chain = 0; chain < CHAINS; chain++)
      if (chain_on_pclk(chain) == on_pclk) begin
        latency = measured_latency(chain, cycles);
        flops += chain_length(chain);
        if (port_errors[chain] == 0 && flop_errors[chain] == 0 && latency == chain_length(chain))
          $display("scan_shift: chain %0d on %0s, length %0d, latency %0d: PASS (%0d bits at scan_out[%0d])",
                   chain, clock_name, chain_length(chain), latency, checked[chain], chain_out(chain));
        else begin
          if (latency < 0)
            latency_text = $sformatf("outside %0d to %0d", chain_length(chain) - MARGIN, chain_length(chain) + MARGIN);
          else
            latency_text = $sformatf("%0d", latency);
          $display("scan_shift: chain %0d on %0s, length %0d, latency %0s: FAIL (%0d of %0d bits wrong at scan_out[%0d], %0d edges with a flop wrong)",
                   chain, clock_name, chain_length(chain), latency_text,
                   port_errors[chain], checked[chain], chain_out(chain), flop_errors[chain]);
          failed_chains++;
          failed_list = {failed_list, $sformatf(" %0d", chain)};
        end
      end
  endtask

  initial begin
    for (integer chain = 0; chain < 8; chain++) begin
      expected[chain] = '0;
      observed[chain] = '0;
      checked[chain] = 0;
      port_errors[chain] = 0;
      flop_errors[chain] = 0;
    end
    shift(1);
    shift(0);
    if (failed_chains == 0)
      $display("scan_shift: PASS, %0d chains, %0d flops", CHAINS, flops);
    else
      $display("scan_shift: FAIL, chains%0s", failed_list);
    $finish(0);
  end

endmodule
