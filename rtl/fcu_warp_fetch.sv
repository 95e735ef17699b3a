// ============================================================================
// fcu_warp_fetch.sv
// Opposite-field read and bilinear interpolation
// ============================================================================

module fcu_warp_fetch (
  input  logic                     clk,
  input  logic                     rst_n,

  // own read, valid in the access cycle, field 0 forward
  input  logic                     own_read_valid,
  input  logic                     own_read_field,
  input  logic [11:0]              own_read_row,
  input  logic [4:0]               own_read_column,
  input  logic [11:0]              rows_filled,

  input  logic [7:0][63:0]         bank_data,

  // warp read of the four banks of the opposite field
  output logic                     warp_valid,
  output logic                     warp_field,
  output logic [3:0][7:0]          warp_address,

  // interpolated vector
  output logic                     warped_valid,
  output logic                     warped_field,
  output logic                     warped_ok,
  output logic [27:0]              warped_own,
  output logic signed [13:0]       warped_x,
  output logic signed [13:0]       warped_y,
  output logic [27:0]              warped_own_magnitude,
  output logic [4:0]               warped_row,
  output logic [4:0]               warped_column,

  output logic                     busy
);

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  logic own_valid;
  logic swap_valid;
  logic corner_valid;
  logic difference_valid;
  logic horizontal_valid;
  logic vertical_valid;
  logic vector_in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid        <= 1'b0;
      warp_valid       <= 1'b0;
      swap_valid       <= 1'b0;
      corner_valid     <= 1'b0;
      difference_valid <= 1'b0;
      horizontal_valid <= 1'b0;
      vertical_valid   <= 1'b0;
      warped_valid     <= 1'b0;
    end else begin
      own_valid        <= own_read_valid;
      warp_valid       <= own_valid && vector_in_frame;
      swap_valid       <= warp_valid;
      corner_valid     <= swap_valid;
      difference_valid <= corner_valid;
      horizontal_valid <= difference_valid;
      vertical_valid   <= horizontal_valid;
      warped_valid     <= vertical_valid;
    end
  end

  assign busy = own_read_valid || own_valid || warp_valid || swap_valid || corner_valid
                || difference_valid || horizontal_valid || vertical_valid || warped_valid;

  // ==========================================================================
  // Own read, target and address
  // ==========================================================================

  logic        own_field;
  logic [11:0] own_row;
  logic [4:0]  own_column;

  always_ff @(posedge clk) begin
    own_field  <= own_read_field;
    own_row    <= own_read_row;
    own_column <= own_read_column;
  end

  // The target is worked out straight from the read data so that the warp
  // read falls two cycles after the own read. The frame test of the target
  // rows waits a cycle to keep this path short.
  logic [63:0]       own_word;
  logic [27:0]       vector;
  logic signed [7:0] step_x;
  logic signed [7:0] step_y;
  logic signed [8:0] target_column;
  logic [4:0]        window_row;
  logic [3:0][7:0]   target_address;

  assign own_word        = bank_data[{own_field, own_row[0], own_column[0]}];
  assign vector          = own_word[27:0];
  assign vector_in_frame = !(own_word[63] && own_word[62:56] == 7'd7);

  assign step_x        = vector[13:6];
  assign step_y        = vector[27:20];
  assign target_column = signed'({4'd0, own_column}) + 9'(step_x);
  assign window_row    = own_row[4:0] + 5'(step_y);

  // Bank {r, c} holds the footprint corner of row parity r and column
  // parity c. An odd first row or column puts the even corner one word on.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      target_address[bank] = {window_row[4:1] + 4'(window_row[0] && bank[1] == 1'b0),
                              target_column[4:1] + 4'(target_column[0] && bank[0] == 1'b0)};
    end
  end

  logic               warp_in_window;
  logic [1:0]         warp_swap;
  logic [27:0]        warp_vector;
  logic [11:0]        warp_row;
  logic [4:0]         warp_column;

  always_ff @(posedge clk) begin
    warp_address    <= target_address;
    warp_field      <= own_field;
    warp_in_window  <= target_column >= 0 && target_column <= 30 && step_y >= -8 && step_y <= 7;
    warp_swap       <= {window_row[0], target_column[0]};
    warp_vector     <= vector;
    warp_row        <= own_row;
    warp_column     <= own_column;
  end

  // ==========================================================================
  // Opposite read and parity swap
  // ==========================================================================

  logic signed [12:0] warp_target_row;
  logic               rows_in_frame;

  assign warp_target_row = signed'({1'b0, warp_row}) + 13'(signed'(warp_vector[27:20]));
  assign rows_in_frame   = warp_target_row >= 0
                           && warp_target_row < signed'({1'b0, rows_filled}) - 13'sd1;

  logic        swap_ok;
  logic        swap_field;
  logic [1:0]  swap;
  logic [27:0] swap_vector;
  logic [4:0]  swap_row;
  logic [4:0]  swap_column;

  always_ff @(posedge clk) begin
    swap_ok     <= warp_in_window && rows_in_frame;
    swap_field  <= warp_field;
    swap        <= warp_swap;
    swap_vector <= warp_vector;
    swap_row    <= warp_row[4:0];
    swap_column <= warp_column;
  end

  logic [3:0][63:0] opposite_data;
  logic [3:0][27:0] corner;
  logic             corners_in_frame;

  assign opposite_data = swap_field ? bank_data[3:0] : bank_data[7:4];

  always_comb begin
    logic [63:0] swapped_word;
    logic [63:0] bank_word;
    corners_in_frame = 1'b1;
    for (int index = 0; index < 4; index++) begin
      swapped_word  = opposite_data[2'(index) ^ swap];
      bank_word     = opposite_data[index];
      corner[index] = swapped_word[27:0];
      if (bank_word[63] && bank_word[62:56] == 7'd7) begin
        corners_in_frame = 1'b0;
      end
    end
  end

  // The swapped corners are registered before any arithmetic, because the
  // bank read already takes about a quarter of the cycle.
  logic [27:0]      corner_data [4];
  logic             corner_ok;
  logic             corner_field;
  logic [27:0]      corner_vector;
  logic [4:0]       corner_row;
  logic [4:0]       corner_column;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      corner_data[index] <= corner[index];
    end
    corner_ok     <= swap_ok && corners_in_frame;
    corner_field  <= swap_field;
    corner_vector <= swap_vector;
    corner_row    <= swap_row;
    corner_column <= swap_column;
  end

  // ==========================================================================
  // Horizontal differences
  // ==========================================================================

  logic [1:0][13:0] top_left;
  logic [1:0][13:0] bottom_left;
  logic [1:0][14:0] top_difference;
  logic [1:0][14:0] bottom_difference;
  logic             difference_ok;
  logic             difference_field;
  logic [27:0]      difference_vector;
  logic [4:0]       difference_row;
  logic [4:0]       difference_column;

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      top_left[axis]          <= corner_data[0][14 * axis +: 14];
      bottom_left[axis]       <= corner_data[2][14 * axis +: 14];
      top_difference[axis]    <= 15'(signed'(corner_data[1][14 * axis +: 14]))
                                 - 15'(signed'(corner_data[0][14 * axis +: 14]));
      bottom_difference[axis] <= 15'(signed'(corner_data[3][14 * axis +: 14]))
                                 - 15'(signed'(corner_data[2][14 * axis +: 14]));
    end
    difference_ok     <= corner_ok;
    difference_field  <= corner_field;
    difference_vector <= corner_vector;
    difference_row    <= corner_row;
    difference_column <= corner_column;
  end

  // ==========================================================================
  // Interpolation, horizontal
  // ==========================================================================

  // (64 - a) left + a right is written as 64 left + a (right - left), which
  // needs one 15x6 product instead of two 14x7 ones.
  // The fraction is widened in a variable of its own, as in fcu_mask_conv.
  function automatic logic signed [20:0] blend(input logic [13:0] left, input logic [14:0] difference,
                                               input logic [5:0] fraction);
    logic signed [6:0] factor;
    factor = {1'b0, fraction};
    return (21'(signed'(left)) <<< 6) + 21'(signed'(difference) * factor);
  endfunction

  logic [1:0][20:0] upper;
  logic [1:0][20:0] lower;
  logic             horizontal_ok;
  logic             horizontal_field;
  logic [27:0]      horizontal_vector;
  logic [4:0]       horizontal_row;
  logic [4:0]       horizontal_column;

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      upper[axis] <= blend(top_left[axis], top_difference[axis], difference_vector[5:0]);
      lower[axis] <= blend(bottom_left[axis], bottom_difference[axis], difference_vector[5:0]);
    end
    horizontal_ok     <= difference_ok;
    horizontal_field  <= difference_field;
    horizontal_vector <= difference_vector;
    horizontal_row    <= difference_row;
    horizontal_column <= difference_column;
  end

  // ==========================================================================
  // Interpolation, vertical, and own magnitude
  // ==========================================================================

  // The vertical step is written as 64 upper + f (lower - upper), and the
  // first stage also folds the rounding constant into the upper term.
  //
  // The own magnitude x^2 + y^2 is split over the same two stages. With
  // x = 128 h + l (h signed, l unsigned), x^2 = 2^14 h^2 + 2^8 h l + l^2,
  // and the first stage adds the x and y terms of each weight.
  logic signed [6:0] own_high_x;
  logic signed [6:0] own_high_y;
  logic signed [7:0] own_low_x;
  logic signed [7:0] own_low_y;

  assign own_high_x = horizontal_vector[13:7];
  assign own_high_y = horizontal_vector[27:21];
  assign own_low_x  = {1'b0, horizontal_vector[6:0]};
  assign own_low_y  = {1'b0, horizontal_vector[20:14]};

  logic [1:0][27:0] vertical_base;
  logic [1:0][21:0] vertical_difference;
  logic [13:0]      vertical_high_sum;
  logic [14:0]      vertical_cross_sum;
  logic [14:0]      vertical_low_sum;
  logic             vertical_ok;
  logic             vertical_field;
  logic [27:0]      vertical_vector;
  logic [4:0]       vertical_row;
  logic [4:0]       vertical_column;

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      vertical_base[axis]       <= (28'(signed'(upper[axis])) <<< 6) + 28'sd2048;
      vertical_difference[axis] <= 22'(signed'(lower[axis])) - 22'(signed'(upper[axis]));
    end
    vertical_high_sum  <= 14'(own_high_x * own_high_x) + 14'(own_high_y * own_high_y);
    vertical_cross_sum <= 15'(own_high_x * own_low_x) + 15'(own_high_y * own_low_y);
    vertical_low_sum   <= 15'(own_low_x * own_low_x) + 15'(own_low_y * own_low_y);
    vertical_ok        <= horizontal_ok;
    vertical_field     <= horizontal_field;
    vertical_vector    <= horizontal_vector;
    vertical_row       <= horizontal_row;
    vertical_column    <= horizontal_column;
  end

  logic signed [6:0]  fraction_y;
  logic [1:0][27:0]   rounded;
  logic signed [22:0] vertical_cross_scaled;

  assign fraction_y            = signed'({1'b0, vertical_vector[19:14]});
  assign vertical_cross_scaled = {vertical_cross_sum, 8'd0};

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      rounded[axis] = vertical_base[axis] + 28'(signed'(vertical_difference[axis]) * fraction_y);
    end
  end

  always_ff @(posedge clk) begin
    warped_x             <= rounded[0][25:12];
    warped_y             <= rounded[1][25:12];
    warped_own_magnitude <= {vertical_high_sum, 14'd0} + 28'(vertical_cross_scaled)
                            + 28'(vertical_low_sum);
    warped_ok            <= vertical_ok;
    warped_field         <= vertical_field;
    warped_own           <= vertical_vector;
    warped_row           <= vertical_row;
    warped_column        <= vertical_column;
  end

endmodule
