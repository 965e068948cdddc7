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

  // element selects of a pair, j high and i low
  function automatic logic [15:0] pair_selects(input int pair);
    logic [15:0] result;
    result = '0;
    for (int i = 0; i < ELEMENTS; i++) begin
      for (int j = i; j < ELEMENTS; j++) begin
        if (pair == 8 * i - i * (i - 1) / 2 + j - i) begin
          result[8 + j] = 1'b1;
          result[i] = 1'b1;
        end
      end
    end
    return result;
  endfunction

  logic                          pop;
  logic                          held_clk;
  logic [7:0][19:0]              held_sample;
  logic [3:0]                    held_bin;
  logic [3:0]                    held_forget_shift;
  logic [2:0]                    held_product_shift;

  logic                          active;
  logic [2:0]                    slot;
  logic                          spaced;
  logic [LANES-1:0][2:0]         rank;
  logic [LANES-1:0][LANES-1:0]   lane_bank;
  logic [LANES-1:0]              served;
  logic [LANES-1:0]              remaining;
  logic [LANES-1:0]              advance;
  logic [LANES-1:0]              emptied;
  logic                          finishing;

  logic [LANES-1:0][2:0]         bank_index;
  logic [LANES-1:0][7:0]         bank_row;
  logic [LANES-1:0][15:0]        bank_selects;
  logic [LANES-1:0][15:0]        next_selects;
  logic [LANES-1:0]              bank_clk;

  logic [LANES-1:0]              lane_issue;
  logic [LANES-1:0][2:0]         lane_bank_number;
  logic [LANES-1:0][7:0]         lane_row;
  logic [LANES-1:0][15:0]        lane_selects;
  logic [LANES-1:0][19:0]        lane_sample_i;
  logic [LANES-1:0][19:0]        lane_sample_j;
  logic [LANES-1:0]              issue_clk;

  logic [WRITE_DELAY:0]          first_tag;
  logic [WRITE_DELAY:0]          last_tag;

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
        served[bank] = served[bank] || (lane_enable[lane] && lane_bank[lane][bank]);
      end
      remaining[bank] = (bank_index[bank] != pair_count(bank));
      advance[bank] = active && served[bank] && remaining[bank];
      emptied[bank] = !remaining[bank] || (served[bank] && (bank_index[bank] == pair_count(bank) - 3'd1));
    end
  end

  assign finishing = &emptied;

  // slots, rotation and bank progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 3'(SPACING - 1);
      lane_bank <= '0;
      bank_index <= '0;
    end else if (pop) begin
      active <= 1'b1;
      slot <= 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_bank[lane] <= LANES'(1) << rank[lane];
      end
      bank_index <= '0;
    end else begin
      if (finishing) begin
        active <= 1'b0;
      end
      if (!spaced) begin
        slot <= slot + 3'd1;
      end
      if (active) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_bank[lane] <= {lane_bank[lane][LANES-2:0], lane_bank[lane][LANES-1]};
        end
      end
      for (int bank = 0; bank < LANES; bank++) begin
        if (advance[bank]) begin
          bank_index[bank] <= bank_index[bank] + 3'd1;
        end
      end
    end
  end

  // next pair of each bank
  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      next_selects[bank] = '0;
      for (int index = 1; index < ROWS; index++) begin
        if (bank_index[bank] == 3'(index - 1)) begin
          next_selects[bank] = pair_selects(bank + LANES * index);
        end
      end
    end
  end

  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
    mpt_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (pop || advance[bank]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk[bank])
    );

    logic [7:0]  row;
    logic [15:0] selects;

    always_ff @(posedge bank_clk[bank]) begin
      if (pop) begin
        row <= 8'(snapshot_bin) * 8'(ROWS);
        selects <= pair_selects(bank);
      end else begin
        row <= row + 8'd1;
        selects <= next_selects[bank];
      end
    end

    assign bank_row[bank] = row;
    assign bank_selects[bank] = selects;
  end

  // pair of each enabled lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_issue[lane] = active && lane_enable[lane] && |(lane_bank[lane] & remaining);
      lane_bank_number[lane] = '0;
      lane_row[lane] = '0;
      lane_selects[lane] = '0;
      for (int bank = 0; bank < LANES; bank++) begin
        if (lane_bank[lane][bank]) begin
          lane_bank_number[lane] = lane_bank_number[lane] | 3'(bank);
          lane_row[lane] = lane_row[lane] | bank_row[bank];
          lane_selects[lane] = lane_selects[lane] | bank_selects[bank];
        end
      end
      lane_sample_i[lane] = '0;
      lane_sample_j[lane] = '0;
      for (int element = 0; element < ELEMENTS; element++) begin
        if (lane_selects[lane][element]) begin
          lane_sample_i[lane] = lane_sample_i[lane] | held_sample[element];
        end
        if (lane_selects[lane][8 + element]) begin
          lane_sample_j[lane] = lane_sample_j[lane] | held_sample[element];
        end
      end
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
      bank <= lane_bank_number[lane];
      row <= lane_row[lane];
      sample_i <= lane_sample_i[lane];
      sample_j <= lane_sample_j[lane];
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

  // delay the write tags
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

  // Take the write bin from the snapshot register one cycle before the first
  // write, the last cycle before the next pop can replace it. It then holds
  // until the next snapshot's first write, which follows this one's last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_write_bin <= '0;
    end else if (first_tag[WRITE_DELAY-1]) begin
      update_write_bin <= held_bin;
    end
  end

  // idle flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_idle <= 1'b1;
    end else begin
      update_idle <= !(pop || active || (|last_tag[WRITE_DELAY-1:0]));
    end
  end

endmodule
