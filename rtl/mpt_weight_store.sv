// Weight store
module mpt_weight_store
  import mpt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // host accesses
  input  logic        weight_host_valid,
  input  logic        weight_host_write,
  input  logic [3:0]  weight_host_bin,
  input  logic [4:0]  weight_host_index,
  input  logic [23:0] weight_host_write_data,
  output logic        weight_host_done,
  output logic        weight_host_refused,
  output logic [23:0] weight_host_read_data,

  // commit
  input  logic        commit_start,
  output logic        commit_busy,
  output logic        staged,
  output logic [23:0] staged_flags,
  output logic [3:0]  staged_bin,

  // clear engine
  input  logic        clear_write_valid,
  input  logic [7:0]  clear_write_row,

  // evaluation fetch
  input  logic        weight_fetch_valid,
  input  logic [3:0]  weight_fetch_bin,
  output logic        weight_fetch_ready,
  output logic        weight_data_valid,
  output logic [3:0]  weight_data_index,
  output logic [47:0] weight_data
);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    COMMIT,
    HOST_READ
  } owner_t;

  localparam logic [4:0] FETCH_LAST_READ = 5'd11;
  localparam logic [4:0] FETCH_LAST_STEP = 5'd13;
  localparam logic [4:0] COMMIT_LAST_READ = 5'd22;
  localparam logic [4:0] COMMIT_LAST_STEP = 5'd25;
  localparam logic [4:0] HOST_READ_LAST_STEP = 5'd3;
  localparam logic [3:0] STAGING_ROW_HIGH = 4'(WEIGHT_STAGING_ROW / 16);

  owner_t      owner;
  owner_t      owner_next;
  logic [4:0]  step;
  logic        favor_fetch;

  logic        arbitrating;
  logic        fetch_grant;
  logic        commit_pending;
  logic        commit_grant;
  logic        host_waiting;
  logic        host_write_refuse;
  logic        host_refuse_now;
  logic        host_grant;
  logic        host_read_grant;
  logic        host_write_grant;
  logic        host_read_finish;
  logic        commit_accept;
  logic        commit_done;
  logic        commit_busy_next;
  logic        host_waiting_next;
  logic        favor_fetch_next;

  logic [3:0]  commit_read_index;
  logic [3:0]  commit_write_index;
  logic [1:0]  commit_read_flags;
  logic [1:0]  commit_write_flags;
  logic [3:0]  row_bin;
  logic [3:0]  row_offset;
  logic [7:0]  bin_row;

  logic        next_read;
  logic        next_write;
  logic [7:0]  next_row;
  logic [47:0] next_data;
  logic        next_mask_low;
  logic        next_mask_high;

  logic        memory_read;
  logic        memory_write;
  logic [7:0]  memory_row;
  logic [47:0] memory_data;
  logic        mask_low;
  logic        mask_high;
  logic [63:0] read_data;
  logic        unused_read_data;

  logic        flags_load;
  logic [23:0] flags_next;
  logic        row_clk;
  logic        data_clk;
  logic        flags_clk;
  logic        host_data_clk;

  // Pick the two written flags of one staging row
  function automatic logic [1:0] flag_pair(input logic [23:0] flags, input logic [3:0] index);
    flag_pair = 2'b00;
    for (int k = 0; k < WEIGHT_ROWS_PER_BIN; k++) begin
      if (index == 4'(k)) begin
        flag_pair = flags[2 * k +: 2];
      end
    end
  endfunction

  // Arbitrate when the memory is free
  assign arbitrating = owner == IDLE && !clear_write_valid;
  assign fetch_grant = arbitrating && weight_fetch_valid && weight_fetch_ready;
  assign commit_pending = commit_busy && owner != COMMIT;
  assign commit_grant = arbitrating && !fetch_grant && commit_pending;

  // Refuse staging writes at once, whoever holds the memory
  assign host_waiting = weight_host_valid && !weight_host_done && !weight_host_refused;
  assign host_write_refuse = commit_busy || (staged && staged_bin != weight_host_bin);
  assign host_refuse_now = host_waiting && weight_host_write && host_write_refuse;
  assign host_grant = arbitrating && !fetch_grant && !commit_pending && host_waiting && !host_refuse_now;
  assign host_read_grant = host_grant && !weight_host_write;
  assign host_write_grant = host_grant && weight_host_write;
  assign host_read_finish = owner == HOST_READ && step == HOST_READ_LAST_STEP;

  // Start a commit only with a written flag
  assign commit_accept = commit_start && !commit_busy && staged;
  assign commit_done = owner == COMMIT && step == COMMIT_LAST_STEP;
  assign commit_busy_next = (commit_busy || commit_accept) && !commit_done;

  // Hold the memory for a whole sequence
  always_comb begin
    owner_next = owner;
    unique case (owner)
      IDLE: begin
        if (fetch_grant) begin
          owner_next = FETCH;
        end else if (commit_grant) begin
          owner_next = COMMIT;
        end else if (host_read_grant) begin
          owner_next = HOST_READ;
        end
      end
      FETCH: begin
        if (step == FETCH_LAST_STEP) begin
          owner_next = IDLE;
        end
      end
      COMMIT: begin
        if (step == COMMIT_LAST_STEP) begin
          owner_next = IDLE;
        end
      end
      HOST_READ: begin
        if (host_read_finish) begin
          owner_next = IDLE;
        end
      end
    endcase
  end

  // Let the other requesters go first after a fetch
  always_comb begin
    favor_fetch_next = favor_fetch;
    if (fetch_grant) begin
      favor_fetch_next = 1'b0;
    end else if (commit_grant || host_grant) begin
      favor_fetch_next = 1'b1;
    end
  end

  assign host_waiting_next = host_waiting && !host_grant && !host_refuse_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= IDLE;
      step <= '0;
      favor_fetch <= 1'b1;
      weight_fetch_ready <= 1'b0;
      commit_busy <= 1'b0;
    end else begin
      owner <= owner_next;
      step <= owner == IDLE ? 5'd1 : step + 5'd1;
      favor_fetch <= favor_fetch_next;
      weight_fetch_ready <= owner_next == IDLE && !clear_write_valid && (favor_fetch_next || !(commit_busy_next || host_waiting_next));
      commit_busy <= commit_busy_next;
    end
  end

  // Row of one bin, shared by fetch, commit and host reads
  assign commit_read_index = step[4:1];
  assign commit_write_index = step[4:1] - 4'd1;
  assign commit_read_flags = flag_pair(staged_flags, commit_read_index);
  assign commit_write_flags = flag_pair(staged_flags, commit_write_index);

  always_comb begin
    row_bin = weight_host_bin;
    row_offset = weight_host_index[4:1];
    if (owner == COMMIT) begin
      row_bin = staged_bin;
      row_offset = commit_write_index;
    end else if (fetch_grant) begin
      row_bin = weight_fetch_bin;
      row_offset = 4'd0;
    end
  end

  assign bin_row = {1'b0, row_bin, 3'b000} + {2'b00, row_bin, 2'b00} + {4'b0000, row_offset};

  // Choose the next memory command
  always_comb begin
    next_read = 1'b0;
    next_write = 1'b0;
    next_row = memory_row;
    next_data = {weight_host_write_data, weight_host_write_data};
    next_mask_low = 1'b0;
    next_mask_high = 1'b0;
    if (clear_write_valid) begin
      next_write = 1'b1;
      next_row = clear_write_row;
      next_data = '0;
      next_mask_low = 1'b1;
      next_mask_high = 1'b1;
    end else if (fetch_grant) begin
      next_read = 1'b1;
      next_row = bin_row;
    end else if (owner == FETCH && step <= FETCH_LAST_READ) begin
      next_read = 1'b1;
      next_row = memory_row + 8'd1;
    end else if (commit_grant) begin
      next_read = |flag_pair(staged_flags, 4'd0);
      next_row = {STAGING_ROW_HIGH, 4'd0};
    end else if (owner == COMMIT && !step[0] && step <= COMMIT_LAST_READ) begin
      next_read = |commit_read_flags;
      next_row = {STAGING_ROW_HIGH, commit_read_index};
    end else if (owner == COMMIT && step[0] && step >= 5'd3) begin
      next_write = |commit_write_flags;
      next_row = bin_row;
      next_data = read_data[47:0];
      next_mask_low = commit_write_flags[0];
      next_mask_high = commit_write_flags[1];
    end else if (host_read_grant) begin
      next_read = 1'b1;
      next_row = bin_row;
    end else if (host_write_grant) begin
      next_write = 1'b1;
      next_row = {STAGING_ROW_HIGH, weight_host_index[4:1]};
      next_mask_low = !weight_host_index[0];
      next_mask_high = weight_host_index[0];
    end
  end

  // Register the memory command beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_read <= 1'b0;
      memory_write <= 1'b0;
      mask_low <= 1'b0;
      mask_high <= 1'b0;
    end else begin
      memory_read <= next_read;
      memory_write <= next_write;
      mask_low <= next_mask_low;
      mask_high <= next_mask_high;
    end
  end

  mpt_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (next_read | next_write),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    memory_row <= next_row;
  end

  mpt_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (next_write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    memory_data <= next_data;
  end

  // Write zeros to the unused bits together with the low weight
  mpt_weight_mem u_weight_mem (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read       (memory_read),
    .write      (memory_write),
    .row        (memory_row),
    .write_data ({16'd0, memory_data}),
    .write_mask ({{16{mask_low}}, {24{mask_high}}, {24{mask_low}}}),
    .read_data  (read_data)
  );

  // Stream fetched rows to the evaluation unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_data_valid <= 1'b0;
      weight_data_index <= '0;
    end else begin
      weight_data_valid <= owner == FETCH && step >= 5'd2;
      weight_data_index <= 4'(step - 5'd2);
    end
  end

  assign weight_data = read_data[47:0];
  assign unused_read_data = ^read_data[63:48];

  // Answer host accesses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_host_done <= 1'b0;
      weight_host_refused <= 1'b0;
    end else begin
      weight_host_done <= host_write_grant || host_read_finish;
      weight_host_refused <= host_refuse_now;
    end
  end

  mpt_clock_gate u_host_data_gate (
    .clk       (clk),
    .enable    (host_read_finish),
    .scan_en   (scan_en),
    .gated_clk (host_data_clk)
  );

  always_ff @(posedge host_data_clk) begin
    weight_host_read_data <= weight_host_index[0] ? read_data[47:24] : read_data[23:0];
  end

  // Track the staged weights
  assign flags_load = host_write_grant || commit_done;
  assign flags_next = commit_done ? '0 : staged_flags | (24'd1 << weight_host_index);

  // Keep the gate open in reset. A simulation that starts with rst_n already
  // low has no falling edge to reset these flops, only clock edges.
  mpt_clock_gate u_flags_gate (
    .clk       (clk),
    .enable    (flags_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_flags <= '0;
      staged <= 1'b0;
    end else begin
      staged_flags <= flags_next;
      staged <= |flags_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_bin <= '0;
    end else if (host_write_grant) begin
      staged_bin <= weight_host_bin;
    end
  end

endmodule
