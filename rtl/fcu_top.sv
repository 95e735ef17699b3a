// ============================================================================
// fcu_top.sv
// Flow-consistency unit, partitions and top logic
// ============================================================================

module fcu_top
  import fcu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // west streams
  input  logic         in_fwd_valid,
  input  logic [127:0] in_fwd_data,
  output logic         in_fwd_ready,
  input  logic         in_bwd_valid,
  input  logic [127:0] in_bwd_data,
  output logic         in_bwd_ready,

  // east streams
  output logic         out_fwd_valid,
  output logic [127:0] out_fwd_data,
  input  logic         out_fwd_ready,
  output logic         out_bwd_valid,
  output logic [127:0] out_bwd_data,
  input  logic         out_bwd_ready,

  // AHB-Lite slave
  input  logic         fab_hsel,
  input  logic [11:0]  fab_haddr,
  input  logic [1:0]   fab_htrans,
  input  logic         fab_hwrite,
  input  logic [2:0]   fab_hsize,
  input  logic [31:0]  fab_hwdata,
  input  logic         fab_hready,
  output logic [31:0]  fab_hrdata,
  output logic         fab_hreadyout,
  output logic         fab_hresp,
  output logic         fab_irq,

  // scan: bits 0 to 3 top chains, bit 4+8p+c chain c of partition p
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  localparam int COLUMNS = NUM_PARTITIONS / 2;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic fab_rst_sync_n;

  fcu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  fcu_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fab_rst_sync_n)
  );

  logic [COLUMNS-1:0] column_rst_n;
  logic               hold_rst_n;
  logic               shadow_rst_n;
  logic               partitions_released;

  fcu_top_reset_pipe #(
    .COLUMNS (COLUMNS)
  ) u_reset_pipe (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .column_rst_n (column_rst_n),
    .hold_rst_n   (hold_rst_n),
    .shadow_rst_n (shadow_rst_n),
    .released     (partitions_released)
  );

  // fabric reset seen by the scheduler
  logic fabric_running;

  fcu_sync u_fabric_running_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (fab_rst_sync_n),
    .q     (fabric_running)
  );

  // ==========================================================================
  // West streams
  // ==========================================================================

  logic         fwd_head_valid;
  logic [112:0] fwd_head_data;
  logic         fwd_head_pop;
  logic         fwd_skid_mark;
  logic         bwd_head_valid;
  logic [112:0] bwd_head_data;
  logic         bwd_head_pop;
  logic         bwd_skid_mark;
  logic         fwd_hold;
  logic         bwd_hold;

  fcu_in_port u_in_fwd (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .enable     (partitions_released & ~fwd_hold),
    .in_valid   (in_fwd_valid),
    .in_data    (in_fwd_data),
    .in_ready   (in_fwd_ready),
    .head_valid (fwd_head_valid),
    .head_data  (fwd_head_data),
    .head_pop   (fwd_head_pop),
    .skid_mark  (fwd_skid_mark)
  );

  fcu_in_port u_in_bwd (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .enable     (partitions_released & ~bwd_hold),
    .in_valid   (in_bwd_valid),
    .in_data    (in_bwd_data),
    .in_ready   (in_bwd_ready),
    .head_valid (bwd_head_valid),
    .head_data  (bwd_head_data),
    .head_pop   (bwd_head_pop),
    .skid_mark  (bwd_skid_mark)
  );

  // ==========================================================================
  // Configuration and status crossing
  // ==========================================================================

  logic        reg_enable;
  logic [7:0]  reg_width;
  logic [10:0] reg_height;
  logic [2:0]  reg_iterations;
  logic [7:0]  reg_alpha;
  logic [15:0] reg_beta;
  logic [6:0]  reg_low_weight;
  logic [6:0]  reg_fill_weight;

  logic        status_update;
  logic        status_frame_done;
  logic        status_stream_error;
  logic [5:0]  status_discarded_fwd;
  logic [5:0]  status_discarded_bwd;
  logic [23:0] status_oow_count;
  logic        status_busy;
  logic        status_core_reset;

  logic        cfg_enable;
  logic [7:0]  cfg_width;
  logic [10:0] cfg_height;
  logic [2:0]  cfg_iterations;
  logic [7:0]  cfg_alpha;
  logic [15:0] cfg_beta;
  logic [6:0]  cfg_low_weight;
  logic [6:0]  cfg_fill_weight;

  logic        start_request;
  logic        cfg_loaded;
  logic        frame_start;
  logic        frame_active;
  logic        frame_done;
  logic        merge_idle;
  logic        discard_fwd;
  logic        discard_bwd;
  logic        stream_error;
  logic [23:0] oow_total;
  logic        core_busy;

  fcu_regs u_regs (
    .fab_clk              (fab_clk),
    .fab_rst_n            (fab_rst_sync_n),
    .fab_rst_n_raw        (fab_rst_n),
    .fab_hsel             (fab_hsel),
    .fab_haddr            (fab_haddr),
    .fab_htrans           (fab_htrans),
    .fab_hwrite           (fab_hwrite),
    .fab_hsize            (fab_hsize),
    .fab_hwdata           (fab_hwdata),
    .fab_hready           (fab_hready),
    .fab_hrdata           (fab_hrdata),
    .fab_hreadyout        (fab_hreadyout),
    .fab_hresp            (fab_hresp),
    .fab_irq              (fab_irq),
    .cfg_enable           (reg_enable),
    .cfg_width            (reg_width),
    .cfg_height           (reg_height),
    .cfg_iterations       (reg_iterations),
    .cfg_alpha            (reg_alpha),
    .cfg_beta             (reg_beta),
    .cfg_low_weight       (reg_low_weight),
    .cfg_fill_weight      (reg_fill_weight),
    .status_update        (status_update),
    .status_frame_done    (status_frame_done),
    .status_stream_error  (status_stream_error),
    .status_discarded_fwd (status_discarded_fwd),
    .status_discarded_bwd (status_discarded_bwd),
    .status_oow_count     (status_oow_count),
    .status_busy          (status_busy),
    .status_core_reset    (status_core_reset)
  );

  fcu_cdc u_cdc (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_sync_n),
    .fab_enable        (reg_enable),
    .fab_width         (reg_width),
    .fab_height        (reg_height),
    .fab_iterations    (reg_iterations),
    .fab_alpha         (reg_alpha),
    .fab_beta          (reg_beta),
    .fab_low_weight    (reg_low_weight),
    .fab_fill_weight   (reg_fill_weight),
    .fab_status_update (status_update),
    .fab_frame_done    (status_frame_done),
    .fab_stream_error  (status_stream_error),
    .fab_discarded_fwd (status_discarded_fwd),
    .fab_discarded_bwd (status_discarded_bwd),
    .fab_oow_count     (status_oow_count),
    .fab_busy          (status_busy),
    .fab_core_reset    (status_core_reset),
    .core_clk          (core_clk),
    .core_rst_n        (shadow_rst_n),
    .core_ready        (partitions_released),
    .cfg_request       (start_request),
    .cfg_loaded        (cfg_loaded),
    .cfg_enable        (cfg_enable),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_iterations    (cfg_iterations),
    .cfg_alpha         (cfg_alpha),
    .cfg_beta          (cfg_beta),
    .cfg_low_weight    (cfg_low_weight),
    .cfg_fill_weight   (cfg_fill_weight),
    .core_busy         (core_busy),
    .core_frame_done   (frame_done),
    .core_oow_total    (oow_total),
    .core_stream_error (stream_error),
    .core_discard_fwd  (discard_fwd),
    .core_discard_bwd  (discard_bwd)
  );

  // ==========================================================================
  // Scheduler and fill bus
  // ==========================================================================

  logic [NUM_PARTITIONS-1:0] fill_take;
  logic [3:0]                fill_chunk;
  logic [3:0]                fill_column;
  logic                      fill_out_of_frame;
  logic                      fill_first_row;
  logic                      fill_last_row;
  logic [FILL_DATA_BITS-1:0] fill_beat_data;
  logic [NUM_PARTITIONS-1:0] fill_credit_return;

  fcu_scheduler u_scheduler (
    .clk               (core_clk),
    .rst_n             (hold_rst_n),
    .fabric_reset      (~fabric_running),
    .cfg_enable        (cfg_enable),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .start_request     (start_request),
    .cfg_loaded        (cfg_loaded),
    .merge_idle        (merge_idle),
    .frame_start       (frame_start),
    .frame_active      (frame_active),
    .fwd_valid         (fwd_head_valid),
    .fwd_data          (fwd_head_data),
    .fwd_skid_mark     (fwd_skid_mark),
    .fwd_pop           (fwd_head_pop),
    .bwd_valid         (bwd_head_valid),
    .bwd_data          (bwd_head_data),
    .bwd_skid_mark     (bwd_skid_mark),
    .bwd_pop           (bwd_head_pop),
    .fwd_hold          (fwd_hold),
    .bwd_hold          (bwd_hold),
    .discard_fwd       (discard_fwd),
    .discard_bwd       (discard_bwd),
    .stream_error      (stream_error),
    .fill_take         (fill_take),
    .fill_chunk        (fill_chunk),
    .fill_column       (fill_column),
    .fill_out_of_frame (fill_out_of_frame),
    .fill_first_row    (fill_first_row),
    .fill_last_row     (fill_last_row),
    .fill_data         (fill_beat_data),
    .credit_return     (fill_credit_return)
  );

  logic [NUM_PARTITIONS-1:0] partition_fill_valid;
  logic [NUM_PARTITIONS-1:0] partition_fill_ready;
  logic [FILL_TAG_BITS-1:0]  partition_fill_tag  [NUM_PARTITIONS];
  logic [FILL_DATA_BITS-1:0] partition_fill_data [NUM_PARTITIONS];

  fcu_fill_bus u_fill_bus (
    .clk               (core_clk),
    .rst_n             (hold_rst_n),
    .beat_take         (fill_take),
    .beat_chunk        (fill_chunk),
    .beat_column       (fill_column),
    .beat_out_of_frame (fill_out_of_frame),
    .beat_first_row    (fill_first_row),
    .beat_last_row     (fill_last_row),
    .beat_data         (fill_beat_data),
    .fill_valid        (partition_fill_valid),
    .fill_tag          (partition_fill_tag),
    .fill_data         (partition_fill_data),
    .fill_ready        (partition_fill_ready),
    .credit_return     (fill_credit_return)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [NUM_PARTITIONS-1:0]   partition_res_valid;
  logic [NUM_PARTITIONS-1:0]   partition_res_ready;
  logic [RES_DATA_BITS-1:0]    partition_res_data [NUM_PARTITIONS];
  logic [RES_TAG_BITS-1:0]     partition_res_tag  [NUM_PARTITIONS];
  logic [NUM_PARTITIONS-1:0]   partition_busy;
  logic [2*NUM_PARTITIONS-1:0] partition_oow;

  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_partition
    fcu_partition u_partition (
      .core_clk        (core_clk),
      .core_rst_n      (column_rst_n[p % COLUMNS]),
      .fill_valid      (partition_fill_valid[p]),
      .fill_ready      (partition_fill_ready[p]),
      .fill_data       (partition_fill_data[p]),
      .fill_tag        (partition_fill_tag[p]),
      .res_valid       (partition_res_valid[p]),
      .res_ready       (partition_res_ready[p]),
      .res_data        (partition_res_data[p]),
      .res_tag         (partition_res_tag[p]),
      .cfg_iterations  (cfg_iterations),
      .cfg_alpha       (cfg_alpha),
      .cfg_beta        (cfg_beta),
      .cfg_low_weight  (cfg_low_weight),
      .cfg_fill_weight (cfg_fill_weight),
      .sts_busy        (partition_busy[p]),
      .sts_oow_count   (partition_oow[2*p +: 2]),
      .scan_en         (scan_en),
      .scan_mode       (scan_mode),
      .scan_in         (scan_in[TOP_SCAN_CHAINS + SCAN_CHAINS*p +: SCAN_CHAINS]),
      .scan_out        (scan_out[TOP_SCAN_CHAINS + SCAN_CHAINS*p +: SCAN_CHAINS])
    );
  end

  // Top chains are stitched at layout.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  assign core_busy = frame_active | ~merge_idle | (|partition_busy);

  // ==========================================================================
  // Result bus and merge
  // ==========================================================================

  logic                     grant_valid;
  logic [2:0]               grant_partition;
  logic [1:0]               result_valid;
  logic [RES_DATA_BITS-1:0] result_data [2];

  fcu_top_result_bus u_result_bus (
    .clk             (core_clk),
    .rst_n           (hold_rst_n),
    .grant_valid     (grant_valid),
    .grant_partition (grant_partition),
    .res_ready       (partition_res_ready),
    .res_valid       (partition_res_valid),
    .res_data        (partition_res_data),
    .result_valid    (result_valid),
    .result_data     (result_data)
  );

  logic                   write_valid;
  logic [RESULT_BITS-1:0] write_fwd;
  logic [RESULT_BITS-1:0] write_bwd;
  logic                   write_sof;
  logic [3:0]             free_fwd;
  logic [3:0]             free_bwd;

  fcu_merge u_merge (
    .clk             (core_clk),
    .rst_n           (hold_rst_n),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .frame_start     (frame_start),
    .merge_idle      (merge_idle),
    .frame_done      (frame_done),
    .partition_oow   (partition_oow),
    .oow_total       (oow_total),
    .grant_valid     (grant_valid),
    .grant_partition (grant_partition),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .write_valid     (write_valid),
    .write_fwd       (write_fwd),
    .write_bwd       (write_bwd),
    .write_sof       (write_sof),
    .free_fwd        (free_fwd),
    .free_bwd        (free_bwd)
  );

  // ==========================================================================
  // East streams
  // ==========================================================================

  logic         fifo_fwd_valid;
  logic [127:0] fifo_fwd_data;
  logic         fifo_fwd_ready;
  logic         fifo_bwd_valid;
  logic [127:0] fifo_bwd_data;
  logic         fifo_bwd_ready;

  fcu_stream_fifo u_fifo_fwd (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .write_valid  (write_valid),
    .write_result (write_fwd),
    .write_sof    (write_sof),
    .free_slots   (free_fwd),
    .read_valid   (fifo_fwd_valid),
    .read_data    (fifo_fwd_data),
    .read_pop     (fifo_fwd_ready)
  );

  fcu_stream_fifo u_fifo_bwd (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .write_valid  (write_valid),
    .write_result (write_bwd),
    .write_sof    (write_sof),
    .free_slots   (free_bwd),
    .read_valid   (fifo_bwd_valid),
    .read_data    (fifo_bwd_data),
    .read_pop     (fifo_bwd_ready)
  );

  fcu_out_port u_out_fwd (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .up_valid  (fifo_fwd_valid),
    .up_data   (fifo_fwd_data),
    .up_ready  (fifo_fwd_ready),
    .out_valid (out_fwd_valid),
    .out_data  (out_fwd_data),
    .out_ready (out_fwd_ready)
  );

  fcu_out_port u_out_bwd (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .up_valid  (fifo_bwd_valid),
    .up_data   (fifo_bwd_data),
    .up_ready  (fifo_bwd_ready),
    .out_valid (out_bwd_valid),
    .out_data  (out_bwd_data),
    .out_ready (out_bwd_ready)
  );

endmodule
