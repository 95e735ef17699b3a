// ============================================================================
// fcu_error_calc.sv
// Forward-backward mismatch, threshold and weight
// ============================================================================

module fcu_error_calc (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [7:0]          alpha,
  input  logic [15:0]         beta,

  // interpolated vector
  input  logic                warped_valid,
  input  logic                warped_field,
  input  logic                warped_ok,
  input  logic [27:0]         warped_own,
  input  logic signed [13:0]  warped_x,
  input  logic signed [13:0]  warped_y,
  input  logic [27:0]         warped_own_magnitude,
  input  logic [4:0]          warped_row,
  input  logic [4:0]          warped_column,

  // weight write-back
  output logic                write_valid,
  output logic                write_field,
  output logic [4:0]          write_row,
  output logic [4:0]          write_column,
  output logic [63:0]         write_data,
  output logic                write_core_out_of_window,

  output logic                busy
);

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  logic [4:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 5'd0;
      write_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:0], warped_valid};
      write_valid <= stage_valid[4];
    end
  end

  assign busy = (|stage_valid) || write_valid;

  // Position and own vector, carried to the write-back
  logic [4:0]       carry_ok;
  logic [4:0]       carry_field;
  logic [4:0][27:0] carry_vector;
  logic [4:0][4:0]  carry_row;
  logic [4:0][4:0]  carry_column;

  always_ff @(posedge clk) begin
    carry_ok     <= {carry_ok[3:0], warped_ok};
    carry_field  <= {carry_field[3:0], warped_field};
    carry_vector <= {carry_vector[3:0], warped_own};
    carry_row    <= {carry_row[3:0], warped_row};
    carry_column <= {carry_column[3:0], warped_column};
  end

  // ==========================================================================
  // Mismatch and warped squares
  // ==========================================================================

  // Every square is split over two stages. With v = 128 h + l (h signed, l
  // unsigned), v^2 = 2^14 h^2 + 2^8 h l + l^2. The first stage forms the
  // three terms and adds those of x and y, the second adds the terms.
  logic signed [13:0] own_x;
  logic signed [13:0] own_y;
  logic signed [6:0]  warped_high_x;
  logic signed [6:0]  warped_high_y;
  logic signed [7:0]  warped_low_x;
  logic signed [7:0]  warped_low_y;

  assign own_x         = warped_own[13:0];
  assign own_y         = warped_own[27:14];
  assign warped_high_x = warped_x[13:7];
  assign warped_high_y = warped_y[13:7];
  assign warped_low_x  = {1'b0, warped_x[6:0]};
  assign warped_low_y  = {1'b0, warped_y[6:0]};

  logic signed [14:0] error_x;
  logic signed [14:0] error_y;
  logic [13:0]        warped_high_sum;
  logic [14:0]        warped_cross_sum;
  logic [14:0]        warped_low_sum;
  logic [27:0]        own_magnitude;

  always_ff @(posedge clk) begin
    error_x          <= 15'(own_x) + 15'(warped_x);
    error_y          <= 15'(own_y) + 15'(warped_y);
    warped_high_sum  <= 14'(warped_high_x * warped_high_x) + 14'(warped_high_y * warped_high_y);
    warped_cross_sum <= 15'(warped_high_x * warped_low_x) + 15'(warped_high_y * warped_low_y);
    warped_low_sum   <= 15'(warped_low_x * warped_low_x) + 15'(warped_low_y * warped_low_y);
    own_magnitude    <= warped_own_magnitude;
  end

  // ==========================================================================
  // Magnitude and error squares
  // ==========================================================================

  logic signed [7:0]  error_high_x;
  logic signed [7:0]  error_high_y;
  logic signed [7:0]  error_low_x;
  logic signed [7:0]  error_low_y;
  logic signed [22:0] warped_cross_scaled;

  assign error_high_x        = error_x[14:7];
  assign error_high_y        = error_y[14:7];
  assign error_low_x         = {1'b0, error_x[6:0]};
  assign error_low_y         = {1'b0, error_y[6:0]};
  assign warped_cross_scaled = {warped_cross_sum, 8'd0};

  logic [28:0] magnitude;
  logic [15:0] error_high_sum;
  logic [15:0] error_cross_sum;
  logic [14:0] error_low_sum;

  always_ff @(posedge clk) begin
    magnitude       <= 29'(own_magnitude) + 29'({warped_high_sum, 14'd0})
                       + 29'(warped_cross_scaled) + 29'(warped_low_sum);
    error_high_sum  <= 16'(error_high_x * error_high_x) + 16'(error_high_y * error_high_y);
    error_cross_sum <= 16'(error_high_x * error_low_x) + 16'(error_high_y * error_low_y);
    error_low_sum   <= 15'(error_low_x * error_low_x) + 15'(error_low_y * error_low_y);
  end

  // ==========================================================================
  // Error and threshold
  // ==========================================================================

  // Alpha is static for a stripe, so its radix-4 Booth digits are recoded
  // in registers of their own and the product starts at the digit selects.
  // The one that completes a negative digit goes into a free low bit of the
  // next partial product, and the top digit of an unsigned alpha is never
  // negative. Beta is added below the shift as one more operand, which
  // gives the same floor as adding it after the shift.
  logic [10:0] alpha_extended;
  logic [4:0]  digit_negative;
  logic [4:0]  digit_one;
  logic [4:0]  digit_two;

  assign alpha_extended = {2'b00, alpha, 1'b0};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      digit_negative[k] <= alpha_extended[2 * k + 2] && !(&alpha_extended[2 * k +: 2]);
      digit_one[k]      <= alpha_extended[2 * k + 1] ^ alpha_extended[2 * k];
      digit_two[k]      <= alpha_extended[2 * k +: 3] == 3'b100
                           || alpha_extended[2 * k +: 3] == 3'b011;
    end
  end

  logic [4:0][36:0] partial;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic [36:0] selected;
      selected   = digit_one[k] ? 37'(magnitude) : digit_two[k] ? 37'({magnitude, 1'b0}) : 37'd0;
      partial[k] = (selected ^ {37{digit_negative[k]}}) << (2 * k);
      if (k > 0) begin
        partial[k] = partial[k] | (37'(digit_negative[k - 1]) << (2 * k - 2));
      end
    end
  end

  logic signed [23:0] error_cross_scaled;
  logic [29:0]        threshold_error;
  logic [36:0]        scaled_threshold;
  logic [28:0]        threshold;

  assign error_cross_scaled = {error_cross_sum, 8'd0};

  always_ff @(posedge clk) begin
    threshold_error  <= {error_high_sum, 14'd0} + 30'(error_cross_scaled) + 30'(error_low_sum);
    scaled_threshold <= partial[0] + partial[1] + partial[2] + partial[3] + partial[4]
                        + {13'd0, beta, 8'd0};
  end

  assign threshold = scaled_threshold[36:8];

  // ==========================================================================
  // Comparison with fractions of the threshold
  // ==========================================================================

  // The odd multiples of T are formed a stage ahead, so every test
  // 8E >= i T is a single two-input comparison.
  logic [29:0] multiple_error;
  logic [28:0] threshold_1;
  logic [30:0] threshold_3;
  logic [31:0] threshold_5;
  logic [31:0] threshold_7;

  always_ff @(posedge clk) begin
    multiple_error <= threshold_error;
    threshold_1    <= threshold;
    threshold_3    <= 31'(threshold) + {1'b0, threshold, 1'b0};
    threshold_5    <= 32'(threshold) + {1'b0, threshold, 2'b00};
    threshold_7    <= {threshold, 3'b000} - 32'(threshold);
  end

  logic [32:0] scaled_error;
  logic [6:0]  reached;

  assign scaled_error = {multiple_error, 3'b000};
  assign reached[0]   = scaled_error >= 33'(threshold_1);
  assign reached[1]   = scaled_error >= 33'({threshold_1, 1'b0});
  assign reached[2]   = scaled_error >= 33'(threshold_3);
  assign reached[3]   = scaled_error >= 33'({threshold_1, 2'b00});
  assign reached[4]   = scaled_error >= 33'(threshold_5);
  assign reached[5]   = scaled_error >= 33'({threshold_3, 1'b0});
  assign reached[6]   = scaled_error >= 33'(threshold_7);

  logic [6:0] compare_reached;
  logic       compare_occluded;

  always_ff @(posedge clk) begin
    compare_reached  <= reached;
    compare_occluded <= multiple_error >= 30'(threshold_1);
  end

  // ==========================================================================
  // Weight
  // ==========================================================================

  logic [2:0] level;
  logic [6:0] weight;

  always_comb begin
    level = 3'd0;
    for (int i = 0; i < 7; i++) begin
      level = level + 3'(compare_reached[i]);
    end
  end

  always_comb begin
    unique case (level)
      3'd0:    weight = 7'd127;
      3'd1:    weight = 7'd110;
      3'd2:    weight = 7'd93;
      3'd3:    weight = 7'd76;
      3'd4:    weight = 7'd59;
      3'd5:    weight = 7'd42;
      3'd6:    weight = 7'd25;
      default: weight = 7'd8;
    endcase
  end

  logic       flag_next;
  logic [6:0] weight_next;

  assign flag_next   = !carry_ok[4];
  assign weight_next = (!carry_ok[4] || compare_occluded) ? 7'd0 : weight;

  always_ff @(posedge clk) begin
    write_field              <= carry_field[4];
    write_row                <= carry_row[4];
    write_column             <= carry_column[4];
    write_data               <= {flag_next, weight_next, carry_vector[4], carry_vector[4]};
    write_core_out_of_window <= flag_next && carry_column[4] >= 5'd8 && carry_column[4] <= 5'd23;
  end

endmodule
