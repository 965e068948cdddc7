// Error chain with local queue
//
// The whole chain is reset synchronously by rst_n, which falls and rises
// on clk edges, so err_in_ready and err_out_valid change only after a rising
// clk edge, and no word is accepted into a skid buffer or queue in reset.
module mpt_error_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // west edge
  input  logic [47:0] err_in_data,
  input  logic        err_in_valid,
  output logic        err_in_ready,

  // east edge
  output logic [47:0] err_out_data,
  output logic        err_out_valid,
  input  logic        err_out_ready,

  // local error words
  input  logic        error_valid,
  input  logic [47:0] error_word,
  output logic        error_ready
);

  localparam int QUEUE_DEPTH = 16;

  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count;
  logic        skid_write_pointer;
  logic        skid_read_pointer;
  logic [1:0][47:0] skid_entry;
  logic [1:0]  skid_clk;
  logic [1:0]  skid_count_next;
  logic        skid_valid;
  logic [47:0] skid_head;

  logic                   queue_push;
  logic                   queue_pop;
  logic [4:0]             queue_count;
  logic [3:0]             queue_write_pointer;
  logic [3:0]             queue_read_pointer;
  logic [QUEUE_DEPTH-1:0][47:0] queue_entry;
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic                   queue_valid;
  logic [47:0]            queue_head;

  logic output_free;
  logic take_skid;
  logic take_queue;
  logic last_was_queue;
  logic output_clk;

  // west skid buffer
  assign skid_push = err_in_valid && err_in_ready;
  assign skid_valid = (skid_count != 2'd0);
  assign skid_head = skid_entry[skid_read_pointer];
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  for (genvar index = 0; index < 2; index++) begin : g_skid
    mpt_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_push && (skid_write_pointer == 1'(index))),
      .scan_en   (scan_en),
      .gated_clk (skid_clk[index])
    );

    logic [47:0] stored;

    always_ff @(posedge skid_clk[index]) begin
      stored <= err_in_data;
    end

    assign skid_entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      err_in_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
      err_in_ready <= (skid_count_next != 2'd2);
    end
  end

  // local queue
  assign queue_push = error_valid && error_ready;
  assign queue_valid = (queue_count != 5'd0);
  assign queue_head = queue_entry[queue_read_pointer];
  assign error_ready = (queue_count != 5'(QUEUE_DEPTH));

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    mpt_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (queue_push && (queue_write_pointer == 4'(index))),
      .scan_en   (scan_en),
      .gated_clk (queue_clk[index])
    );

    logic [47:0] stored;

    always_ff @(posedge queue_clk[index]) begin
      stored <= error_word;
    end

    assign queue_entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 5'd0;
      queue_write_pointer <= 4'd0;
      queue_read_pointer <= 4'd0;
    end else begin
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 4'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 4'd1;
      end
    end
  end

  // merge in turn into the east register
  assign output_free = !err_out_valid || err_out_ready;
  assign take_skid = output_free && skid_valid && (!queue_valid || last_was_queue);
  assign take_queue = output_free && queue_valid && !take_skid;
  assign skid_pop = take_skid;
  assign queue_pop = take_queue;

  mpt_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (take_skid || take_queue),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    err_out_data <= take_skid ? skid_head : queue_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_out_valid <= 1'b0;
      last_was_queue <= 1'b0;
    end else begin
      if (output_free) begin
        err_out_valid <= skid_valid || queue_valid;
      end
      if (take_skid) begin
        last_was_queue <= 1'b0;
      end else if (take_queue) begin
        last_was_queue <= 1'b1;
      end
    end
  end

endmodule
