// ============================================================================
// fcu_fill_bus.sv
// Pipelined fill broadcast and credit return
// ============================================================================

module fcu_fill_bus
  import fcu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // beat from the scheduler
  input  logic [NUM_PARTITIONS-1:0] beat_take,
  input  logic [3:0]                beat_chunk,
  input  logic [3:0]                beat_column,
  input  logic                      beat_out_of_frame,
  input  logic                      beat_first_row,
  input  logic                      beat_last_row,
  input  logic [FILL_DATA_BITS-1:0] beat_data,

  // partition taps
  output logic [NUM_PARTITIONS-1:0] fill_valid,
  output logic [FILL_TAG_BITS-1:0]  fill_tag  [NUM_PARTITIONS],
  output logic [FILL_DATA_BITS-1:0] fill_data [NUM_PARTITIONS],
  input  logic [NUM_PARTITIONS-1:0] fill_ready,

  // credits back to the scheduler
  output logic [NUM_PARTITIONS-1:0] credit_return
);

  localparam int COLUMNS = NUM_PARTITIONS / 2;

  // --------------------------------------------------------------------------
  // Broadcast pipeline
  // --------------------------------------------------------------------------

  // Stage k sits at partition column k. Partitions k (north) and k+COLUMNS
  // (south) tap it.
  logic [NUM_PARTITIONS-1:0] take_q         [COLUMNS];
  logic [3:0]                chunk_q        [COLUMNS];
  logic [3:0]                column_q       [COLUMNS];
  logic                      out_of_frame_q [COLUMNS];
  logic                      first_row_q    [COLUMNS];
  logic                      last_row_q     [COLUMNS];
  logic [FILL_DATA_BITS-1:0] data_q         [COLUMNS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < COLUMNS; k++) begin
        take_q[k] <= '0;
      end
    end else begin
      take_q[0] <= beat_take;
      for (int k = 1; k < COLUMNS; k++) begin
        take_q[k] <= take_q[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    chunk_q[0]        <= beat_chunk;
    column_q[0]       <= beat_column;
    out_of_frame_q[0] <= beat_out_of_frame;
    first_row_q[0]    <= beat_first_row;
    last_row_q[0]     <= beat_last_row;
    data_q[0]         <= beat_data;
    for (int k = 1; k < COLUMNS; k++) begin
      chunk_q[k]        <= chunk_q[k-1];
      column_q[k]       <= column_q[k-1];
      out_of_frame_q[k] <= out_of_frame_q[k-1];
      first_row_q[k]    <= first_row_q[k-1];
      last_row_q[k]     <= last_row_q[k-1];
      data_q[k]         <= data_q[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Partition taps
  // --------------------------------------------------------------------------

  // A partition is the upper taker (window columns 16 to 31) when the beat's
  // chunk is not its own index.
  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      fill_valid[p] = take_q[p % COLUMNS][p];
      fill_tag[p]   = {out_of_frame_q[p % COLUMNS],
                       last_row_q[p % COLUMNS],
                       first_row_q[p % COLUMNS],
                       chunk_q[p % COLUMNS] != 4'(p),
                       column_q[p % COLUMNS]};
      fill_data[p]  = data_q[p % COLUMNS];
    end
  end

  // --------------------------------------------------------------------------
  // Credit return pipeline
  // --------------------------------------------------------------------------

  // Credits run west through the same stages, so a pulse from column k takes
  // k+1 cycles to reach the scheduler.
  logic [NUM_PARTITIONS-1:0] return_q [COLUMNS];
  logic [NUM_PARTITIONS-1:0] column_ready [COLUMNS];

  always_comb begin
    for (int k = 0; k < COLUMNS; k++) begin
      column_ready[k] = '0;
      column_ready[k][k]           = fill_ready[k];
      column_ready[k][k + COLUMNS] = fill_ready[k + COLUMNS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < COLUMNS; k++) begin
        return_q[k] <= '0;
      end
    end else begin
      return_q[COLUMNS-1] <= column_ready[COLUMNS-1];
      for (int k = 0; k < COLUMNS - 1; k++) begin
        return_q[k] <= return_q[k+1] | column_ready[k];
      end
    end
  end

  assign credit_return = return_q[0];

endmodule
