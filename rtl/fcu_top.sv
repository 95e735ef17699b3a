// ============================================================================
// fcu_top.sv
// Flow-consistency unit, eight partitions and top logic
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
  input  logic [67:0]  scan_in,
  output logic [67:0]  scan_out
);

endmodule
