// ============================================================================
// fcu_cdc.sv
// Configuration and status crossings between fabric and core
// ============================================================================

module fcu_cdc (
  // fabric domain
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_enable,
  input  logic [7:0]  fab_width,
  input  logic [10:0] fab_height,
  input  logic [2:0]  fab_iterations,
  input  logic [7:0]  fab_alpha,
  input  logic [15:0] fab_beta,
  input  logic [6:0]  fab_low_weight,
  input  logic [6:0]  fab_fill_weight,
  output logic        fab_status_update,
  output logic        fab_frame_done,
  output logic        fab_stream_error,
  output logic [5:0]  fab_discarded_fwd,
  output logic [5:0]  fab_discarded_bwd,
  output logic [23:0] fab_oow_count,
  output logic        fab_busy,
  output logic        fab_core_reset,

  // core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic        cfg_request,
  output logic        cfg_loaded,
  output logic        cfg_enable,
  output logic [7:0]  cfg_width,
  output logic [10:0] cfg_height,
  output logic [2:0]  cfg_iterations,
  output logic [7:0]  cfg_alpha,
  output logic [15:0] cfg_beta,
  output logic [6:0]  cfg_low_weight,
  output logic [6:0]  cfg_fill_weight,
  input  logic        core_busy,
  input  logic        core_frame_done,
  input  logic [23:0] core_oow_total,
  input  logic        core_stream_error,
  input  logic        core_discard_fwd,
  input  logic        core_discard_bwd
);

  localparam int CFG_BITS = 61;

  // ==========================================================================
  // Synchronisers
  // ==========================================================================

  logic cfg_req_q;
  logic cfg_ack_q;
  logic cfg_req_sync;
  logic cfg_ack_sync;
  logic status_req_q;
  logic status_ack_q;
  logic status_req_sync;
  logic status_ack_sync;
  logic fab_running_sync;
  logic core_busy_q;
  logic core_reset_q;
  logic crossing_rst_n;

  // The request synchronisers stay out of the fabric reset. The status
  // acknowledge then follows the request through a fabric reset, so a status
  // word sent before the reset is never applied to the reset registers. The
  // acknowledge synchronisers likewise stay out of the core reset, so the core
  // always sees where the fabric is in each handshake.
  fcu_sync u_cfg_req_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (cfg_req_q),
    .q     (cfg_req_sync)
  );

  fcu_sync u_status_req_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (status_req_q),
    .q     (status_req_sync)
  );

  fcu_sync u_busy_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_busy_q),
    .q     (fab_busy)
  );

  fcu_sync u_core_reset_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (core_reset_q),
    .q     (fab_core_reset)
  );

  fcu_sync u_cfg_ack_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (cfg_ack_q),
    .q     (cfg_ack_sync)
  );

  fcu_sync u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (status_ack_q),
    .q     (status_ack_sync)
  );

  fcu_sync u_fab_running_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (fab_rst_n),
    .q     (fab_running_sync)
  );

  // The core side of both handshakes is reset only while the fabric domain
  // is in reset as well. A core reset alone would otherwise drop a request
  // or a status word that the fabric is about to take.
  assign crossing_rst_n = core_rst_n | fab_running_sync;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_busy_q  <= 1'b0;
      core_reset_q <= 1'b1;
    end else begin
      core_busy_q  <= core_busy;
      core_reset_q <= ~core_ready;
    end
  end

  // ==========================================================================
  // Configuration, fabric side
  // ==========================================================================

  // The snapshot has no reset, so a fabric reset never changes it while the
  // core may be sampling it.
  logic [CFG_BITS-1:0] snapshot_q;
  logic                snapshot_load;

  assign snapshot_load = cfg_req_sync & ~cfg_ack_q;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      cfg_ack_q <= 1'b0;
    end else if (snapshot_load) begin
      cfg_ack_q <= 1'b1;
    end else if (~cfg_req_sync) begin
      cfg_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst_n & snapshot_load) begin
      snapshot_q <= {fab_enable,
                     fab_width,
                     fab_height,
                     fab_iterations,
                     fab_alpha,
                     fab_beta,
                     fab_low_weight,
                     fab_fill_weight};
    end
  end

  // ==========================================================================
  // Configuration, core side
  // ==========================================================================

  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_WAIT_ACK,
    CFG_WAIT_RELEASE,
    CFG_SETTLE,
    CFG_CHECK
  } cfg_state_t;

  cfg_state_t cfg_state_q;
  logic       poisoned_q;
  logic       loaded_q;
  logic       status_blocking;

  // A transfer is judged only two cycles after the acknowledge has fallen, so
  // that a fabric reset that cleared the acknowledge is seen first. No new
  // request is raised in the cycle of cfg_loaded, because the frame it starts
  // drops cfg_request only a cycle later. A core reset during a transfer lets
  // the handshake finish and discards the result.
  always_ff @(posedge core_clk) begin
    if (!crossing_rst_n) begin
      cfg_state_q <= CFG_IDLE;
      cfg_req_q   <= 1'b0;
      poisoned_q  <= 1'b0;
      loaded_q    <= 1'b0;
    end else begin
      loaded_q <= 1'b0;
      case (cfg_state_q)
        CFG_IDLE: begin
          if (core_rst_n & cfg_request & core_ready & ~loaded_q & ~status_blocking & ~cfg_ack_sync) begin
            cfg_req_q   <= 1'b1;
            poisoned_q  <= ~fab_running_sync;
            cfg_state_q <= CFG_WAIT_ACK;
          end
        end
        CFG_WAIT_ACK: begin
          poisoned_q <= poisoned_q | ~fab_running_sync | ~core_rst_n;
          if (cfg_ack_sync) begin
            cfg_req_q   <= 1'b0;
            cfg_state_q <= CFG_WAIT_RELEASE;
          end
        end
        CFG_WAIT_RELEASE: begin
          poisoned_q <= poisoned_q | ~fab_running_sync | ~core_rst_n;
          if (~cfg_ack_sync) begin
            cfg_state_q <= CFG_SETTLE;
          end
        end
        CFG_SETTLE: begin
          poisoned_q  <= poisoned_q | ~fab_running_sync | ~core_rst_n;
          cfg_state_q <= CFG_CHECK;
        end
        default: begin
          loaded_q    <= ~poisoned_q & fab_running_sync & core_rst_n;
          cfg_state_q <= CFG_IDLE;
        end
      endcase
    end
  end

  assign cfg_loaded = loaded_q;

  // shadow registers
  logic [CFG_BITS-1:0] shadow_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      shadow_q <= {1'b0, 8'd120, 11'd1080, 3'd6, 8'd4, 16'd256, 7'd64, 7'd32};
    end else if ((cfg_state_q == CFG_WAIT_ACK) & cfg_ack_sync) begin
      shadow_q <= snapshot_q;
    end
  end

  assign {cfg_enable,
          cfg_width,
          cfg_height,
          cfg_iterations,
          cfg_alpha,
          cfg_beta,
          cfg_low_weight,
          cfg_fill_weight} = shadow_q;

  // ==========================================================================
  // Status, core side
  // ==========================================================================

  logic       status_idle;
  logic       status_send;
  logic       done_pending_q;
  logic       error_pending_q;
  logic [5:0] discard_fwd_q;
  logic [5:0] discard_bwd_q;
  logic       sent_done_q;
  logic       sent_error_q;
  logic [5:0] sent_discard_fwd_q;
  logic [5:0] sent_discard_bwd_q;
  logic [5:0] discard_fwd_base;
  logic [5:0] discard_bwd_base;

  assign status_idle = status_req_q == status_ack_sync;
  assign status_send = status_idle
                     & (done_pending_q | error_pending_q | (discard_fwd_q != 6'd0) | (discard_bwd_q != 6'd0));

  // A frame-done word must reach the fabric before the next frame starts,
  // because the fabric reads the out-of-window total straight from the merge.
  // The merge keeps that total through a core reset for the same reason.
  assign status_blocking = done_pending_q | (sent_done_q & ~status_idle);

  assign discard_fwd_base = status_send ? 6'd0 : discard_fwd_q;
  assign discard_bwd_base = status_send ? 6'd0 : discard_bwd_q;

  always_ff @(posedge core_clk) begin
    if (!crossing_rst_n) begin
      status_req_q       <= 1'b0;
      done_pending_q     <= 1'b0;
      error_pending_q    <= 1'b0;
      discard_fwd_q      <= 6'd0;
      discard_bwd_q      <= 6'd0;
      sent_done_q        <= 1'b0;
      sent_error_q       <= 1'b0;
      sent_discard_fwd_q <= 6'd0;
      sent_discard_bwd_q <= 6'd0;
    end else begin
      if (status_send) begin
        status_req_q       <= ~status_req_q;
        sent_done_q        <= done_pending_q;
        sent_error_q       <= error_pending_q;
        sent_discard_fwd_q <= discard_fwd_q;
        sent_discard_bwd_q <= discard_bwd_q;
      end
      done_pending_q  <= (done_pending_q & ~status_send) | core_frame_done;
      error_pending_q <= (error_pending_q & ~status_send) | core_stream_error;
      if (discard_fwd_base != 6'd63) begin
        discard_fwd_q <= discard_fwd_base + 6'(core_discard_fwd);
      end
      if (discard_bwd_base != 6'd63) begin
        discard_bwd_q <= discard_bwd_base + 6'(core_discard_bwd);
      end
    end
  end

  // ==========================================================================
  // Status, fabric side
  // ==========================================================================

  // The status word is taken into fabric flops with an enable that comes
  // from the synchroniser alone, and applied to the registers a cycle later.
  logic        status_take;
  logic        status_valid_q;
  logic        word_done_q;
  logic        word_error_q;
  logic [5:0]  word_discard_fwd_q;
  logic [5:0]  word_discard_bwd_q;
  logic [23:0] word_oow_q;

  assign status_take = status_req_sync != status_ack_q;

  always_ff @(posedge fab_clk) begin
    status_ack_q <= status_req_sync;
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      status_valid_q <= 1'b0;
    end else begin
      status_valid_q <= status_take;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (status_take) begin
      word_done_q        <= sent_done_q;
      word_error_q       <= sent_error_q;
      word_discard_fwd_q <= sent_discard_fwd_q;
      word_discard_bwd_q <= sent_discard_bwd_q;
      word_oow_q         <= core_oow_total;
    end
  end

  assign fab_status_update = status_valid_q;
  assign fab_frame_done    = word_done_q;
  assign fab_stream_error  = word_error_q;
  assign fab_discarded_fwd = word_discard_fwd_q;
  assign fab_discarded_bwd = word_discard_bwd_q;
  assign fab_oow_count     = word_oow_q;

endmodule
