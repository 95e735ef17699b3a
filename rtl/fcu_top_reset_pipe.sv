// ============================================================================
// fcu_top_reset_pipe.sv
// Core reset pipeline to the partition columns
// ============================================================================

module fcu_top_reset_pipe #(
  parameter int COLUMNS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic [COLUMNS-1:0] column_rst_n,
  output logic               hold_rst_n,
  output logic               shadow_rst_n,
  output logic               released
);

  // --------------------------------------------------------------------------
  // Channel pipeline
  // --------------------------------------------------------------------------

  // Stage k sits at partition column k. The stages carry the reset itself,
  // so they have no reset of their own.
  logic [COLUMNS-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[COLUMNS-2:0], rst_n};
  end

  assign column_rst_n = stage_q;

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  // Counts past the last stage plus one cycle, after which every partition
  // has seen its reset high at a clock edge.
  localparam logic [2:0] RELEASE_CYCLES = 3'(COLUMNS + 2);

  logic [2:0] count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 3'd0;
    end else if (count_q != RELEASE_CYCLES) begin
      count_q <= count_q + 3'd1;
    end
  end

  assign released = count_q == RELEASE_CYCLES;

  // --------------------------------------------------------------------------
  // Top logic resets
  // --------------------------------------------------------------------------

  // The scheduler, fill bus, result bus and merge stay in reset from the
  // assertion until the last column has released its internal flop. A short
  // reset otherwise lets them leave reset before the far partitions enter
  // it, and a late result then corrupts the merge's credit count.
  assign hold_rst_n = rst_n & (count_q > 3'(COLUMNS));

  // The configuration shadow enters reset only after the internal reset of
  // the last column, so no partition sees its configuration change while it
  // still holds a stripe.
  logic [COLUMNS:0] shadow_q;

  always_ff @(posedge clk) begin
    shadow_q <= {shadow_q[COLUMNS-1:0], rst_n};
  end

  assign shadow_rst_n = shadow_q[COLUMNS];

endmodule
