// Top-level testbench of mpt
module mpt_tb;
  import mpt_model_pkg::*;

  // Registers and windows
  localparam logic [11:0] ADDR_CTRL = 12'hF00;
  localparam logic [11:0] ADDR_LANE_ENABLE = 12'hF04;
  localparam logic [11:0] ADDR_EVAL_CTRL = 12'hF08;
  localparam logic [11:0] ADDR_EVAL_INTERVAL = 12'hF0C;
  localparam logic [11:0] ADDR_CAPTURE = 12'hF10;
  localparam logic [11:0] ADDR_WEIGHT_COMMIT = 12'hF14;
  localparam logic [11:0] ADDR_STATUS = 12'hF18;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'hF1C;
  localparam logic [11:0] ADDR_BRIDGE_STATUS = 12'hF20;
  localparam logic [11:0] ADDR_CAPTURE_WINDOW = 12'hF40;
  localparam logic [11:0] ADDR_WEIGHTS = 12'h900;

  localparam int STATUS_READY = 0;
  localparam int STATUS_EVAL_BUSY = 1;
  localparam int STATUS_EVAL_PENDING = 2;
  localparam int STATUS_CAPTURE_BUSY = 3;
  localparam int STATUS_COMMIT_BUSY = 4;
  localparam int STATUS_STAGED = 5;
  localparam int STATUS_IDLE = 6;

  localparam int LANES = 6;
  localparam logic [31:0] ALL_LANES = 32'h3F;

  // Model bookkeeping sizes
  localparam int HISTORY = 1024;
  localparam int VERSIONS = 64;

  // A snapshot accepted at cycle c has finished its last write by c + 48,
  // with two snapshots ahead of it in the buffer and scheduler.
  localparam longint SETTLE = 48;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Clocks
  real period_ns = 7.518;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Offset the APB clock so that its edges stay clear of the core clock's
  initial begin
    #3.3;
    forever begin
      #10.0;
      pclk = ~pclk;
    end
  end

  // Ports
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [159:0] snap_in_tdata = '0;
  logic [6:0]   snap_in_tuser = '0;
  logic         snap_in_tvalid = 1'b0;
  logic [47:0]  err_in_data = '0;
  logic         err_in_valid = 1'b0;
  logic         err_in_ready;
  logic [159:0] snap_out_tdata;
  logic [6:0]   snap_out_tuser;
  logic         snap_out_tvalid;
  logic [47:0]  err_out_data;
  logic         err_out_valid;
  logic         err_out_ready = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  mpt dut (.*);

  // Run state
  string  test_name = "workload";
  longint cycle = 0;
  longint pcycle = 0;
  longint core_release = NEVER;
  longint apb_release = NEVER;
  bit     checking = 1'b0;
  real    watchdog_ns = 200000.0;

  // Configuration as the bench knows it
  bit     tb_enable = 1'b0;
  bit     tb_ready = 1'b0;
  int     tb_bin_select = 0;
  int     tb_forget = 0;
  int     tb_product = 0;
  int     tb_interval = 0;
  int     interval_count = 0;
  bit     owned_hold = 1'b0;

  // Covariance history per bin
  cov_t   cov_hist [LOCAL_BINS][HISTORY];
  longint accept_cycle [LOCAL_BINS][HISTORY];
  int     cov_count [LOCAL_BINS];
  longint accepted_total = 0;

  // Weight versions per bin
  weights_t weight_hist [LOCAL_BINS][VERSIONS];
  longint   weight_start [LOCAL_BINS][VERSIONS];
  longint   weight_done [LOCAL_BINS][VERSIONS];
  int       weight_count [LOCAL_BINS];
  weights_t staged_weights = '0;
  logic [23:0] staged_flags = '0;
  int       staged_bin = 0;

  // Snapshot traffic
  bit     traffic_on = 1'b0;
  int     traffic_period = 8;
  int     traffic_count = 0;
  bit     foreign_snapshots = 1'b1;
  int     owned_bins [$];
  int     owned_index = 0;
  int     snapshot_level = -1;
  longint last_owned_cycle = 0;
  longint min_owned_interval = NEVER;
  longint owned_sent = 0;
  event   owned_sent_event;
  snapshot_t   direct_data [$];
  logic [6:0]  direct_user [$];
  bit          direct_model [$];
  longint      last_owned_sample = 0;

  // Snapshot pass-through
  snapshot_t   expect_data [$];
  logic [6:0]  expect_user [$];
  longint      expect_cycle [$];
  longint      passthrough_max = 0;
  longint      passthrough_count = 0;

  // Error chain
  logic [47:0] send_words [$];
  logic [47:0] foreign_words [$];
  longint      foreign_cycle [$];
  int          foreign_sequence = 0;
  int          foreign_every = 0;
  int          ready_mode = 0;
  int          ready_percent = 100;
  bit          last_out_valid = 1'b0;
  bit          last_out_ready = 1'b0;
  logic [47:0] last_out_data = '0;
  longint      error_passthrough = -1;
  bit          probe_passthrough = 1'b0;
  bit          expect_release_word = 1'b0;
  int          source_log [$];

  // Evaluations
  longint eval_low [$];
  int     eval_select [$];
  int     eval_next_bin = 0;
  int     evals_done = 0;
  int     starts_merged = 0;
  int     local_words = 0;
  longint last_local_cycle = 0;
  longint eval_word_cycle [LOCAL_BINS];

  // APB
  longint apb_start = 0;
  longint apb_end = 0;
  int     apb_accesses = 0;

  // Stop the run
  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.0f ns, cycle %0d, test %s", $realtime, cycle, test_name));
      end
    end
  end

  // ------------------------------------------------------------------
  // Model bookkeeping
  // ------------------------------------------------------------------

  // Clear the model as rst_n does
  task automatic reset_model();
    for (int bin = 0; bin < LOCAL_BINS; bin++) begin
      cov_count[bin] = 0;
      cov_hist[bin][0] = '0;
      accept_cycle[bin][0] = 0;
      weight_count[bin] = 1;
      weight_hist[bin][0] = '0;
      weight_start[bin][0] = 0;
      weight_done[bin][0] = 0;
    end
    staged_flags = '0;
    staged_bin = 0;
    staged_weights = '0;
    tb_enable = 1'b0;
    tb_ready = 1'b0;
    tb_bin_select = 0;
    tb_forget = 0;
    tb_product = 0;
    tb_interval = 0;
    interval_count = 0;
  endtask

  // Apply an accepted snapshot
  task automatic accept_snapshot(input int bin, input snapshot_t data, input longint sample);
    int count;
    count = cov_count[bin] + 1;
    cov_hist[bin][count % HISTORY] = cov_update(cov_hist[bin][(count - 1) % HISTORY], data, tb_product, tb_forget);
    accept_cycle[bin][count % HISTORY] = sample;
    cov_count[bin] = count;
    accepted_total++;

    // count toward automatic starts
    if (tb_interval != 0) begin
      interval_count++;
      if (interval_count == tb_interval) begin
        interval_count = 0;
        register_start(sample);
      end
    end
  endtask

  // Number of updates of a bin accepted before a cycle
  function automatic int updates_before(input int bin, input longint limit);
    int count;
    count = cov_count[bin];
    while (count > 0 && accept_cycle[bin][count % HISTORY] >= limit) begin
      count--;
      if (count <= cov_count[bin] - HISTORY) begin
        fail($sformatf("history of bin %0d too short", bin));
      end
    end
    return count;
  endfunction

  // Weight version in force
  function automatic weights_t weights_now(input int bin);
    return weight_hist[bin][(weight_count[bin] - 1) % VERSIONS];
  endfunction

  // Versions an access in a window may have seen
  function automatic bit version_possible(input int bin, input int version, input longint low, input longint high);
    if (version < 0 || version < weight_count[bin] - VERSIONS + 1) begin
      return 1'b0;
    end
    if (weight_start[bin][version % VERSIONS] > high) begin
      return 1'b0;
    end
    if (version + 1 < weight_count[bin] && weight_done[bin][(version + 1) % VERSIONS] < low) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // Evaluations and error words
  // ------------------------------------------------------------------

  // Record an evaluation start, or merge it into the pending one
  task automatic register_start(input longint low);
    if (eval_low.size() < 2) begin
      eval_low.push_back(low);
      eval_select.push_back(tb_bin_select);
    end
    else begin
      starts_merged++;
    end
  endtask

  // Check a local error word against every state it may have used
  task automatic check_local_word(input logic [47:0] word, input longint now);
    int bin;
    int first;
    int last;
    int candidates;
    bit found;
    logic [47:0] expected;
    if (eval_low.size() == 0) begin
      fail($sformatf("unexpected error word %012h on err_out at cycle %0d", word, now));
    end
    bin = eval_next_bin;
    first = updates_before(bin, eval_low[0] - SETTLE);
    last = updates_before(bin, now + 1);
    found = 1'b0;
    candidates = 0;
    expected = 'x;
    for (int version = weight_count[bin] - 1; version >= 0 && !found; version--) begin
      if (version_possible(bin, version, eval_low[0], now)) begin
        for (int count = last; count >= first && !found; count--) begin
          expected = error_word(cov_hist[bin][count % HISTORY], weight_hist[bin][version % VERSIONS], bin, eval_select[0]);
          candidates++;
          if (expected == word) begin
            found = 1'b1;
          end
        end
      end
    end
    if (!found) begin
      fail($sformatf("error word of bin %0d is %012h at cycle %0d, model gives %012h (%0d candidates, updates %0d to %0d)",
                     bin, word, now, expected, candidates, first, last));
    end
    eval_word_cycle[bin] = now;
    local_words++;
    last_local_cycle = now;
    eval_next_bin++;
    if (eval_next_bin == LOCAL_BINS) begin
      eval_next_bin = 0;
      evals_done++;
      void'(eval_low.pop_front());
      void'(eval_select.pop_front());
    end
  endtask

  // Sort a word from err_out by its source
  task automatic take_error_word(input logic [47:0] word, input longint now);
    if (foreign_words.size() > 0 && foreign_words[0] == word) begin
      if (probe_passthrough) begin
        error_passthrough = now - foreign_cycle[0];
        probe_passthrough = 1'b0;
      end
      void'(foreign_words.pop_front());
      void'(foreign_cycle.pop_front());
      source_log.push_back(0);
    end
    else begin
      check_local_word(word, now);
      source_log.push_back(1);
    end
  endtask

  // Make a word as a western instance would send it
  function automatic logic [47:0] foreign_word();
    logic [6:0] bin;
    logic [24:0] body;
    bin[6:3] = 4'($urandom_range(0, 15));
    bin[2:0] = 3'((tb_bin_select + 1 + $urandom_range(0, 6)) % 8);
    body = 25'($urandom());
    foreign_sequence++;
    return {bin, body, 16'(foreign_sequence)};
  endfunction

  // ------------------------------------------------------------------
  // Clock-domain monitors, sampled at the rising edge
  // ------------------------------------------------------------------

  always @(posedge pclk) begin
    pcycle++;
  end

  always @(posedge clk) begin
    longint edge_index;
    cycle++;
    edge_index = cycle - core_release + 1;

    if (checking) begin
      // hold the ports low in reset
      if (rst_n !== 1'b1) begin
        if (snap_out_tvalid !== 1'b0 || err_out_valid !== 1'b0 || err_in_ready !== 1'b0) begin
          fail($sformatf("ports not held low in rst_n at cycle %0d", cycle));
        end
      end

      // keep the first cycles after release
      if (rst_n === 1'b1 && edge_index >= 1 && edge_index <= 3) begin
        if (err_in_ready !== 1'b0) begin
          fail($sformatf("err_in_ready high at edge %0d after rst_n", edge_index));
        end
        if (err_out_valid !== 1'b0) begin
          fail($sformatf("err_out_valid high at edge %0d after rst_n", edge_index));
        end
      end
      if (rst_n === 1'b1 && edge_index == 4 && expect_release_word) begin
        if (err_in_ready !== 1'b1 || err_in_valid !== 1'b1) begin
          fail("err_in word not accepted at edge 4 after rst_n");
        end
        expect_release_word = 1'b0;
        $display("[%0d] err_in word accepted at edge 4 after rst_n", cycle);
      end

      // compare the repeated snapshot
      if (snap_out_tvalid === 1'b1) begin
        if (expect_data.size() == 0) begin
          fail($sformatf("unexpected snapshot on snap_out at cycle %0d", cycle));
        end
        if (snap_out_tdata !== expect_data[0] || snap_out_tuser !== expect_user[0]) begin
          fail($sformatf("snap_out carries bin %0d at cycle %0d, expected bin %0d", snap_out_tuser, cycle, expect_user[0]));
        end
        if (cycle - expect_cycle[0] != 2) begin
          fail($sformatf("snapshot took %0d cycles through, cycle %0d", cycle - expect_cycle[0], cycle));
        end
        if (cycle - expect_cycle[0] > passthrough_max) begin
          passthrough_max = cycle - expect_cycle[0];
        end
        passthrough_count++;
        void'(expect_data.pop_front());
        void'(expect_user.pop_front());
        void'(expect_cycle.pop_front());
      end
      else if (snap_out_tvalid !== 1'b0) begin
        fail($sformatf("snap_out_tvalid unknown at cycle %0d", cycle));
      end
      if (expect_cycle.size() > 0 && cycle - expect_cycle[0] >= 2) begin
        fail($sformatf("snapshot of cycle %0d missing on snap_out", expect_cycle[0]));
      end

      // hold an offered word until taken
      if (rst_n === 1'b1 && last_out_valid && !last_out_ready) begin
        if (err_out_valid !== 1'b1 || err_out_data !== last_out_data) begin
          fail($sformatf("err_out word withdrawn or changed at cycle %0d", cycle));
        end
      end

      // take words from err_out
      if (rst_n === 1'b1 && err_out_valid === 1'b1 && err_out_ready === 1'b1) begin
        take_error_word(err_out_data, cycle);
      end

      // take words into err_in
      if (rst_n === 1'b1 && err_in_valid === 1'b1 && err_in_ready === 1'b1) begin
        foreign_words.push_back(send_words[0]);
        foreign_cycle.push_back(cycle);
        void'(send_words.pop_front());
      end
    end

    last_out_valid = (err_out_valid === 1'b1);
    last_out_ready = (err_out_ready === 1'b1);
    last_out_data = err_out_data;
  end

  // ------------------------------------------------------------------
  // Clock-domain drivers, changed at the falling edge
  // ------------------------------------------------------------------

  // Drive one snapshot for the next rising edge
  task automatic send_snapshot(input logic [6:0] user, input snapshot_t data, input bit model);
    longint sample;
    sample = cycle + 1;
    snap_in_tvalid = 1'b1;
    snap_in_tdata = data;
    snap_in_tuser = user;
    if (rst_n === 1'b1) begin
      expect_data.push_back(data);
      expect_user.push_back(user);
      expect_cycle.push_back(sample);
    end
    if (int'(user[2:0]) == tb_bin_select && tb_enable && tb_ready && rst_n === 1'b1) begin
      if (model) begin
        accept_snapshot(int'(user[6:3]), data, sample);
      end
      last_owned_sample = sample;
    end
  endtask

  function automatic snapshot_t random_snapshot();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  always @(negedge clk) begin
    bit allowed;
    snap_in_tvalid = 1'b0;
    allowed = (rst_n === 1'b0) || (cycle + 1 >= core_release + 2);

    // send direct snapshots first
    if (allowed && direct_data.size() > 0) begin
      send_snapshot(direct_user.pop_front(), direct_data.pop_front(), direct_model.pop_front());
    end
    else if (allowed && traffic_on) begin
      if (traffic_count == 0 && !owned_hold && owned_bins.size() > 0) begin
        int bin;
        snapshot_t data;
        bin = owned_bins[owned_index];
        owned_index = (owned_index + 1) % owned_bins.size();
        data = (snapshot_level < 0) ? random_snapshot() : constant_snapshot(snapshot_level);
        if (owned_sent > 0 && cycle + 1 - last_owned_cycle < min_owned_interval) begin
          min_owned_interval = cycle + 1 - last_owned_cycle;
        end
        last_owned_cycle = cycle + 1;
        owned_sent++;
        send_snapshot(7'(8 * bin + tb_bin_select), data, 1'b1);
        -> owned_sent_event;
      end
      else if (traffic_count == traffic_period / 2 && foreign_snapshots) begin
        send_snapshot(7'(8 * $urandom_range(0, 15) + (tb_bin_select + 1 + $urandom_range(0, 6)) % 8), random_snapshot(), 1'b1);
      end
      traffic_count = (traffic_count + 1) % traffic_period;
    end

    // generate western error words
    if (foreign_every > 0 && $urandom_range(1, foreign_every) == 1 && send_words.size() < 4) begin
      send_words.push_back(foreign_word());
    end

    // offer the next western word
    err_in_valid = (send_words.size() > 0);
    if (send_words.size() > 0) begin
      err_in_data = send_words[0];
    end

    // drive err_out_ready
    case (ready_mode)
      0: err_out_ready = 1'b1;
      1: err_out_ready = ($urandom_range(1, 100) <= ready_percent);
      default: err_out_ready = 1'b0;
    endcase
  end

  // Wait for clock edges
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // ------------------------------------------------------------------
  // APB controller
  // ------------------------------------------------------------------

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waits;

    // setup phase
    @(negedge pclk);
    apb_start = cycle;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;

    // access phase
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to 0x%03h got no pready", address));
      end
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_end = cycle;
    apb_accesses++;

    // return to idle
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error) begin
      fail($sformatf("read of 0x%03h refused at cycle %0d", address, cycle));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("write of %08h to 0x%03h refused at cycle %0d", data, address, cycle));
    end
  endtask

  task automatic apb_refused(input bit write, input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] read_data;
    bit error;
    apb_access(write, address, data, read_data, error);
    if (!error) begin
      fail($sformatf("%s was not refused", what));
    end
    if (!write && read_data != 0) begin
      fail($sformatf("%s was refused but read %08h", what, read_data));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
    if (status[31:7] != 0) begin
      fail($sformatf("STATUS reads %08h", status));
    end
  endtask

  // Wait for a STATUS bit to clear
  task automatic wait_status_clear(input int position, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_status(status);
      tries++;
      if (tries > 400) begin
        fail($sformatf("%s stays set", what));
      end
    end while (status[position]);
  endtask

  // ------------------------------------------------------------------
  // Register helpers
  // ------------------------------------------------------------------

  function automatic logic [11:0] cov_address(input int bin, input int pair);
    return 12'(4 * (36 * bin + pair));
  endfunction

  function automatic logic [11:0] weight_address(input int bin, input int index);
    return 12'(ADDR_WEIGHTS + 4 * (24 * bin + index));
  endfunction

  // Write CTRL with owned snapshots held back
  task automatic write_ctrl(input bit enable, input int bin_select, input int forget, input int product);
    logic [31:0] value;
    value = '0;
    value[0] = enable;
    value[6:4] = 3'(bin_select);
    value[11:8] = 4'(forget);
    value[14:12] = 3'(product);
    owned_hold = 1'b1;
    apb_write(ADDR_CTRL, value);
    tb_enable = enable;
    tb_bin_select = bin_select;
    tb_forget = forget;
    tb_product = product;
    owned_hold = 1'b0;
  endtask

  // Read a live covariance entry and match it with the history
  task automatic check_live_read(input int bin, input int pair);
    logic [31:0] data;
    longint low;
    int first;
    int last;
    bit found;
    low = cycle;
    apb_read(cov_address(bin, pair), data);
    first = updates_before(bin, low - SETTLE);
    last = updates_before(bin, apb_end + 1);
    found = 1'b0;
    for (int count = first; count <= last; count++) begin
      if (entry_word(cov_hist[bin][count % HISTORY], pair) == data) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("live read of entry (%0d, %0d) gave %08h at cycle %0d, model %08h (updates %0d to %0d)",
                     bin, pair, data, apb_end, entry_word(cov_hist[bin][last % HISTORY], pair), first, last));
    end
  endtask

  // Stage one weight
  task automatic stage_weight(input int bin, input int index, input logic [23:0] value);
    if (staged_flags != 0 && bin != staged_bin) begin
      apb_refused(1'b1, weight_address(bin, index), {8'hA5, value}, "weight write for a second bin");
    end
    else begin
      apb_write(weight_address(bin, index), {8'hA5, value});
      staged_bin = bin;
      staged_flags[index] = 1'b1;
      staged_weights[24*index +: 24] = value;
    end
  endtask

  // Commit the staged weights and wait for the copy
  task automatic commit_weights();
    weights_t merged;
    int bin;
    int version;
    bin = staged_bin;
    if (staged_flags != 0) begin
      merged = weights_now(bin);
      for (int index = 0; index < WEIGHTS; index++) begin
        if (staged_flags[index]) begin
          merged[24*index +: 24] = staged_weights[24*index +: 24];
        end
      end
      version = weight_count[bin];
      weight_hist[bin][version % VERSIONS] = merged;
      weight_start[bin][version % VERSIONS] = cycle;
      weight_done[bin][version % VERSIONS] = NEVER;
      weight_count[bin] = version + 1;
    end
    apb_write(ADDR_WEIGHT_COMMIT, 32'h0);
    staged_flags = '0;
    wait_status_clear(STATUS_COMMIT_BUSY, "COMMIT_BUSY");
    if (weight_done[bin][(weight_count[bin] - 1) % VERSIONS] == NEVER) begin
      weight_done[bin][(weight_count[bin] - 1) % VERSIONS] = apb_end;
    end
  endtask

  // Write a full random weight set for a bin and commit it
  task automatic load_weights(input int bin, input int magnitude);
    logic [31:0] flags;
    for (int index = 0; index < WEIGHTS; index++) begin
      logic [11:0] real_part;
      logic [11:0] imag_part;
      real_part = 12'($urandom_range(0, 2 * magnitude) - magnitude);
      imag_part = 12'($urandom_range(0, 2 * magnitude) - magnitude);
      stage_weight(bin, index, {imag_part, real_part});
    end
    apb_read(ADDR_WEIGHT_COMMIT, flags);
    if (flags != {4'h0, 4'(bin), 24'hFFFFFF}) begin
      fail($sformatf("WEIGHT_COMMIT reads %08h after staging bin %0d", flags, bin));
    end
    commit_weights();
  endtask

  // Start an evaluation over APB
  task automatic start_eval();
    apb_write(ADDR_EVAL_CTRL, 32'h1);
    register_start(apb_start);
  endtask

  // Wait until every expected evaluation has been seen on err_out
  task automatic wait_evals(input int limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (eval_low.size() > 0) begin
      @(negedge clk);
      if (cycle > deadline) begin
        fail($sformatf("evaluation not finished after %0d cycles (bin %0d next)", limit_cycles, eval_next_bin));
      end
    end
  endtask

  // Wait until western words have left on err_out
  task automatic wait_chain_empty(input int limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (send_words.size() > 0 || foreign_words.size() > 0) begin
      @(negedge clk);
      if (cycle > deadline) begin
        fail("western error words not delivered");
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Resets and bring-up
  // ------------------------------------------------------------------

  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    reset_model();
    expect_data.delete();
    expect_user.delete();
    expect_cycle.delete();
    foreign_words.delete();
    foreign_cycle.delete();
    eval_low.delete();
    eval_select.delete();
    eval_next_bin = 0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    core_release = cycle + 1;
  endtask

  // Poll READY with memory accesses refused before it
  task automatic wait_ready();
    logic [31:0] status;
    int refusals;
    refusals = 0;
    read_status(status);
    while (!status[STATUS_READY]) begin
      logic [31:0] data;
      bit error;
      apb_access(1'b0, cov_address(3, 7), 32'h0, data, error);
      read_status(status);
      if (!status[STATUS_READY]) begin
        if (!error || data != 0) begin
          fail("memory read accepted before READY");
        end
        refusals++;
      end
    end
    tb_ready = 1'b1;

    // accept the first access after READY
    begin
      logic [31:0] data;
      apb_read(weight_address(0, 0), data);
      if (data != 0) begin
        fail($sformatf("weight memory not cleared, reads %08h", data));
      end
    end
    $display("[%0d] READY, %0d memory reads refused before it", cycle, refusals);
  endtask

  // Reset both domains and wait for READY
  task automatic bring_up();
    reset_model();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge clk);
    checking = 1'b1;
    repeat (4) @(negedge clk);
    fork
      release_core_reset();
      begin
        @(negedge pclk);
        presetn = 1'b1;
        apb_release = pcycle + 1;
      end
    join
    wait_ready();
  endtask

  // ------------------------------------------------------------------
  // Model self-check against values worked by hand
  // ------------------------------------------------------------------

  task automatic expect_value(input string what, input longint got, input longint expected);
    if (got != expected) begin
      fail($sformatf("model self-check %s gives %0d, expected %0d", what, got, expected));
    end
  endtask

  task automatic check_model();
    cov_t cov;
    weights_t weights;
    norm_t fields;
    int forget_shifts [4] = '{8, 10, 12, 15};
    int bands [4] = '{128, 512, 2048, 16384};

    // pair numbering
    expect_value("p(0,0)", pair_index(0, 0), 0);
    expect_value("p(0,7)", pair_index(0, 7), 7);
    expect_value("p(1,1)", pair_index(1, 1), 8);
    expect_value("p(2,2)", pair_index(2, 2), 15);
    expect_value("p(7,7)", pair_index(7, 7), 35);
    expect_value("row of pair 20", pair_row(20), 2);
    expect_value("column of pair 20", pair_column(20), 7);

    // reciprocal table
    expect_value("T[0]", recip_entry(0), 65536);
    expect_value("T[64]", recip_entry(64), 29127);
    expect_value("T[127]", recip_entry(127), 16513);

    // round half to even
    expect_value("rne(3,1)", round_even(3, 1), 2);
    expect_value("rne(1,1)", round_even(1, 1), 0);
    expect_value("rne(-1,1)", round_even(-1, 1), 0);
    expect_value("rne(-3,1)", round_even(-3, 1), -2);
    expect_value("rne(6,2)", round_even(6, 2), 2);
    expect_value("rne(10,2)", round_even(10, 2), 2);
    expect_value("rne(-10,2)", round_even(-10, 2), -2);
    expect_value("rne(5,2)", round_even(5, 2), 1);
    expect_value("rne(-7,0)", round_even(-7, 0), -7);

    // dead band table
    for (int index = 0; index < 4; index++) begin
      expect_value($sformatf("update at band, shift %0d", forget_shifts[index]),
                   update_part(0, bands[index], forget_shifts[index]), 0);
      expect_value($sformatf("update above band, shift %0d", forget_shifts[index]),
                   update_part(0, bands[index] + 1, forget_shifts[index]), 1);
    end

    // product scaling
    expect_value("q at a = 64", scale_product(2 * 64 * 64, 0), 1024);
    expect_value("q at a = 16", scale_product(2 * 16 * 16, 0), 64);
    expect_value("q at a = 16, shift 5", scale_product(2 * 16 * 16, 5), 2048);
    expect_value("q at a = -512", scale_product(2 * 512 * 512, 0), 32767);
    expect_value("q at a = 511, shift 7", scale_product(2 * 511 * 511, 7), 32767);

    // a = 64 settles at 512
    cov = '0;
    cov = cov_update(cov, constant_snapshot(64), 0, 10);
    expect_value("R after one update at a = 64", entry_real(cov, 0), 1);
    for (int step = 1; step < 600; step++) begin
      cov = cov_update(cov, constant_snapshot(64), 0, 10);
    end
    expect_value("R(0,0) settled at a = 64", entry_real(cov, 0), 512);
    expect_value("R(3,5) settled at a = 64", entry_real(cov, pair_index(3, 5)), 512);
    expect_value("Im R(3,5) at a = 64", entry_imag(cov, pair_index(3, 5)), 0);

    // imaginary part of one cross product
    begin
      int i_part [ELEMENTS] = '{0, 100, 0, 0, 0, 0, 0, 0};
      int q_part [ELEMENTS] = '{100, 0, 0, 0, 0, 0, 0, 0};
      cov = cov_update('0, make_snapshot(i_part, q_part), 0, 0);
      expect_value("Re R(0,1)", entry_real(cov, 1), 0);
      expect_value("Im R(0,1)", entry_imag(cov, 1), 1250);
      expect_value("Re R(0,0)", entry_real(cov, 0), 1250);
      expect_value("Re R(1,1)", entry_real(cov, 8), 1250);
    end

    // normalization
    fields = normalize(0, 5, 5);
    expect_value("zero power flag", fields.power_not_positive, 1);
    expect_value("zero power field", {fields.azimuth, fields.elevation, fields.exponent, fields.mantissa}, 0);
    fields = normalize(-5, 5, 5);
    expect_value("negative power flag", fields.power_not_positive, 1);
    fields = normalize(64'sd1 <<< 20, -32, 0);
    expect_value("az at P = 2^20, A = -32", $signed(fields.azimuth), -2048);
    expect_value("saturation at P = 2^20, A = -32", fields.error_saturated, 0);
    expect_value("exponent at P = 2^20", fields.exponent, 20);
    expect_value("mantissa at P = 2^20", fields.mantissa, 0);
    fields = normalize(64'sd3 <<< 20, -192, 0);
    expect_value("exponent at P = 3 * 2^20", fields.exponent, 21);
    expect_value("mantissa at P = 3 * 2^20", fields.mantissa, 512);
    expect_value("az at P = 3 * 2^20, A = -192", $signed(fields.azimuth), -2048);
    expect_value("saturation at P = 3 * 2^20, A = -192", fields.error_saturated, 1);
    fields = normalize(64'sd1 <<< 20, 64'sd1 <<< 25, 0);
    expect_value("az with An clamped", $signed(fields.azimuth), 2047);
    expect_value("saturation with An clamped", fields.error_saturated, 1);
    fields = normalize(64'sd3 <<< 32, 0, 0);
    expect_value("exponent above 31", fields.exponent, 31);
    expect_value("mantissa above 31", fields.mantissa, 1023);
    fields = normalize(64'sd1 <<< 31, 0, 0);
    expect_value("exponent at 31", fields.exponent, 31);
    expect_value("mantissa at 31", fields.mantissa, 0);

    // one bin through the beam terms
    cov = '0;
    cov[15:0] = 16'd16384;
    weights = '0;
    weights[11:0] = 12'd1024;
    weights[24*8 +: 12] = 12'hFFF;
    expect_value("error word of bin 3", error_word(cov, weights, 3, 5),
                 {7'd29, 1'b0, 1'b1, 12'h800, 12'h000, 5'd20, 10'd0});

    $display("model self-check passed");
  endtask

  // ------------------------------------------------------------------
  // Run end
  // ------------------------------------------------------------------

  // Drain all traffic, read DROP_COUNT and pass
  task automatic finish_run(input int expected_drops);
    logic [31:0] drops;
    traffic_on = 1'b0;
    foreign_every = 0;
    ready_mode = 0;
    wait_evals(20000);
    wait_chain_empty(2000);
    wait_cycles(40);
    if (expect_data.size() != 0) begin
      fail("snapshots left in flight");
    end
    apb_read(ADDR_DROP_COUNT, drops);
    if (drops != expected_drops) begin
      fail($sformatf("DROP_COUNT reads %0d, expected %0d", drops, expected_drops));
    end
    $display("[%0d] %0d snapshots repeated, %0d accepted, %0d local error words, %0d APB accesses",
             cycle, passthrough_count, accepted_total, local_words, apb_accesses);
    $display("BENCH PASS");
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  task automatic run_workload();
    logic [31:0] status;
    logic [31:0] drops;
    longint start_done;
    longint eval_cycles;
    int bin_select;

    watchdog_ns = 150000.0;
    bring_up();

    // enable with traffic on all local bins
    bin_select = 5;
    for (int bin = 0; bin < LOCAL_BINS; bin++) begin
      owned_bins.push_back(bin);
    end
    traffic_on = 1'b1;
    write_ctrl(1'b1, bin_select, 4, 3);
    foreign_every = 50;
    $display("[%0d] traffic on, one owned snapshot every %0d cycles", cycle, traffic_period);

    // load and commit weights of every bin
    for (int bin = 0; bin < LOCAL_BINS; bin++) begin
      load_weights(bin, 2047);
      check_live_read($urandom_range(0, 15), $urandom_range(0, 35));
      read_status(status);
      if (!status[STATUS_READY] || status[STATUS_STAGED]) begin
        fail($sformatf("STATUS reads %08h after commit", status));
      end
    end
    $display("[%0d] weights committed for all bins", cycle);

    // evaluate under full load
    start_eval();
    start_done = apb_end;
    $display("[%0d] evaluation started", cycle);
    while (eval_low.size() > 0) begin
      check_live_read($urandom_range(0, 15), $urandom_range(0, 35));
      read_status(status);
    end
    eval_cycles = eval_word_cycle[LOCAL_BINS - 1] - start_done;
    $display("[%0d] evaluation done in %0d cycles", cycle, eval_cycles);

    // read back committed weights
    for (int check = 0; check < 4; check++) begin
      logic [31:0] data;
      int bin;
      int index;
      bin = $urandom_range(0, 15);
      index = $urandom_range(0, 23);
      apb_read(weight_address(bin, index), data);
      if (data != {8'h0, weights_now(bin)[24*index +: 24]}) begin
        fail($sformatf("weight %0d of bin %0d reads %08h", index, bin, data));
      end
    end

    // measure the error pass-through alone
    foreign_every = 0;
    wait_chain_empty(500);
    wait_cycles(8);
    probe_passthrough = 1'b1;
    send_words.push_back(foreign_word());
    wait_chain_empty(200);
    if (probe_passthrough) begin
      fail("pass-through probe word not seen");
    end

    // stop and read the drop counter
    traffic_on = 1'b0;
    wait_cycles(40);
    apb_read(ADDR_DROP_COUNT, drops);

    $display("FIGURE eval_cycles %0d", eval_cycles);
    $display("FIGURE snapshot_interval_cycles %0d", min_owned_interval);
    $display("FIGURE dropped_snapshots %0d", drops);
    $display("FIGURE snapshot_passthrough_cycles %0d", passthrough_max);
    $display("FIGURE error_passthrough_cycles %0d", error_passthrough);
    if (error_passthrough != 2) begin
      fail($sformatf("error word took %0d cycles through", error_passthrough));
    end
    if (eval_cycles >= 1600) begin
      fail($sformatf("evaluation took %0d cycles", eval_cycles));
    end
    finish_run(0);
  endtask

  // ------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    for (int bin = 0; bin < LOCAL_BINS; bin++) begin
      eval_word_cycle[bin] = 0;
    end
    reset_model();
    check_model();
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": run_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
