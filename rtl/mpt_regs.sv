// Register block
module mpt_regs
  import mpt_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // handshake from the bridge
  input  logic              host_request,
  input  logic              host_write,
  input  logic [11:0]       host_address,
  input  logic [31:0]       host_write_data,
  output logic              host_acknowledge,
  output logic [31:0]       host_read_data_held,
  output logic              host_error,
  output logic              core_up,
  output logic              core_idle,

  // configuration and status
  output logic              enable,
  output logic [2:0]        bin_select,
  output logic [3:0]        forget_shift,
  output logic [2:0]        product_shift,
  output logic [LANES-1:0]  lane_enable,
  output logic              eval_start,
  output logic [15:0]       eval_interval,
  output logic              eval_interval_write,
  output logic              capture_start,
  output logic [3:0]        capture_bin,
  input  logic              eval_busy,
  input  logic              eval_pending,
  input  logic              capture_busy,
  input  logic              idle,
  input  logic              ready,
  input  logic [15:0]       drop_count,
  output logic              drop_count_clear,

  // host bank reads
  output logic              host_read_valid,
  output logic [2:0]        host_read_bank,
  output logic [7:0]        host_read_row,
  input  logic              host_read_ready,
  input  logic              host_read_return,
  input  logic [31:0]       host_read_data,

  // host weight accesses
  output logic              weight_host_valid,
  output logic              weight_host_write,
  output logic [3:0]        weight_host_bin,
  output logic [4:0]        weight_host_index,
  output logic [23:0]       weight_host_write_data,
  input  logic              weight_host_done,
  input  logic              weight_host_refused,
  input  logic [23:0]       weight_host_read_data,
  output logic              commit_start,
  input  logic              commit_busy,
  input  logic              staged,
  input  logic [23:0]       staged_flags,
  input  logic [3:0]        staged_bin
);

  typedef enum logic [2:0] {
    WAIT_RELEASE,
    IDLE,
    DECODE,
    DIVIDE,
    LOCATE,
    BANK_READ,
    WEIGHT_ACCESS,
    ACKNOWLEDGE
  } state_t;

  // word addresses
  localparam logic [9:0] WEIGHT_WORD = 10'd576;
  localparam logic [9:0] REGISTER_WORD = 10'd960;
  localparam logic [9:0] UNUSED_WORD = 10'd969;
  localparam logic [9:0] CAPTURE_WORD = 10'd976;
  localparam logic [9:0] CAPTURE_END_WORD = 10'd1012;

  // register offsets
  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] LANE_ENABLE = 4'd1;
  localparam logic [3:0] EVAL_CTRL = 4'd2;
  localparam logic [3:0] EVAL_INTERVAL = 4'd3;
  localparam logic [3:0] CAPTURE = 4'd4;
  localparam logic [3:0] WEIGHT_COMMIT = 4'd5;
  localparam logic [3:0] STATUS = 4'd6;
  localparam logic [3:0] DROP_COUNT = 4'd7;

  localparam int ROWS_PER_BIN = rows_per_bin(LANES);
  localparam logic [7:0] CAPTURE_ROW = 8'(capture_row(LANES));
  localparam int MINIMUM_LANES = 5;

  state_t      state;
  state_t      state_next;
  logic        request_synced;
  logic [1:0]  settle_count;
  logic        settled;

  logic        access_write;
  logic [9:0]  word;
  logic [23:0] access_data;
  logic        unused_payload;
  logic        take_request;
  logic        payload_clk;

  logic [3:0]  register_offset;
  logic        in_covariance;
  logic        in_weights;
  logic        in_registers;
  logic        in_capture;
  logic [31:0] register_data;
  logic        register_refuse;
  logic        memory_refuse;
  logic        refuse;
  logic        register_write;

  logic [9:0]  remainder;
  logic [3:0]  quotient;
  logic [1:0]  divide_step;
  logic [9:0]  shifted_divisor;
  logic [10:0] difference;
  logic        divider_clk;

  logic [5:0]  pair;
  logic [2:0]  pair_slot;
  logic [7:0]  entry_row;
  logic        location_clk;

  logic        finish;
  logic        answer_error;
  logic [31:0] answer_data;
  logic        answer_clk;

  logic        ctrl_write;
  logic        interval_write;
  logic        ctrl_clk;
  logic        interval_clk;

  // Bank of a pair
  function automatic logic [2:0] pair_bank(input logic [5:0] pair_number);
    pair_bank = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (pair_number == 6'(p)) begin
        pair_bank = 3'(bank_of_pair(p, LANES));
      end
    end
  endfunction

  // Row of a pair within its bin
  function automatic logic [2:0] pair_row(input logic [5:0] pair_number);
    pair_row = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (pair_number == 6'(p)) begin
        pair_row = 3'(p / LANES);
      end
    end
  endfunction

  // Count enabled lanes
  function automatic logic [3:0] lane_count(input logic [LANES-1:0] lanes);
    lane_count = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_count = lane_count + 4'(lanes[k]);
    end
  endfunction

  // Receive the request
  mpt_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_request),
    .q     (request_synced)
  );

  // Raise core-up at once, and let the request synchronizer fill before
  // trusting it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
      if (!settled) begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  assign settled = settle_count[1];

  // Capture the held payload
  assign take_request = state == IDLE && request_synced;

  mpt_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (take_request),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    access_write <= host_write;
    word <= host_address[11:2];
    access_data <= host_write_data[23:0];
  end

  // Ignore the byte offset and the write data above the widest field
  assign unused_payload = ^{host_address[1:0], host_write_data[31:24]};

  // Decode the address
  assign register_offset = word[3:0];
  assign in_covariance = word < WEIGHT_WORD;
  assign in_weights = word >= WEIGHT_WORD && word < REGISTER_WORD;
  assign in_registers = word >= REGISTER_WORD && word < UNUSED_WORD;
  assign in_capture = word >= CAPTURE_WORD && word < CAPTURE_END_WORD;

  // Read registers and check register writes
  always_comb begin
    register_data = '0;
    register_refuse = 1'b0;
    unique case (register_offset)
      CTRL: begin
        register_data = {17'd0, product_shift, forget_shift, 1'b0, bin_select, 3'd0, enable};
      end
      LANE_ENABLE: begin
        register_data = 32'(lane_enable);
        register_refuse = access_write && (lane_count(access_data[LANES-1:0]) < 4'(MINIMUM_LANES) || enable || !idle);
      end
      EVAL_CTRL: begin
        register_data = {30'd0, eval_pending, eval_busy};
        register_refuse = access_write && access_data[0] && !ready;
      end
      EVAL_INTERVAL: begin
        register_data = {16'd0, eval_interval};
      end
      CAPTURE: begin
        register_data = {28'd0, capture_bin};
        register_refuse = access_write && (!ready || capture_busy);
      end
      WEIGHT_COMMIT: begin
        register_data = {4'd0, staged_bin, staged_flags};
        register_refuse = access_write && (!ready || commit_busy);
      end
      STATUS: begin
        register_data = {25'd0, idle, staged, commit_busy, capture_busy, eval_pending, eval_busy, ready};
      end
      DROP_COUNT: begin
        register_data = {16'd0, drop_count};
      end
      default: begin
        register_data = '0;
      end
    endcase
  end

  // Refuse memory accesses before the clear ends, writes to read-only windows
  // and capture window reads during a capture
  assign memory_refuse = !ready || (access_write && !in_weights) || (in_capture && capture_busy);
  assign refuse = in_registers ? register_refuse : !(in_covariance || in_weights || in_capture) || memory_refuse;
  assign register_write = state == DECODE && in_registers && access_write && !register_refuse;

  // Sequence the access. A request that is already up after reset was handed
  // over before rst_n and is refused, since the bridge may have missed a short
  // reset and still waits for its acknowledge.
  always_comb begin
    state_next = state;
    unique case (state)
      WAIT_RELEASE: begin
        if (settled && request_synced) begin
          state_next = ACKNOWLEDGE;
        end else if (settled) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (request_synced) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (refuse || in_registers) begin
          state_next = ACKNOWLEDGE;
        end else if (in_capture) begin
          state_next = LOCATE;
        end else begin
          state_next = DIVIDE;
        end
      end
      DIVIDE: begin
        if (divide_step == 2'd0) begin
          state_next = LOCATE;
        end
      end
      LOCATE: begin
        if (in_weights) begin
          state_next = WEIGHT_ACCESS;
        end else begin
          state_next = BANK_READ;
        end
      end
      BANK_READ: begin
        if (host_read_return) begin
          state_next = ACKNOWLEDGE;
        end
      end
      WEIGHT_ACCESS: begin
        if (weight_host_done || weight_host_refused) begin
          state_next = ACKNOWLEDGE;
        end
      end
      ACKNOWLEDGE: begin
        if (!request_synced) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_RELEASE;
      host_acknowledge <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      state <= state_next;
      host_acknowledge <= state_next == ACKNOWLEDGE;
      core_idle <= state_next == IDLE;
    end
  end

  // Split the word address into bin and entry
  assign shifted_divisor = (in_weights ? 10'(WEIGHTS) : 10'(PAIRS)) << divide_step;
  assign difference = {1'b0, remainder} - {1'b0, shifted_divisor};

  mpt_clock_gate u_divider_gate (
    .clk       (clk),
    .enable    (state == DECODE || state == DIVIDE),
    .scan_en   (scan_en),
    .gated_clk (divider_clk)
  );

  always_ff @(posedge divider_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_step <= '0;
      remainder <= '0;
      quotient <= '0;
    end else if (state == DECODE) begin
      divide_step <= 2'd3;
      if (in_weights) begin
        remainder <= word - WEIGHT_WORD;
      end else if (in_capture) begin
        remainder <= word - CAPTURE_WORD;
      end else begin
        remainder <= word;
      end
    end else begin
      divide_step <= divide_step - 2'd1;
      quotient <= {quotient[2:0], !difference[10]};
      if (!difference[10]) begin
        remainder <= difference[9:0];
      end
    end
  end

  // Locate the entry in its bank
  assign pair = remainder[5:0];
  assign pair_slot = pair_row(pair);
  assign entry_row = in_capture ? CAPTURE_ROW + 8'(pair_slot) : 8'(quotient) * 8'(ROWS_PER_BIN) + 8'(pair_slot);

  mpt_clock_gate u_location_gate (
    .clk       (clk),
    .enable    (state == LOCATE),
    .scan_en   (scan_en),
    .gated_clk (location_clk)
  );

  always_ff @(posedge location_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_bank <= '0;
      host_read_row <= '0;
    end else begin
      host_read_bank <= pair_bank(pair);
      host_read_row <= entry_row;
    end
  end

  assign weight_host_write = access_write;
  assign weight_host_bin = quotient;
  assign weight_host_index = remainder[4:0];
  assign weight_host_write_data = access_data;

  // Request the memory access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_valid <= 1'b0;
      weight_host_valid <= 1'b0;
    end else begin
      if (state == LOCATE) begin
        host_read_valid <= !in_weights;
      end else if (host_read_ready) begin
        host_read_valid <= 1'b0;
      end
      if (state == LOCATE) begin
        weight_host_valid <= in_weights;
      end else if (weight_host_done || weight_host_refused) begin
        weight_host_valid <= 1'b0;
      end
    end
  end

  // Hold the answer while acknowledging. It has no reset, so that a core reset
  // cannot change it under the bridge's capture.
  assign finish = state_next == ACKNOWLEDGE && state != ACKNOWLEDGE;

  always_comb begin
    answer_error = 1'b0;
    answer_data = '0;
    unique case (state)
      WAIT_RELEASE: begin
        answer_error = 1'b1;
      end
      DECODE: begin
        answer_error = refuse;
        if (!refuse && !access_write) begin
          answer_data = register_data;
        end
      end
      BANK_READ: begin
        answer_data = host_read_data;
      end
      WEIGHT_ACCESS: begin
        answer_error = weight_host_refused;
        if (!weight_host_refused && !access_write) begin
          answer_data = {8'd0, weight_host_read_data};
        end
      end
      default: begin
        answer_data = '0;
      end
    endcase
  end

  mpt_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    host_read_data_held <= answer_data;
    host_error <= answer_error;
  end

  // Write the registers
  assign ctrl_write = register_write && register_offset == CTRL;
  assign interval_write = register_write && register_offset == EVAL_INTERVAL;

  // Keep the CTRL and EVAL_INTERVAL gates open in reset. A simulation that
  // starts with rst_n already low has no falling edge to reset their flops,
  // only clock edges.
  mpt_clock_gate u_ctrl_gate (
    .clk       (clk),
    .enable    (ctrl_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      bin_select <= '0;
      forget_shift <= '0;
      product_shift <= '0;
    end else begin
      enable <= access_data[0];
      bin_select <= access_data[6:4];
      forget_shift <= access_data[11:8];
      product_shift <= access_data[14:12];
    end
  end

  mpt_clock_gate u_interval_gate (
    .clk       (clk),
    .enable    (interval_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_interval <= '0;
    end else begin
      eval_interval <= access_data[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '1;
      capture_bin <= '0;
    end else begin
      if (register_write && register_offset == LANE_ENABLE) begin
        lane_enable <= access_data[LANES-1:0];
      end
      if (register_write && register_offset == CAPTURE) begin
        capture_bin <= access_data[3:0];
      end
    end
  end

  // Pulse the starts and clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_start <= 1'b0;
      eval_interval_write <= 1'b0;
      capture_start <= 1'b0;
      commit_start <= 1'b0;
      drop_count_clear <= 1'b0;
    end else begin
      eval_start <= register_write && register_offset == EVAL_CTRL && access_data[0];
      eval_interval_write <= interval_write;
      capture_start <= register_write && register_offset == CAPTURE;
      commit_start <= register_write && register_offset == WEIGHT_COMMIT;
      drop_count_clear <= register_write && register_offset == DROP_COUNT;
    end
  end

endmodule
