// Snapshot ingest and pass-through
module mpt_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // west and east edges
  input  logic [159:0] snap_in_tdata,
  input  logic [6:0]   snap_in_tuser,
  input  logic         snap_in_tvalid,
  output logic [159:0] snap_out_tdata,
  output logic [6:0]   snap_out_tuser,
  output logic         snap_out_tvalid,

  // configuration
  input  logic         enable,
  input  logic         ready,
  input  logic [2:0]   bin_select,
  input  logic [3:0]   forget_shift,
  input  logic [2:0]   product_shift,

  // buffer head
  output logic         snapshot_valid,
  output logic [159:0] snapshot_data,
  output logic [3:0]   snapshot_bin,
  output logic [3:0]   snapshot_forget_shift,
  output logic [2:0]   snapshot_product_shift,
  input  logic         snapshot_ready,

  // status
  output logic         snapshot_accepted,
  output logic         buffer_empty,
  output logic [15:0]  drop_count,
  input  logic         drop_count_clear
);

  localparam int ENTRY_BITS = 160 + 4 + 4 + 3;

  logic         west_valid;
  logic [159:0] west_data;
  logic [6:0]   west_user;
  logic         west_clk;
  logic         east_clk;

  logic                  owned;
  logic                  push;
  logic                  pop;
  logic                  full;
  logic [1:0]            count;
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0][ENTRY_BITS-1:0] entry;
  logic [ENTRY_BITS-1:0] write_word;
  logic [ENTRY_BITS-1:0] head_word;
  logic [1:0]            entry_clk;

  // gate the wide port registers on valid
  mpt_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (snap_in_tvalid),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  mpt_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (west_valid),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  // West port register. The port registers take rst_n synchronously, and it
  // falls and rises on clk edges, so snap_out_tvalid changes only after a
  // rising clk edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= snap_in_tvalid;
    end
  end

  always_ff @(posedge west_clk) begin
    west_data <= snap_in_tdata;
    west_user <= snap_in_tuser;
  end

  // east port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_out_tvalid <= 1'b0;
    end else begin
      snap_out_tvalid <= west_valid;
    end
  end

  always_ff @(posedge east_clk) begin
    snap_out_tdata <= west_data;
    snap_out_tuser <= west_user;
  end

  // ownership test
  assign owned = west_valid && enable && ready && (west_user[2:0] == bin_select);
  assign full = count[1];
  assign push = owned && !full;
  assign pop = snapshot_valid && snapshot_ready;

  // two-entry snapshot buffer
  assign write_word = {product_shift, forget_shift, west_user[6:3], west_data};

  for (genvar index = 0; index < 2; index++) begin : g_entry
    mpt_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == 1'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= write_word;
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  assign head_word = entry[read_pointer];
  assign snapshot_valid = (count != 2'd0);
  assign snapshot_data = head_word[159:0];
  assign snapshot_bin = head_word[163:160];
  assign snapshot_forget_shift = head_word[167:164];
  assign snapshot_product_shift = head_word[170:168];
  assign buffer_empty = (count == 2'd0);

  // acceptance pulse and drop counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_accepted <= 1'b0;
      drop_count <= 16'd0;
    end else begin
      snapshot_accepted <= push;
      if (drop_count_clear) begin
        drop_count <= 16'd0;
      end else if (owned && full && (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

endmodule
