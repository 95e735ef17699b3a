// ============================================================================
// fcu_mask_conv.sv
// Weighted 3x3 mean of low-weight vectors
// ============================================================================

module fcu_mask_conv (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [6:0]        low_weight,
  input  logic [6:0]        fill_weight,

  // column read, above and centre rows now, below row in the next cycle
  input  logic              column_valid,
  input  logic [2:0]        column_iteration,
  input  logic              column_above_ok,
  input  logic              column_below_ok,
  input  logic              column_emit,
  input  logic [4:0]        column_above_row,
  input  logic [4:0]        column_centre_row,
  input  logic [4:0]        column_below_row,
  input  logic [4:0]        column_index,

  input  logic [3:0][63:0]  bank_data,

  // centre write-back
  output logic              write_valid,
  output logic [4:0]        write_row,
  output logic [4:0]        write_column,
  output logic [63:0]       write_data,

  output logic              busy
);

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  logic [4:0]  column_stage;
  logic [10:0] centre_stage;
  logic        window_emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_stage <= 5'd0;
      centre_stage <= 11'd0;
      write_valid  <= 1'b0;
    end else begin
      column_stage <= {column_stage[3:0], column_valid};
      centre_stage <= {centre_stage[9:0], window_emit};
      write_valid  <= centre_stage[10];
    end
  end

  assign busy = column_valid || (|column_stage) || (|centre_stage) || write_valid;

  // ==========================================================================
  // Column tag
  // ==========================================================================

  logic [4:0][2:0] tag_iteration;
  logic [4:0]      tag_above_ok;
  logic [4:0]      tag_below_ok;
  logic [4:0]      tag_emit;
  logic [4:0][4:0] tag_above_row;
  logic [4:0][4:0] tag_centre_row;
  logic [4:0][4:0] tag_below_row;
  logic [4:0][4:0] tag_column;

  always_ff @(posedge clk) begin
    tag_iteration  <= {tag_iteration[3:0], column_iteration};
    tag_above_ok   <= {tag_above_ok[3:0], column_above_ok};
    tag_below_ok   <= {tag_below_ok[3:0], column_below_ok};
    tag_emit       <= {tag_emit[3:0], column_emit};
    tag_above_row  <= {tag_above_row[3:0], column_above_row};
    tag_centre_row <= {tag_centre_row[3:0], column_centre_row};
    tag_below_row  <= {tag_below_row[3:0], column_below_row};
    tag_column     <= {tag_column[3:0], column_index};
  end

  // ==========================================================================
  // Read data capture
  // ==========================================================================

  // Word fields of slot (k-1) mod 2: vector, weight, flag.
  function automatic logic [35:0] source_word(input logic [63:0] word, input logic [2:0] iteration);
    return {word[63], word[62:56], iteration[0] ? word[27:0] : word[55:28]};
  endfunction

  function automatic logic [6:0] coefficient(input logic [35:0] word, input logic row_ok,
                                             input logic [2:0] iteration, input logic [6:0] fill);
    logic [6:0] weight;
    weight = word[34:28];
    if (!row_ok || word[35]) begin
      return 7'd0;
    end
    if (weight >= 7'd8) begin
      return weight;
    end
    if (weight != 7'd0 && weight < {4'd0, iteration}) begin
      return fill;
    end
    return 7'd0;
  endfunction

  // The coefficients are worked out at capture to leave the multipliers a
  // full cycle. The above and below rows keep only their coefficient.
  logic [35:0] above_source;
  logic [35:0] centre_source;
  logic [35:0] below_source;
  logic [34:0] above_word;
  logic [35:0] centre_word;
  logic [6:0]  centre_coefficient;
  logic [34:0] below_word;

  assign above_source  = source_word(bank_data[{tag_above_row[0][0], tag_column[0][0]}], tag_iteration[0]);
  assign centre_source = source_word(bank_data[{tag_centre_row[0][0], tag_column[0][0]}], tag_iteration[0]);
  assign below_source  = source_word(bank_data[{tag_below_row[1][0], tag_column[1][0]}], tag_iteration[1]);

  always_ff @(posedge clk) begin
    if (column_stage[0]) begin
      above_word         <= {coefficient(above_source, tag_above_ok[0], tag_iteration[0], fill_weight),
                             above_source[27:0]};
      centre_word        <= centre_source;
      centre_coefficient <= coefficient(centre_source, 1'b1, tag_iteration[0], fill_weight);
    end
    if (column_stage[1]) begin
      below_word <= {coefficient(below_source, tag_below_ok[1], tag_iteration[1], fill_weight),
                     below_source[27:0]};
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  // The coefficient is widened in a variable of its own, because Verilator
  // 5.046 can drop the zero of an inline signed'({1'b0, scale}) and then
  // multiplies by a negative coefficient.
  function automatic logic signed [20:0] product(input logic [6:0] scale, input logic signed [13:0] value);
    logic signed [7:0] factor;
    factor = {1'b0, scale};
    return 21'(value * factor);
  endfunction

  logic [6:0] above_coefficient;
  logic [6:0] below_coefficient;

  assign above_coefficient = above_word[34:28];
  assign below_coefficient = below_word[34:28];

  // One multiplier pair serves the above row and, a cycle later, the below
  // row of the same column.
  logic [6:0]         outer_coefficient;
  logic [27:0]        outer_vector;
  logic signed [20:0] outer_x;
  logic signed [20:0] outer_y;

  assign outer_coefficient = column_stage[2] ? below_coefficient : above_coefficient;
  assign outer_vector      = column_stage[2] ? below_word[27:0] : above_word[27:0];
  assign outer_x           = product(outer_coefficient, outer_vector[13:0]);
  assign outer_y           = product(outer_coefficient, outer_vector[27:14]);

  logic signed [20:0] above_x;
  logic signed [20:0] above_y;
  logic signed [20:0] centre_x;
  logic signed [20:0] centre_y;
  logic [7:0]         upper_sum;

  always_ff @(posedge clk) begin
    if (column_stage[1]) begin
      above_x   <= outer_x;
      above_y   <= outer_y;
      centre_x  <= product(centre_coefficient, centre_word[13:0]);
      centre_y  <= product(centre_coefficient, centre_word[27:14]);
      upper_sum <= 8'(above_coefficient) + 8'(centre_coefficient);
    end
  end

  // ==========================================================================
  // Column sums
  // ==========================================================================

  logic signed [21:0] partial_x;
  logic signed [21:0] partial_y;
  logic signed [20:0] below_x;
  logic signed [20:0] below_y;
  logic [8:0]         partial_sum;
  logic [35:0]        partial_centre;

  always_ff @(posedge clk) begin
    if (column_stage[2]) begin
      partial_x      <= 22'(above_x) + 22'(centre_x);
      partial_y      <= 22'(above_y) + 22'(centre_y);
      below_x        <= outer_x;
      below_y        <= outer_y;
      partial_sum    <= 9'(upper_sum) + 9'(below_coefficient);
      partial_centre <= centre_word;
    end
  end

  logic signed [22:0] column_x;
  logic signed [22:0] column_y;
  logic [8:0]         column_sum;
  logic [35:0]        column_centre;

  always_ff @(posedge clk) begin
    if (column_stage[3]) begin
      column_x      <= 23'(partial_x) + 23'(below_x);
      column_y      <= 23'(partial_y) + 23'(below_y);
      column_sum    <= partial_sum;
      column_centre <= partial_centre;
    end
  end

  // ==========================================================================
  // Window sums
  // ==========================================================================

  logic signed [22:0] middle_x;
  logic signed [22:0] middle_y;
  logic [8:0]         middle_sum;
  logic [35:0]        middle_centre;
  logic signed [22:0] left_x;
  logic signed [22:0] left_y;
  logic [8:0]         left_sum;

  always_ff @(posedge clk) begin
    if (column_stage[4]) begin
      left_x        <= middle_x;
      left_y        <= middle_y;
      left_sum      <= middle_sum;
      middle_x      <= column_x;
      middle_y      <= column_y;
      middle_sum    <= column_sum;
      middle_centre <= column_centre;
    end
  end

  assign window_emit = column_stage[4] && tag_emit[4];

  logic signed [24:0] window_x;
  logic signed [24:0] window_y;
  logic [10:0]        window_sum;

  // centre info, each register held for two cycles
  logic [5:0][35:0] centre;
  logic [5:0]       centre_update;
  logic [5:0][2:0]  centre_iteration;
  logic [5:0][4:0]  centre_row;
  logic [5:0][4:0]  centre_column;
  logic [5:1]       centre_negative_x;
  logic [5:1]       centre_negative_y;
  logic [5:1]       centre_empty;

  always_ff @(posedge clk) begin
    if (window_emit) begin
      window_x            <= 25'(left_x) + 25'(middle_x) + 25'(column_x);
      window_y            <= 25'(left_y) + 25'(middle_y) + 25'(column_y);
      window_sum          <= 11'(left_sum) + 11'(middle_sum) + 11'(column_sum);
      centre[0]           <= middle_centre;
      centre_update[0]    <= !middle_centre[35] && middle_centre[34:28] < low_weight;
      centre_iteration[0] <= tag_iteration[4];
      centre_row[0]       <= tag_centre_row[4];
      centre_column[0]    <= tag_column[4] - 5'd1;
    end
  end

  // ==========================================================================
  // Numerator and divisor
  // ==========================================================================

  logic signed [25:0] numerator_x;
  logic signed [25:0] numerator_y;
  logic [11:0]        divisor;

  always_ff @(posedge clk) begin
    if (centre_stage[0]) begin
      numerator_x <= (26'(window_x) <<< 1) + signed'({15'd0, window_sum});
      numerator_y <= (26'(window_y) <<< 1) + signed'({15'd0, window_sum});
      divisor     <= {window_sum, 1'b0};
    end
  end

  // Floor division of a negative numerator n becomes -((d - 1 - n) / d),
  // and d - 1 - n is d + ~n.
  logic [25:0] dividend_x;
  logic [25:0] dividend_y;
  logic [11:0] prepared_divisor;
  logic [13:0] prepared_divisor_3;

  always_ff @(posedge clk) begin
    if (centre_stage[1]) begin
      dividend_x           <= numerator_x[25] ? 26'(divisor) + ~numerator_x : numerator_x;
      dividend_y           <= numerator_y[25] ? 26'(divisor) + ~numerator_y : numerator_y;
      prepared_divisor     <= divisor;
      prepared_divisor_3   <= 14'(divisor) + {1'b0, divisor, 1'b0};
      centre_negative_x[1] <= numerator_x[25];
      centre_negative_y[1] <= numerator_y[25];
      centre_empty[1]      <= divisor == 12'd0;
      centre[1]            <= centre[0];
      centre_update[1]     <= centre_update[0];
      centre_iteration[1]  <= centre_iteration[0];
      centre_row[1]        <= centre_row[0];
      centre_column[1]     <= centre_column[0];
    end
  end

  // ==========================================================================
  // Division
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int stage = 2; stage < 6; stage++) begin
      if (centre_stage[2 * stage - 1]) begin
        centre[stage]            <= centre[stage - 1];
        centre_update[stage]     <= centre_update[stage - 1];
        centre_iteration[stage]  <= centre_iteration[stage - 1];
        centre_row[stage]        <= centre_row[stage - 1];
        centre_column[stage]     <= centre_column[stage - 1];
        centre_negative_x[stage] <= centre_negative_x[stage - 1];
        centre_negative_y[stage] <= centre_negative_y[stage - 1];
        centre_empty[stage]      <= centre_empty[stage - 1];
      end
    end
  end

  logic [13:0] quotient_x;
  logic [13:0] quotient_y;

  fcu_divider u_divider (
    .clk        (clk),
    .strobe     (centre_stage[8:2]),
    .dividend_x (dividend_x),
    .dividend_y (dividend_y),
    .divisor    (prepared_divisor),
    .divisor_3  (prepared_divisor_3),
    .quotient_x (quotient_x),
    .quotient_y (quotient_y)
  );

  // ==========================================================================
  // Write-back word
  // ==========================================================================

  logic [35:0] final_centre;
  logic        final_change;
  logic [13:0] mean_x;
  logic [13:0] mean_y;
  logic [27:0] new_vector;
  logic [6:0]  new_weight;

  assign final_centre = centre[5];
  assign final_change = centre_update[5] && !centre_empty[5];
  assign mean_x       = centre_negative_x[5] ? 14'd0 - quotient_x : quotient_x;
  assign mean_y       = centre_negative_y[5] ? 14'd0 - quotient_y : quotient_y;
  assign new_vector   = final_change ? {mean_y, mean_x} : final_centre[27:0];
  assign new_weight   = (final_change && final_centre[34:28] == 7'd0)
                        ? {4'd0, centre_iteration[5]} : final_centre[34:28];

  always_ff @(posedge clk) begin
    if (centre_stage[10]) begin
      write_row    <= centre_row[5];
      write_column <= centre_column[5];
      if (centre_iteration[5][0]) begin
        write_data <= {final_centre[35], new_weight, new_vector, final_centre[27:0]};
      end else begin
        write_data <= {final_centre[35], new_weight, final_centre[27:0], new_vector};
      end
    end
  end

endmodule
