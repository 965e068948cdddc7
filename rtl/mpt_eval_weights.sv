// Weight buffer of one bin
module mpt_eval_weights
  import mpt_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  fetch,
  input  logic [3:0]                            bin,
  input  logic                                  release_rows,
  output logic                                  idle,
  output logic                                  loaded,
  output logic [WEIGHT_ROWS_PER_BIN-1:0][47:0]  rows,
  output logic                                  weight_fetch_valid,
  output logic [3:0]                            weight_fetch_bin,
  input  logic                                  weight_fetch_ready,
  input  logic                                  weight_data_valid,
  input  logic [3:0]                            weight_data_index,
  input  logic [47:0]                           weight_data
);

  logic loading;

  assign idle = !weight_fetch_valid && !loading && !loaded;

  // Request the bin, then wait for its 12 rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_fetch_valid <= 1'b0;
      weight_fetch_bin <= '0;
      loading <= 1'b0;
      loaded <= 1'b0;
    end else begin
      if (fetch) begin
        weight_fetch_valid <= 1'b1;
        weight_fetch_bin <= bin;
      end else if (weight_fetch_ready) begin
        weight_fetch_valid <= 1'b0;
      end

      if (weight_fetch_valid && weight_fetch_ready) begin
        loading <= 1'b1;
      end else if (weight_data_valid && weight_data_index == 4'(WEIGHT_ROWS_PER_BIN - 1)) begin
        loading <= 1'b0;
      end

      if (loading && weight_data_valid && weight_data_index == 4'(WEIGHT_ROWS_PER_BIN - 1)) begin
        loaded <= 1'b1;
      end else if (release_rows) begin
        loaded <= 1'b0;
      end
    end
  end

  for (genvar r = 0; r < WEIGHT_ROWS_PER_BIN; r++) begin : g_row
    logic        row_write;
    logic        row_clk;
    logic [47:0] row;

    assign rows[r] = row;

    assign row_write = loading && weight_data_valid && (weight_data_index == 4'(r));

    mpt_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_write),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= weight_data;
    end
  end

endmodule
