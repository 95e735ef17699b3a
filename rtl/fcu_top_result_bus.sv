// ============================================================================
// fcu_top_result_bus.sv
// Pipelined result credits and result return
// ============================================================================

module fcu_top_result_bus
  import fcu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // credit from the merge
  input  logic                      grant_valid,
  input  logic [2:0]                grant_partition,

  // partition taps
  output logic [NUM_PARTITIONS-1:0] res_ready,
  input  logic [NUM_PARTITIONS-1:0] res_valid,
  input  logic [RES_DATA_BITS-1:0]  res_data [NUM_PARTITIONS],

  // results to the merge
  output logic                      result_valid,
  output logic [RES_DATA_BITS-1:0]  result_data
);

  localparam int COLUMNS = NUM_PARTITIONS / 2;

  // --------------------------------------------------------------------------
  // Credit pipeline
  // --------------------------------------------------------------------------

  // The merge sits east of column COLUMNS-1, so credits run west.
  logic       credit_valid_q     [COLUMNS];
  logic [2:0] credit_partition_q [COLUMNS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < COLUMNS; k++) begin
        credit_valid_q[k] <= 1'b0;
      end
    end else begin
      credit_valid_q[COLUMNS-1] <= grant_valid;
      for (int k = 0; k < COLUMNS - 1; k++) begin
        credit_valid_q[k] <= credit_valid_q[k+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    credit_partition_q[COLUMNS-1] <= grant_partition;
    for (int k = 0; k < COLUMNS - 1; k++) begin
      credit_partition_q[k] <= credit_partition_q[k+1];
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      res_ready[p] = credit_valid_q[p % COLUMNS] & (credit_partition_q[p % COLUMNS] == 3'(p));
    end
  end

  // --------------------------------------------------------------------------
  // Result pipeline
  // --------------------------------------------------------------------------

  // The merge holds credits at one partition at a time and moves on only
  // when all of them have come back, so at most one partition drives the
  // bus and the stages merge by OR. Idle stages carry zero data.
  logic                     valid_q [COLUMNS];
  logic [RES_DATA_BITS-1:0] data_q  [COLUMNS];
  logic                     column_valid [COLUMNS];
  logic [RES_DATA_BITS-1:0] column_data  [COLUMNS];

  always_comb begin
    for (int k = 0; k < COLUMNS; k++) begin
      column_valid[k] = res_valid[k] | res_valid[k + COLUMNS];
      column_data[k]  = ({RES_DATA_BITS{res_valid[k]}} & res_data[k])
                      | ({RES_DATA_BITS{res_valid[k + COLUMNS]}} & res_data[k + COLUMNS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < COLUMNS; k++) begin
        valid_q[k] <= 1'b0;
      end
    end else begin
      valid_q[0] <= column_valid[0];
      for (int k = 1; k < COLUMNS; k++) begin
        valid_q[k] <= valid_q[k-1] | column_valid[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    data_q[0] <= column_data[0];
    for (int k = 1; k < COLUMNS; k++) begin
      data_q[k] <= data_q[k-1] | column_data[k];
    end
  end

  assign result_valid = valid_q[COLUMNS-1];
  assign result_data  = data_q[COLUMNS-1];

endmodule
