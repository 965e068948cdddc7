// Covariance fetch buffer
module mpt_eval_fetch
  import mpt_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic [3:0]                  bin,
  output logic                        complete,
  output logic [PAIRS-1:0][31:0]      pair_data,
  output logic [LANES-1:0]            eval_read_valid,
  output logic [LANES-1:0][7:0]       eval_read_row,
  input  logic [LANES-1:0]            eval_read_ready,
  input  logic [LANES-1:0]            eval_read_return,
  input  logic [LANES-1:0][31:0]      bank_read_data,
  input  logic [LANES-1:0]            bank_write_valid,
  input  logic [LANES-1:0][7:0]       bank_write_row,
  input  logic [LANES-1:0][31:0]      bank_write_data,
  input  logic                        update_write_first,
  input  logic                        update_write_last,
  input  logic [3:0]                  update_write_bin
);

  localparam int ROWS = rows_per_bin(LANES);
  localparam int SLOT_BITS = $clog2(ROWS);

  // Write-back windows of every bin
  logic [LOCAL_BINS-1:0] window_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= '0;
    end else begin
      for (int b = 0; b < LOCAL_BINS; b++) begin
        if (update_write_first && update_write_bin == 4'(b)) begin
          window_open[b] <= 1'b1;
        end else if (update_write_last && update_write_bin == 4'(b)) begin
          window_open[b] <= 1'b0;
        end
      end
    end
  end

  // Fetch state
  logic             active;
  logic [3:0]       fetch_bin;
  logic [7:0]       base_row;
  logic [PAIRS-1:0] filled;
  logic [PAIRS-1:0] issued;
  logic [PAIRS-1:0] snoop_hit;
  logic [PAIRS-1:0] return_hit;
  logic [PAIRS-1:0] return_dropped;
  logic [PAIRS-1:0] slot_granted;
  logic             finish;

  logic bin_clk;
  logic state_clk;

  // Freeze the buffer once every entry holds data from one completed update
  assign finish = active && (&filled) && !window_open[fetch_bin];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      complete <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      complete <= 1'b0;
    end else if (finish) begin
      active <= 1'b0;
      complete <= 1'b1;
    end
  end

  mpt_clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    fetch_bin <= bin;
    base_row <= 8'(bin) * 8'(ROWS);
  end

  // Track filled and read entries
  mpt_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (start || active),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      issued <= '0;
    end else if (start) begin
      filled <= '0;
      issued <= '0;
    end else begin
      if (!finish) begin
        filled <= filled | snoop_hit | return_hit;
      end
      issued <= (issued | slot_granted) & ~return_dropped;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_bank
    logic [7:0]           write_offset;
    logic                 write_match;
    logic [SLOT_BITS-1:0] request_slot;
    logic [SLOT_BITS-1:0] candidate_slot;
    logic                 candidate_found;
    logic                 request_filled;
    logic                 granted;
    logic [3:1]           tag_valid;
    logic [SLOT_BITS-1:0] tag_slot [1:3];
    logic [ROWS-1:0]      slot_filled;
    logic [ROWS-1:0]      slot_issued;
    logic                 request_valid;
    logic [7:0]           request_row;
    logic [SLOT_BITS-1:1] request_slot_high;
    logic [31:0]          bank_data;

    assign eval_read_valid[k] = request_valid;
    assign eval_read_row[k] = request_row;

    // Take bit 0 of the slot from the row, which is base_row plus the slot,
    // rather than hold it twice. A second copy is merged away in synthesis
    // and then has no partner when the netlist is compared with the RTL.
    assign request_slot = {request_slot_high, request_row[0] ^ base_row[0]};

    // Match band writes to the rows of the fetched bin
    assign write_offset = bank_write_row[k] - base_row;
    assign write_match = active && bank_write_valid[k] && (write_offset < 8'(ROWS));
    assign granted = request_valid && eval_read_ready[k];

    // A band write of the bin takes the bank's data path. A read return in
    // the same cycle is dropped and its entry read again, because the write
    // of that entry may have passed before the fetch started.
    assign bank_data = write_match ? bank_write_data[k] : bank_read_data[k];

    // Pick the lowest slot that is neither filled nor read
    always_comb begin
      candidate_found = 1'b0;
      candidate_slot = '0;
      for (int s = ROWS - 1; s >= 0; s--) begin
        if (s * LANES + k < PAIRS) begin
          if (!slot_filled[s] && !slot_issued[s] && !(request_valid && request_slot == SLOT_BITS'(s))) begin
            candidate_found = 1'b1;
            candidate_slot = SLOT_BITS'(s);
          end
        end
      end
    end

    always_comb begin
      request_filled = 1'b0;
      for (int s = 0; s < ROWS; s++) begin
        if (request_slot == SLOT_BITS'(s)) begin
          request_filled = slot_filled[s];
        end
      end
    end

    // Hold a request until granted, then move to the next slot
    logic request_load;
    logic request_clk;

    assign request_load = start || (active && !finish && (!request_valid || granted || request_filled));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_valid <= 1'b0;
      end else if (start) begin
        request_valid <= 1'b1;
      end else if (!active || finish) begin
        request_valid <= 1'b0;
      end else if (request_load) begin
        request_valid <= candidate_found;
      end
    end

    mpt_clock_gate u_request_gate (
      .clk       (clk),
      .enable    (request_load),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
      if (!rst_n) begin
        request_slot_high <= '0;
        request_row <= '0;
      end else if (start) begin
        request_slot_high <= '0;
        request_row <= 8'(bin) * 8'(ROWS);
      end else begin
        request_slot_high <= candidate_slot[SLOT_BITS-1:1];
        request_row <= base_row + 8'(candidate_slot);
      end
    end

    // Track reads in flight, dropping those of an earlier bin
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_valid <= '0;
      end else if (start) begin
        tag_valid <= '0;
      end else begin
        tag_valid <= {tag_valid[2:1], granted};
      end
    end

    always_ff @(posedge clk) begin
      tag_slot[1] <= request_slot;
      tag_slot[2] <= tag_slot[1];
      tag_slot[3] <= tag_slot[2];
    end

    for (genvar s = 0; s < ROWS; s++) begin : g_slot
      localparam int PAIR = s * LANES + k;

      if (PAIR < PAIRS) begin : g_entry
        logic        entry_write;
        logic        entry_clk;
        logic [31:0] entry;

        assign pair_data[PAIR] = entry;

        assign slot_filled[s] = filled[PAIR];
        assign slot_issued[s] = issued[PAIR];
        assign snoop_hit[PAIR] = write_match && (write_offset[SLOT_BITS-1:0] == SLOT_BITS'(s));
        assign return_hit[PAIR] = active && !write_match && eval_read_return[k] && tag_valid[3] && (tag_slot[3] == SLOT_BITS'(s));
        assign return_dropped[PAIR] = write_match && eval_read_return[k] && tag_valid[3] && (tag_slot[3] == SLOT_BITS'(s));
        assign slot_granted[PAIR] = granted && (request_slot == SLOT_BITS'(s));

        // A read return never overwrites a write of the same entry
        assign entry_write = !finish && (snoop_hit[PAIR] || (return_hit[PAIR] && !filled[PAIR]));

        mpt_clock_gate u_entry_gate (
          .clk       (clk),
          .enable    (entry_write),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry <= bank_data;
        end
      end else begin : g_unused
        assign slot_filled[s] = 1'b1;
        assign slot_issued[s] = 1'b1;
      end
    end
  end

endmodule
