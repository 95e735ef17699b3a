// ============================================================================
// fcu_divider.sv
// Radix-4 restoring divider, two quotients, one divisor
// ============================================================================

module fcu_divider (
  input  logic              clk,

  // stage strobes: bit 0 loads stage 1, then iterate, load, iterate, ...
  input  logic [6:0]        strobe,

  input  logic [25:0]       dividend_x,
  input  logic [25:0]       dividend_y,
  input  logic [11:0]       divisor,
  input  logic [13:0]       divisor_3,

  output logic [13:0]       quotient_x,
  output logic [13:0]       quotient_y
);

  // The state holds the partial remainder above the dividend bits still to
  // shift in, and the quotient bits fill it from the bottom. The dividend is
  // below divisor * 2^14, so the remainder never exceeds 12 bits. Each step
  // tries one, two and three divisors at once.
  function automatic logic [25:0] divide_two(input logic [25:0] state, input logic [11:0] by,
                                             input logic [13:0] by_3);
    logic [13:0] trial;
    logic [14:0] minus_1;
    logic [14:0] minus_2;
    logic [14:0] minus_3;
    trial   = state[25:12];
    minus_1 = {1'b0, trial} - {3'b000, by};
    minus_2 = {1'b0, trial} - {2'b00, by, 1'b0};
    minus_3 = {1'b0, trial} - {1'b0, by_3};
    if (!minus_3[14]) begin
      return {minus_3[11:0], state[11:0], 2'b11};
    end
    if (!minus_2[14]) begin
      return {minus_2[11:0], state[11:0], 2'b10};
    end
    if (!minus_1[14]) begin
      return {minus_1[11:0], state[11:0], 2'b01};
    end
    return {trial[11:0], state[11:0], 2'b00};
  endfunction

  // ==========================================================================
  // Four stages, two cycles each, two quotient bits per cycle
  // ==========================================================================

  logic [3:0][25:0] state_x;
  logic [3:0][25:0] state_y;
  logic [3:0][11:0] stage_divisor;
  logic [3:0][13:0] stage_divisor_3;
  logic [3:0][13:0] source_divisor_3;
  logic [3:0][25:0] source_x;
  logic [3:0][25:0] source_y;
  logic [3:0][11:0] source_divisor;
  logic [3:0]       load;
  logic [3:0]       advance;
  logic [7:0]       strobe_all;

  assign strobe_all = {1'b0, strobe};

  // Each stage takes its input from the stage before on a load strobe and
  // from itself on the strobe after, so one pair of steps serves both.
  always_comb begin
    for (int stage = 0; stage < 4; stage++) begin
      load[stage]    = strobe_all[2 * stage];
      advance[stage] = strobe_all[2 * stage] || strobe_all[2 * stage + 1];
      if (stage == 0) begin
        source_x[stage]       = load[stage] ? dividend_x : state_x[stage];
        source_y[stage]       = load[stage] ? dividend_y : state_y[stage];
        source_divisor[stage]   = load[stage] ? divisor : stage_divisor[stage];
        source_divisor_3[stage] = load[stage] ? divisor_3 : stage_divisor_3[stage];
      end else begin
        source_x[stage]       = load[stage] ? state_x[stage - 1] : state_x[stage];
        source_y[stage]       = load[stage] ? state_y[stage - 1] : state_y[stage];
        source_divisor[stage]   = load[stage] ? stage_divisor[stage - 1] : stage_divisor[stage];
        source_divisor_3[stage] = load[stage] ? stage_divisor_3[stage - 1] : stage_divisor_3[stage];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < 4; stage++) begin
      if (advance[stage]) begin
        state_x[stage]         <= divide_two(source_x[stage], source_divisor[stage], source_divisor_3[stage]);
        state_y[stage]         <= divide_two(source_y[stage], source_divisor[stage], source_divisor_3[stage]);
        stage_divisor[stage]   <= source_divisor[stage];
        stage_divisor_3[stage] <= source_divisor_3[stage];
      end
    end
  end

  assign quotient_x = state_x[3][13:0];
  assign quotient_y = state_y[3][13:0];

endmodule
