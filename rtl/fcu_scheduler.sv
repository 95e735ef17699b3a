// ============================================================================
// fcu_scheduler.sv
// Stream joining, stripe counting and fill dealing
// ============================================================================

module fcu_scheduler
  import fcu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      fabric_reset,

  // configuration shadow
  input  logic                      cfg_enable,
  input  logic [7:0]                cfg_width,
  input  logic [10:0]               cfg_height,

  // frame start
  output logic                      start_request,
  input  logic                      cfg_loaded,
  input  logic                      merge_idle,
  output logic                      frame_start,
  output logic                      frame_active,

  // input streams
  input  logic                      fwd_valid,
  input  logic [112:0]              fwd_data,
  input  logic                      fwd_skid_mark,
  output logic                      fwd_pop,
  input  logic                      bwd_valid,
  input  logic [112:0]              bwd_data,
  input  logic                      bwd_skid_mark,
  output logic                      bwd_pop,
  output logic                      fwd_hold,
  output logic                      bwd_hold,

  // events
  output logic                      discard_fwd,
  output logic                      discard_bwd,
  output logic                      stream_error,

  // fill beat
  output logic [NUM_PARTITIONS-1:0] fill_take,
  output logic [3:0]                fill_chunk,
  output logic [3:0]                fill_column,
  output logic                      fill_out_of_frame,
  output logic                      fill_first_row,
  output logic                      fill_last_row,
  output logic [FILL_DATA_BITS-1:0] fill_data,

  // fill credits
  input  logic [NUM_PARTITIONS-1:0] credit_return
);

  localparam int SOF_BIT = 4 * SLOT_BITS;

  logic        in_frame_q;
  logic [1:0]  slot_q;
  logic [5:0]  beat_q;
  logic [10:0] row_q;
  logic [7:0]  remaining_q;
  logic [3:0]  stripes_q;
  logic        first_group_q;
  logic        last_group_q;
  logic        first_beat_q;

  logic        fwd_sof;
  logic        bwd_sof;
  logic        fwd_drop;
  logic        bwd_drop;

  assign fwd_sof = fwd_data[SOF_BIT];
  assign bwd_sof = bwd_data[SOF_BIT];

  // --------------------------------------------------------------------------
  // Frame start
  // --------------------------------------------------------------------------

  logic cfg_usable;

  assign start_request = ~in_frame_q & fwd_valid & fwd_sof & ~fwd_drop & bwd_valid & bwd_sof & ~bwd_drop
                       & merge_idle;
  assign cfg_usable    = cfg_enable & (cfg_width != 8'd0) & (cfg_height != 11'd0);
  assign frame_start   = start_request & cfg_loaded & cfg_usable;
  assign frame_active  = in_frame_q;

  // --------------------------------------------------------------------------
  // Takers and credits
  // --------------------------------------------------------------------------

  // Beat b holds group-local columns 4b-8 to 4b-5, which all lie in chunk
  // b/4 of 16 columns and so share their takers: partition b/4 (window
  // columns 0 to 15) unless b/4 = S, and partition b/4-1 (columns 16 to 31).
  logic [3:0]                chunk;
  logic [NUM_PARTITIONS-1:0] take;
  logic [NUM_PARTITIONS-1:0] credit_available;
  logic                      credit_ok;
  logic                      issue;

  assign chunk = beat_q[5:2];

  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      take[p] = ((chunk == 4'(p)) & (chunk != stripes_q)) | (chunk == 4'(p + 1));
    end
  end

  assign credit_ok = &(~take | credit_available);
  assign issue     = in_frame_q & fwd_valid & bwd_valid & credit_ok;

  logic [3:0] credit_q [NUM_PARTITIONS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (!rst_n) begin
        credit_q[p] <= 4'(FILL_CREDITS);
      end else begin
        credit_q[p] <= credit_q[p] + 4'(credit_return[p]) - 4'(issue & take[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      credit_available[p] = credit_q[p] != 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Stripe counters
  // --------------------------------------------------------------------------

  logic       last_slot;
  logic       last_beat;
  logic       last_row;
  logic       advance_beat;
  logic       advance_row;
  logic       advance_group;
  logic [7:0] remaining_next;

  assign last_slot      = slot_q == 2'd3;
  assign last_beat      = beat_q == {stripes_q, 2'b11};
  assign last_row       = row_q == cfg_height - 11'd1;
  assign advance_beat   = issue & last_slot;
  assign advance_row    = advance_beat & last_beat;
  assign advance_group  = advance_row & last_row;
  assign remaining_next = frame_start ? cfg_width : remaining_q - 8'(NUM_PARTITIONS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
    end else if (frame_start) begin
      in_frame_q <= 1'b1;
    end else if (advance_group & last_group_q) begin
      in_frame_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      slot_q       <= 2'd0;
      beat_q       <= 6'd0;
      row_q        <= 11'd0;
      first_beat_q <= 1'b1;
    end else begin
      if (issue) begin
        slot_q <= slot_q + 2'd1;
      end
      if (advance_row) begin
        beat_q <= 6'd0;
      end else if (advance_beat) begin
        beat_q <= beat_q + 6'd1;
      end
      if (advance_group) begin
        row_q <= 11'd0;
      end else if (advance_row) begin
        row_q <= row_q + 11'd1;
      end
      if (advance_beat) begin
        first_beat_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start | advance_group) begin
      remaining_q   <= remaining_next;
      stripes_q     <= (remaining_next > 8'(NUM_PARTITIONS)) ? 4'(NUM_PARTITIONS) : remaining_next[3:0];
      last_group_q  <= remaining_next <= 8'(NUM_PARTITIONS);
      first_group_q <= frame_start;
    end
  end

  // --------------------------------------------------------------------------
  // Marks lost at a core reset
  // --------------------------------------------------------------------------

  // A core reset empties the skid registers, so a mark that one stream has
  // taken is lost while the other stream's mark of the same frame can still
  // be at the sender. mark_lead_q counts the forward marks lost ahead of the
  // backward ones, and the stream behind drops that many marks as junk. It
  // keeps its value through a core reset and is cleared only while both
  // domains are in reset. At three, the stream ahead is held until the other
  // has dropped a mark, so it cannot lose a fourth.
  logic              frame_end;
  logic              fwd_lost;
  logic              bwd_lost;
  logic signed [2:0] mark_lead_q;

  // Inside a frame, only a mark behind the frame's last beat is the next frame's.
  assign frame_end = last_beat & last_row & last_group_q;
  assign fwd_lost  = in_frame_q ? frame_end & fwd_skid_mark : (fwd_valid & fwd_sof) | fwd_skid_mark;
  assign bwd_lost  = in_frame_q ? frame_end & bwd_skid_mark : (bwd_valid & bwd_sof) | bwd_skid_mark;
  assign fwd_drop  = ~in_frame_q & (mark_lead_q < 0);
  assign bwd_drop  = ~in_frame_q & (mark_lead_q > 0);
  assign fwd_hold  = mark_lead_q == 3'sd3;
  assign bwd_hold  = mark_lead_q == -3'sd3;

  always_ff @(posedge clk) begin
    if (!rst_n & fabric_reset) begin
      mark_lead_q <= 3'sd0;
    end else if (!rst_n) begin
      if (fwd_lost & ~bwd_lost & (mark_lead_q != 3'sd3)) begin
        mark_lead_q <= mark_lead_q + 3'sd1;
      end else if (bwd_lost & ~fwd_lost & (mark_lead_q != -3'sd3)) begin
        mark_lead_q <= mark_lead_q - 3'sd1;
      end
    end else if (fwd_drop & fwd_valid & fwd_sof) begin
      mark_lead_q <= mark_lead_q + 3'sd1;
    end else if (bwd_drop & bwd_valid & bwd_sof) begin
      mark_lead_q <= mark_lead_q - 3'sd1;
    end
  end

  // --------------------------------------------------------------------------
  // Stream heads
  // --------------------------------------------------------------------------

  assign fwd_pop      = in_frame_q ? advance_beat : fwd_valid & (~fwd_sof | fwd_drop);
  assign bwd_pop      = in_frame_q ? advance_beat : bwd_valid & (~bwd_sof | bwd_drop);
  assign discard_fwd  = ~in_frame_q & fwd_valid & (~fwd_sof | fwd_drop);
  assign discard_bwd  = ~in_frame_q & bwd_valid & (~bwd_sof | bwd_drop);
  assign stream_error = advance_beat & ~first_beat_q & (fwd_sof | bwd_sof);

  // --------------------------------------------------------------------------
  // Fill beat
  // --------------------------------------------------------------------------

  logic [SLOT_BITS-1:0] fwd_vector;
  logic [SLOT_BITS-1:0] bwd_vector;

  always_comb begin
    case (slot_q)
      2'd0:    fwd_vector = fwd_data[0*SLOT_BITS +: SLOT_BITS];
      2'd1:    fwd_vector = fwd_data[1*SLOT_BITS +: SLOT_BITS];
      2'd2:    fwd_vector = fwd_data[2*SLOT_BITS +: SLOT_BITS];
      default: fwd_vector = fwd_data[3*SLOT_BITS +: SLOT_BITS];
    endcase
    case (slot_q)
      2'd0:    bwd_vector = bwd_data[0*SLOT_BITS +: SLOT_BITS];
      2'd1:    bwd_vector = bwd_data[1*SLOT_BITS +: SLOT_BITS];
      2'd2:    bwd_vector = bwd_data[2*SLOT_BITS +: SLOT_BITS];
      default: bwd_vector = bwd_data[3*SLOT_BITS +: SLOT_BITS];
    endcase
  end

  // Columns left of the frame exist only in the first group (beats 0 and 1),
  // columns right of it only in the last group (the last two beats).
  assign fill_take         = issue ? take : '0;
  assign fill_chunk        = chunk;
  assign fill_column       = {beat_q[1:0], slot_q};
  assign fill_out_of_frame = (first_group_q & (beat_q < 6'd2)) | (last_group_q & (beat_q >= {stripes_q, 2'b10}));
  assign fill_first_row    = row_q == 11'd0;
  assign fill_last_row     = last_row;
  assign fill_data         = {bwd_vector, fwd_vector};

endmodule
