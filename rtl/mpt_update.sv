// Covariance update datapath
module mpt_update #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // snapshot buffer head
  input  logic                   snapshot_valid,
  input  logic [159:0]           snapshot_data,
  input  logic [3:0]             snapshot_bin,
  input  logic [3:0]             snapshot_forget_shift,
  input  logic [2:0]             snapshot_product_shift,
  output logic                   snapshot_ready,
  input  logic [LANES-1:0]       lane_enable,
  output logic                   update_idle,
  output logic                   update_write_first,
  output logic                   update_write_last,
  output logic [3:0]             update_write_bin,

  // evaluation fetch reads
  input  logic [LANES-1:0]       eval_read_valid,
  input  logic [LANES-1:0][7:0]  eval_read_row,
  output logic [LANES-1:0]       eval_read_ready,
  output logic [LANES-1:0]       eval_read_return,

  // host reads
  input  logic                   host_read_valid,
  input  logic [2:0]             host_read_bank,
  input  logic [7:0]             host_read_row,
  output logic                   host_read_ready,
  output logic                   host_read_return,
  output logic [31:0]            host_read_data,

  // capture copy writes
  input  logic [LANES-1:0]       capture_write_valid,
  input  logic [LANES-1:0][7:0]  capture_write_row,
  input  logic [LANES-1:0][31:0] capture_write_data,
  output logic [LANES-1:0]       capture_write_ready,

  // clear engine
  input  logic                   clear_write_valid,
  input  logic [7:0]             clear_write_row,

  // read data and write snoop
  output logic [LANES-1:0][31:0] bank_read_data,
  output logic [LANES-1:0]       bank_write_valid,
  output logic [LANES-1:0][7:0]  bank_write_row,
  output logic [LANES-1:0][31:0] bank_write_data
);

  logic [LANES-1:0]       issue_valid;
  logic [LANES-1:0][2:0]  issue_bank;
  logic [LANES-1:0][7:0]  issue_row;
  logic [LANES-1:0][19:0] issue_sample_i;
  logic [LANES-1:0][19:0] issue_sample_j;
  logic [LANES-1:0][3:0]  issue_forget_shift;
  logic [LANES-1:0][2:0]  issue_product_shift;

  logic [LANES-1:0]       lane_write_valid;
  logic [LANES-1:0][2:0]  lane_write_bank;
  logic [LANES-1:0][7:0]  lane_write_row;
  logic [LANES-1:0][31:0] lane_write_data;

  logic [LANES-1:0]       port_read_valid;
  logic [LANES-1:0][7:0]  port_read_row;

  // pair scheduler
  mpt_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .snapshot_valid         (snapshot_valid),
    .snapshot_data          (snapshot_data),
    .snapshot_bin           (snapshot_bin),
    .snapshot_forget_shift  (snapshot_forget_shift),
    .snapshot_product_shift (snapshot_product_shift),
    .snapshot_ready         (snapshot_ready),
    .lane_enable            (lane_enable),
    .issue_valid            (issue_valid),
    .issue_bank             (issue_bank),
    .issue_row              (issue_row),
    .issue_sample_i         (issue_sample_i),
    .issue_sample_j         (issue_sample_j),
    .issue_forget_shift     (issue_forget_shift),
    .issue_product_shift    (issue_product_shift),
    .update_idle            (update_idle),
    .update_write_first     (update_write_first),
    .update_write_last      (update_write_last),
    .update_write_bin       (update_write_bin)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    mpt_lane #(
      .LANES (LANES)
    ) u_pipeline (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .issue_valid         (issue_valid[lane]),
      .issue_bank          (issue_bank[lane]),
      .issue_row           (issue_row[lane]),
      .issue_sample_i      (issue_sample_i[lane]),
      .issue_sample_j      (issue_sample_j[lane]),
      .issue_forget_shift  (issue_forget_shift[lane]),
      .issue_product_shift (issue_product_shift[lane]),
      .bank_read_data      (bank_read_data),
      .write_valid         (lane_write_valid[lane]),
      .write_bank          (lane_write_bank[lane]),
      .write_row           (lane_write_row[lane]),
      .write_data          (lane_write_data[lane])
    );
  end

  // crossbar
  mpt_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .lane_read_valid     (issue_valid),
    .lane_read_bank      (issue_bank),
    .lane_read_row       (issue_row),
    .lane_write_valid    (lane_write_valid),
    .lane_write_bank     (lane_write_bank),
    .lane_write_row      (lane_write_row),
    .lane_write_data     (lane_write_data),
    .eval_read_valid     (eval_read_valid),
    .eval_read_row       (eval_read_row),
    .eval_read_ready     (eval_read_ready),
    .eval_read_return    (eval_read_return),
    .host_read_valid     (host_read_valid),
    .host_read_bank      (host_read_bank),
    .host_read_row       (host_read_row),
    .host_read_ready     (host_read_ready),
    .host_read_return    (host_read_return),
    .host_read_data      (host_read_data),
    .capture_write_valid (capture_write_valid),
    .capture_write_row   (capture_write_row),
    .capture_write_data  (capture_write_data),
    .capture_write_ready (capture_write_ready),
    .clear_write_valid   (clear_write_valid),
    .clear_write_row     (clear_write_row),
    .bank_read_data      (bank_read_data),
    .port_read_valid     (port_read_valid),
    .port_read_row       (port_read_row),
    .bank_write_valid    (bank_write_valid),
    .bank_write_row      (bank_write_row),
    .bank_write_data     (bank_write_data)
  );

  // covariance banks
  for (genvar bank = 0; bank < LANES; bank++) begin : u_bank
    mpt_cov_bank u_cov_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .read_valid  (port_read_valid[bank]),
      .read_row    (port_read_row[bank]),
      .write_valid (bank_write_valid[bank]),
      .write_row   (bank_write_row[bank]),
      .write_data  (bank_write_data[bank]),
      .read_data   (bank_read_data[bank])
    );
  end

endmodule
