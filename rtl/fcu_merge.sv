// ============================================================================
// fcu_merge.sv
// Result credits, stripe-order merge and frame end
// ============================================================================

module fcu_merge
  import fcu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // configuration shadow
  input  logic [7:0]                  cfg_width,
  input  logic [10:0]                 cfg_height,

  // frame
  input  logic                        frame_start,
  output logic                        merge_idle,
  output logic                        frame_done,

  // out-of-window count
  input  logic [2*NUM_PARTITIONS-1:0] partition_oow,
  output logic [23:0]                 oow_total,

  // result bus
  output logic                        grant_valid,
  output logic [2:0]                  grant_partition,
  input  logic                        result_valid,
  input  logic [RES_DATA_BITS-1:0]    result_data,

  // output FIFOs
  output logic                        write_valid,
  output logic [RESULT_BITS-1:0]      write_fwd,
  output logic [RESULT_BITS-1:0]      write_bwd,
  output logic                        write_sof,
  input  logic [3:0]                  free_fwd,
  input  logic [3:0]                  free_bwd
);

  logic        active_q;
  logic [7:0]  remaining_q;
  logic [3:0]  stripes_q;
  logic        last_group_q;
  logic [10:0] row_q;
  logic [2:0]  partition_q;
  logic [4:0]  granted_q;
  logic [3:0]  received_q;
  logic [3:0]  outstanding_q;
  logic        first_q;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // Credits go out only while both FIFOs can take every result in flight, so
  // a stalled stream stops the merge when its FIFO is full and not before.
  logic [3:0] room;
  logic       grant;

  assign room  = (free_fwd < free_bwd) ? free_fwd : free_bwd;
  assign grant = active_q & ~granted_q[4] & (outstanding_q < room);

  assign grant_valid     = grant;
  assign grant_partition = partition_q;

  // --------------------------------------------------------------------------
  // Stripe order
  // --------------------------------------------------------------------------

  logic       advance_partition;
  logic       advance_row;
  logic       advance_group;
  logic       last_partition;
  logic       last_row;
  logic [7:0] remaining_next;

  assign advance_partition = result_valid & (received_q == 4'd15);
  assign last_partition    = {1'b0, partition_q} == stripes_q - 4'd1;
  assign last_row          = row_q == cfg_height - 11'd1;
  assign advance_row       = advance_partition & last_partition;
  assign advance_group     = advance_row & last_row;
  assign remaining_next    = frame_start ? cfg_width : remaining_q - 8'(NUM_PARTITIONS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q      <= 1'b0;
      outstanding_q <= 4'd0;
    end else begin
      if (frame_start) begin
        active_q <= 1'b1;
      end else if (advance_group & last_group_q) begin
        active_q <= 1'b0;
      end
      outstanding_q <= outstanding_q + 4'(grant) - 4'(result_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      row_q       <= 11'd0;
      partition_q <= 3'd0;
      granted_q   <= 5'd0;
      received_q  <= 4'd0;
      first_q     <= 1'b1;
    end else begin
      if (advance_partition) begin
        granted_q <= 5'd0;
      end else if (grant) begin
        granted_q <= granted_q + 5'd1;
      end
      if (result_valid) begin
        received_q <= received_q + 4'd1;
        first_q    <= 1'b0;
      end
      if (advance_row) begin
        partition_q <= 3'd0;
      end else if (advance_partition) begin
        partition_q <= partition_q + 3'd1;
      end
      if (advance_group) begin
        row_q <= 11'd0;
      end else if (advance_row) begin
        row_q <= row_q + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start | advance_group) begin
      remaining_q  <= remaining_next;
      stripes_q    <= (remaining_next > 8'(NUM_PARTITIONS)) ? 4'(NUM_PARTITIONS) : remaining_next[3:0];
      last_group_q <= remaining_next <= 8'(NUM_PARTITIONS);
    end
  end

  assign merge_idle = ~active_q;
  assign frame_done = advance_group & last_group_q;

  // --------------------------------------------------------------------------
  // FIFO writes
  // --------------------------------------------------------------------------

  assign write_valid = result_valid;
  assign write_fwd   = result_data[RESULT_BITS-1:0];
  assign write_bwd   = result_data[2*RESULT_BITS-1:RESULT_BITS];
  assign write_sof   = first_q;

  // --------------------------------------------------------------------------
  // Out-of-window count
  // --------------------------------------------------------------------------

  logic [2*NUM_PARTITIONS-1:0] oow_q;
  logic [4:0]                  oow_sum;
  logic [4:0]                  oow_sum_q;
  logic [23:0]                 oow_total_q;

  always_comb begin
    oow_sum = 5'd0;
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      oow_sum = oow_sum + 5'(oow_q[2*p +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oow_q       <= '0;
      oow_sum_q   <= 5'd0;
      oow_total_q <= 24'd0;
    end else begin
      oow_q     <= partition_oow;
      oow_sum_q <= oow_sum;
      if (frame_start) begin
        oow_total_q <= 24'd0;
      end else if (active_q) begin
        oow_total_q <= oow_total_q + 24'(oow_sum_q);
      end
    end
  end

  assign oow_total = oow_total_q;

endmodule
