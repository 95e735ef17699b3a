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

  // results to the merge, one lane for even and one for odd partitions
  output logic [1:0]                result_valid,
  output logic [RES_DATA_BITS-1:0]  result_data [2]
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
  // Result pipelines
  // --------------------------------------------------------------------------

  // Even partitions return on lane 0 and odd ones on lane 1. The merge holds
  // credits at no more than one partition of each lane, so each lane has at
  // most one driver and its stages merge by OR. Idle stages carry zero data.
  logic                     valid_q      [2][COLUMNS];
  logic [RES_DATA_BITS-1:0] data_q       [2][COLUMNS];
  logic                     column_valid [2][COLUMNS];
  logic [RES_DATA_BITS-1:0] column_data  [2][COLUMNS];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        column_valid[lane][k] = 1'b0;
        column_data[lane][k]  = '0;
        for (int p = k; p < NUM_PARTITIONS; p += COLUMNS) begin
          if (p % 2 == lane) begin
            column_valid[lane][k] = column_valid[lane][k] | res_valid[p];
            column_data[lane][k]  = column_data[lane][k] | ({RES_DATA_BITS{res_valid[p]}} & res_data[p]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int k = 0; k < COLUMNS; k++) begin
          valid_q[lane][k] <= 1'b0;
        end
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        valid_q[lane][0] <= column_valid[lane][0];
        for (int k = 1; k < COLUMNS; k++) begin
          valid_q[lane][k] <= valid_q[lane][k-1] | column_valid[lane][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      data_q[lane][0] <= column_data[lane][0];
      for (int k = 1; k < COLUMNS; k++) begin
        data_q[lane][k] <= data_q[lane][k-1] | column_data[lane][k];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      result_valid[lane] = valid_q[lane][COLUMNS-1];
      result_data[lane]  = data_q[lane][COLUMNS-1];
    end
  end

endmodule
