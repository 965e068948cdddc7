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

  logic core_rst_n;
  logic apb_rst_n;

  // ingest to update
  logic         snapshot_valid;
  logic [159:0] snapshot_data;
  logic [3:0]   snapshot_bin;
  logic [3:0]   snapshot_forget_shift;
  logic [2:0]   snapshot_product_shift;
  logic         snapshot_ready;
  logic         snapshot_accepted;
  logic         buffer_empty;
  logic [15:0]  drop_count;
  logic         drop_count_clear;

  // configuration
  logic             enable;
  logic [2:0]       bin_select;
  logic [3:0]       forget_shift;
  logic [2:0]       product_shift;
  logic [LANES-1:0] lane_enable;
  logic             ready;
  logic             update_idle;

  // update tags and bank traffic
  logic                    update_write_first;
  logic                    update_write_last;
  logic [3:0]              update_write_bin;
  logic [LANES-1:0]        eval_read_valid;
  logic [LANES-1:0][7:0]   eval_read_row;
  logic [LANES-1:0]        eval_read_ready;
  logic [LANES-1:0]        eval_read_return;
  logic                    host_read_valid;
  logic [2:0]              host_read_bank;
  logic [7:0]              host_read_row;
  logic                    host_read_ready;
  logic                    host_read_return;
  logic [31:0]             host_read_data;
  logic [LANES-1:0]        capture_write_valid;
  logic [LANES-1:0][7:0]   capture_write_row;
  logic [LANES-1:0][31:0]  capture_write_data;
  logic [LANES-1:0]        capture_write_ready;
  logic                    clear_write_valid;
  logic [7:0]              clear_write_row;
  logic [LANES-1:0][31:0]  bank_read_data;
  logic [LANES-1:0]        bank_write_valid;
  logic [LANES-1:0][7:0]   bank_write_row;
  logic [LANES-1:0][31:0]  bank_write_data;

  // evaluation control
  logic        eval_start;
  logic [15:0] eval_interval;
  logic        eval_interval_write;
  logic        eval_busy;
  logic        eval_pending;
  logic        capture_start;
  logic [3:0]  capture_bin;
  logic        capture_busy;

  // weights
  logic        weight_fetch_valid;
  logic [3:0]  weight_fetch_bin;
  logic        weight_fetch_ready;
  logic        weight_data_valid;
  logic [3:0]  weight_data_index;
  logic [47:0] weight_data;
  logic        weight_host_valid;
  logic        weight_host_write;
  logic [3:0]  weight_host_bin;
  logic [4:0]  weight_host_index;
  logic [23:0] weight_host_write_data;
  logic        weight_host_done;
  logic        weight_host_refused;
  logic [23:0] weight_host_read_data;
  logic        commit_start;
  logic        commit_busy;
  logic        staged;
  logic [23:0] staged_flags;
  logic [3:0]  staged_bin;

  // error words
  logic        error_valid;
  logic [47:0] error_word;
  logic        error_ready;

  // host handshake
  logic        host_request;
  logic        host_write;
  logic [11:0] host_address;
  logic [31:0] host_write_data;
  logic        host_acknowledge;
  logic [31:0] host_read_data_held;
  logic        host_error;
  logic        core_up;
  logic        core_idle;

  // reset synchronizers
  mpt_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  mpt_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .sync_rst_n (apb_rst_n)
  );

  // scan outputs until the chains are stitched
  assign scan_out = '0;

  // snapshot ingest
  mpt_ingest u_ingest (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .snap_in_tdata          (snap_in_tdata),
    .snap_in_tuser          (snap_in_tuser),
    .snap_in_tvalid         (snap_in_tvalid),
    .snap_out_tdata         (snap_out_tdata),
    .snap_out_tuser         (snap_out_tuser),
    .snap_out_tvalid        (snap_out_tvalid),
    .enable                 (enable),
    .ready                  (ready),
    .bin_select             (bin_select),
    .forget_shift           (forget_shift),
    .product_shift          (product_shift),
    .snapshot_valid         (snapshot_valid),
    .snapshot_data          (snapshot_data),
    .snapshot_bin           (snapshot_bin),
    .snapshot_forget_shift  (snapshot_forget_shift),
    .snapshot_product_shift (snapshot_product_shift),
    .snapshot_ready         (snapshot_ready),
    .snapshot_accepted      (snapshot_accepted),
    .buffer_empty           (buffer_empty),
    .drop_count             (drop_count),
    .drop_count_clear       (drop_count_clear)
  );

  // scheduler, lanes, crossbar and banks
  mpt_update #(
    .LANES (LANES)
  ) u_update (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .snapshot_valid         (snapshot_valid),
    .snapshot_data          (snapshot_data),
    .snapshot_bin           (snapshot_bin),
    .snapshot_forget_shift  (snapshot_forget_shift),
    .snapshot_product_shift (snapshot_product_shift),
    .snapshot_ready         (snapshot_ready),
    .lane_enable            (lane_enable),
    .update_idle            (update_idle),
    .update_write_first     (update_write_first),
    .update_write_last      (update_write_last),
    .update_write_bin       (update_write_bin),
    .eval_read_valid        (eval_read_valid),
    .eval_read_row          (eval_read_row),
    .eval_read_ready        (eval_read_ready),
    .eval_read_return       (eval_read_return),
    .host_read_valid        (host_read_valid),
    .host_read_bank         (host_read_bank),
    .host_read_row          (host_read_row),
    .host_read_ready        (host_read_ready),
    .host_read_return       (host_read_return),
    .host_read_data         (host_read_data),
    .capture_write_valid    (capture_write_valid),
    .capture_write_row      (capture_write_row),
    .capture_write_data     (capture_write_data),
    .capture_write_ready    (capture_write_ready),
    .clear_write_valid      (clear_write_valid),
    .clear_write_row        (clear_write_row),
    .bank_read_data         (bank_read_data),
    .bank_write_valid       (bank_write_valid),
    .bank_write_row         (bank_write_row),
    .bank_write_data        (bank_write_data)
  );

  // evaluation unit
  mpt_eval #(
    .LANES (LANES)
  ) u_eval (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .eval_start          (eval_start),
    .eval_interval       (eval_interval),
    .eval_interval_write (eval_interval_write),
    .snapshot_accepted   (snapshot_accepted),
    .bin_select          (bin_select),
    .eval_busy           (eval_busy),
    .eval_pending        (eval_pending),
    .capture_start       (capture_start),
    .capture_bin         (capture_bin),
    .capture_busy        (capture_busy),
    .eval_read_valid     (eval_read_valid),
    .eval_read_row       (eval_read_row),
    .eval_read_ready     (eval_read_ready),
    .eval_read_return    (eval_read_return),
    .bank_read_data      (bank_read_data),
    .bank_write_valid    (bank_write_valid),
    .bank_write_row      (bank_write_row),
    .bank_write_data     (bank_write_data),
    .update_write_first  (update_write_first),
    .update_write_last   (update_write_last),
    .update_write_bin    (update_write_bin),
    .capture_write_valid (capture_write_valid),
    .capture_write_row   (capture_write_row),
    .capture_write_data  (capture_write_data),
    .capture_write_ready (capture_write_ready),
    .weight_fetch_valid  (weight_fetch_valid),
    .weight_fetch_bin    (weight_fetch_bin),
    .weight_fetch_ready  (weight_fetch_ready),
    .weight_data_valid   (weight_data_valid),
    .weight_data_index   (weight_data_index),
    .weight_data         (weight_data),
    .error_valid         (error_valid),
    .error_word          (error_word),
    .error_ready         (error_ready)
  );

  // error chain
  mpt_error_chain u_error_chain (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .err_in_data   (err_in_data),
    .err_in_valid  (err_in_valid),
    .err_in_ready  (err_in_ready),
    .err_out_data  (err_out_data),
    .err_out_valid (err_out_valid),
    .err_out_ready (err_out_ready),
    .error_valid   (error_valid),
    .error_word    (error_word),
    .error_ready   (error_ready)
  );

  // APB bridge
  mpt_apb_bridge u_bridge (
    .pclk                (pclk),
    .presetn             (apb_rst_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .host_request        (host_request),
    .host_write          (host_write),
    .host_address        (host_address),
    .host_write_data     (host_write_data),
    .host_acknowledge    (host_acknowledge),
    .host_read_data_held (host_read_data_held),
    .host_error          (host_error),
    .core_up             (core_up),
    .core_idle           (core_idle)
  );

  // register block
  mpt_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .host_request           (host_request),
    .host_write             (host_write),
    .host_address           (host_address),
    .host_write_data        (host_write_data),
    .host_acknowledge       (host_acknowledge),
    .host_read_data_held    (host_read_data_held),
    .host_error             (host_error),
    .core_up                (core_up),
    .core_idle              (core_idle),
    .enable                 (enable),
    .bin_select             (bin_select),
    .forget_shift           (forget_shift),
    .product_shift          (product_shift),
    .lane_enable            (lane_enable),
    .eval_start             (eval_start),
    .eval_interval          (eval_interval),
    .eval_interval_write    (eval_interval_write),
    .capture_start          (capture_start),
    .capture_bin            (capture_bin),
    .eval_busy              (eval_busy),
    .eval_pending           (eval_pending),
    .capture_busy           (capture_busy),
    .idle                   (buffer_empty && update_idle),
    .ready                  (ready),
    .drop_count             (drop_count),
    .drop_count_clear       (drop_count_clear),
    .host_read_valid        (host_read_valid),
    .host_read_bank         (host_read_bank),
    .host_read_row          (host_read_row),
    .host_read_ready        (host_read_ready),
    .host_read_return       (host_read_return),
    .host_read_data         (host_read_data),
    .weight_host_valid      (weight_host_valid),
    .weight_host_write      (weight_host_write),
    .weight_host_bin        (weight_host_bin),
    .weight_host_index      (weight_host_index),
    .weight_host_write_data (weight_host_write_data),
    .weight_host_done       (weight_host_done),
    .weight_host_refused    (weight_host_refused),
    .weight_host_read_data  (weight_host_read_data),
    .commit_start           (commit_start),
    .commit_busy            (commit_busy),
    .staged                 (staged),
    .staged_flags           (staged_flags),
    .staged_bin             (staged_bin)
  );

  // weight memory and staging
  mpt_weight_store u_weight_store (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .weight_host_valid      (weight_host_valid),
    .weight_host_write      (weight_host_write),
    .weight_host_bin        (weight_host_bin),
    .weight_host_index      (weight_host_index),
    .weight_host_write_data (weight_host_write_data),
    .weight_host_done       (weight_host_done),
    .weight_host_refused    (weight_host_refused),
    .weight_host_read_data  (weight_host_read_data),
    .commit_start           (commit_start),
    .commit_busy            (commit_busy),
    .staged                 (staged),
    .staged_flags           (staged_flags),
    .staged_bin             (staged_bin),
    .clear_write_valid      (clear_write_valid),
    .clear_write_row        (clear_write_row),
    .weight_fetch_valid     (weight_fetch_valid),
    .weight_fetch_bin       (weight_fetch_bin),
    .weight_fetch_ready     (weight_fetch_ready),
    .weight_data_valid      (weight_data_valid),
    .weight_data_index      (weight_data_index),
    .weight_data            (weight_data)
  );

  // clear engine
  mpt_clear #(
    .LANES (LANES)
  ) u_clear (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .clear_write_valid (clear_write_valid),
    .clear_write_row   (clear_write_row),
    .ready             (ready)
  );

endmodule
