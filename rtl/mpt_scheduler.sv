// Pair scheduler
module mpt_scheduler
  import mpt_pkg::*;
#(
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

  // issue registers, one per lane
  output logic [LANES-1:0]       issue_valid,
  output logic [LANES-1:0][2:0]  issue_bank,
  output logic [LANES-1:0][7:0]  issue_row,
  output logic [LANES-1:0][19:0] issue_sample_i,
  output logic [LANES-1:0][19:0] issue_sample_j,
  output logic [LANES-1:0][3:0]  issue_forget_shift,
  output logic [LANES-1:0][2:0]  issue_product_shift,

  // update tags
  output logic                   update_idle,
  output logic                   update_write_first,
  output logic                   update_write_last,
  output logic [3:0]             update_write_bin
);

  localparam int ROWS = rows_per_bin(LANES);
  localparam int SPACING = 8;
  localparam int WRITE_DELAY = 7;

  // pairs held by a bank in every bin
  function automatic logic [2:0] pair_count(input int bank);
    return 3'((PAIRS - bank + LANES - 1) / LANES);
  endfunction

  // elements {i, j} of pair p = 8i - i(i-1)/2 + (j - i)
  function automatic logic [5:0] element_pair(input logic [5:0] pair);
    logic [5:0] result;
    result = '0;
    for (int i = 0; i < ELEMENTS; i++) begin
      for (int j = i; j < ELEMENTS; j++) begin
        if (pair == 6'(8 * i - i * (i - 1) / 2 + j - i)) begin
          result = {3'(i), 3'(j)};
        end
      end
    end
    return result;
  endfunction

  logic                         pop;
  logic                         held_clk;
  logic [7:0][19:0]             held_sample;
  logic [7:0]                   held_row_base;
  logic [3:0]                   held_bin;
  logic [3:0]                   held_forget_shift;
  logic [2:0]                   held_product_shift;

  logic                         active;
  logic [2:0]                   slot;
  logic                         spaced;
  logic [LANES-1:0][2:0]        rank;
  logic [LANES-1:0][2:0]        lane_bank;
  logic [LANES-1:0][2:0]        next_index;
  logic [LANES-1:0]             served;
  logic [LANES-1:0]             remaining;
  logic [LANES-1:0]             emptied;
  logic                         finishing;

  logic [LANES-1:0]             lane_issue;
  logic [LANES-1:0][2:0]        lane_index;
  logic [LANES-1:0][5:0]        lane_pair;
  logic [LANES-1:0]             issue_clk;

  logic [WRITE_DELAY:0]         first_tag;
  logic [WRITE_DELAY:0]         last_tag;

  // snapshot register
  assign spaced = (slot == 3'(SPACING - 1));
  assign snapshot_ready = spaced && (!active || finishing);
  assign pop = snapshot_valid && snapshot_ready;

  mpt_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_sample <= snapshot_data;
    held_row_base <= 8'(snapshot_bin) * 8'(ROWS);
    held_bin <= snapshot_bin;
    held_forget_shift <= snapshot_forget_shift;
    held_product_shift <= snapshot_product_shift;
  end

  // rank of each lane among the enabled lanes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = '0;
      for (int lower = 0; lower < lane; lower++) begin
        rank[lane] = rank[lane] + 3'(lane_enable[lower]);
      end
    end
  end

  // banks served in this slot
  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      served[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        served[bank] = served[bank] || (lane_enable[lane] && (lane_bank[lane] == 3'(bank)));
      end
      remaining[bank] = (next_index[bank] != pair_count(bank));
      emptied[bank] = !remaining[bank] || (served[bank] && (next_index[bank] == pair_count(bank) - 3'd1));
    end
  end

  assign finishing = &emptied;

  // slot counter, rotation and per-bank progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 3'(SPACING - 1);
      lane_bank <= '0;
      next_index <= '0;
    end else if (pop) begin
      active <= 1'b1;
      slot <= 3'd0;
      lane_bank <= rank;
      next_index <= '0;
    end else begin
      if (finishing) begin
        active <= 1'b0;
      end
      if (!spaced) begin
        slot <= slot + 3'd1;
      end
      if (active) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_bank[lane] <= (lane_bank[lane] == 3'(LANES - 1)) ? 3'd0 : lane_bank[lane] + 3'd1;
        end
        for (int bank = 0; bank < LANES; bank++) begin
          if (served[bank] && remaining[bank]) begin
            next_index[bank] <= next_index[bank] + 3'd1;
          end
        end
      end
    end
  end

  // pair of each enabled lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_index[lane] = '0;
      lane_issue[lane] = 1'b0;
      for (int bank = 0; bank < LANES; bank++) begin
        if (lane_bank[lane] == 3'(bank)) begin
          lane_index[lane] = next_index[bank];
          lane_issue[lane] = active && lane_enable[lane] && remaining[bank];
        end
      end
      lane_pair[lane] = element_pair(6'(lane_bank[lane]) + 6'(LANES) * 6'(lane_index[lane]));
    end
  end

  // issue registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= lane_issue;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue
    mpt_clock_gate u_issue_gate (
      .clk       (clk),
      .enable    (lane_issue[lane]),
      .scan_en   (scan_en),
      .gated_clk (issue_clk[lane])
    );

    logic [2:0]  bank;
    logic [7:0]  row;
    logic [19:0] sample_i;
    logic [19:0] sample_j;
    logic [3:0]  forget_shift;
    logic [2:0]  product_shift;

    always_ff @(posedge issue_clk[lane]) begin
      bank <= lane_bank[lane];
      row <= held_row_base + 8'(lane_index[lane]);
      sample_i <= held_sample[lane_pair[lane][5:3]];
      sample_j <= held_sample[lane_pair[lane][2:0]];
      forget_shift <= held_forget_shift;
      product_shift <= held_product_shift;
    end

    assign issue_bank[lane] = bank;
    assign issue_row[lane] = row;
    assign issue_sample_i[lane] = sample_i;
    assign issue_sample_j[lane] = sample_j;
    assign issue_forget_shift[lane] = forget_shift;
    assign issue_product_shift[lane] = product_shift;
  end

  // first and last write tags, delayed to the band write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_tag <= '0;
      last_tag <= '0;
    end else begin
      first_tag <= {first_tag[WRITE_DELAY-1:0], active && (slot == 3'd0)};
      last_tag <= {last_tag[WRITE_DELAY-1:0], active && finishing};
    end
  end

  assign update_write_first = first_tag[WRITE_DELAY];
  assign update_write_last = last_tag[WRITE_DELAY];

  // The write bin is taken from the snapshot register one cycle before the
  // first write. The next pop comes no earlier than that cycle, so the
  // register still holds this snapshot, and the bin stays valid until the
  // next snapshot's first write, which follows this one's last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_write_bin <= '0;
    end else if (first_tag[WRITE_DELAY-1]) begin
      update_write_bin <= held_bin;
    end
  end

  // idle when no snapshot is held and no pair is left before its write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_idle <= 1'b1;
    end else begin
      update_idle <= !(pop || active || (|last_tag[WRITE_DELAY-1:0]));
    end
  end

endmodule
