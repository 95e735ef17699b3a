// ============================================================================
// fcu_part_fill.sv
// Fill queue, stripe rows and window writes
// ============================================================================

module fcu_part_fill
  import fcu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,

  // registered fill port
  input  logic                      beat_valid,
  input  logic [FILL_DATA_BITS-1:0] beat_data,
  input  logic [FILL_TAG_BITS-1:0]  beat_tag,
  output logic                      fill_ready,

  // stripe state
  input  logic [11:0]               step,
  input  logic [11:0]               readout_row,
  input  logic                      readout_idle,
  output logic                      stripe_active,
  output logic                      stripe_start,
  output logic [11:0]               rows_filled,
  output logic                      last_row_done,
  output logic                      queue_busy,

  // window writes, the backward field following the forward one
  output logic [1:0]                write_valid,
  output logic [1:0][4:0]           write_row,
  output logic [1:0][4:0]           write_column,
  output logic [1:0][63:0]          write_data,
  input  logic [1:0]                write_grant
);

  // ==========================================================================
  // Queue
  // ==========================================================================

  localparam int ENTRY_BITS = FILL_TAG_BITS + FILL_DATA_BITS;

  // One-hot pointers keep the entry enables and the head select shallow.
  logic [FILL_CREDITS-1:0][ENTRY_BITS-1:0] entry;
  logic [FILL_CREDITS-1:0]                 write_select;
  logic [FILL_CREDITS-1:0]                 read_select;
  logic [3:0]                              count;
  logic                                    pop;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < FILL_CREDITS; slot++) begin
      if (beat_valid && write_select[slot]) begin
        entry[slot] <= {beat_tag, beat_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= FILL_CREDITS'(1);
      read_select  <= FILL_CREDITS'(1);
      count        <= 4'd0;
    end else begin
      if (beat_valid) begin
        write_select <= {write_select[FILL_CREDITS-2:0], write_select[FILL_CREDITS-1]};
      end
      if (pop) begin
        read_select <= {read_select[FILL_CREDITS-2:0], read_select[FILL_CREDITS-1]};
      end
      count <= count + 4'(beat_valid) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= pop;
    end
  end

  // ==========================================================================
  // Head beat
  // ==========================================================================

  logic [ENTRY_BITS-1:0] head;
  logic                  head_out_of_frame;
  logic                  head_last_row;
  logic [4:0]            head_column;
  logic [27:0]           head_forward;
  logic [27:0]           head_backward;
  logic [7:0]            head_marks;

  always_comb begin
    head = '0;
    for (int slot = 0; slot < FILL_CREDITS; slot++) begin
      head = head | (read_select[slot] ? entry[slot] : '0);
    end
  end

  assign head_out_of_frame = head[63];
  assign head_last_row     = head[62];
  assign head_column       = head[60:56];
  assign head_backward     = head[55:28];
  assign head_forward      = head[27:0];
  assign head_marks        = head_out_of_frame ? {1'b1, WEIGHT_OUT_OF_FRAME} : 8'd0;

  // ==========================================================================
  // Forward write
  // ==========================================================================

  logic [11:0] forward_row;
  logic [11:0] next_forward_row;
  logic        forward_closed;
  logic        row_allowed;
  logic        backward_pending;
  logic        backward_free;

  assign next_forward_row = (pop && head_column == 5'd31) ? forward_row + 12'd1 : forward_row;
  assign backward_free    = !backward_pending || write_grant[1];

  // A row may overwrite the ring row of row - 32 once step row - 6 is over,
  // which is the oldest row the work of six iterations reads, and once that
  // row has been read out. The read-out can lag the step by a row under
  // result back-pressure, and with N = 6 the step limit alone then lets
  // the fill reach the row still waiting for its read-out.
  always_ff @(posedge clk) begin
    row_allowed <= next_forward_row <= step + 12'd5
                   && next_forward_row < readout_row + 12'd32;
  end

  assign write_valid[0]  = stripe_active && !stripe_start && !forward_closed && count != 4'd0
                           && row_allowed && backward_free;
  assign write_row[0]    = forward_row[4:0];
  assign write_column[0] = head_column;
  assign write_data[0]   = {head_marks, head_forward, head_forward};
  assign pop             = write_valid[0] && write_grant[0];

  // ==========================================================================
  // Backward write, one beat behind
  // ==========================================================================

  logic backward_end_of_row;
  logic backward_last_row;

  always_ff @(posedge clk) begin
    if (pop) begin
      write_row[1]        <= forward_row[4:0];
      write_column[1]     <= head_column;
      write_data[1]       <= {head_marks, head_backward, head_backward};
      backward_end_of_row <= head_column == 5'd31;
      backward_last_row   <= head_last_row;
    end
  end

  assign write_valid[1] = backward_pending;
  assign queue_busy     = count != 4'd0 || backward_pending;

  // ==========================================================================
  // Stripe rows
  // ==========================================================================

  // A beat after the last row opens the next stripe, which waits until the
  // previous one has read out every row. A row counts as filled once its
  // backward half is written.
  logic stripe_done;

  assign stripe_done = stripe_active && last_row_done
                       && readout_row == rows_filled && readout_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_active    <= 1'b0;
      stripe_start     <= 1'b0;
      forward_row      <= 12'd0;
      forward_closed   <= 1'b0;
      backward_pending <= 1'b0;
      rows_filled      <= 12'd0;
      last_row_done    <= 1'b0;
    end else begin
      stripe_start <= 1'b0;

      if (stripe_done) begin
        stripe_active <= 1'b0;
      end else if (!stripe_active && count != 4'd0) begin
        stripe_active  <= 1'b1;
        stripe_start   <= 1'b1;
        forward_row    <= 12'd0;
        forward_closed <= 1'b0;
        rows_filled    <= 12'd0;
        last_row_done  <= 1'b0;
      end

      if (pop && head_column == 5'd31) begin
        forward_row <= next_forward_row;
        if (head_last_row) begin
          forward_closed <= 1'b1;
        end
      end

      if (pop) begin
        backward_pending <= 1'b1;
      end else if (write_grant[1]) begin
        backward_pending <= 1'b0;
      end

      if (backward_pending && write_grant[1] && backward_end_of_row) begin
        rows_filled <= rows_filled + 12'd1;
        if (backward_last_row) begin
          last_row_done <= 1'b1;
        end
      end
    end
  end

endmodule
