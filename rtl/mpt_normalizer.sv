// Error normalizer
module mpt_normalizer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [35:0] power,
  input  logic signed [35:0] azimuth,
  input  logic signed [35:0] elevation,
  output logic               busy,
  output logic               result_valid,
  input  logic               result_ready,
  output logic               power_not_positive,
  output logic               error_saturated,
  output logic signed [11:0] azimuth_error,
  output logic signed [11:0] elevation_error,
  output logic [4:0]         power_exponent,
  output logic [9:0]         power_mantissa
);

  // Sequence steps
  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_LEADING,
    STEP_MANTISSA,
    STEP_AZIMUTH,
    STEP_ELEVATION,
    STEP_RECIPROCAL,
    STEP_AZIMUTH_PRODUCT,
    STEP_AZIMUTH_RESULT,
    STEP_ELEVATION_PRODUCT,
    STEP_ELEVATION_RESULT,
    STEP_HOLD
  } step_t;

  step_t step;
  logic  multiplier_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (start) begin
            step <= STEP_LEADING;
          end
        end
        STEP_RECIPROCAL, STEP_AZIMUTH_RESULT, STEP_ELEVATION_RESULT: begin
          if (multiplier_done) begin
            step <= step_t'(step + 4'd1);
          end
        end
        STEP_HOLD: begin
          if (result_ready) begin
            step <= STEP_IDLE;
          end
        end
        default: begin
          step <= step_t'(step + 4'd1);
        end
      endcase
    end
  end

  assign busy = (step != STEP_IDLE);

  // Find the leading one of P
  logic [5:0] leading;
  logic [5:0] leading_next;
  logic       positive;

  always_comb begin
    leading_next = '0;
    for (int i = 0; i < 35; i++) begin
      if (power[i]) begin
        leading_next = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_LEADING) begin
      leading <= leading_next;
      positive <= !power[35] && (power[34:0] != '0);
    end
  end

  // Shift P, A and E by 15 - k with saturation to 17 bits
  logic signed [35:0] shift_in;
  logic signed [50:0] shift_extended;
  logic signed [16:0] shift_low;
  logic [35:0]        shift_excess;
  logic               shift_overflow;
  logic signed [16:0] shift_out;

  always_comb begin
    case (step)
      STEP_MANTISSA: shift_in = power;
      STEP_AZIMUTH:  shift_in = azimuth;
      default:       shift_in = elevation;
    endcase
  end

  // Overflow when the bits above k + 1 are not all sign
  assign shift_extended = {shift_in, 15'd0};
  assign shift_low = 17'(shift_extended >>> leading);
  assign shift_excess = (shift_in ^ {36{shift_in[35]}}) & ({36{1'b1}} << (leading + 6'd1));
  assign shift_overflow = (shift_excess != '0);

  always_comb begin
    if (!shift_overflow) begin
      shift_out = shift_low;
    end else if (shift_in[35]) begin
      shift_out = 17'sh10000;
    end else begin
      shift_out = 17'sh0ffff;
    end
  end

  // Mantissa Y and the scaled difference terms
  logic [15:0]        mantissa;
  logic signed [16:0] azimuth_scaled;
  logic signed [16:0] elevation_scaled;
  logic               azimuth_clamped;
  logic               elevation_clamped;
  logic               mantissa_clk;
  logic               azimuth_clk;
  logic               elevation_clk;

  mpt_clock_gate u_mantissa_gate (
    .clk       (clk),
    .enable    (step == STEP_MANTISSA),
    .scan_en   (scan_en),
    .gated_clk (mantissa_clk)
  );

  mpt_clock_gate u_azimuth_gate (
    .clk       (clk),
    .enable    (step == STEP_AZIMUTH),
    .scan_en   (scan_en),
    .gated_clk (azimuth_clk)
  );

  mpt_clock_gate u_elevation_gate (
    .clk       (clk),
    .enable    (step == STEP_ELEVATION),
    .scan_en   (scan_en),
    .gated_clk (elevation_clk)
  );

  always_ff @(posedge mantissa_clk) begin
    mantissa <= shift_out[15:0];
  end

  always_ff @(posedge azimuth_clk) begin
    azimuth_scaled <= shift_out;
    azimuth_clamped <= shift_overflow;
  end

  always_ff @(posedge elevation_clk) begin
    elevation_scaled <= shift_out;
    elevation_clamped <= shift_overflow;
  end

  // Table seed and D = Yh - Yl
  logic [16:0] seed;
  logic [16:0] seed_next;
  logic [15:0] difference;
  logic        seed_clk;

  mpt_recip_table u_recip_table (
    .index (mantissa[14:8]),
    .value (seed_next)
  );

  mpt_clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (step == STEP_AZIMUTH),
    .scan_en   (scan_en),
    .gated_clk (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed <= seed_next;
    difference <= {mantissa[15:8], 8'd0} - {8'd0, mantissa[7:0]};
  end

  // Shared multiplier for D * T, An * Rc and En * Rc
  logic signed [17:0] multiplier_a;
  logic signed [17:0] multiplier_b;
  logic signed [35:0] product;
  logic [16:0]        reciprocal;
  logic               reciprocal_write;
  logic               reciprocal_clk;

  always_comb begin
    case (step)
      STEP_ELEVATION: begin
        multiplier_a = 18'(difference);
        multiplier_b = 18'(seed);
      end
      STEP_AZIMUTH_PRODUCT: begin
        multiplier_a = 18'(azimuth_scaled);
        multiplier_b = 18'(reciprocal);
      end
      default: begin
        multiplier_a = 18'(elevation_scaled);
        multiplier_b = 18'(reciprocal);
      end
    endcase
  end

  mpt_eval_serial_multiplier u_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (step == STEP_ELEVATION || step == STEP_AZIMUTH_PRODUCT || step == STEP_ELEVATION_PRODUCT),
    .a       (multiplier_a),
    .b       (multiplier_b),
    .done    (multiplier_done),
    .product (product)
  );

  assign reciprocal_write = (step == STEP_RECIPROCAL) && multiplier_done;

  mpt_clock_gate u_reciprocal_gate (
    .clk       (clk),
    .enable    (reciprocal_write),
    .scan_en   (scan_en),
    .gated_clk (reciprocal_clk)
  );

  // Rc = (D * T) >> 15, at most 2^16
  always_ff @(posedge reciprocal_clk) begin
    reciprocal <= product[31:15];
  end

  // Errors (An * Rc) >>> 20 saturated to 12 bits
  logic signed [15:0] error_full;
  logic               error_overflow;
  logic signed [11:0] error_value;

  assign error_full = 16'(product >>> 20);
  assign error_overflow = (error_full[15:11] != {5{error_full[15]}});

  always_comb begin
    if (!error_overflow) begin
      error_value = error_full[11:0];
    end else if (error_full[15]) begin
      error_value = 12'sh800;
    end else begin
      error_value = 12'sh7ff;
    end
  end

  // Result fields
  logic azimuth_result_write;
  logic elevation_result_write;
  logic azimuth_result_clk;
  logic elevation_result_clk;
  logic azimuth_overflow;

  assign azimuth_result_write = (step == STEP_AZIMUTH_RESULT) && multiplier_done;
  assign elevation_result_write = (step == STEP_ELEVATION_RESULT) && multiplier_done;

  mpt_clock_gate u_azimuth_result_gate (
    .clk       (clk),
    .enable    (azimuth_result_write),
    .scan_en   (scan_en),
    .gated_clk (azimuth_result_clk)
  );

  mpt_clock_gate u_elevation_result_gate (
    .clk       (clk),
    .enable    (elevation_result_write),
    .scan_en   (scan_en),
    .gated_clk (elevation_result_clk)
  );

  always_ff @(posedge azimuth_result_clk) begin
    azimuth_error <= positive ? error_value : 12'sd0;
    azimuth_overflow <= error_overflow;
  end

  always_ff @(posedge elevation_result_clk) begin
    elevation_error <= positive ? error_value : 12'sd0;
    error_saturated <= positive && (azimuth_clamped || elevation_clamped || azimuth_overflow || error_overflow);
    power_not_positive <= !positive;
    if (!positive) begin
      power_exponent <= 5'd0;
      power_mantissa <= 10'd0;
    end else if (leading > 6'd31) begin
      power_exponent <= 5'd31;
      power_mantissa <= 10'h3ff;
    end else begin
      power_exponent <= leading[4:0];
      power_mantissa <= mantissa[14:5];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (elevation_result_write) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

endmodule
