// ============================================================================
// fcu_reset_check_tb.sv
// Four-state reset check of either level
// ============================================================================

`timescale 1ns / 1ps

module fcu_reset_check_tb;

  parameter string LEVEL = "fcu_partition";

  localparam real CORE_PERIOD_NS = 1.122;
  localparam real FAB_PERIOD_NS  = 2.5;
  localparam int  HOLD_CYCLES    = 8;
  localparam int  SETTLE_CYCLES  = 4;
  localparam int  RUN_CYCLES     = 64;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic fab_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n  = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(FAB_PERIOD_NS / 2.0)  fab_clk  = ~fab_clk;

  // ==========================================================================
  // Partition ports
  // ==========================================================================

  logic        fill_valid      = 1'b0;
  logic        fill_ready;
  logic [55:0] fill_data       = '0;
  logic [7:0]  fill_tag        = '0;
  logic        res_valid;
  logic        res_ready       = 1'b0;
  logic [61:0] res_data;
  logic [1:0]  res_tag;
  logic [2:0]  cfg_iterations  = 3'd6;
  logic [7:0]  cfg_alpha       = 8'd4;
  logic [15:0] cfg_beta        = 16'd256;
  logic [6:0]  cfg_low_weight  = 7'd64;
  logic [6:0]  cfg_fill_weight = 7'd32;
  logic        sts_busy;
  logic [1:0]  sts_oow_count;
  logic [7:0]  partition_scan_out;

  // ==========================================================================
  // Top ports
  // ==========================================================================

  logic         in_fwd_valid  = 1'b0;
  logic [127:0] in_fwd_data   = '0;
  logic         in_fwd_ready;
  logic         in_bwd_valid  = 1'b0;
  logic [127:0] in_bwd_data   = '0;
  logic         in_bwd_ready;
  logic         out_fwd_valid;
  logic [127:0] out_fwd_data;
  logic         out_fwd_ready = 1'b1;
  logic         out_bwd_valid;
  logic [127:0] out_bwd_data;
  logic         out_bwd_ready = 1'b1;
  logic         fab_hsel      = 1'b0;
  logic [11:0]  fab_haddr     = '0;
  logic [1:0]   fab_htrans    = 2'b00;
  logic         fab_hwrite    = 1'b0;
  logic [2:0]   fab_hsize     = 3'd2;
  logic [31:0]  fab_hwdata    = '0;
  logic         fab_hready    = 1'b1;
  logic [31:0]  fab_hrdata;
  logic         fab_hreadyout;
  logic         fab_hresp;
  logic         fab_irq;
  logic [67:0]  top_scan_out;

  logic scan_en   = 1'b0;
  logic scan_mode = 1'b0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  if (LEVEL == "fcu_top") begin : g_top
    fcu_top dut (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .fab_clk       (fab_clk),
      .fab_rst_n     (fab_rst_n),
      .in_fwd_valid  (in_fwd_valid),
      .in_fwd_data   (in_fwd_data),
      .in_fwd_ready  (in_fwd_ready),
      .in_bwd_valid  (in_bwd_valid),
      .in_bwd_data   (in_bwd_data),
      .in_bwd_ready  (in_bwd_ready),
      .out_fwd_valid (out_fwd_valid),
      .out_fwd_data  (out_fwd_data),
      .out_fwd_ready (out_fwd_ready),
      .out_bwd_valid (out_bwd_valid),
      .out_bwd_data  (out_bwd_data),
      .out_bwd_ready (out_bwd_ready),
      .fab_hsel      (fab_hsel),
      .fab_haddr     (fab_haddr),
      .fab_htrans    (fab_htrans),
      .fab_hwrite    (fab_hwrite),
      .fab_hsize     (fab_hsize),
      .fab_hwdata    (fab_hwdata),
      .fab_hready    (fab_hready),
      .fab_hrdata    (fab_hrdata),
      .fab_hreadyout (fab_hreadyout),
      .fab_hresp     (fab_hresp),
      .fab_irq       (fab_irq),
      .scan_en       (scan_en),
      .scan_mode     (scan_mode),
      .scan_in       (68'd0),
      .scan_out      (top_scan_out)
    );
  end else begin : g_partition
    fcu_partition dut (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .fill_valid      (fill_valid),
      .fill_ready      (fill_ready),
      .fill_data       (fill_data),
      .fill_tag        (fill_tag),
      .res_valid       (res_valid),
      .res_ready       (res_ready),
      .res_data        (res_data),
      .res_tag         (res_tag),
      .cfg_iterations  (cfg_iterations),
      .cfg_alpha       (cfg_alpha),
      .cfg_beta        (cfg_beta),
      .cfg_low_weight  (cfg_low_weight),
      .cfg_fill_weight (cfg_fill_weight),
      .sts_busy        (sts_busy),
      .sts_oow_count   (sts_oow_count),
      .scan_en         (scan_en),
      .scan_mode       (scan_mode),
      .scan_in         (8'd0),
      .scan_out        (partition_scan_out)
    );
  end

  // ==========================================================================
  // Judged outputs
  // ==========================================================================

  // A domain is judged from SETTLE_CYCLES after its own reset is asserted.
  // The other domain stays judged throughout, since its outputs must not
  // pick up an unknown from the crossing.
  localparam int CORE_OUTPUTS   = 4;
  localparam int FABRIC_OUTPUTS = 3;
  localparam int OUTPUTS        = CORE_OUTPUTS + FABRIC_OUTPUTS;

  logic                      core_judged   = 1'b0;
  logic                      fabric_judged = 1'b0;
  logic [OUTPUTS-1:0]        unknown_now;
  logic [OUTPUTS-1:0]        unknown_seen = '0;
  realtime                   first_unknown [OUTPUTS];
  string                     output_name   [OUTPUTS];

  if (LEVEL == "fcu_top") begin : g_top_outputs
    assign unknown_now = {$isunknown(fab_irq),       $isunknown(fab_hresp),
                          $isunknown(fab_hreadyout), $isunknown(out_bwd_valid),
                          $isunknown(out_fwd_valid), $isunknown(in_bwd_ready),
                          $isunknown(in_fwd_ready)};
    initial output_name = '{"in_fwd_ready", "in_bwd_ready", "out_fwd_valid", "out_bwd_valid",
                            "fab_hreadyout", "fab_hresp", "fab_irq"};
  end else begin : g_partition_outputs
    assign unknown_now = {3'b000,
                          $isunknown(sts_oow_count), $isunknown(sts_busy),
                          $isunknown(res_valid),     $isunknown(fill_ready)};
    initial output_name = '{"fill_ready", "res_valid", "sts_busy", "sts_oow_count",
                            "", "", ""};
  end

  always @(negedge core_clk) begin
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if (core_judged && unknown_now[index] && !unknown_seen[index]) begin
        unknown_seen[index]  = 1'b1;
        first_unknown[index] = $realtime;
      end
    end
  end

  always @(negedge fab_clk) begin
    for (int index = CORE_OUTPUTS; index < OUTPUTS; index++) begin
      if (fabric_judged && unknown_now[index] && !unknown_seen[index]) begin
        unknown_seen[index]  = 1'b1;
        first_unknown[index] = $realtime;
      end
    end
  end

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_judged = 1'b0;
    core_rst_n  = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    core_judged = 1'b1;
    repeat (HOLD_CYCLES - SETTLE_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    @(negedge fab_clk);
    fabric_judged = 1'b0;
    fab_rst_n     = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge fab_clk);
    fabric_judged = 1'b1;
    repeat (HOLD_CYCLES - SETTLE_CYCLES) @(negedge fab_clk);
    fab_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string scenario;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "core";
    if (scenario != "core" && scenario != "fabric" && scenario != "both") begin
      $display("ERROR unknown scenario %s", scenario);
      $finish;
    end

    // Power-up, both domains reset together
    fork
      begin
        repeat (SETTLE_CYCLES) @(negedge core_clk);
        core_judged = 1'b1;
        repeat (HOLD_CYCLES - SETTLE_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(negedge fab_clk);
        fabric_judged = 1'b1;
        repeat (HOLD_CYCLES - SETTLE_CYCLES) @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
    join
    repeat (RUN_CYCLES) @(negedge core_clk);

    // The scenario's own reset while the other domain runs
    fork
      if (scenario != "fabric") pulse_core_reset();
      if (scenario != "core" && LEVEL == "fcu_top") pulse_fabric_reset();
    join
    repeat (RUN_CYCLES) @(negedge core_clk);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_seen[index]) begin
        $display("UNKNOWN %s %s at %0.3f ns", scenario, output_name[index], first_unknown[index]);
      end
    end
    $display("SCENARIO %s %s", scenario, unknown_seen == '0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
