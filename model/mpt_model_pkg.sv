// Monopulse tracking reference model
package mpt_model_pkg;

  localparam int ELEMENTS = 8;
  localparam int PAIRS = 36;
  localparam int LOCAL_BINS = 16;
  localparam int WEIGHTS = 24;

  // An * Rc carries A/P in units of 2^-31, so a shift of 20 leaves the
  // errors in Q1.11.
  localparam int ERROR_SHIFT = 20;

  typedef logic [PAIRS*32-1:0] cov_t;
  typedef logic [WEIGHTS*24-1:0] weights_t;
  typedef logic [159:0] snapshot_t;
  typedef logic [47:0] error_word_t;

  typedef struct packed {
    logic        power_not_positive;
    logic        error_saturated;
    logic [11:0] azimuth;
    logic [11:0] elevation;
    logic [4:0]  exponent;
    logic [9:0]  mantissa;
  } norm_t;

  // Pair numbering
  function automatic int pair_index(input int i, input int j);
    return 8 * i - i * (i - 1) / 2 + (j - i);
  endfunction

  function automatic int pair_row(input int pair);
    for (int i = 0; i < ELEMENTS; i++) begin
      if (pair < pair_index(i, ELEMENTS - 1) + 1) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int pair_column(input int pair);
    int i;
    i = pair_row(pair);
    return i + pair - pair_index(i, i);
  endfunction

  // Saturation
  function automatic longint saturate(input longint value, input int bits);
    longint top;
    longint bottom;
    top = (longint'(1) <<< (bits - 1)) - 1;
    bottom = -(longint'(1) <<< (bits - 1));
    if (value > top) begin
      return top;
    end
    if (value < bottom) begin
      return bottom;
    end
    return value;
  endfunction

  function automatic bit clamps(input longint value, input int bits);
    return saturate(value, bits) != value;
  endfunction

  // Round half to even
  function automatic longint round_even(input longint value, input int shift);
    longint truncated;
    longint remainder;
    longint half;
    if (shift == 0) begin
      return value;
    end
    truncated = value >>> shift;
    remainder = value - (truncated <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half) begin
      return truncated + 1;
    end
    if (remainder == half) begin
      return truncated + (truncated & 1);
    end
    return truncated;
  endfunction

  // Snapshot elements
  function automatic longint element_i(input snapshot_t snapshot, input int element);
    return longint'($signed(snapshot[20*element +: 10]));
  endfunction

  function automatic longint element_q(input snapshot_t snapshot, input int element);
    return longint'($signed(snapshot[20*element+10 +: 10]));
  endfunction

  function automatic snapshot_t make_snapshot(input int i_part [ELEMENTS], input int q_part [ELEMENTS]);
    snapshot_t snapshot;
    snapshot = '0;
    for (int e = 0; e < ELEMENTS; e++) begin
      snapshot[20*e +: 10] = i_part[e][9:0];
      snapshot[20*e+10 +: 10] = q_part[e][9:0];
    end
    return snapshot;
  endfunction

  function automatic snapshot_t constant_snapshot(input int level);
    int parts [ELEMENTS];
    for (int e = 0; e < ELEMENTS; e++) begin
      parts[e] = level;
    end
    return make_snapshot(parts, parts);
  endfunction

  // Covariance words
  function automatic longint entry_real(input cov_t cov, input int pair);
    return longint'($signed(cov[32*pair +: 16]));
  endfunction

  function automatic longint entry_imag(input cov_t cov, input int pair);
    return longint'($signed(cov[32*pair+16 +: 16]));
  endfunction

  function automatic logic [31:0] entry_word(input cov_t cov, input int pair);
    return cov[32*pair +: 32];
  endfunction

  // Product in Q1.15
  function automatic longint scale_product(input longint product, input int product_shift);
    return saturate((product <<< product_shift) >>> 3, 16);
  endfunction

  // One part of the forgetting update
  function automatic longint update_part(input longint old_value, input longint target, input int forget_shift);
    longint difference;
    difference = target - old_value;
    return saturate(old_value + round_even(difference, forget_shift), 16);
  endfunction

  // Covariance update by one snapshot
  function automatic cov_t cov_update(input cov_t cov, input snapshot_t snapshot,
                                      input int product_shift, input int forget_shift);
    cov_t result;
    result = cov;
    for (int i = 0; i < ELEMENTS; i++) begin
      for (int j = i; j < ELEMENTS; j++) begin
        int pair;
        longint product_real;
        longint product_imag;
        longint new_real;
        longint new_imag;
        pair = pair_index(i, j);
        product_real = element_i(snapshot, i) * element_i(snapshot, j) + element_q(snapshot, i) * element_q(snapshot, j);
        product_imag = element_q(snapshot, i) * element_i(snapshot, j) - element_i(snapshot, i) * element_q(snapshot, j);
        new_real = update_part(entry_real(cov, pair), scale_product(product_real, product_shift), forget_shift);
        new_imag = update_part(entry_imag(cov, pair), scale_product(product_imag, product_shift), forget_shift);
        result[32*pair +: 16] = new_real[15:0];
        result[32*pair+16 +: 16] = new_imag[15:0];
      end
    end
    return result;
  endfunction

  // Weights
  function automatic longint weight_real(input weights_t weights, input int index);
    return longint'($signed(weights[24*index +: 12]));
  endfunction

  function automatic longint weight_imag(input weights_t weights, input int index);
    return longint'($signed(weights[24*index+12 +: 12]));
  endfunction

  // Hermitian expansion
  function automatic longint full_real(input cov_t cov, input int i, input int j);
    if (i <= j) begin
      return entry_real(cov, pair_index(i, j));
    end
    return entry_real(cov, pair_index(j, i));
  endfunction

  function automatic longint full_imag(input cov_t cov, input int i, input int j);
    if (i <= j) begin
      return entry_imag(cov, pair_index(i, j));
    end
    return -entry_imag(cov, pair_index(j, i));
  endfunction

  // Reciprocal table
  function automatic longint recip_entry(input int index);
    longint square;
    square = longint'(128 + index) * longint'(128 + index);
    return ((longint'(1) <<< 31) + square) / (2 * square);
  endfunction

  // Leading one
  function automatic int leading_one(input longint value);
    for (int position = 62; position >= 0; position--) begin
      if (value[position]) begin
        return position;
      end
    end
    return -1;
  endfunction

  // Normalization of the beam terms
  function automatic norm_t normalize(input longint power, input longint azimuth, input longint elevation);
    norm_t result;
    int k;
    longint mantissa;
    longint difference;
    longint reciprocal;
    logic signed [127:0] wide;
    longint terms [2];
    longint errors [2];
    bit saturated;

    result = '0;
    if (power <= 0) begin
      result.power_not_positive = 1'b1;
      return result;
    end

    // scale the power to a mantissa
    k = leading_one(power);
    mantissa = (power <<< (34 - k)) >>> 19;

    // seed and refine the reciprocal
    difference = ((mantissa >>> 8) <<< 8) - (mantissa & 255);
    reciprocal = (difference * recip_entry(int'((mantissa >>> 8) & 127))) >>> 15;

    // scale and divide the difference terms
    saturated = 1'b0;
    terms[0] = azimuth;
    terms[1] = elevation;
    for (int index = 0; index < 2; index++) begin
      longint scaled;
      longint quotient;
      wide = 128'(signed'(terms[index]));
      wide = (wide <<< (34 - k)) >>> 19;
      if (wide > 128'sd65535) begin
        scaled = 65535;
        saturated = 1'b1;
      end
      else if (wide < -128'sd65536) begin
        scaled = -65536;
        saturated = 1'b1;
      end
      else begin
        scaled = longint'(wide);
      end
      quotient = (scaled * reciprocal) >>> ERROR_SHIFT;
      if (clamps(quotient, 12)) begin
        saturated = 1'b1;
      end
      errors[index] = saturate(quotient, 12);
    end

    // assemble the fields
    result.error_saturated = saturated;
    result.azimuth = errors[0][11:0];
    result.elevation = errors[1][11:0];
    if (k > 31) begin
      result.exponent = 5'd31;
      result.mantissa = 10'h3FF;
    end
    else begin
      result.exponent = k[4:0];
      result.mantissa = mantissa[14:5];
    end
    return result;
  endfunction

  // Beam terms P, A and E
  function automatic void beam_terms(input cov_t cov, input weights_t weights,
                                     output longint power, output longint azimuth, output longint elevation);
    longint y_real [ELEMENTS];
    longint y_imag [ELEMENTS];

    // form y from the sum beam
    for (int i = 0; i < ELEMENTS; i++) begin
      longint sum_real;
      longint sum_imag;
      sum_real = 0;
      sum_imag = 0;
      for (int j = 0; j < ELEMENTS; j++) begin
        sum_real += full_real(cov, i, j) * weight_real(weights, j) - full_imag(cov, i, j) * weight_imag(weights, j);
        sum_imag += full_real(cov, i, j) * weight_imag(weights, j) + full_imag(cov, i, j) * weight_real(weights, j);
      end
      y_real[i] = sum_real >>> 14;
      y_imag[i] = sum_imag >>> 14;
    end

    // project onto the three beams
    power = 0;
    azimuth = 0;
    elevation = 0;
    for (int i = 0; i < ELEMENTS; i++) begin
      power += weight_real(weights, i) * y_real[i] + weight_imag(weights, i) * y_imag[i];
      azimuth += weight_real(weights, 8 + i) * y_real[i] + weight_imag(weights, 8 + i) * y_imag[i];
      elevation += weight_real(weights, 16 + i) * y_real[i] + weight_imag(weights, 16 + i) * y_imag[i];
    end
  endfunction

  // Error word of one bin
  function automatic error_word_t error_word(input cov_t cov, input weights_t weights,
                                             input int bin, input int bin_select);
    longint power;
    longint azimuth;
    longint elevation;
    norm_t fields;
    logic [6:0] global_bin;
    beam_terms(cov, weights, power, azimuth, elevation);
    fields = normalize(power, azimuth, elevation);
    global_bin = 7'(8 * bin + bin_select);
    return {global_bin, fields};
  endfunction

endpackage
