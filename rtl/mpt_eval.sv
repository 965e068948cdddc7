// Evaluation unit
module mpt_eval
  import mpt_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   eval_start,
  input  logic [15:0]            eval_interval,
  input  logic                   eval_interval_write,
  input  logic                   snapshot_accepted,
  input  logic [2:0]             bin_select,
  output logic                   eval_busy,
  output logic                   eval_pending,
  input  logic                   capture_start,
  input  logic [3:0]             capture_bin,
  output logic                   capture_busy,
  output logic [LANES-1:0]       eval_read_valid,
  output logic [LANES-1:0][7:0]  eval_read_row,
  input  logic [LANES-1:0]       eval_read_ready,
  input  logic [LANES-1:0]       eval_read_return,
  input  logic [LANES-1:0][31:0] bank_read_data,
  input  logic [LANES-1:0]       bank_write_valid,
  input  logic [LANES-1:0][7:0]  bank_write_row,
  input  logic [LANES-1:0][31:0] bank_write_data,
  input  logic                   update_write_first,
  input  logic                   update_write_last,
  input  logic [3:0]             update_write_bin,
  output logic [LANES-1:0]       capture_write_valid,
  output logic [LANES-1:0][7:0]  capture_write_row,
  output logic [LANES-1:0][31:0] capture_write_data,
  input  logic [LANES-1:0]       capture_write_ready,
  output logic                   weight_fetch_valid,
  output logic [3:0]             weight_fetch_bin,
  input  logic                   weight_fetch_ready,
  input  logic                   weight_data_valid,
  input  logic [3:0]             weight_data_index,
  input  logic [47:0]            weight_data,
  output logic                   error_valid,
  output logic [47:0]            error_word,
  input  logic                   error_ready
);

  // Pair p(i, j) of element row i and column j, and whether R_ij is conj(R_ji)
  function automatic logic [5:0] pair_of(input int row, input int column);
    int low;
    int high;
    low = (row < column) ? row : column;
    high = (row < column) ? column : row;
    return 6'(8 * low - low * (low - 1) / 2 + high - low);
  endfunction

  // Y-phase operand order: unit u serves rows 4u to 4u + 3, one column a cycle
  logic [5:0] pair_order [2][32];
  logic       conjugate_order [2][32];

  for (genvar u = 0; u < 2; u++) begin : g_order
    for (genvar c = 0; c < 32; c++) begin : g_cycle
      localparam int ROW = 4 * u + c / 8;
      localparam int COLUMN = c % 8;
      localparam logic [5:0] PAIR = pair_of(ROW, COLUMN);

      assign pair_order[u][c] = PAIR;
      assign conjugate_order[u][c] = (ROW > COLUMN);
    end
  end

  // Interval counter of accepted snapshots
  logic [15:0] interval_count;
  logic        interval_step;
  logic        interval_hit;
  logic        interval_clk;
  logic        start_request;

  assign interval_step = eval_interval_write || (snapshot_accepted && eval_interval != '0);
  assign interval_hit = (interval_count == eval_interval - 16'd1);
  assign start_request = eval_start || (!eval_interval_write && snapshot_accepted && eval_interval != '0 && interval_hit);

  mpt_clock_gate u_interval_gate (
    .clk       (clk),
    .enable    (interval_step),
    .scan_en   (scan_en),
    .gated_clk (interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count <= '0;
    end else if (eval_interval_write || interval_hit) begin
      interval_count <= '0;
    end else begin
      interval_count <= interval_count + 16'd1;
    end
  end

  // Evaluation start, pending start and word count
  logic [4:0] fetch_count;
  logic [4:0] weight_count;
  logic [3:0] word_count;
  logic [2:0] bin_select_held;
  logic       word_accepted;
  logic       last_word;
  logic       begin_evaluation;

  assign word_accepted = error_valid && error_ready;
  assign last_word = word_accepted && (word_count == 4'd15);
  assign begin_evaluation = (!eval_busy || last_word) && (start_request || (eval_pending && last_word));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_busy <= 1'b0;
      eval_pending <= 1'b0;
      bin_select_held <= '0;
    end else if (begin_evaluation) begin
      eval_busy <= 1'b1;
      eval_pending <= 1'b0;
      bin_select_held <= bin_select;
    end else if (last_word) begin
      eval_busy <= 1'b0;
    end else if (start_request) begin
      eval_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (word_accepted) begin
      word_count <= word_count + 4'd1;
    end
  end

  // Capture job
  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_WAIT,
    CAPTURE_FETCH,
    CAPTURE_WRITE
  } capture_state_t;

  capture_state_t capture_state;
  logic [3:0]     capture_bin_held;
  logic           capture_writer_start;
  logic           capture_writer_busy;
  logic           capture_done;

  // Covariance fetch buffer ownership
  logic                   buffer_busy;
  logic                   buffer_capture;
  logic                   fetch_start;
  logic                   fetch_capture;
  logic [3:0]             fetch_bin;
  logic                   fetch_complete;
  logic                   buffer_release;
  logic [PAIRS-1:0][31:0] pair_data;

  assign fetch_capture = (capture_state == CAPTURE_WAIT);
  assign fetch_start = !buffer_busy && (fetch_capture || (eval_busy && fetch_count != 5'd16));
  assign fetch_bin = fetch_capture ? capture_bin_held : fetch_count[3:0];
  assign capture_writer_start = (capture_state == CAPTURE_FETCH) && fetch_complete;
  assign capture_done = (capture_state == CAPTURE_WRITE) && !capture_writer_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_state <= CAPTURE_IDLE;
      capture_busy <= 1'b0;
      capture_bin_held <= '0;
    end else begin
      case (capture_state)
        CAPTURE_IDLE: begin
          if (capture_start) begin
            capture_state <= CAPTURE_WAIT;
            capture_busy <= 1'b1;
            capture_bin_held <= capture_bin;
          end
        end
        CAPTURE_WAIT: begin
          if (fetch_start) begin
            capture_state <= CAPTURE_FETCH;
          end
        end
        CAPTURE_FETCH: begin
          if (capture_writer_start) begin
            capture_state <= CAPTURE_WRITE;
          end
        end
        default: begin
          if (capture_done) begin
            capture_state <= CAPTURE_IDLE;
            capture_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_busy <= 1'b0;
      buffer_capture <= 1'b0;
      fetch_count <= '0;
    end else begin
      if (fetch_start) begin
        buffer_busy <= 1'b1;
        buffer_capture <= fetch_capture;
      end else if (buffer_release || capture_done) begin
        buffer_busy <= 1'b0;
      end

      if (begin_evaluation) begin
        fetch_count <= '0;
      end else if (fetch_start && !fetch_capture) begin
        fetch_count <= fetch_count + 5'd1;
      end
    end
  end

  mpt_eval_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start              (fetch_start),
    .bin                (fetch_bin),
    .complete           (fetch_complete),
    .pair_data          (pair_data),
    .eval_read_valid    (eval_read_valid),
    .eval_read_row      (eval_read_row),
    .eval_read_ready    (eval_read_ready),
    .eval_read_return   (eval_read_return),
    .bank_read_data     (bank_read_data),
    .bank_write_valid   (bank_write_valid),
    .bank_write_row     (bank_write_row),
    .bank_write_data    (bank_write_data),
    .update_write_first (update_write_first),
    .update_write_last  (update_write_last),
    .update_write_bin   (update_write_bin)
  );

  logic        capture_reading;
  logic [5:0]  capture_pair;
  logic [31:0] capture_data;

  mpt_eval_capture #(
    .LANES (LANES)
  ) u_capture (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .start               (capture_writer_start),
    .reading             (capture_reading),
    .read_pair           (capture_pair),
    .read_data           (capture_data),
    .busy                (capture_writer_busy),
    .capture_write_valid (capture_write_valid),
    .capture_write_row   (capture_write_row),
    .capture_write_data  (capture_write_data),
    .capture_write_ready (capture_write_ready)
  );

  // Weight buffer
  logic                                      weights_idle;
  logic                                      weights_loaded;
  logic                                      weights_release;
  logic                                      weights_fetch;
  logic [WEIGHT_ROWS_PER_BIN-1:0][47:0]      weight_rows;

  assign weights_fetch = eval_busy && weight_count != 5'd16 && weights_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_count <= '0;
    end else if (begin_evaluation) begin
      weight_count <= '0;
    end else if (weights_fetch) begin
      weight_count <= weight_count + 5'd1;
    end
  end

  mpt_eval_weights u_weights (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .fetch              (weights_fetch),
    .bin                (weight_count[3:0]),
    .release_rows       (weights_release),
    .idle               (weights_idle),
    .loaded             (weights_loaded),
    .rows               (weight_rows),
    .weight_fetch_valid (weight_fetch_valid),
    .weight_fetch_bin   (weight_fetch_bin),
    .weight_fetch_ready (weight_fetch_ready),
    .weight_data_valid  (weight_data_valid),
    .weight_data_index  (weight_data_index),
    .weight_data        (weight_data)
  );

  // Issue sequence: 32 Y-phase operands, wait for y, 12 beam-term operands
  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_Y,
    ISSUE_WAIT,
    ISSUE_TERMS
  } issue_mode_t;

  issue_mode_t issue_mode;
  logic [4:0]  issue_count;
  logic [2:0]  sum_count;
  logic        terms_valid;
  logic        normalizer_busy;
  logic        normalizer_start;
  logic        y_start;
  logic        terms_start;

  assign y_start = (issue_mode == ISSUE_IDLE) && buffer_busy && !buffer_capture && fetch_complete && weights_loaded;
  assign terms_start = (issue_mode == ISSUE_WAIT) && (sum_count == 3'd4) && !terms_valid;

  // Refetch weights as the beam-term phase starts. That phase reads row k
  // for the last time in its cycle k, and the next bin's row k arrives later.
  assign weights_release = terms_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_mode <= ISSUE_IDLE;
      issue_count <= '0;
    end else begin
      case (issue_mode)
        ISSUE_IDLE: begin
          if (y_start) begin
            issue_mode <= ISSUE_Y;
            issue_count <= '0;
          end
        end
        ISSUE_Y: begin
          issue_count <= issue_count + 5'd1;
          if (issue_count == 5'd31) begin
            issue_mode <= ISSUE_WAIT;
          end
        end
        ISSUE_WAIT: begin
          if (terms_start) begin
            issue_mode <= ISSUE_TERMS;
            issue_count <= '0;
          end
        end
        default: begin
          issue_count <= issue_count + 5'd1;
          if (issue_count == 5'd11) begin
            issue_mode <= ISSUE_IDLE;
          end
        end
      endcase
    end
  end

  // Issue registers
  logic                issue_valid;
  logic                issue_terms;
  logic                issue_first;
  logic                issue_last;
  logic                issue_end;
  logic [1:0][5:0]     issue_pair;
  logic [1:0]          issue_conjugate;
  logic [1:0][3:0]     issue_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_terms <= 1'b0;
      issue_end <= 1'b0;
    end else begin
      issue_valid <= (issue_mode == ISSUE_Y) || (issue_mode == ISSUE_TERMS);
      issue_terms <= (issue_mode == ISSUE_TERMS);
      issue_end <= (issue_mode == ISSUE_Y) && (issue_count == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_mode == ISSUE_TERMS) begin
      issue_first <= (issue_count[1:0] == 2'd0);
      issue_last <= (issue_count[1:0] == 2'd3);
      issue_conjugate <= 2'b11;
      issue_weight[0] <= {issue_count[3:2] != 2'd0, issue_count[3], issue_count[1:0]};
      issue_weight[1] <= {issue_count[3:2] != 2'd0, issue_count[3:2] != 2'd1, issue_count[1:0]};
    end else begin
      issue_first <= (issue_count[2:0] == 3'd0);
      issue_last <= (issue_count[2:0] == 3'd7);
      issue_conjugate <= {conjugate_order[1][issue_count], conjugate_order[0][issue_count]};
      issue_weight[0] <= {1'b0, issue_count[2:0]};
      issue_weight[1] <= {1'b0, issue_count[2:0]};
    end
    issue_pair[0] <= pair_order[0][issue_count];
    issue_pair[1] <= pair_order[1][issue_count];
  end

  assign buffer_release = issue_valid && issue_end;

  // y chains, rows 0 to 3 and 4 to 7
  logic [1:0][3:0][35:0] y_chain;
  logic [1:0]            sum_valid;
  logic [1:0][35:0]      sum_real;
  logic [1:0][31:0]      sum_imag;
  logic                  y_rotate;

  assign y_rotate = issue_valid && issue_terms;

  for (genvar u = 0; u < 2; u++) begin : g_chain
    logic             y_push;
    logic             y_clk;
    logic [3:0][35:0] chain;

    assign y_push = sum_valid[u] && (sum_count < 3'd4);
    assign y_chain[u] = chain;

    mpt_clock_gate u_y_gate (
      .clk       (clk),
      .enable    (y_push || y_rotate),
      .scan_en   (scan_en),
      .gated_clk (y_clk)
    );

    // Shift in y = Y >>> 14, or rotate the head back to the tail
    always_ff @(posedge y_clk) begin
      for (int r = 0; r < 3; r++) begin
        chain[r] <= chain[r + 1];
      end
      if (y_push) begin
        chain[3] <= {sum_real[u][31:14], sum_imag[u][31:14]};
      end else begin
        chain[3] <= chain[0];
      end
    end
  end

  // Operand selection for both units
  logic [1:0]                operand_valid;
  logic [1:0][17:0]          a_real;
  logic [1:0][17:0]          a_imag;
  logic [1:0][11:0]          b_real;
  logic [1:0][11:0]          b_imag;

  for (genvar u = 0; u < 2; u++) begin : g_unit
    logic [5:0]  read_pair;
    logic [31:0] entry;
    logic [23:0] weight_choice [16];
    logic [23:0] weight;

    // Offer only the weights this unit uses: ws, then its half of wa and we
    for (genvar n = 0; n < 16; n++) begin : g_choice
      localparam int WEIGHT = (n < 8) ? n : (n < 12) ? n + 4 * u : n + 4 + 4 * u;

      assign weight_choice[n] = weight_rows[WEIGHT / 2][(WEIGHT % 2) * 24 +: 24];
    end

    // Unit 0's buffer port also serves the capture, which never overlaps a Y phase
    if (u == 0) begin : g_shared
      assign read_pair = capture_reading ? capture_pair : issue_pair[u];
      assign capture_data = entry;
    end else begin : g_own
      assign read_pair = issue_pair[u];
    end

    assign entry = pair_data[read_pair];
    assign weight = weight_choice[issue_weight[u]];
    assign operand_valid[u] = issue_valid;
    assign a_real[u] = issue_terms ? y_chain[u][0][35:18] : 18'($signed(entry[15:0]));
    assign a_imag[u] = issue_terms ? y_chain[u][0][17:0] : 18'($signed(entry[31:16]));
    assign b_real[u] = weight[11:0];
    assign b_imag[u] = weight[23:12];

    mpt_cmac u_cmac (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .operand_valid     (operand_valid[u]),
      .operand_first     (issue_first),
      .operand_last      (issue_last),
      .operand_conjugate (issue_conjugate[u]),
      .a_real            (a_real[u]),
      .a_imag            (a_imag[u]),
      .b_real            (b_real[u]),
      .b_imag            (b_imag[u]),
      .sum_valid         (sum_valid[u]),
      .sum_real          (sum_real[u]),
      .sum_imag          (sum_imag[u])
    );
  end

  // Beam terms P, A and E from the two partial sums
  logic signed [35:0] term_sum;
  logic [2:0]         term_load;
  logic               term_clk;
  logic signed [35:0] power;
  logic signed [35:0] azimuth;
  logic signed [35:0] elevation;
  logic               power_clk;
  logic               azimuth_clk;
  logic               elevation_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_count <= '0;
      term_load <= '0;
      terms_valid <= 1'b0;
    end else begin
      if (sum_valid[0]) begin
        if (sum_count == 3'd6) begin
          sum_count <= '0;
        end else begin
          sum_count <= sum_count + 3'd1;
        end
      end

      term_load[0] <= sum_valid[0] && (sum_count == 3'd4);
      term_load[1] <= sum_valid[0] && (sum_count == 3'd5);
      term_load[2] <= sum_valid[0] && (sum_count == 3'd6);

      if (term_load[2]) begin
        terms_valid <= 1'b1;
      end else if (normalizer_start) begin
        terms_valid <= 1'b0;
      end
    end
  end

  // Add the two units' sums a cycle ahead of the term registers
  mpt_clock_gate u_term_gate (
    .clk       (clk),
    .enable    (sum_valid[0] && (sum_count >= 3'd4)),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_sum <= sum_real[0] + sum_real[1];
  end

  mpt_clock_gate u_power_gate (
    .clk       (clk),
    .enable    (term_load[0]),
    .scan_en   (scan_en),
    .gated_clk (power_clk)
  );

  mpt_clock_gate u_azimuth_gate (
    .clk       (clk),
    .enable    (term_load[1]),
    .scan_en   (scan_en),
    .gated_clk (azimuth_clk)
  );

  mpt_clock_gate u_elevation_gate (
    .clk       (clk),
    .enable    (term_load[2]),
    .scan_en   (scan_en),
    .gated_clk (elevation_clk)
  );

  always_ff @(posedge power_clk) begin
    power <= term_sum;
  end

  always_ff @(posedge azimuth_clk) begin
    azimuth <= term_sum;
  end

  always_ff @(posedge elevation_clk) begin
    elevation <= term_sum;
  end

  // Normalizer and error word
  logic               power_not_positive;
  logic               error_saturated;
  logic signed [11:0] azimuth_error;
  logic signed [11:0] elevation_error;
  logic [4:0]         power_exponent;
  logic [9:0]         power_mantissa;

  assign normalizer_start = terms_valid && !normalizer_busy;

  mpt_normalizer u_normalizer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start              (normalizer_start),
    .power              (power),
    .azimuth            (azimuth),
    .elevation          (elevation),
    .busy               (normalizer_busy),
    .result_valid       (error_valid),
    .result_ready       (error_ready),
    .power_not_positive (power_not_positive),
    .error_saturated    (error_saturated),
    .azimuth_error      (azimuth_error),
    .elevation_error    (elevation_error),
    .power_exponent     (power_exponent),
    .power_mantissa     (power_mantissa)
  );

  assign error_word = {word_count, bin_select_held, power_not_positive, error_saturated,
                       azimuth_error, elevation_error, power_exponent, power_mantissa};

endmodule
