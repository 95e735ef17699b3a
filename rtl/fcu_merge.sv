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
  input  logic [1:0]                  result_valid,
  input  logic [RES_DATA_BITS-1:0]    result_data [2],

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
  logic [4:0]  next_granted_q;
  logic [3:0]  received_q;
  logic [3:0]  outstanding_q;
  logic        first_q;
  logic        last_partition;
  logic        last_row;
  logic [10:0] last_row_index_q;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // Credits go out only while both FIFOs can take every result in flight, so
  // a stalled stream stops the merge when its FIFO is full and not before.
  // Once the current partition has all 16 credits, the next one in stripe
  // order gets up to QUEUE_DEPTH of its own while the current results are
  // still on their way. The two must return on different lanes, so this
  // stops at a wrap to a partition of the same lane (odd stripe count) and
  // at the end of a group.
  localparam int QUEUE_DEPTH = 2;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

  logic [3:0] room;
  logic [2:0] next_partition;
  logic       next_open;
  logic       grant_current;
  logic       grant_next;
  logic       grant;
  logic       write;

  assign room           = (free_fwd < free_bwd) ? free_fwd : free_bwd;
  assign next_partition = last_partition ? 3'd0 : partition_q + 3'd1;
  assign next_open      = ~(last_partition & last_row) & (next_partition[0] != partition_q[0]);
  assign grant_current  = active_q & ~granted_q[4];
  assign grant_next     = active_q & granted_q[4] & next_open & (next_granted_q < 5'(QUEUE_DEPTH));
  assign grant          = (grant_current | grant_next) & (outstanding_q < room);

  assign grant_valid     = grant;
  assign grant_partition = grant_current ? partition_q : next_partition;

  // --------------------------------------------------------------------------
  // Lane queues
  // --------------------------------------------------------------------------

  // A lane holds its results until its partition is the current one. The
  // current lane is emptied a result a cycle, and the other lane receives
  // at most QUEUE_DEPTH results before it becomes current.
  logic [RES_DATA_BITS-1:0] queue_q       [2][QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]    queue_write_q [2];
  logic [QUEUE_BITS-1:0]    queue_read_q  [2];
  logic [2:0]               queue_count_q [2];
  logic                     lane;
  logic [RES_DATA_BITS-1:0] write_data;

  assign lane       = partition_q[0];
  assign write      = queue_count_q[lane] != 3'd0;
  assign write_data = queue_q[lane][queue_read_q[lane]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 2; l++) begin
        queue_write_q[l] <= '0;
        queue_read_q[l]  <= '0;
        queue_count_q[l] <= 3'd0;
      end
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (result_valid[l]) begin
          queue_write_q[l] <= queue_write_q[l] + QUEUE_BITS'(1);
        end
        if (write && lane == 1'(l)) begin
          queue_read_q[l] <= queue_read_q[l] + QUEUE_BITS'(1);
        end
        queue_count_q[l] <= queue_count_q[l] + 3'(result_valid[l]) - 3'(write && lane == 1'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (result_valid[l]) begin
        queue_q[l][queue_write_q[l]] <= result_data[l];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stripe order
  // --------------------------------------------------------------------------

  logic       advance_partition;
  logic       advance_row;
  logic       advance_group;
  logic [7:0] remaining_next;

  assign advance_partition = write & (received_q == 4'd15);
  assign last_partition    = {1'b0, partition_q} == stripes_q - 4'd1;
  assign last_row          = row_q == last_row_index_q;
  assign advance_row       = advance_partition & last_partition;
  assign advance_group     = advance_row & last_row;
  assign remaining_next    = frame_start ? cfg_width : remaining_q - 8'(NUM_PARTITIONS);

  // The shadow register sits across the die, so the merge keeps its own copy
  // of the last row. The configuration is loaded cycles before the frame
  // starts and holds until its last result.
  always_ff @(posedge clk) begin
    last_row_index_q <= cfg_height - 11'd1;
  end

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
      outstanding_q <= outstanding_q + 4'(grant) - 4'(write);
    end
  end

  // The lane select has a reset, so that the write enable, whose two lanes
  // are both empty after a reset, is known in a four-state gate simulation.
  always_ff @(posedge clk) begin
    if (!rst_n | frame_start | advance_row) begin
      partition_q <= 3'd0;
    end else if (advance_partition) begin
      partition_q <= partition_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      row_q          <= 11'd0;
      granted_q      <= 5'd0;
      next_granted_q <= 5'd0;
      received_q     <= 4'd0;
      first_q        <= 1'b1;
    end else begin
      if (advance_partition) begin
        granted_q      <= next_granted_q + 5'(grant);
        next_granted_q <= 5'd0;
      end else if (grant & grant_current) begin
        granted_q <= granted_q + 5'd1;
      end else if (grant) begin
        next_granted_q <= next_granted_q + 5'd1;
      end
      if (write) begin
        received_q <= received_q + 4'd1;
        first_q    <= 1'b0;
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

  assign write_valid = write;
  assign write_fwd   = write_data[RESULT_BITS-1:0];
  assign write_bwd   = write_data[2*RESULT_BITS-1:RESULT_BITS];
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
      oow_q     <= '0;
      oow_sum_q <= 5'd0;
    end else begin
      oow_q     <= partition_oow;
      oow_sum_q <= oow_sum;
    end
  end

  // The total has no reset. The fabric reads it after the frame has ended,
  // which can be during a core reset, and a frame start clears it.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      oow_total_q <= 24'd0;
    end else if (active_q) begin
      oow_total_q <= oow_total_q + 24'(oow_sum_q);
    end
  end

  assign oow_total = oow_total_q;

endmodule
