// APB bridge
module mpt_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // handshake to the core
  output logic        host_request,
  output logic        host_write,
  output logic [11:0] host_address,
  output logic [31:0] host_write_data,
  input  logic        host_acknowledge,
  input  logic [31:0] host_read_data_held,
  input  logic        host_error,
  input  logic        core_up,
  input  logic        core_idle
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPOND
  } state_t;

  localparam logic [11:0] BRIDGE_STATUS_ADDRESS = 12'hF20;

  state_t      state;
  logic [1:0]  settle_count;
  logic        settled;
  logic        acknowledge_synced;
  logic        core_up_synced;
  logic        core_idle_synced;

  logic        access;
  logic        status_read;
  logic        answer_here;
  logic        raise_request;
  logic        abort_request;
  logic        finish_request;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;

  // Synchronize the core's levels
  mpt_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (host_acknowledge),
    .q     (acknowledge_synced)
  );

  mpt_sync u_core_up_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_up),
    .q     (core_up_synced)
  );

  mpt_sync u_core_idle_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_idle),
    .q     (core_idle_synced)
  );

  // Wait after reset until the synchronizers hold the core's levels
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = settle_count[1];

  // Decide on the access phase
  assign access = state == IDLE && apb_psel && apb_penable && settled;
  assign status_read = !apb_pwrite && apb_paddr[11:2] == BRIDGE_STATUS_ADDRESS[11:2];
  assign answer_here = access && (status_read || !core_up_synced);
  assign raise_request = access && !answer_here && core_idle_synced && !acknowledge_synced;

  // Drop the request on an acknowledge, or when the core goes into reset
  assign abort_request = state == REQUEST && !core_up_synced;
  assign finish_request = state == REQUEST && core_up_synced && acknowledge_synced;

  assign respond = answer_here || abort_request || finish_request;

  always_comb begin
    respond_error = 1'b1;
    respond_data = '0;
    if (finish_request) begin
      respond_error = host_error;
      respond_data = host_read_data_held;
    end else if (answer_here && status_read) begin
      respond_error = 1'b0;
      respond_data = {31'd0, !core_up_synced};
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state <= IDLE;
      host_request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (raise_request) begin
            state <= REQUEST;
          end else if (answer_here) begin
            state <= RESPOND;
          end
        end
        REQUEST: begin
          if (abort_request || finish_request) begin
            state <= RESPOND;
          end
        end
        // respond, or leave the unused encoding
        default: begin
          state <= IDLE;
        end
      endcase
      host_request <= raise_request || (host_request && !abort_request && !finish_request);
      apb_pready <= respond;
      if (respond) begin
        apb_pslverr <= respond_error;
      end
    end
  end

  // Hold the payload while the request is up. It has no reset, so an access
  // that the core took before a presetn pulse still completes as issued.
  always_ff @(posedge pclk) begin
    if (raise_request) begin
      host_write <= apb_pwrite;
      host_address <= apb_paddr;
      host_write_data <= apb_pwdata;
    end
  end

  // Return read data with the response
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_prdata <= '0;
    end else if (respond) begin
      apb_prdata <= respond_data;
    end
  end

endmodule
