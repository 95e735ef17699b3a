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
  // Mismatch and warped magnitude
  // ==========================================================================

  logic signed [13:0] own_x;
  logic signed [13:0] own_y;

  assign own_x = warped_own[13:0];
  assign own_y = warped_own[27:14];

  logic signed [14:0] error_x;
  logic signed [14:0] error_y;
  logic [26:0]        warped_square_x;
  logic [26:0]        warped_square_y;
  logic [27:0]        own_magnitude;

  always_ff @(posedge clk) begin
    error_x         <= 15'(own_x) + 15'(warped_x);
    error_y         <= 15'(own_y) + 15'(warped_y);
    warped_square_x <= 27'(warped_x * warped_x);
    warped_square_y <= 27'(warped_y * warped_y);
    own_magnitude   <= warped_own_magnitude;
  end

  // ==========================================================================
  // Squares
  // ==========================================================================

  logic [29:0] error_square_x;
  logic [29:0] error_square_y;
  logic [28:0] magnitude;

  always_ff @(posedge clk) begin
    error_square_x <= 30'(error_x * error_x);
    error_square_y <= 30'(error_y * error_y);
    magnitude      <= 29'(own_magnitude) + 29'(warped_square_x) + 29'(warped_square_y);
  end

  // ==========================================================================
  // Error and threshold
  // ==========================================================================

  logic [29:0] error;
  logic [36:0] scaled_magnitude;

  always_ff @(posedge clk) begin
    error            <= error_square_x + error_square_y;
    scaled_magnitude <= 37'(alpha) * 37'(magnitude);
  end

  // Beta is added below the shift, which gives the same floor as adding it
  // after the shift.
  logic [29:0] threshold_error;
  logic [28:0] threshold;

  always_ff @(posedge clk) begin
    threshold_error <= error;
    threshold       <= 29'((scaled_magnitude + {13'd0, beta, 8'd0}) >> 8);
  end

  // ==========================================================================
  // Comparison with fractions of the threshold
  // ==========================================================================

  // Each test 8E >= i T is the sign of one three-input sum, 8E - 2^a T
  // +/- 2^b T, to keep a single carry chain per test.
  function automatic logic at_least(input logic [29:0] error_value, input logic [28:0] threshold_value,
                                    input int first_shift, input int second_shift, input logic add_second);
    logic signed [35:0] scaled_error;
    logic signed [35:0] first;
    logic signed [35:0] second;
    logic signed [35:0] difference;
    scaled_error = signed'({3'd0, error_value, 3'd0});
    first        = signed'(36'({7'd0, threshold_value}) << first_shift);
    second       = (second_shift < 0) ? 36'sd0 : signed'(36'({7'd0, threshold_value}) << second_shift);
    difference   = add_second ? scaled_error - first + second : scaled_error - first - second;
    return !difference[35];
  endfunction

  logic [6:0] reached;

  assign reached[0] = at_least(threshold_error, threshold, 0, -1, 1'b0);
  assign reached[1] = at_least(threshold_error, threshold, 1, -1, 1'b0);
  assign reached[2] = at_least(threshold_error, threshold, 1, 0, 1'b0);
  assign reached[3] = at_least(threshold_error, threshold, 2, -1, 1'b0);
  assign reached[4] = at_least(threshold_error, threshold, 2, 0, 1'b0);
  assign reached[5] = at_least(threshold_error, threshold, 2, 1, 1'b0);
  assign reached[6] = at_least(threshold_error, threshold, 3, 0, 1'b1);

  logic [6:0] compare_reached;
  logic       compare_occluded;

  always_ff @(posedge clk) begin
    compare_reached  <= reached;
    compare_occluded <= threshold_error >= 30'(threshold);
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
