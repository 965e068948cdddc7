// Bank crossbar
module mpt_crossbar
  import mpt_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // lane reads from the issue registers
  input  logic [LANES-1:0]       lane_read_valid,
  input  logic [LANES-1:0][2:0]  lane_read_bank,
  input  logic [LANES-1:0][7:0]  lane_read_row,

  // lane writes
  input  logic [LANES-1:0]       lane_write_valid,
  input  logic [LANES-1:0][2:0]  lane_write_bank,
  input  logic [LANES-1:0][7:0]  lane_write_row,
  input  logic [LANES-1:0][31:0] lane_write_data,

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

  // capture copy and clear writes
  input  logic [LANES-1:0]       capture_write_valid,
  input  logic [LANES-1:0][7:0]  capture_write_row,
  input  logic [LANES-1:0][31:0] capture_write_data,
  output logic [LANES-1:0]       capture_write_ready,
  input  logic                   clear_write_valid,
  input  logic [7:0]             clear_write_row,

  // bank capture registers
  input  logic [LANES-1:0][31:0] bank_read_data,

  // band read registers, port A
  output logic [LANES-1:0]       port_read_valid,
  output logic [LANES-1:0][7:0]  port_read_row,

  // band write registers, port B
  output logic [LANES-1:0]       bank_write_valid,
  output logic [LANES-1:0][7:0]  bank_write_row,
  output logic [LANES-1:0][31:0] bank_write_data
);

  localparam int RETURN_DELAY = 3;

  logic                          clear_valid;
  logic [LANES-1:0]              write_lane_hit;
  logic [LANES-1:0][7:0]         write_lane_row;
  logic [LANES-1:0][31:0]        write_lane_data;
  logic [LANES-1:0]              next_write_valid;
  logic [LANES-1:0][7:0]         next_write_row;
  logic [LANES-1:0][31:0]        next_write_data;
  logic [LANES-1:0]              write_clk;

  logic [LANES-1:0]              read_lane_hit;
  logic [LANES-1:0][7:0]         read_lane_row;
  logic [LANES-1:0]              eval_clear;
  logic [LANES-1:0]              host_waiting;
  logic [LANES-1:0]              host_clear;
  logic [LANES-1:0]              host_bank_ready;
  logic [LANES-1:0]              eval_grant;
  logic [LANES-1:0]              host_grant;
  logic [LANES-1:0]              host_turn;
  logic [LANES-1:0]              next_read_valid;
  logic [LANES-1:0][7:0]         next_read_row;
  logic [LANES-1:0]              read_clk;

  logic [RETURN_DELAY:1][LANES-1:0] eval_pending;
  logic [RETURN_DELAY:1]            host_pending;
  logic [RETURN_DELAY:1][2:0]       host_pending_bank;

  // Clear rows past the banks' used rows belong to the weight memory, so the
  // banks skip them.
  assign clear_valid = clear_write_valid && (clear_write_row < 8'(bank_used_rows(LANES)));

  // lane write of each bank
  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      write_lane_hit[bank] = 1'b0;
      write_lane_row[bank] = '0;
      write_lane_data[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_write_valid[lane] && (lane_write_bank[lane] == 3'(bank))) begin
          write_lane_hit[bank] = 1'b1;
          write_lane_row[bank] = write_lane_row[bank] | lane_write_row[lane];
          write_lane_data[bank] = write_lane_data[bank] | lane_write_data[lane];
        end
      end
    end
  end

  // write select
  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      next_write_valid[bank] = write_lane_hit[bank] || capture_write_valid[bank] || clear_valid;
      if (write_lane_hit[bank]) begin
        next_write_row[bank] = write_lane_row[bank];
        next_write_data[bank] = write_lane_data[bank];
      end else if (capture_write_valid[bank]) begin
        next_write_row[bank] = capture_write_row[bank];
        next_write_data[bank] = capture_write_data[bank];
      end else begin
        next_write_row[bank] = clear_write_row;
        next_write_data[bank] = '0;
      end
    end
  end

  assign capture_write_ready = ~write_lane_hit;

  // lane read of each bank
  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      read_lane_hit[bank] = 1'b0;
      read_lane_row[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_read_valid[lane] && (lane_read_bank[lane] == 3'(bank))) begin
          read_lane_hit[bank] = 1'b1;
          read_lane_row[bank] = read_lane_row[bank] | lane_read_row[lane];
        end
      end
    end
  end

  // read arbiter
  // A read of the row that port B writes in the next cycle waits one cycle,
  // because the macro has no same-row conflict handling.
  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      eval_clear[bank] = !(next_write_valid[bank] && (next_write_row[bank] == eval_read_row[bank]));
      host_clear[bank] = !(next_write_valid[bank] && (next_write_row[bank] == host_read_row));
      host_waiting[bank] = host_read_valid && (host_read_bank == 3'(bank));
      eval_read_ready[bank] = !read_lane_hit[bank] && eval_clear[bank] && !(host_waiting[bank] && host_clear[bank] && host_turn[bank]);
      host_bank_ready[bank] = !read_lane_hit[bank] && host_clear[bank] && !(eval_read_valid[bank] && eval_clear[bank] && !host_turn[bank]);
      eval_grant[bank] = eval_read_valid[bank] && eval_read_ready[bank];
      host_grant[bank] = host_waiting[bank] && host_bank_ready[bank];
      next_read_valid[bank] = read_lane_hit[bank] || eval_grant[bank] || host_grant[bank];
      if (read_lane_hit[bank]) begin
        next_read_row[bank] = read_lane_row[bank];
      end else if (eval_grant[bank]) begin
        next_read_row[bank] = eval_read_row[bank];
      end else begin
        next_read_row[bank] = host_read_row;
      end
    end
  end

  always_comb begin
    host_read_ready = 1'b0;
    for (int bank = 0; bank < LANES; bank++) begin
      if (host_read_bank == 3'(bank)) begin
        host_read_ready = host_bank_ready[bank];
      end
    end
  end

  // turn and valid registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_turn <= '0;
      port_read_valid <= '0;
      bank_write_valid <= '0;
    end else begin
      for (int bank = 0; bank < LANES; bank++) begin
        if (eval_grant[bank]) begin
          host_turn[bank] <= 1'b1;
        end else if (host_grant[bank]) begin
          host_turn[bank] <= 1'b0;
        end
      end
      port_read_valid <= next_read_valid;
      bank_write_valid <= next_write_valid;
    end
  end

  // band read and write registers
  for (genvar bank = 0; bank < LANES; bank++) begin : g_band
    mpt_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (next_read_valid[bank]),
      .scan_en   (scan_en),
      .gated_clk (read_clk[bank])
    );

    mpt_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (next_write_valid[bank]),
      .scan_en   (scan_en),
      .gated_clk (write_clk[bank])
    );

    logic [7:0]  read_row;
    logic [7:0]  write_row;
    logic [31:0] write_data;

    always_ff @(posedge read_clk[bank]) begin
      read_row <= next_read_row[bank];
    end

    always_ff @(posedge write_clk[bank]) begin
      write_row <= next_write_row[bank];
      write_data <= next_write_data[bank];
    end

    assign port_read_row[bank] = read_row;
    assign bank_write_row[bank] = write_row;
    assign bank_write_data[bank] = write_data;
  end

  // return pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_pending <= '0;
      host_pending <= '0;
      host_pending_bank <= '0;
    end else begin
      eval_pending <= {eval_pending[RETURN_DELAY-1:1], eval_grant};
      host_pending <= {host_pending[RETURN_DELAY-1:1], |host_grant};
      host_pending_bank <= {host_pending_bank[RETURN_DELAY-1:1], host_read_bank};
    end
  end

  assign eval_read_return = eval_pending[RETURN_DELAY];
  assign host_read_return = host_pending[RETURN_DELAY];

  always_comb begin
    host_read_data = '0;
    for (int bank = 0; bank < LANES; bank++) begin
      if (host_pending_bank[RETURN_DELAY] == 3'(bank)) begin
        host_read_data = bank_read_data[bank];
      end
    end
  end

endmodule
