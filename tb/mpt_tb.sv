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
  localparam longint DROP_MAXIMUM = 65535;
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
  longint previous_release = NEVER;
  longint reset_fall = 0;
  longint apb_release = NEVER;
  bit     checking = 1'b0;
  longint watchdog_cycles = 30000;
  realtime last_clk_rise = 0.0;

  // Configuration as the bench knows it
  bit     tb_enable = 1'b0;
  bit     tb_ready = 1'b0;
  int     tb_bin_select = 0;
  int     avoid_select = 0;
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
  snapshot_t owned_data [LOCAL_BINS];
  int     owned_mode = 0;
  bit     model_owned = 1'b1;
  int     owned_budget = -1;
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
  int     saturated_words = 0;
  int     powerless_words = 0;
  longint last_local_cycle = 0;
  longint eval_word_cycle [LOCAL_BINS];

  // Weight versions whose difference beams are fixed fractions of the sum beam
  int     ratio_version [LOCAL_BINS];
  int     ratio_azimuth [LOCAL_BINS];
  int     ratio_elevation [LOCAL_BINS];
  int     ratio_words = 0;

  // APB
  longint apb_start = 0;
  longint apb_end = 0;
  longint apb_access_edge = 0;
  int     apb_accesses = 0;
  logic [31:0] live_data = '0;
  bit     apb_aborted = 1'b0;

  // First transfers after a reset
  longint core_release_pclk = NEVER;
  longint probe_cycle = NEVER;

  // Stop the run
  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog at cycle %0d, test %s", cycle, test_name));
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
      ratio_version[bin] = -1;
    end
    staged_flags = '0;
    staged_bin = 0;
    staged_weights = '0;
    tb_enable = 1'b0;
    tb_ready = 1'b0;
    tb_bin_select = 0;
    avoid_select = 0;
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
    int matched_version;
    logic [47:0] expected;
    if (eval_low.size() == 0) begin
      fail($sformatf("unexpected error word %012h on err_out at cycle %0d", word, now));
    end
    bin = eval_next_bin;
    first = updates_before(bin, eval_low[0] - SETTLE);
    last = updates_before(bin, now + 1);
    found = 1'b0;
    candidates = 0;
    matched_version = -1;
    expected = 'x;
    for (int version = weight_count[bin] - 1; version >= 0 && !found; version--) begin
      if (version_possible(bin, version, eval_low[0], now)) begin
        for (int count = last; count >= first && !found; count--) begin
          expected = error_word(cov_hist[bin][count % HISTORY], weight_hist[bin][version % VERSIONS], bin, eval_select[0]);
          candidates++;
          if (expected == word) begin
            found = 1'b1;
            matched_version = version;
          end
        end
      end
    end
    if (!found) begin
      fail($sformatf("error word of bin %0d is %012h at cycle %0d, model gives %012h (%0d candidates, updates %0d to %0d)",
                     bin, word, now, expected, candidates, first, last));
    end
    if (found && matched_version == ratio_version[bin]) begin
      check_ratio_word(bin, word);
    end
    eval_word_cycle[bin] = now;
    local_words++;
    saturated_words += word[39];
    powerless_words += word[40];
    last_local_cycle = now;
    eval_next_bin++;
    if (eval_next_bin == LOCAL_BINS) begin
      eval_next_bin = 0;
      evals_done++;
      void'(eval_low.pop_front());
      void'(eval_select.pop_front());
    end
  endtask

  // Check the errors of a bin whose difference weights are fractions
  // k/16 of its sum weights, so that A/P and E/P are exactly k/16. The
  // table-seeded reciprocal may put them up to 2 LSB below k * 128.
  task automatic check_ratio_word(input int bin, input logic [47:0] word);
    int azimuth;
    int elevation;
    azimuth = int'($signed(word[38:27]));
    elevation = int'($signed(word[26:15]));
    if (word[40] || word[39]) begin
      fail($sformatf("error word %012h of bin %0d is flagged, with A/P = %0d/16 and E/P = %0d/16",
                     word, bin, ratio_azimuth[bin], ratio_elevation[bin]));
    end
    if (azimuth > 128 * ratio_azimuth[bin] || azimuth < 128 * ratio_azimuth[bin] - 2
        || elevation > 128 * ratio_elevation[bin] || elevation < 128 * ratio_elevation[bin] - 2) begin
      fail($sformatf("errors of bin %0d are %0d and %0d, expected %0d and %0d less up to 2",
                     bin, azimuth, elevation, 128 * ratio_azimuth[bin], 128 * ratio_elevation[bin]));
    end
    ratio_words++;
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
    if (checking && presetn !== 1'b1 && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready not low in presetn at pclk edge %0d", pcycle));
    end
  end

  always @(posedge clk) begin
    longint edge_index;
    cycle++;
    last_clk_rise = $realtime;
    edge_index = cycle - core_release + 1;

    if (checking) begin
      // Hold the ports low in reset. They fall after edge 3 after rst_n
      // falls, so they are low when sampled at edge 4 and later.
      if (rst_n !== 1'b1 && cycle - reset_fall >= 4) begin
        if (snap_out_tvalid !== 1'b0 || err_out_valid !== 1'b0 || err_in_ready !== 1'b0) begin
          fail($sformatf("ports not held low in rst_n at edge %0d after it fell", cycle - reset_fall));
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

      // take the probe word in the first cycle after presetn
      if (cycle == probe_cycle) begin
        if (err_in_ready !== 1'b1 || err_in_valid !== 1'b1) begin
          fail("err_in word not accepted in the first clk cycle after presetn");
        end
        $display("[%0d] err_in word accepted in the first clk cycle after presetn", cycle);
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

  // Drive one snapshot for the next rising edge. The first one repeated
  // after rst_n is the one sampled at edge 3.
  task automatic send_snapshot(input logic [6:0] user, input snapshot_t data, input bit model);
    longint sample;
    sample = cycle + 1;
    snap_in_tvalid = 1'b1;
    snap_in_tdata = data;
    snap_in_tuser = user;
    // The ports still repeat the snapshot sampled at edge 1 after rst_n
    // falls, and none after it.
    if ((rst_n === 1'b1 && sample >= core_release + 2)
        || (rst_n !== 1'b1 && sample == reset_fall + 1 && sample >= previous_release + 2)) begin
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

  // Random snapshot biased to the ends of the range
  function automatic snapshot_t extreme_snapshot();
    int parts_i [ELEMENTS];
    int parts_q [ELEMENTS];
    int choices [5] = '{-512, 511, -511, 0, 1};
    for (int e = 0; e < ELEMENTS; e++) begin
      parts_i[e] = ($urandom_range(0, 2) == 0) ? $urandom_range(0, 1023) - 512 : choices[$urandom_range(0, 4)];
      parts_q[e] = ($urandom_range(0, 2) == 0) ? $urandom_range(0, 1023) - 512 : choices[$urandom_range(0, 4)];
    end
    return make_snapshot(parts_i, parts_q);
  endfunction

  function automatic snapshot_t random_snapshot();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Random snapshot whose products never saturate at PRODUCT_SHIFT 0
  function automatic snapshot_t moderate_snapshot();
    int parts_i [ELEMENTS];
    int parts_q [ELEMENTS];
    for (int e = 0; e < ELEMENTS; e++) begin
      parts_i[e] = $urandom_range(0, 720) - 360;
      parts_q[e] = $urandom_range(0, 720) - 360;
    end
    return make_snapshot(parts_i, parts_q);
  endfunction

  // Bin number that neither the current nor a pending BIN_SELECT owns
  function automatic logic [6:0] foreign_user();
    int select;
    do begin
      select = $urandom_range(0, 7);
    end while (select == tb_bin_select || select == avoid_select);
    return 7'(8 * $urandom_range(0, 15) + select);
  endfunction

  always @(negedge clk) begin
    snap_in_tvalid = 1'b0;

    // send direct snapshots first, from edge 1 after rst_n
    if (rst_n === 1'b1 && direct_data.size() > 0) begin
      send_snapshot(direct_user.pop_front(), direct_data.pop_front(), direct_model.pop_front());
    end
    else if (traffic_on) begin
      if (traffic_count == 0 && !owned_hold && owned_bins.size() > 0 && owned_budget != 0) begin
        int bin;
        snapshot_t data;
        bin = owned_bins[owned_index];
        owned_index = (owned_index + 1) % owned_bins.size();
        if (owned_budget > 0) begin
          owned_budget--;
        end
        case (owned_mode)
          1: data = owned_data[bin];
          2: data = extreme_snapshot();
          3: data = moderate_snapshot();
          default: data = random_snapshot();
        endcase
        if (owned_sent > 0 && cycle + 1 - last_owned_cycle < min_owned_interval) begin
          min_owned_interval = cycle + 1 - last_owned_cycle;
        end
        last_owned_cycle = cycle + 1;
        owned_sent++;
        send_snapshot(7'(8 * bin + tb_bin_select), data, model_owned);
        -> owned_sent_event;
      end
      else if (traffic_count == traffic_period / 2 && foreign_snapshots) begin
        send_snapshot(foreign_user(), random_snapshot(), 1'b1);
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

  // The edge outputs change only on a rising clk edge, in reset too, since
  // the facing instance samples them as clk-timed inputs
  always @(snap_out_tdata, snap_out_tuser, snap_out_tvalid, err_out_data, err_out_valid, err_in_ready) begin
    if (checking && $realtime != last_clk_rise) begin
      fail($sformatf("edge outputs changed %0.3f ns after the clk edge of cycle %0d", $realtime - last_clk_rise, cycle));
    end
  end

  // Keep the east outputs and err_in_ready steady while inputs change
  always @(negedge clk) begin
    logic [217:0] outputs;
    outputs = {snap_out_tdata, snap_out_tuser, snap_out_tvalid, err_out_data, err_out_valid, err_in_ready};
    #0.5;
    if (checking && rst_n === 1'b1 && outputs !== {snap_out_tdata, snap_out_tuser, snap_out_tvalid, err_out_data, err_out_valid, err_in_ready}) begin
      fail($sformatf("bus outputs changed with the inputs at cycle %0d", cycle));
    end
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

  // Drive the setup phase for the next pclk edge
  task automatic apb_setup(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_start = cycle;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(negedge pclk);
    apb_setup(write, address, data);
    apb_complete(address, read_data, error);
  endtask

  // Access phase from the next falling edge, and the return to idle
  task automatic apb_complete(input logic [11:0] address, output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_access_edge = pcycle + 1;
    waits = 0;
    apb_aborted = 1'b0;
    do begin
      @(posedge pclk);
      waits++;
      if (presetn !== 1'b1) begin
        apb_aborted = 1'b1;
      end
      if (waits > 400) begin
        fail($sformatf("APB access to 0x%03h got no pready", address));
      end
    end while (apb_pready !== 1'b1 && !apb_aborted);
    read_data = apb_prdata;
    error = apb_pslverr || apb_aborted;
    apb_end = cycle;
    apb_accesses++;

    // return to idle
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Access whose access phase is sampled at a given pclk edge
  task automatic apb_access_at(input longint access_edge, input bit write, input logic [11:0] address,
                               input logic [31:0] data, output logic [31:0] read_data, output bit error);
    while (pcycle + 2 < access_edge) begin
      @(negedge pclk);
    end
    if (pcycle + 2 != access_edge) begin
      fail($sformatf("APB access for pclk edge %0d started too late", access_edge));
    end
    apb_setup(write, address, data);
    apb_complete(address, read_data, error);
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

  // Wait for a STATUS bit to set
  task automatic wait_status_set(input int position, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_status(status);
      tries++;
      if (tries > 400) begin
        fail($sformatf("%s stays clear", what));
      end
    end while (!status[position]);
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
    avoid_select = bin_select;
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
    live_data = data;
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

  // Record the version a commit of the staged weights makes
  task automatic record_commit();
    weights_t merged;
    int version;
    if (staged_flags != 0) begin
      merged = weights_now(staged_bin);
      for (int index = 0; index < WEIGHTS; index++) begin
        if (staged_flags[index]) begin
          merged[24*index +: 24] = staged_weights[24*index +: 24];
        end
      end
      version = weight_count[staged_bin];
      weight_hist[staged_bin][version % VERSIONS] = merged;
      weight_start[staged_bin][version % VERSIONS] = cycle;
      weight_done[staged_bin][version % VERSIONS] = NEVER;
      weight_count[staged_bin] = version + 1;
    end
    staged_flags = '0;
  endtask

  // Mark the last version of a bin as copied
  task automatic commit_copied(input int bin);
    if (weight_done[bin][(weight_count[bin] - 1) % VERSIONS] == NEVER) begin
      weight_done[bin][(weight_count[bin] - 1) % VERSIONS] = apb_end;
    end
  endtask

  // Commit the staged weights and wait for the copy
  task automatic commit_weights();
    int bin;
    bin = staged_bin;
    record_commit();
    apb_write(ADDR_WEIGHT_COMMIT, 32'h0);
    wait_status_clear(STATUS_COMMIT_BUSY, "COMMIT_BUSY");
    commit_copied(bin);
  endtask

  // Random complex weight
  function automatic logic [23:0] random_weight(input int magnitude);
    logic [11:0] real_part;
    logic [11:0] imag_part;
    real_part = 12'($urandom_range(0, 2 * magnitude) - magnitude);
    imag_part = 12'($urandom_range(0, 2 * magnitude) - magnitude);
    return {imag_part, real_part};
  endfunction

  // Write a full random weight set for a bin and commit it
  task automatic load_weights(input int bin, input int magnitude);
    logic [31:0] flags;
    for (int index = 0; index < WEIGHTS; index++) begin
      stage_weight(bin, index, random_weight(magnitude));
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
    reset_fall = cycle;
    previous_release = core_release;
    core_release = NEVER;
    reset_model();
    // snapshots sampled up to edge 1 after the fall still leave on snap_out
    while (expect_cycle.size() > 0 && expect_cycle[expect_cycle.size() - 1] > reset_fall + 1) begin
      void'(expect_data.pop_back());
      void'(expect_user.pop_back());
      void'(expect_cycle.pop_back());
    end
    foreign_words.delete();
    foreign_cycle.delete();
    eval_low.delete();
    eval_select.delete();
    eval_next_bin = 0;
  endtask

  // Release rst_n 1 ns after a rising edge, so that the drivers at the next
  // falling edge already see it and can drive edge 1
  task automatic release_core_reset();
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    core_release = cycle + 1;
  endtask

  // Release rst_n between pclk edges 0 and 1 with a CTRL write in its access
  // phase at edge 1, which the bridge must refuse, and read CTRL in an access
  // phase at edge 4, which it must accept
  task automatic release_core_during_access();
    logic [31:0] data;
    bit error;

    // setup phase at edge 0, still in rst_n
    @(negedge pclk);
    apb_setup(1'b1, ADDR_CTRL, 32'h1);
    @(posedge pclk);
    release_core_reset();
    core_release_pclk = pcycle + 1;
    if (pclk !== 1'b1) begin
      fail("rst_n released after the pclk falling edge");
    end

    // access phase at edge 1
    apb_complete(ADDR_CTRL, data, error);
    if (apb_access_edge != core_release_pclk) begin
      fail($sformatf("CTRL write sampled at pclk edge %0d after rst_n", apb_access_edge - core_release_pclk + 1));
    end
    if (!error || data != 0) begin
      fail("CTRL write at pclk edge 1 after rst_n was not refused");
    end
    $display("[%0d] CTRL write at pclk edge 1 after rst_n refused", cycle);

    // access phase at edge 4
    apb_access_at(core_release_pclk + 3, 1'b0, ADDR_CTRL, 32'h0, data, error);
    if (error) begin
      fail("CTRL read at pclk edge 4 after rst_n refused");
    end
    if (data != 0) begin
      fail($sformatf("CTRL reads %08h at pclk edge 4 after rst_n", data));
    end
    $display("[%0d] CTRL read at pclk edge 4 after rst_n accepted", cycle);
  endtask

  // Release presetn at a pclk falling edge while clk is high, and send an
  // owned snapshot and a western word for the next clk rising edge, the
  // first after the release
  task automatic release_apb_with_transfers(input int bin);
    int tries;
    tries = 0;
    do begin
      @(negedge pclk);
      tries++;
      if (tries > 20) begin
        fail("no pclk falling edge in the high phase of clk");
      end
    end while (!(clk === 1'b1 && $realtime - last_clk_rise > 0.5 && $realtime - last_clk_rise < period_ns / 2.0 - 0.5));
    presetn = 1'b1;
    apb_release = pcycle + 1;
    queue_snapshot(bin, random_snapshot(), 1'b1);
    send_words.push_back(foreign_word());
    probe_cycle = cycle + 1;
  endtask

  // Poll BRIDGE_STATUS until the bridge sees the core out of reset
  task automatic wait_core_up();
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      apb_read(ADDR_BRIDGE_STATUS, data);
      tries++;
      if (tries > 100) begin
        fail("CORE_IN_RESET stays set");
      end
    end while (data[0]);
  endtask

  // Poll READY with memory accesses refused before it
  task automatic wait_ready();
    logic [31:0] status;
    int refusals;
    refusals = 0;
    wait_core_up();
    read_status(status);
    while (!status[STATUS_READY]) begin
      logic [31:0] data;
      bit error;

      // nothing is busy, staged or buffered before READY
      if (status != 32'h40) begin
        fail($sformatf("STATUS reads %08h before READY", status));
      end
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
    if (status != 32'h41) begin
      fail($sformatf("STATUS reads %08h when READY rises", status));
    end

    // accept the first access after READY
    begin
      logic [31:0] data;
      apb_read(weight_address(0, 0), data);
      if (data != 0) begin
        fail($sformatf("weight memory not cleared, reads %08h", data));
      end
    end
    expect_register(ADDR_WEIGHT_COMMIT, 32'h0, "WEIGHT_COMMIT after reset");
    $display("[%0d] READY, %0d memory reads refused before it", cycle, refusals);
  endtask

  // Fail unless every covariance bank runs the model with the same-row
  // check. Without that model the package is missing and the bench does not
  // build.
  task automatic check_bank_models();
    if (mpt_bank_check_pkg::checked_banks != LANES) begin
      fail($sformatf("%0d of %0d covariance banks use the model with the same-row check",
                     mpt_bank_check_pkg::checked_banks, LANES));
    end
  endtask

  // Reset both domains and wait for READY
  task automatic bring_up();
    reset_model();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (12) @(negedge clk);
    checking = 1'b1;
    check_bank_models();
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
    expect_value("az at P = 2^20, A = -32", $signed(fields.azimuth), -1);
    expect_value("saturation at P = 2^20, A = -32", fields.error_saturated, 0);
    expect_value("exponent at P = 2^20", fields.exponent, 20);
    expect_value("mantissa at P = 2^20", fields.mantissa, 0);
    fields = normalize(64'sd1 <<< 20, 64'sd1 <<< 19, -(64'sd3 <<< 18));
    expect_value("az at P = 2^20, A = P / 2", $signed(fields.azimuth), 1024);
    expect_value("el at P = 2^20, E = -3P / 4", $signed(fields.elevation), -1536);
    expect_value("saturation at P = 2^20, A = P / 2", fields.error_saturated, 0);
    fields = normalize(64'sd3 <<< 20, -192, 0);
    expect_value("exponent at P = 3 * 2^20", fields.exponent, 21);
    expect_value("mantissa at P = 3 * 2^20", fields.mantissa, 512);
    expect_value("az at P = 3 * 2^20, A = -192", $signed(fields.azimuth), -1);
    expect_value("saturation at P = 3 * 2^20, A = -192", fields.error_saturated, 0);
    fields = normalize(64'sd3 <<< 20, 64'sd1 <<< 20, -(64'sd1 <<< 20));
    expect_value("az at P = 3 * 2^20, A = P / 3", $signed(fields.azimuth), 682);
    expect_value("el at P = 3 * 2^20, E = -P / 3", $signed(fields.elevation), -683);

    // reciprocal from T[116] with a nonzero low mantissa byte
    fields = normalize(1000000, 250000, -250000);
    expect_value("exponent at P = 1000000", fields.exponent, 19);
    expect_value("mantissa at P = 1000000", fields.mantissa, 929);
    expect_value("az at P = 1000000, A = P / 4", $signed(fields.azimuth), 511);
    expect_value("el at P = 1000000, E = -P / 4", $signed(fields.elevation), -512);
    expect_value("saturation at P = 1000000", fields.error_saturated, 0);

    // saturation in each step
    fields = normalize(64'sd1 <<< 20, 64'sd3 <<< 19, 0);
    expect_value("az at P = 2^20, A = 3P / 2", $signed(fields.azimuth), 2047);
    expect_value("saturation at P = 2^20, A = 3P / 2", fields.error_saturated, 1);
    fields = normalize(64'sd1 <<< 20, 0, -(64'sd1 <<< 20));
    expect_value("el at P = 2^20, E = -P", $signed(fields.elevation), -2048);
    expect_value("saturation at P = 2^20, E = -P", fields.error_saturated, 0);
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
                 {7'd29, 1'b0, 1'b0, 12'hFFE, 12'h000, 5'd20, 10'd0});

    $display("model self-check passed");
  endtask

  // Step the plan's pair schedule for every lane count and every mask that
  // LANE_ENABLE accepts. A bank skipped while it holds its last pair must
  // leave another bank with two or more, except bank 5 of six in cycle 6 of
  // the five-lane schedule, so only that bank's served term in the end test
  // can change when a snapshot ends.
  task automatic check_schedule();
    for (int banks = 6; banks <= 7; banks++) begin
      for (int lanes = 5; lanes <= banks; lanes++) begin
        int issued [7];
        int total;
        int cycles;
        int exceptions;
        total = 0;
        cycles = 0;
        exceptions = 0;
        for (int bank = 0; bank < banks; bank++) begin
          issued[bank] = 0;
        end

        // one cycle of the rotation
        while (total < PAIRS) begin
          int left [7];
          bit served [7];
          for (int bank = 0; bank < banks; bank++) begin
            left[bank] = (PAIRS - bank + banks - 1) / banks - issued[bank];
            served[bank] = ((bank - cycles % banks + banks) % banks) < lanes;
          end
          for (int bank = 0; bank < banks; bank++) begin
            if (left[bank] == 1 && !served[bank]) begin
              bit others_busy;
              others_busy = 1'b0;
              for (int other = 0; other < banks; other++) begin
                if (other != bank && left[other] >= 2) begin
                  others_busy = 1'b1;
                end
              end
              if (!others_busy && banks == 6 && lanes == 5 && bank == 5 && cycles == 6) begin
                exceptions++;
              end
              else if (!others_busy) begin
                fail($sformatf("schedule self-check: L = %0d with %0d lanes skips bank %0d on its last pair in cycle %0d",
                               banks, lanes, bank, cycles));
              end
            end
          end
          for (int bank = 0; bank < banks; bank++) begin
            if (served[bank] && left[bank] > 0) begin
              issued[bank]++;
              total++;
            end
          end
          cycles++;
        end

        // length and the one exception
        if (banks == 6 && cycles != (lanes == 6 ? 6 : 8)) begin
          fail($sformatf("schedule self-check: L = 6 with %0d lanes takes %0d cycles", lanes, cycles));
        end
        if (exceptions != ((banks == 6 && lanes == 5) ? 1 : 0)) begin
          fail($sformatf("schedule self-check: L = %0d with %0d lanes skips bank 5 last %0d times", banks, lanes, exceptions));
        end
      end
    end
    $display("pair schedule self-check passed");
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

    watchdog_cycles = 25000;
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
  // Shared steps of the directed runs
  // ------------------------------------------------------------------

  // Integer square root
  function automatic int square_root(input int value);
    int root;
    root = 0;
    while ((root + 1) * (root + 1) <= value) begin
      root++;
    end
    return root;
  endfunction

  // Constant snapshot whose every entry has q = target at PRODUCT_SHIFT 0
  function automatic snapshot_t level_snapshot(input int target);
    int parts_i [ELEMENTS];
    int parts_q [ELEMENTS];
    for (int i_value = 0; i_value <= 511; i_value++) begin
      int rest;
      int q_value;
      rest = 8 * target - i_value * i_value;
      if (rest < -7) begin
        break;
      end
      q_value = square_root(rest < 0 ? 0 : rest + 7);
      if (q_value <= 511 && i_value * i_value + q_value * q_value >= 8 * target) begin
        for (int e = 0; e < ELEMENTS; e++) begin
          parts_i[e] = i_value;
          parts_q[e] = q_value;
        end
        return make_snapshot(parts_i, parts_q);
      end
    end
    fail($sformatf("no element value gives q = %0d", target));
    return '0;
  endfunction

  // Queue one snapshot to go out as soon as allowed
  task automatic queue_snapshot(input int bin, input snapshot_t data, input bit model);
    direct_user.push_back(7'(8 * bin + tb_bin_select));
    direct_data.push_back(data);
    direct_model.push_back(model);
  endtask

  // Queue one snapshot with its own bin number
  task automatic queue_user(input logic [6:0] user, input snapshot_t data, input bit model);
    direct_user.push_back(user);
    direct_data.push_back(data);
    direct_model.push_back(model);
  endtask

  // Wait until the queued snapshots have gone out
  task automatic wait_queue_sent();
    while (direct_data.size() > 0) begin
      @(negedge clk);
    end
  endtask

  // Read how many full-scale snapshots a zeroed bin took at FORGET_SHIFT 15
  task automatic read_count(input int bin, output int count);
    logic [31:0] data;
    apb_read(cov_address(bin, 0), data);
    if (data[31:16] != 0 || data[15:0] > 16'd16000) begin
      fail($sformatf("entry (%0d, 0) reads %08h, not an update count", bin, data));
    end
    count = int'(data[15:0]);
  endtask

  // Apply updates that the bench could only count afterwards
  task automatic accept_counted(input int bin, input snapshot_t data, input int count, input longint sample);
    for (int update = 0; update < count; update++) begin
      accept_snapshot(bin, data, sample);
    end
  endtask

  // Owned traffic over a list of bins
  task automatic set_owned_bins(input int first, input int last);
    owned_bins.delete();
    owned_index = 0;
    for (int bin = first; bin <= last; bin++) begin
      owned_bins.push_back(bin);
    end
  endtask

  // Send a fixed number of owned snapshots and let them settle
  task automatic send_owned(input int count);
    owned_budget = count;
    traffic_on = 1'b1;
    while (owned_budget != 0) begin
      @(negedge clk);
    end
    wait_cycles(SETTLE);
  endtask

  // Check every entry of a bin while it is not updated
  task automatic check_bin(input int bin);
    for (int pair = 0; pair < PAIRS; pair++) begin
      check_live_read(bin, pair);
    end
  endtask

  // Wait for an owned snapshot and then some cycles
  task automatic after_owned(input int offset);
    @(owned_sent_event);
    repeat (offset) @(negedge clk);
  endtask

  // Read a register and compare
  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
    end
  endtask

  // Capture a bin and check all 36 words come from one update
  task automatic capture_and_check(input int bin);
    longint low;
    int first;
    int last;
    logic [31:0] words [PAIRS];
    int matched;
    low = cycle;
    apb_write(ADDR_CAPTURE, 32'(bin));
    wait_status_clear(STATUS_CAPTURE_BUSY, "CAPTURE_BUSY");
    last = updates_before(bin, apb_end + 1);
    first = updates_before(bin, low - SETTLE);
    expect_register(ADDR_CAPTURE, 32'(bin), "CAPTURE");
    for (int pair = 0; pair < PAIRS; pair++) begin
      apb_read(12'(ADDR_CAPTURE_WINDOW + 4 * pair), words[pair]);
    end
    matched = -1;
    for (int count = last; count >= first && matched < 0; count--) begin
      bit same;
      same = 1'b1;
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (entry_word(cov_hist[bin][count % HISTORY], pair) != words[pair]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        matched = count;
      end
    end
    if (matched < 0) begin
      fail($sformatf("capture of bin %0d matches no single update between %0d and %0d", bin, first, last));
    end
    $display("[%0d] capture of bin %0d holds update %0d (window %0d to %0d)", cycle, bin, matched, first, last);
  endtask

  // ------------------------------------------------------------------
  // Resets alone in mid-traffic
  // ------------------------------------------------------------------

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    longint repeated_before;

    watchdog_cycles = 16000;
    bring_up();
    set_owned_bins(0, 15);
    traffic_on = 1'b1;
    write_ctrl(1'b1, 2, 3, 2);
    foreign_every = 30;
    load_weights(4, 1500);
    start_eval();
    wait_evals(3000);
    $display("[%0d] running before the resets", cycle);

    // assert rst_n while a live read is in the core
    fork
      begin
        apb_access(1'b0, cov_address(5, 9), 32'h0, data, error);
        if (!error) begin
          fail("read in the core when rst_n fell was not answered with pslverr");
        end
      end
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
        wait_cycles(3);
        assert_core_reset();
        $display("[%0d] rst_n asserted during a live read", cycle);
      end
    join

    // answer from the bridge while the core is in reset
    wait_pclk(4);
    apb_refused(1'b1, ADDR_CTRL, 32'h1, "CTRL write in rst_n");
    apb_refused(1'b0, ADDR_STATUS, 32'h0, "STATUS read in rst_n");
    apb_refused(1'b0, cov_address(1, 1), 32'h0, "covariance read in rst_n");
    expect_register(ADDR_BRIDGE_STATUS, 32'h1, "BRIDGE_STATUS in rst_n");
    // the two low address bits are ignored
    for (int offset = 1; offset < 4; offset++) begin
      expect_register(ADDR_BRIDGE_STATUS + 12'(offset), 32'h1, $sformatf("BRIDGE_STATUS at 0x%03h in rst_n", ADDR_BRIDGE_STATUS + 12'(offset)));
    end
    wait_cycles(20);

    // Release with snapshots at edges 1, 2 and 3, a western word waiting and
    // APB accesses at pclk edges 1 and 4. Only the snapshot of edge 3 may
    // leave on snap_out.
    traffic_on = 1'b0;
    foreign_every = 0;
    send_words.push_back(foreign_word());
    expect_release_word = 1'b1;
    for (int step = 0; step < 3; step++) begin
      queue_snapshot(9 + step, random_snapshot(), 1'b0);
    end
    wait_cycles(2);
    repeated_before = passthrough_count;
    release_core_during_access();
    traffic_on = 1'b1;
    if (expect_release_word || direct_data.size() != 0 || passthrough_count != repeated_before + 1) begin
      fail("first transfers after rst_n not made");
    end
    $display("[%0d] snapshots at edges 1 and 2 after rst_n dropped, at edge 3 taken, western word at edge 4 taken", cycle);

    // enable before READY, so owned snapshots pass uncounted
    wait_core_up();
    expect_register(ADDR_CTRL, 32'h0, "CTRL after rst_n");
    write_ctrl(1'b1, 2, 3, 2);

    // send a burst that would drop if it were taken before READY
    for (int step = 0; step < 8; step++) begin
      queue_snapshot(12, random_snapshot(), 1'b1);
    end
    wait_queue_sent();

    // refuse START, CAPTURE, WEIGHT_COMMIT and memory writes during the clear
    apb_refused(1'b1, ADDR_EVAL_CTRL, 32'h1, "START before READY");
    apb_refused(1'b1, ADDR_CAPTURE, 32'h2, "CAPTURE before READY");
    apb_refused(1'b1, ADDR_WEIGHT_COMMIT, 32'h0, "WEIGHT_COMMIT before READY");
    apb_refused(1'b1, weight_address(1, 1), 32'h123, "weight write before READY");

    // Hold owned snapshots back before READY can rise, because the clear
    // of 204 weight rows takes at least 204 cycles and the bench cannot see
    // the exact cycle READY rises.
    if (cycle > core_release + 200) begin
      fail("clear window too short for the checks before READY");
    end
    owned_hold = 1'b1;

    // accept register accesses before READY
    expect_register(ADDR_LANE_ENABLE, ALL_LANES, "LANE_ENABLE after rst_n");
    apb_write(ADDR_EVAL_INTERVAL, 32'h0);
    expect_register(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after rst_n");
    expect_register(ADDR_WEIGHT_COMMIT, 32'h0, "WEIGHT_COMMIT after rst_n");
    wait_ready();
    owned_hold = 1'b0;

    // run again after the release
    foreign_every = 30;
    load_weights(7, 1800);
    check_live_read(7, 3);
    start_eval();
    wait_evals(3000);
    $display("[%0d] evaluation after rst_n matched", cycle);

    // assert presetn while a live read is pending in the core
    fork
      begin
        apb_access(1'b0, cov_address(11, 30), 32'h0, data, error);
      end
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
        wait_pclk(3);
        presetn = 1'b0;
        apb_release = NEVER;
        $display("[%0d] presetn asserted during a live read", cycle);
      end
    join
    if (!apb_aborted) begin
      fail("live read finished before presetn fell");
    end
    wait_pclk(3);

    // Hold owned snapshots and western words back until the buffer and the
    // chain are empty, so that the transfers after the release must be taken
    owned_hold = 1'b1;
    foreign_every = 0;
    wait_chain_empty(500);
    wait_cycles(24);

    // send a snapshot and a western word in the first clk cycle after the release
    release_apb_with_transfers(11);

    // write in the first accepted pclk cycle, then read STATUS
    apb_write(ADDR_EVAL_CTRL, 32'h1);
    register_start(apb_start);
    if (apb_access_edge != apb_release + 2) begin
      fail($sformatf("START sampled at pclk edge %0d after presetn", apb_access_edge - apb_release + 1));
    end
    if (last_owned_sample != probe_cycle) begin
      fail("owned snapshot not sent in the first clk cycle after presetn");
    end
    owned_hold = 1'b0;
    foreign_every = 30;
    $display("[%0d] START at pclk edge 3 after presetn accepted", cycle);
    read_status(status);
    if (!status[STATUS_READY] || !status[STATUS_EVAL_BUSY] || status[STATUS_EVAL_PENDING]) begin
      fail($sformatf("STATUS reads %08h after the START that followed presetn", status));
    end
    wait_evals(3000);
    wait_cycles(200);
    if (local_words % LOCAL_BINS != 0 || eval_low.size() != 0) begin
      fail("evaluation after presetn ran more than once");
    end
    $display("[%0d] START after presetn ran once", cycle);
    check_live_read(11, 30);

    // assert rst_n as soon as a commit has been accepted, while it copies
    for (int index = 0; index < WEIGHTS; index++) begin
      stage_weight(2, index, random_weight(2047));
    end
    apb_write(ADDR_WEIGHT_COMMIT, 32'h0);
    assert_core_reset();
    $display("[%0d] rst_n asserted during a weight commit", cycle);
    wait_cycles(20);
    release_core_reset();

    // start clean, with the bin's weights cleared and a commit working
    wait_ready();
    for (int index = 0; index < WEIGHTS; index += 7) begin
      expect_register(weight_address(2, index), 32'h0, "weight of the interrupted commit's bin");
    end
    write_ctrl(1'b1, 2, 3, 2);
    load_weights(2, 2047);
    check_live_read(2, 0);
    start_eval();
    wait_evals(3000);
    $display("[%0d] commit and evaluation after a reset during a commit matched", cycle);
    finish_run(0);
  endtask

  // ------------------------------------------------------------------
  // Lane masks
  // ------------------------------------------------------------------

  task automatic run_lanes();
    logic [31:0] status;
    logic [31:0] drops;
    bit error;
    logic [31:0] unused;
    int refused_first;
    snapshot_t burst;

    watchdog_cycles = 60000;
    bring_up();

    // read unlisted bits as zero and refuse the unused and read-only ranges
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h0000_7F71, "CTRL with every bit written");
    write_ctrl(1'b0, 3, 2, 2);
    expect_register(ADDR_CTRL, 32'h0000_2230, "CTRL");
    apb_refused(1'b1, cov_address(2, 5), 32'h1234_5678, "covariance write");
    apb_refused(1'b1, ADDR_CAPTURE_WINDOW, 32'h1, "capture window write");
    apb_refused(1'b0, 12'hF24, 32'h0, "read of 0xF24");
    apb_refused(1'b1, 12'hF3C, 32'h1, "write of 0xF3C");
    apb_refused(1'b0, 12'hFD0, 32'h0, "read of 0xFD0");
    apb_refused(1'b1, 12'hFFC, 32'h1, "write of 0xFFC");
    check_live_read(2, 5);
    set_owned_bins(0, 15);
    foreign_every = 40;

    // refuse masks of four lanes or fewer
    apb_refused(1'b1, ADDR_LANE_ENABLE, 32'h0F, "4-lane mask 0x0F");
    apb_refused(1'b1, ADDR_LANE_ENABLE, 32'h35, "4-lane mask 0x35");
    apb_refused(1'b1, ADDR_LANE_ENABLE, 32'hCF, "4-lane mask with upper bits");
    apb_refused(1'b1, ADDR_LANE_ENABLE, 32'h00, "empty mask");
    expect_register(ADDR_LANE_ENABLE, ALL_LANES, "LANE_ENABLE after refusals");
    apb_write(ADDR_LANE_ENABLE, 32'hFF);
    expect_register(ADDR_LANE_ENABLE, ALL_LANES, "LANE_ENABLE with upper bits");
    for (int bin = 0; bin < LANES; bin++) begin
      load_weights(bin, 2047);
    end

    // run every 5-lane mask at full rate
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] mask;
      mask = ALL_LANES & ~(32'h1 << lane);
      apb_write(ADDR_LANE_ENABLE, mask);
      expect_register(ADDR_LANE_ENABLE, mask, "LANE_ENABLE");
      write_ctrl(1'b1, 3, 2 + lane % 3, 2);
      owned_budget = 32;
      traffic_on = 1'b1;
      check_live_read($urandom_range(0, 15), $urandom_range(0, 35));

      // refuse LANE_ENABLE while ENABLE is 1
      apb_refused(1'b1, ADDR_LANE_ENABLE, ALL_LANES, "LANE_ENABLE write with ENABLE set");
      while (owned_budget != 0) begin
        @(negedge clk);
      end

      // capture and evaluate a bin updated every 8 cycles under this mask
      set_owned_bins(lane, lane);
      owned_budget = -1;
      capture_and_check(lane);
      start_eval();
      wait_evals(3000);
      owned_budget = 0;
      set_owned_bins(0, 15);
      write_ctrl(1'b0, 3, 2 + lane % 3, 2);

      // check the last bin updated under this mask
      wait_cycles(SETTLE);
      check_bin(lane);
      wait_status_set(STATUS_IDLE, "IDLE");
      apb_read(ADDR_DROP_COUNT, drops);
      if (drops != 0) begin
        fail($sformatf("%0d snapshots dropped with mask %02h", drops, mask));
      end
      $display("[%0d] mask %02h ran 32 snapshots, a capture and an evaluation", cycle, mask);

      // keep the buffer full under this mask
      begin
        int total;
        burst_drops(14, 16, 0, total);
        apb_write(ADDR_DROP_COUNT, 32'h0);
      end
    end
    apb_write(ADDR_LANE_ENABLE, ALL_LANES);

    // check every bin through an evaluation
    write_ctrl(1'b1, 3, 2, 2);
    owned_budget = -1;
    for (int bin = 0; bin < LOCAL_BINS; bin += 5) begin
      load_weights(bin, 2047);
    end
    start_eval();
    wait_evals(3000);
    traffic_on = 1'b0;
    wait_cycles(SETTLE);

    // fill the buffer with a burst of one snapshot every cycle
    write_ctrl(1'b1, 3, 0, 2);
    burst = extreme_snapshot();
    owned_mode = 1;
    owned_data[6] = burst;
    owned_bins.delete();
    owned_bins.push_back(6);
    owned_index = 0;
    model_owned = 1'b0;
    traffic_period = 1;
    foreign_snapshots = 1'b0;
    owned_budget = -1;
    traffic_on = 1'b1;
    wait_cycles(4);
    accept_snapshot(6, burst, last_owned_sample);
    wait_cycles(4);

    // clear ENABLE with two snapshots buffered
    apb_write(ADDR_CTRL, 32'h0 | (3 << 4) | (0 << 8) | (2 << 12));
    tb_enable = 1'b0;
    traffic_on = 1'b0;
    traffic_period = 8;
    foreign_snapshots = 1'b1;
    model_owned = 1'b1;
    owned_mode = 0;

    // retry LANE_ENABLE until IDLE, bracketed by STATUS reads
    refused_first = -1;
    status = '0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      bit idle_before;
      idle_before = status[STATUS_IDLE];
      apb_access(1'b1, ADDR_LANE_ENABLE, 32'h3E, unused, error);
      if (refused_first < 0) begin
        refused_first = error;
      end
      read_status(status);
      if (idle_before && error) begin
        fail("LANE_ENABLE refused after STATUS read IDLE");
      end
      if (!status[STATUS_IDLE] && !error) begin
        fail("LANE_ENABLE accepted while not IDLE");
      end
      if (!error) begin
        break;
      end
      if (attempt == 39) begin
        fail("LANE_ENABLE never accepted after ENABLE cleared");
      end
    end
    if (refused_first) begin
      $display("[%0d] first LANE_ENABLE write after clearing ENABLE was refused", cycle);
    end
    else begin
      $display("[%0d] first LANE_ENABLE write after clearing ENABLE was accepted", cycle);
    end
    expect_register(ADDR_LANE_ENABLE, 32'h3E, "LANE_ENABLE after IDLE");
    apb_read(ADDR_DROP_COUNT, drops);
    if (drops == 0) begin
      fail("burst of owned snapshots dropped none");
    end
    $display("[%0d] burst dropped %0d snapshots", cycle, drops);

    // clear DROP_COUNT with a write whose data is ignored
    apb_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    expect_register(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    check_bin(6);
    apb_write(ADDR_LANE_ENABLE, ALL_LANES);

    // count exact drops over two bursts, clear, and count again
    begin
      int total;
      burst_drops(11, 48, 0, total);
      burst_drops(12, 20, total, total);
      apb_write(ADDR_DROP_COUNT, 32'h0);
      expect_register(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a write between bursts");
      burst_drops(13, 16, 0, total);
      apb_write(ADDR_DROP_COUNT, 32'h0);
    end
    saturate_drops(15);
    finish_run(0);
  endtask

  // Drop owned snapshots until DROP_COUNT has passed 65,535, counting the
  // snapshots taken as burst_drops does. The first 74,800 snapshots, of which
  // one in eight is taken, leave the count just below its maximum, and the
  // second burst takes it some 60 drops past, where it must hold at 65,535.
  task automatic saturate_drops(input int bin);
    snapshot_t full;
    logic [31:0] drops;
    longint owned;
    longint dropped;
    int count;
    int length;

    // zero the bin and count at FORGET_SHIFT 15
    full = constant_snapshot(511);
    watchdog_cycles = cycle + 90000;
    traffic_on = 1'b0;
    write_ctrl(1'b1, 3, 0, 0);
    queue_snapshot(bin, '0, 1'b1);
    wait_cycles(SETTLE);
    write_ctrl(1'b1, 3, 15, 0);
    apb_write(ADDR_DROP_COUNT, 32'h0);

    // send one owned snapshot every cycle
    owned_mode = 1;
    owned_data[bin] = full;
    owned_bins.delete();
    owned_bins.push_back(bin);
    owned_index = 0;
    model_owned = 1'b0;
    traffic_period = 1;
    foreign_snapshots = 1'b0;
    owned = 0;
    dropped = 0;

    // stop short of the maximum, then pass it
    for (int step = 0; step < 2; step++) begin
      longint expected;
      length = 74800;
      if (step == 1) begin
        length = (dropped < DROP_MAXIMUM) ? int'(8 * (DROP_MAXIMUM + 64 - dropped) / 7) : 80;
      end
      send_owned(length);
      owned += length;
      read_count(bin, count);
      dropped = owned - count;
      expected = (dropped < DROP_MAXIMUM) ? dropped : DROP_MAXIMUM;
      apb_read(ADDR_DROP_COUNT, drops);
      $display("[%0d] %0d owned snapshots to bin %0d: %0d taken, %0d dropped, DROP_COUNT %0d",
               cycle, owned, bin, count, dropped, drops);
      if (drops != 32'(expected)) begin
        fail($sformatf("DROP_COUNT reads %0d after %0d drops, expected %0d", drops, dropped, expected));
      end
    end
    if (dropped < DROP_MAXIMUM + 32) begin
      fail($sformatf("only %0d snapshots dropped, too few to pass the maximum", dropped));
    end
    accept_counted(bin, full, count, last_owned_sample);
    check_bin(bin);

    // clear from the maximum
    apb_write(ADDR_DROP_COUNT, 32'h0);
    expect_register(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT cleared at its maximum");
    write_ctrl(1'b0, 3, 0, 0);
    traffic_on = 1'b0;
    traffic_period = 8;
    foreign_snapshots = 1'b1;
    model_owned = 1'b1;
    owned_mode = 0;
    $display("[%0d] DROP_COUNT held at %0d with %0d drops and cleared", cycle, DROP_MAXIMUM, dropped);
  endtask

  // Send owned full-scale snapshots every cycle, with every fourth one
  // foreign, and check DROP_COUNT against the updates the bin counted.
  task automatic burst_drops(input int bin, input int length, input int drops_before, output int drops_after);
    snapshot_t full;
    logic [31:0] drops;
    int owned;
    int count;
    full = constant_snapshot(511);

    // zero the bin and count at FORGET_SHIFT 15
    traffic_on = 1'b0;
    write_ctrl(1'b1, 3, 0, 0);
    queue_snapshot(bin, '0, 1'b1);
    wait_cycles(SETTLE);
    write_ctrl(1'b1, 3, 15, 0);

    // send the burst
    owned = 0;
    for (int step = 0; step < length; step++) begin
      if (step % 4 == 3) begin
        queue_user(foreign_user(), random_snapshot(), 1'b1);
      end
      else begin
        queue_snapshot(bin, full, 1'b0);
        owned++;
      end
    end
    wait_queue_sent();
    wait_cycles(SETTLE);

    // compare drops with the updates taken
    read_count(bin, count);
    if (count < 2 || count > owned) begin
      fail($sformatf("bin %0d took %0d of %0d snapshots in a burst", bin, count, owned));
    end
    accept_counted(bin, full, count, last_owned_sample);
    apb_read(ADDR_DROP_COUNT, drops);
    if (drops != 32'(drops_before + owned - count)) begin
      fail($sformatf("DROP_COUNT reads %0d after a burst of %0d owned snapshots with %0d taken, expected %0d",
                     drops, owned, count, drops_before + owned - count));
    end
    check_bin(bin);
    write_ctrl(1'b0, 3, 0, 0);
    $display("[%0d] burst of %0d owned snapshots to bin %0d: %0d taken, DROP_COUNT %0d", cycle, owned, bin, count, drops);
    drops_after = int'(drops);
  endtask

  // ------------------------------------------------------------------
  // Arithmetic corners
  // ------------------------------------------------------------------

  task automatic run_arith();
    int products [7] = '{0, 7, 0, 7, 3, 5, 1};
    int forgets [7] = '{0, 15, 15, 0, 1, 2, 4};

    watchdog_cycles = 30000;
    bring_up();
    write_ctrl(1'b1, 6, 0, 0);
    foreign_every = 40;

    // shift extremes with saturating inputs
    for (int combo = 0; combo < 7; combo++) begin
      write_ctrl(1'b1, 6, forgets[combo], products[combo]);
      set_owned_bins(0, 3);
      owned_mode = 2;
      send_owned(12);
      for (int check = 0; check < 8; check++) begin
        check_live_read($urandom_range(0, 3), (check < 4) ? pair_index(check, check) : $urandom_range(0, 35));
      end
      $display("[%0d] PRODUCT_SHIFT %0d FORGET_SHIFT %0d matched", cycle, products[combo], forgets[combo]);
    end
    check_bin(0);

    // dead band at three levels and FORGET_SHIFT 8 to 15
    for (int forget = 8; forget <= 15; forget++) begin
      int band;
      int targets [3];
      band = 1 << (forget - 1);
      targets[0] = band / 2;
      targets[1] = band + 1;
      targets[2] = band + 5;

      // clear the three bins with FORGET_SHIFT 0
      write_ctrl(1'b1, 6, 0, 0);
      set_owned_bins(4, 6);
      owned_mode = 1;
      for (int level = 0; level < 3; level++) begin
        owned_data[4 + level] = '0;
      end
      send_owned(3);

      // settle on the constant levels
      write_ctrl(1'b1, 6, forget, 0);
      for (int level = 0; level < 3; level++) begin
        owned_data[4 + level] = level_snapshot(targets[level]);
        if (scale_product(element_i(owned_data[4 + level], 0) ** 2 + element_q(owned_data[4 + level], 0) ** 2, 0) != targets[level]) begin
          fail("level snapshot misses its target");
        end
      end
      send_owned(24);
      for (int level = 0; level < 3; level++) begin
        int settled;
        settled = (targets[level] > band) ? targets[level] - band : 0;
        for (int check = 0; check < 3; check++) begin
          int pair;
          logic [31:0] data;
          pair = (check == 0) ? 0 : (check == 1) ? pair_index(3, 3) : pair_index(2, 6);
          check_live_read(4 + level, pair);
          data = live_data;
          if (data != {16'h0, 16'(settled)}) begin
            fail($sformatf("entry %0d at FORGET_SHIFT %0d and q = %0d reads %08h, settled value %0d",
                           pair, forget, targets[level], data, settled));
          end
        end
      end
      $display("[%0d] dead band at FORGET_SHIFT %0d settled at 0, 1 and 5", cycle, forget);
    end
    owned_mode = 0;

    // write FORGET_SHIFT at each cycle of a snapshot
    write_ctrl(1'b1, 6, 0, 2);
    set_owned_bins(7, 7);
    owned_budget = -1;
    traffic_on = 1'b1;
    for (int offset = 0; offset < 8; offset++) begin
      after_owned(offset);
      write_ctrl(1'b1, 6, (offset % 2 == 0) ? 12 : 0, 2);
      check_live_read(7, 0);
      check_live_read(7, pair_index(1, 1));
      check_live_read(7, pair_index(4, 6));
      check_live_read(7, 35);
    end
    traffic_on = 1'b0;
    wait_cycles(SETTLE);
    check_bin(7);
    $display("[%0d] FORGET_SHIFT writes through a snapshot matched", cycle);

    bin_select_change(6, 2);
    finish_run(0);
  endtask

  // Change BIN_SELECT while owned snapshots of both values arrive before,
  // during and after the write. Every owned snapshot is full scale at
  // FORGET_SHIFT 15, so entry (b, 0) of each zeroed bin counts the snapshots
  // it took. Bins 8 and 9 get the old and new value before the write, 10 and
  // 11 during it, and 13 and 12 after it.
  task automatic bin_select_change(input int old_select, input int new_select);
    snapshot_t full;
    logic [31:0] value;
    int phase;
    int window_log [$];
    int sent [16];
    int counts [16];
    bit feasible;

    // zero bins 8 to 13
    full = constant_snapshot(511);
    traffic_on = 1'b0;
    write_ctrl(1'b1, old_select, 0, 0);
    for (int bin = 8; bin <= 13; bin++) begin
      queue_snapshot(bin, '0, 1'b1);
      wait_cycles(8);
    end
    wait_cycles(SETTLE);
    write_ctrl(1'b1, old_select, 15, 0);
    avoid_select = new_select;
    for (int bin = 0; bin < LOCAL_BINS; bin++) begin
      sent[bin] = 0;
    end

    // write BIN_SELECT with snapshots every cycle around it
    value = 32'h1 | (32'(new_select) << 4) | (32'd15 << 8);
    phase = 0;
    fork
      begin
        wait_cycles(40);
        phase = 1;
        apb_write(ADDR_CTRL, value);
        tb_bin_select = new_select;
        phase = 2;
      end
      begin
        int gap;
        int owned_count;
        int after_count;
        gap = 0;
        owned_count = 0;
        after_count = 0;
        while (after_count < 6) begin
          @(negedge clk);
          if (phase == 2 && after_count == 0) begin
            gap = 0;
          end
          if (gap == 0) begin
            int bin;
            int select;
            bit even;
            even = (owned_count % 2 == 0);
            case (phase)
              0: begin
                bin = even ? 8 : 9;
                select = even ? old_select : new_select;
              end
              1: begin
                bin = even ? 10 : 11;
                select = even ? old_select : new_select;
                window_log.push_back(even ? 0 : 1);
              end
              default: begin
                bin = (after_count % 2 == 0) ? 12 : 13;
                select = (after_count % 2 == 0) ? new_select : old_select;
                after_count++;
              end
            endcase
            queue_user(7'(8 * bin + select), full, phase != 1);
            sent[bin]++;
            owned_count++;
            gap = 8;
          end
          else if (gap % 2 == 0) begin
            queue_user(foreign_user(), random_snapshot(), 1'b1);
          end
          gap--;
        end
      end
    join
    wait_queue_sent();
    wait_cycles(SETTLE);

    // count what each bin took
    for (int bin = 8; bin <= 13; bin++) begin
      read_count(bin, counts[bin]);
    end
    if (counts[8] != sent[8] || counts[9] != 0 || counts[12] != sent[12] || counts[13] != 0) begin
      fail($sformatf("bins 8, 9, 12 and 13 took %0d of %0d, %0d of %0d, %0d of %0d and %0d of %0d snapshots",
                     counts[8], sent[8], counts[9], sent[9], counts[12], sent[12], counts[13], sent[13]));
    end

    // match the snapshots during the write with one switching point
    feasible = 1'b0;
    for (int split = 0; split <= window_log.size(); split++) begin
      int old_taken;
      int new_taken;
      old_taken = 0;
      new_taken = 0;
      for (int index = 0; index < window_log.size(); index++) begin
        if (index < split && window_log[index] == 0) begin
          old_taken++;
        end
        if (index >= split && window_log[index] == 1) begin
          new_taken++;
        end
      end
      if (old_taken == counts[10] && new_taken == counts[11]) begin
        feasible = 1'b1;
      end
    end
    if (!feasible) begin
      fail($sformatf("bins 10 and 11 took %0d and %0d of %0d snapshots sent during the BIN_SELECT write",
                     counts[10], counts[11], window_log.size()));
    end
    accept_counted(10, full, counts[10], last_owned_sample);
    accept_counted(11, full, counts[11], last_owned_sample);

    // check every entry of the counted bins and that other bins took nothing
    for (int bin = 8; bin <= 13; bin++) begin
      check_bin(bin);
    end
    for (int bin = 0; bin < 8; bin++) begin
      check_live_read(bin, 0);
    end
    $display("[%0d] BIN_SELECT %0d to %0d: old value taken up to the write, new value after it (%0d and %0d of %0d during it)",
             cycle, old_select, new_select, counts[10], counts[11], window_log.size());
  endtask

  // ------------------------------------------------------------------
  // Evaluation corners
  // ------------------------------------------------------------------

  task automatic run_eval();
    logic [31:0] data;
    logic [31:0] status;
    cov_t indefinite;
    weights_t weights;
    longint power;
    longint azimuth;
    longint elevation;
    int found;

    watchdog_cycles = 50000;
    bring_up();
    write_ctrl(1'b1, 1, 3, 2);
    set_owned_bins(0, 15);
    traffic_on = 1'b1;
    foreign_every = 60;

    // zero weights give zero power in every bin
    start_eval();
    wait_evals(3000);
    $display("[%0d] zero-power evaluation matched", cycle);

    // round y at its boundary in every element
    truncation_corners();
    write_ctrl(1'b1, 1, 3, 2);
    set_owned_bins(0, 15);
    traffic_on = 1'b1;

    // make bin 9 indefinite with saturated cross terms
    set_owned_bins(0, 8);
    traffic_on = 1'b0;
    write_ctrl(1'b1, 1, 0, 7);
    wait_cycles(SETTLE);
    begin
      int parts_i [ELEMENTS] = '{511, 511, 0, 0, 0, 0, 0, 0};
      int parts_q [ELEMENTS] = '{511, 0, 0, 0, 0, 0, 0, 0};
      queue_snapshot(9, make_snapshot(parts_i, parts_q), 1'b1);
      queue_snapshot(10, extreme_snapshot(), 1'b1);
    end
    wait_cycles(SETTLE);
    write_ctrl(1'b1, 1, 3, 2);
    traffic_on = 1'b1;

    // search for sum weights with negative power
    indefinite = cov_hist[9][cov_count[9] % HISTORY];
    found = 0;
    for (int trial = 0; trial < 2000 && !found; trial++) begin
      weights = '0;
      for (int index = 0; index < WEIGHTS; index++) begin
        weights[24*index +: 24] = {12'($urandom_range(0, 400) - 200), 12'($urandom_range(0, 400) - 200)};
      end
      beam_terms(indefinite, weights, power, azimuth, elevation);
      if (power < 0) begin
        found = 1;
      end
    end
    if (!found) begin
      fail("no weights give negative power in bin 9");
    end
    for (int index = 0; index < WEIGHTS; index++) begin
      stage_weight(9, index, weights[24*index +: 24]);
    end
    commit_weights();
    $display("[%0d] bin 9 weights give P = %0d", cycle, power);

    // large difference weights saturate the errors of bin 10
    for (int index = 0; index < WEIGHTS; index++) begin
      stage_weight(10, index, (index < 8) ? 24'h000_010 : 24'h7FF_7FF);
    end
    commit_weights();
    load_weights(0, 2047);
    load_weights(3, 2047);
    load_weights(6, 2047);
    load_weights(12, 2047);
    load_weights(15, 2047);

    // evaluate with one bin updated every 8 cycles
    set_owned_bins(0, 0);
    start_eval();
    wait_evals(3000);
    $display("[%0d] evaluation with bin 0 updated every 8 cycles matched", cycle);

    // start twice while one runs
    set_owned_bins(0, 15);
    start_eval();
    start_eval();
    start_eval();
    apb_read(ADDR_EVAL_CTRL, data);
    if (data != 32'h3) begin
      fail($sformatf("EVAL_CTRL reads %08h with one evaluation running and one pending", data));
    end
    read_status(status);
    if (!status[STATUS_EVAL_BUSY] || !status[STATUS_EVAL_PENDING]) begin
      fail($sformatf("STATUS reads %08h with one evaluation pending", status));
    end
    wait_evals(5000);
    wait_cycles(100);
    expect_register(ADDR_EVAL_CTRL, 32'h0, "EVAL_CTRL after the evaluations");
    if (starts_merged != 1) begin
      fail("third start was not merged");
    end
    $display("[%0d] pending start ran once and the third merged", cycle);

    // automatic starts, with the count restarted by a write
    owned_hold = 1'b1;
    apb_write(ADDR_EVAL_INTERVAL, 32'd20);
    tb_interval = 20;
    interval_count = 0;
    owned_hold = 1'b0;
    send_owned(10);
    owned_hold = 1'b1;
    apb_write(ADDR_EVAL_INTERVAL, 32'd20);
    interval_count = 0;
    owned_hold = 1'b0;
    send_owned(50);
    if (eval_low.size() != 2) begin
      fail($sformatf("%0d evaluations expected from EVAL_INTERVAL", eval_low.size()));
    end
    owned_hold = 1'b1;
    apb_write(ADDR_EVAL_INTERVAL, 32'd0);
    tb_interval = 0;
    owned_hold = 1'b0;
    wait_evals(5000);
    wait_cycles(100);
    expect_register(ADDR_EVAL_CTRL, 32'h0, "EVAL_CTRL after the automatic starts");
    $display("[%0d] automatic starts matched", cycle);

    // change BIN_SELECT while an evaluation runs
    set_owned_bins(0, 15);
    owned_budget = -1;
    start_eval();
    while (eval_next_bin < 4) begin
      @(negedge clk);
    end
    write_ctrl(1'b1, 5, 3, 2);
    if (eval_low.size() == 0) begin
      fail("evaluation ended before the BIN_SELECT write completed");
    end
    wait_evals(3000);
    start_eval();
    wait_evals(3000);
    $display("[%0d] error words carried BIN_SELECT as sampled at each start", cycle);

    // restart every bin from zero with moderate snapshots
    write_ctrl(1'b1, 5, 0, 0);
    owned_mode = 1;
    for (int bin = 0; bin < LOCAL_BINS; bin++) begin
      owned_data[bin] = '0;
    end
    send_owned(LOCAL_BINS);
    write_ctrl(1'b1, 5, 3, 0);
    owned_mode = 3;
    send_owned(12 * LOCAL_BINS);

    // evaluate difference beams that are fixed fractions of the sum beam,
    // then new fractions of the same sum beam
    set_owned_bins(9, 10);
    for (int round = 0; round < 2; round++) begin
      for (int bin = 0; bin < LOCAL_BINS; bin++) begin
        if (bin != 9 && bin != 10) begin
          load_ratio_weights(bin, round > 0);
        end
      end
      owned_budget = -1;
      start_eval();
      wait_evals(3000);
    end
    owned_mode = 0;
    if (ratio_words != 2 * (LOCAL_BINS - 2)) begin
      fail($sformatf("%0d unsaturated error words checked, expected %0d", ratio_words, 2 * (LOCAL_BINS - 2)));
    end
    $display("[%0d] %0d unsaturated error words matched their fractions", cycle, ratio_words);
    if (saturated_words == 0 || powerless_words == 0) begin
      fail($sformatf("corners not reached: %0d saturated and %0d powerless words", saturated_words, powerless_words));
    end
    $display("[%0d] %0d words saturated, %0d without positive power", cycle, saturated_words, powerless_words);
    finish_run(0);
  endtask

  // Give element e of bins e and e + 8 the diagonal entry 16,384 and 16,383,
  // with every other entry zero, and one unit sum weight on that element.
  // Y is then the entry times the weight, so P is 1 exactly where y = Y >>> 14
  // reaches 1 or -1, and 0 just below. The unit weight is 1, j and then -1,
  // and at -1 both entries give y = -1, which rounding toward zero would miss.
  task automatic truncation_corners();
    logic [23:0] units [3] = '{24'h000_001, 24'h001_000, 24'h000_FFF};
    int powerless_expected [3] = '{8, 8, 0};

    // set each bin's covariance with one snapshot at FORGET_SHIFT 0
    traffic_on = 1'b0;
    wait_cycles(SETTLE);
    write_ctrl(1'b1, 1, 0, 0);
    for (int bin = 0; bin < LOCAL_BINS; bin++) begin
      int parts_i [ELEMENTS];
      int parts_q [ELEMENTS];
      for (int e = 0; e < ELEMENTS; e++) begin
        parts_i[e] = 0;
        parts_q[e] = 0;
      end
      parts_i[bin % 8] = (bin < 8) ? 256 : 362;
      parts_q[bin % 8] = (bin < 8) ? 256 : 5;
      queue_snapshot(bin, make_snapshot(parts_i, parts_q), 1'b1);
      wait_cycles(8);
    end
    wait_cycles(SETTLE);

    // evaluate with each unit weight
    for (int round = 0; round < 3; round++) begin
      int powerless_before;
      for (int bin = 0; bin < LOCAL_BINS; bin++) begin
        stage_weight(bin, bin % 8, units[round]);
        commit_weights();
      end
      powerless_before = powerless_words;
      start_eval();
      wait_evals(3000);
      if (powerless_words - powerless_before != powerless_expected[round]) begin
        fail($sformatf("%0d words without positive power at unit weight %06h, expected %0d",
                       powerless_words - powerless_before, units[round], powerless_expected[round]));
      end
    end
    $display("[%0d] y rounded at its boundary with weights 1, j and -1", cycle);
  endtask

  // Commit weights whose difference beams are k/16 of the sum beam, with a
  // sum beam that gives the bin's present covariance a clearly positive power
  task automatic load_ratio_weights(input int bin, input bit keep_sum);
    int choices [8] = '{15, -15, 13, -13, 11, -11, 9, -7};
    int azimuth_ratio;
    int elevation_ratio;
    weights_t weights;
    longint power;
    longint azimuth;
    longint elevation;
    azimuth_ratio = choices[$urandom_range(0, 7)];
    elevation_ratio = choices[$urandom_range(0, 7)];
    power = 0;
    for (int trial = 0; trial < 50 && power <= (64'sd1 <<< 20); trial++) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        int sum_real;
        int sum_imag;
        sum_real = 16 * $urandom_range(0, 254) - 2032;
        sum_imag = 16 * $urandom_range(0, 254) - 2032;
        if (keep_sum) begin
          sum_real = int'(weight_real(weights_now(bin), e));
          sum_imag = int'(weight_imag(weights_now(bin), e));
        end
        weights[24*e +: 24] = {12'(sum_imag), 12'(sum_real)};
        weights[24*(8+e) +: 24] = {12'(sum_imag * azimuth_ratio / 16), 12'(sum_real * azimuth_ratio / 16)};
        weights[24*(16+e) +: 24] = {12'(sum_imag * elevation_ratio / 16), 12'(sum_real * elevation_ratio / 16)};
      end
      beam_terms(cov_hist[bin][cov_count[bin] % HISTORY], weights, power, azimuth, elevation);
    end
    if (power <= (64'sd1 <<< 20) || 16 * azimuth != azimuth_ratio * power || 16 * elevation != elevation_ratio * power) begin
      fail($sformatf("no fractional weights found for bin %0d (P = %0d, A = %0d, E = %0d)", bin, power, azimuth, elevation));
    end
    for (int index = keep_sum ? ELEMENTS : 0; index < WEIGHTS; index++) begin
      stage_weight(bin, index, weights[24*index +: 24]);
    end
    commit_weights();
    ratio_version[bin] = weight_count[bin] - 1;
    ratio_azimuth[bin] = azimuth_ratio;
    ratio_elevation[bin] = elevation_ratio;
  endtask

  // ------------------------------------------------------------------
  // Error chain
  // ------------------------------------------------------------------

  task automatic run_chain();
    logic [31:0] status;
    int waited;

    watchdog_cycles = 20000;
    bring_up();
    write_ctrl(1'b1, 4, 3, 3);
    set_owned_bins(0, 15);
    traffic_on = 1'b1;
    for (int bin = 0; bin < LOCAL_BINS; bin += 2) begin
      load_weights(bin, 2047);
    end

    // pass a lone word three times
    for (int probe = 0; probe < 3; probe++) begin
      probe_passthrough = 1'b1;
      send_words.push_back(foreign_word());
      wait_chain_empty(100);
      if (error_passthrough != 2) begin
        fail($sformatf("lone western word took %0d cycles", error_passthrough));
      end
    end

    // random back-pressure with western words
    ready_mode = 1;
    ready_percent = 40;
    foreign_every = 3;
    start_eval();
    wait_evals(6000);
    ready_percent = 80;
    start_eval();
    wait_evals(6000);
    $display("[%0d] evaluations under random back-pressure matched", cycle);

    // hold err_out until the queue is full
    ready_mode = 2;
    foreign_every = 1;
    start_eval();
    start_eval();
    wait_cycles(2000);
    read_status(status);
    if (!status[STATUS_EVAL_BUSY]) begin
      fail("evaluation finished with err_out held");
    end
    if (err_in_ready !== 1'b0) begin
      fail("err_in_ready high with the skid buffer full");
    end
    $display("[%0d] queue full, evaluation waiting", cycle);

    // release and check the turns
    source_log.delete();
    ready_mode = 0;
    waited = 0;
    while (source_log.size() < 20) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail("queue did not drain after err_out_ready rose");
      end
    end
    for (int index = 0; index + 1 < 20; index++) begin
      if (source_log[index] == source_log[index + 1]) begin
        fail($sformatf("err_out word %0d after release came from the same source as the one before", index + 1));
      end
    end
    wait_evals(6000);
    foreign_every = 0;
    wait_chain_empty(500);
    $display("[%0d] queue drained in turns, no word lost", cycle);
    finish_run(0);
  endtask

  // ------------------------------------------------------------------
  // Capture and weights
  // ------------------------------------------------------------------

  task automatic run_capture();
    logic [31:0] status;
    logic [31:0] flags;
    weights_t previous;

    watchdog_cycles = 36000;
    bring_up();
    write_ctrl(1'b1, 7, 2, 3);
    owned_bins.delete();
    for (int bin = 0; bin < LOCAL_BINS; bin++) begin
      owned_bins.push_back(5);
      owned_bins.push_back(bin);
    end
    owned_index = 0;
    traffic_on = 1'b1;
    foreign_every = 50;
    load_weights(5, 2047);
    load_weights(6, 2047);

    // capture under full load
    capture_and_check(5);
    capture_and_check(5);
    capture_and_check($urandom_range(0, 15));

    // block a capture behind a stalled evaluation
    ready_mode = 2;
    start_eval();
    start_eval();
    wait_cycles(2000);
    apb_write(ADDR_CAPTURE, 32'd6);
    read_status(status);
    if (!status[STATUS_CAPTURE_BUSY]) begin
      fail("capture finished while the evaluation was stalled");
    end
    apb_refused(1'b0, ADDR_CAPTURE_WINDOW, 32'h0, "capture window read while CAPTURE_BUSY");
    apb_refused(1'b1, ADDR_CAPTURE, 32'd7, "CAPTURE write while CAPTURE_BUSY");
    ready_mode = 0;
    wait_status_clear(STATUS_CAPTURE_BUSY, "CAPTURE_BUSY");
    expect_register(ADDR_CAPTURE, 32'd6, "CAPTURE after refusal");
    wait_evals(5000);
    $display("[%0d] capture refusals while busy checked", cycle);

    // commit weights as the evaluation reaches their bin
    load_weights(8, 2047);
    for (int bin = 9; bin <= 14; bin += 5) begin
      for (int index = 0; index < WEIGHTS; index++) begin
        stage_weight(bin, index, random_weight(2047));
      end
      start_eval();
      while (eval_next_bin < bin - 1) begin
        @(negedge clk);
      end
      commit_weights();
      wait_evals(5000);
    end
    $display("[%0d] commits during an evaluation matched", cycle);

    // commit two weights only
    previous = weights_now(8);
    stage_weight(8, 3, 24'h123_456);
    stage_weight(8, 17, 24'hFED_CBA);
    read_status(status);
    if (!status[STATUS_STAGED]) begin
      fail("STAGED clear with weights staged");
    end
    apb_read(ADDR_WEIGHT_COMMIT, flags);
    if (flags != {4'h0, 4'd8, 24'h020008}) begin
      fail($sformatf("WEIGHT_COMMIT reads %08h after a partial staging", flags));
    end
    commit_weights();
    for (int index = 0; index < WEIGHTS; index++) begin
      logic [31:0] data;
      logic [23:0] expected;
      apb_read(weight_address(8, index), data);
      expected = (index == 3) ? 24'h123_456 : (index == 17) ? 24'hFED_CBA : previous[24*index +: 24];
      if (data != {8'h0, expected}) begin
        fail($sformatf("weight %0d of bin 8 reads %08h after a partial commit", index, data));
      end
    end

    // refuse staging for a second bin
    stage_weight(2, 0, 24'h001_001);
    stage_weight(3, 1, 24'h002_002);
    apb_read(ADDR_WEIGHT_COMMIT, flags);
    if (flags != {4'h0, 4'd2, 24'h000001}) begin
      fail($sformatf("WEIGHT_COMMIT reads %08h after a refused staging", flags));
    end
    commit_weights();
    start_eval();
    wait_evals(5000);
    $display("[%0d] partial commit and second-bin refusal checked", cycle);

    // replace a staged weight through an address with its low bits set
    stage_weight(4, 9, 24'h111_111);
    apb_write(weight_address(4, 9) | 12'h3, 32'h002A_B3CD);
    staged_weights[24*9 +: 24] = 24'h2AB_3CD;
    commit_weights();
    expect_register(weight_address(4, 9) | 12'h1, 32'h002A_B3CD, "weight staged twice");
    expect_register(ADDR_CTRL | 12'h2, 32'h0000_3271, "CTRL at 0xF02");

    // race staging writes and commits against a commit's copy
    begin
      int refused_stage;
      int refused_commit;
      refused_stage = 0;
      refused_commit = 0;
      for (int round = 0; round < 9; round++) begin
        commit_race(11 + round % 3, round % 3, refused_stage, refused_commit);
      end
      if (refused_stage == 0 || refused_commit == 0) begin
        fail($sformatf("COMMIT_BUSY refusals not reached: %0d staging writes and %0d commits refused",
                       refused_stage, refused_commit));
      end
      $display("[%0d] %0d staging writes and %0d commits refused while a commit copied", cycle, refused_stage, refused_commit);
    end
    start_eval();
    wait_evals(5000);
    finish_run(0);
  endtask

  // Commit a full weight set and follow it at once with a staging write or
  // a second commit, which must be refused while the copy runs, or with a
  // weight read, which must wait and return the old or the new weight. The
  // bench cannot see when the copy ends, so an accepted write is checked
  // against a STATUS read made after it.
  task automatic commit_race(input int bin, input int kind, inout int refused_stage, inout int refused_commit);
    logic [31:0] status;
    logic [31:0] read_data;
    logic [23:0] value;
    logic [23:0] old_weight;
    bit stage_next;
    bit error;
    string access_name;
    string outcome_refused;
    string outcome_accepted;
    stage_next = (kind == 0);
    case (kind)
      0: access_name = "staging write";
      1: access_name = "second commit";
      default: access_name = "weight read";
    endcase
    outcome_refused = "refused";
    outcome_accepted = "accepted";

    // stage and commit a full set
    old_weight = weights_now(bin)[24*5 +: 24];
    for (int index = 0; index < WEIGHTS; index++) begin
      stage_weight(bin, index, random_weight(2047));
    end
    record_commit();
    apb_write(ADDR_WEIGHT_COMMIT, 32'h0);

    // follow with the racing access and a STATUS read
    value = random_weight(2047);
    case (kind)
      0: apb_access(1'b1, weight_address(bin, 5), {8'h0, value}, read_data, error);
      1: apb_access(1'b1, ADDR_WEIGHT_COMMIT, 32'h0, read_data, error);
      default: begin
        apb_access(1'b0, weight_address(bin, 5), 32'h0, read_data, error);
        if (error || (read_data != {8'h0, old_weight} && read_data != {8'h0, weights_now(bin)[24*5 +: 24]})) begin
          fail($sformatf("weight read during a commit of bin %0d gave %08h with error %0d", bin, read_data, error));
        end
      end
    endcase
    read_status(status);

    // an access during the copy is refused, and an accepted one left no copy running
    if (kind != 2 && status[STATUS_COMMIT_BUSY] && !error) begin
      fail($sformatf("%s accepted before a STATUS read that shows COMMIT_BUSY", access_name));
    end
    if (!error && stage_next && !status[STATUS_STAGED]) begin
      fail($sformatf("staging write accepted after a commit but STATUS reads %08h", status));
    end
    if (!error && kind == 1 && status[STATUS_STAGED]) begin
      fail($sformatf("second commit accepted but STATUS reads %08h", status));
    end
    if (error) begin
      if (stage_next) begin
        refused_stage++;
      end
      else begin
        refused_commit++;
      end
    end
    wait_status_clear(STATUS_COMMIT_BUSY, "COMMIT_BUSY");
    commit_copied(bin);

    // commit an accepted staging write on its own
    if (stage_next && !error) begin
      staged_bin = bin;
      staged_flags[5] = 1'b1;
      staged_weights[24*5 +: 24] = value;
      commit_weights();
    end
    begin
      logic [31:0] flags;
      apb_read(ADDR_WEIGHT_COMMIT, flags);
      if (flags[23:0] != 0) begin
        fail($sformatf("WEIGHT_COMMIT reads %08h after a raced commit", flags));
      end
    end
    for (int index = 0; index < WEIGHTS; index += 5) begin
      logic [31:0] data;
      apb_read(weight_address(bin, index), data);
      if (data != {8'h0, weights_now(bin)[24*index +: 24]}) begin
        fail($sformatf("weight %0d of bin %0d reads %08h after a raced commit", index, bin, data));
      end
    end
    $display("[%0d] %s after the commit of bin %0d %s", cycle, access_name, bin, error ? outcome_refused : outcome_accepted);
  endtask

  // ------------------------------------------------------------------
  // Port sharing through a snapshot
  // ------------------------------------------------------------------

  task automatic run_sharing();
    watchdog_cycles = 50000;
    bring_up();
    write_ctrl(1'b1, 0, 1, 4);
    set_owned_bins(0, 15);
    traffic_on = 1'b1;
    load_weights(0, 2047);
    load_weights(1, 2047);

    // step live reads of a bin updated every 8 cycles
    set_owned_bins(0, 0);
    for (int round = 0; round < 6; round++) begin
      for (int offset = 0; offset < 8; offset++) begin
        after_owned(offset);
        check_live_read(0, $urandom_range(0, 35));
      end
    end
    $display("[%0d] live reads through every cycle of a snapshot matched", cycle);

    // step evaluation starts the same way
    for (int offset = 0; offset < 8; offset++) begin
      after_owned(offset);
      start_eval();
      wait_evals(3000);
    end
    $display("[%0d] evaluation starts through every cycle of a snapshot matched", cycle);

    // step weight commits through a bin's evaluation
    commits_through_bins();
    finish_run(0);
  endtask

  // Wait for the next local error word
  task automatic wait_local_word(input int limit_cycles);
    int seen;
    longint deadline;
    seen = local_words;
    deadline = cycle + limit_cycles;
    while (local_words == seen) begin
      @(negedge clk);
      if (cycle > deadline) begin
        fail($sformatf("no local error word within %0d cycles", limit_cycles));
      end
    end
  endtask

  // Commit one weight at a delay that grows by one cycle after each error
  // word, so that the copies end throughout a bin's evaluation. Every
  // evaluated bin must still match the model with all old or all new
  // weights.
  task automatic commits_through_bins();
    longint first_word;
    int bin_cycles;
    int bin;

    // give every bin a full weight set
    for (bin = 2; bin < LOCAL_BINS; bin++) begin
      load_weights(bin, 2047);
    end
    $display("[%0d] weights committed for all bins", cycle);

    // measure the spacing of error words
    start_eval();
    wait_local_word(2000);
    first_word = cycle;
    wait_local_word(2000);
    bin_cycles = int'(cycle - first_word);
    $display("[%0d] error words %0d cycles apart, committing at delays 0 to %0d", cycle, bin_cycles, bin_cycles + 7);

    // commit a weight of a rotating bin at each delay
    for (int delay = 0; delay < bin_cycles + 8; delay++) begin
      bin = delay % LOCAL_BINS;
      stage_weight(bin, $urandom_range(0, WEIGHTS - 1), random_weight(2047));
      if (eval_low.size() < 2) begin
        start_eval();
      end
      wait_local_word(2000);
      repeat (delay) @(negedge clk);
      commit_weights();
    end
    wait_evals(3000);
    $display("[%0d] %0d weight commits stepped through a bin's evaluation matched", cycle, bin_cycles + 8);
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
    check_schedule();
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "lanes": run_lanes();
      "arith": run_arith();
      "eval": run_eval();
      "chain": run_chain();
      "capture": run_capture();
      "sharing": run_sharing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
