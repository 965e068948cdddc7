// Capture copy writer
module mpt_eval_capture
  import mpt_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  output logic                   reading,
  output logic [5:0]             read_pair,
  input  logic [31:0]            read_data,
  output logic                   busy,
  output logic [LANES-1:0]       capture_write_valid,
  output logic [LANES-1:0][7:0]  capture_write_row,
  output logic [LANES-1:0][31:0] capture_write_data,
  input  logic [LANES-1:0]       capture_write_ready
);

  localparam int BANK_BITS = $clog2(LANES);

  // Next entry to load, with its bank and capture row
  logic [BANK_BITS-1:0] read_bank;
  logic [7:0]           read_row;
  logic                 load;
  logic                 accepted;
  logic                 load_clk;
  logic [LANES-1:0]     write_valid;
  logic [7:0]           write_row;
  logic [31:0]          write_data;

  assign accepted = |(write_valid & capture_write_ready);
  assign load = reading && (write_valid == '0 || accepted);

  // Every bank sees the same row and data, and only one valid is set
  for (genvar k = 0; k < LANES; k++) begin : g_bank
    assign capture_write_valid[k] = write_valid[k];
    assign capture_write_row[k] = write_row;
    assign capture_write_data[k] = write_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reading <= 1'b0;
      write_valid <= '0;
    end else if (start) begin
      busy <= 1'b1;
      reading <= 1'b1;
    end else begin
      if (load) begin
        write_valid <= LANES'(1) << read_bank;
      end else if (accepted) begin
        write_valid <= '0;
      end

      if (load && read_pair == 6'(PAIRS - 1)) begin
        reading <= 1'b0;
      end

      if (!reading && (write_valid == '0 || accepted)) begin
        busy <= 1'b0;
      end
    end
  end

  // Step through the pairs in order, bank p mod L at row p div L
  logic step_clk;

  mpt_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (start || load),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pair <= '0;
      read_bank <= '0;
      read_row <= '0;
    end else if (start) begin
      read_pair <= '0;
      read_bank <= '0;
      read_row <= 8'(capture_row(LANES));
    end else begin
      read_pair <= read_pair + 6'd1;
      if (read_bank == BANK_BITS'(LANES - 1)) begin
        read_bank <= '0;
        read_row <= read_row + 8'd1;
      end else begin
        read_bank <= read_bank + 1'b1;
      end
    end
  end

  mpt_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    write_row <= read_row;
    write_data <= read_data;
  end

endmodule
