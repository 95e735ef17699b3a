// ============================================================================
// fcu_partition.sv
// One hardened stripe partition
// ============================================================================

module fcu_partition
  import fcu_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  // fill: one beat per fill_valid, one credit back per fill_ready pulse
  input  logic                      fill_valid,
  output logic                      fill_ready,
  input  logic [FILL_DATA_BITS-1:0] fill_data,
  input  logic [FILL_TAG_BITS-1:0]  fill_tag,

  // result: one beat per res_valid, sent against res_ready credit pulses
  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [RES_DATA_BITS-1:0]  res_data,
  output logic [RES_TAG_BITS-1:0]   res_tag,

  // configuration, static during a frame
  input  logic [2:0]                cfg_iterations,
  input  logic [7:0]                cfg_alpha,
  input  logic [15:0]               cfg_beta,
  input  logic [6:0]                cfg_low_weight,
  input  logic [6:0]                cfg_fill_weight,

  // status
  output logic                      sts_busy,
  output logic [1:0]                sts_oow_count,

  // scan
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

endmodule
