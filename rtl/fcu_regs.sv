// ============================================================================
// fcu_regs.sv
// AHB-Lite register block and interrupt
// ============================================================================

module fcu_regs
  import fcu_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_rst_n_raw,

  // AHB-Lite slave
  input  logic        fab_hsel,
  input  logic [11:0] fab_haddr,
  input  logic [1:0]  fab_htrans,
  input  logic        fab_hwrite,
  input  logic [2:0]  fab_hsize,
  input  logic [31:0] fab_hwdata,
  input  logic        fab_hready,
  output logic [31:0] fab_hrdata,
  output logic        fab_hreadyout,
  output logic        fab_hresp,
  output logic        fab_irq,

  // configuration
  output logic        cfg_enable,
  output logic [7:0]  cfg_width,
  output logic [10:0] cfg_height,
  output logic [2:0]  cfg_iterations,
  output logic [7:0]  cfg_alpha,
  output logic [15:0] cfg_beta,
  output logic [6:0]  cfg_low_weight,
  output logic [6:0]  cfg_fill_weight,

  // status from the core
  input  logic        status_update,
  input  logic        status_frame_done,
  input  logic        status_stream_error,
  input  logic [5:0]  status_discarded_fwd,
  input  logic [5:0]  status_discarded_bwd,
  input  logic [23:0] status_oow_count,
  input  logic        status_busy,
  input  logic        status_core_reset
);

  // ==========================================================================
  // Bus interface
  // ==========================================================================

  logic        phase_valid_q;
  logic        phase_write_q;
  logic        phase_error_q;
  logic [11:0] phase_addr_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        accept;
  logic        size_ok;

  assign accept  = fab_hsel & fab_htrans[1] & fab_hready;
  assign size_ok = fab_hsize == 3'b010;

  // These flops take the raw fab_rst_n as a timed synchronous reset, two
  // edges ahead of the synchronised one, so that an address phase in the
  // first cycle after the reset rises is captured. Its data phase then waits
  // (OKAY, hreadyout low) until the registers have left reset.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n_raw) begin
      phase_valid_q <= 1'b0;
      hreadyout_q   <= 1'b1;
      hresp_q       <= 1'b0;
    end else if (!hreadyout_q) begin
      if (hresp_q) begin
        hreadyout_q <= 1'b1;
      end else if (fab_rst_n) begin
        hreadyout_q <= ~phase_error_q;
        hresp_q     <= phase_error_q;
      end
    end else if (accept) begin
      phase_valid_q <= 1'b1;
      hreadyout_q   <= fab_rst_n & size_ok;
      hresp_q       <= fab_rst_n & ~size_ok;
    end else begin
      phase_valid_q <= 1'b0;
      hreadyout_q   <= 1'b1;
      hresp_q       <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (hreadyout_q & accept) begin
      phase_write_q <= fab_hwrite;
      phase_error_q <= ~size_ok;
      phase_addr_q  <= fab_haddr;
    end
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic write_commit;
  logic write_ctrl;
  logic write_frame;
  logic write_iter;
  logic write_thresh;
  logic write_weight;
  logic write_irq_status;

  assign write_commit     = fab_rst_n & hreadyout_q & phase_valid_q & phase_write_q & ~phase_error_q;
  assign write_ctrl       = write_commit & (phase_addr_q == REG_CTRL);
  assign write_frame      = write_commit & (phase_addr_q == REG_FRAME);
  assign write_iter       = write_commit & (phase_addr_q == REG_ITER);
  assign write_thresh     = write_commit & (phase_addr_q == REG_THRESH);
  assign write_weight     = write_commit & (phase_addr_q == REG_WEIGHT);
  assign write_irq_status = write_commit & (phase_addr_q == REG_IRQ_STATUS);

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [2:0]  ctrl_q;
  logic [7:0]  width_q;
  logic [10:0] height_q;
  logic [2:0]  iterations_q;
  logic [7:0]  alpha_q;
  logic [15:0] beta_q;
  logic [6:0]  low_weight_q;
  logic [6:0]  fill_weight_q;
  logic [1:0]  irq_status_q;
  logic [15:0] frames_q;
  logic [15:0] discarded_fwd_q;
  logic [15:0] discarded_bwd_q;
  logic [23:0] oow_count_q;
  logic        irq_q;

  logic [1:0]  irq_set;
  logic [1:0]  irq_clear;

  // A status event in the cycle of a W1C write wins, so no event is lost.
  assign irq_set   = {2{status_update}} & {status_stream_error, status_frame_done};
  assign irq_clear = {2{write_irq_status}} & fab_hwdata[1:0];

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ctrl_q          <= 3'd0;
      width_q         <= 8'd120;
      height_q        <= 11'd1080;
      iterations_q    <= 3'(MAX_ITERATIONS);
      alpha_q         <= 8'd4;
      beta_q          <= 16'd256;
      low_weight_q    <= 7'd64;
      fill_weight_q   <= 7'd32;
      irq_status_q    <= 2'd0;
      frames_q        <= 16'd0;
      discarded_fwd_q <= 16'd0;
      discarded_bwd_q <= 16'd0;
      oow_count_q     <= 24'd0;
      irq_q           <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl_q <= fab_hwdata[2:0];
      end
      if (write_frame) begin
        width_q  <= fab_hwdata[7:0];
        height_q <= fab_hwdata[26:16];
      end
      if (write_iter) begin
        iterations_q <= (fab_hwdata[2:0] > 3'(MAX_ITERATIONS)) ? 3'(MAX_ITERATIONS) : fab_hwdata[2:0];
      end
      if (write_thresh) begin
        alpha_q <= fab_hwdata[7:0];
        beta_q  <= fab_hwdata[31:16];
      end
      if (write_weight) begin
        low_weight_q  <= (fab_hwdata[6:0] < 7'd8) ? 7'd8 : fab_hwdata[6:0];
        fill_weight_q <= fab_hwdata[14:8];
      end

      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;

      if (status_update) begin
        discarded_fwd_q <= discarded_fwd_q + 16'(status_discarded_fwd);
        discarded_bwd_q <= discarded_bwd_q + 16'(status_discarded_bwd);
      end
      if (status_update & status_frame_done) begin
        frames_q    <= frames_q + 16'd1;
        oow_count_q <= status_oow_count;
      end

      irq_q <= (irq_status_q[0] & ctrl_q[1]) | (irq_status_q[1] & ctrl_q[2]);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    case (phase_addr_q)
      REG_ID:         read_data = ID_VALUE;
      REG_CTRL:       read_data = {29'd0, ctrl_q};
      REG_FRAME:      read_data = {5'd0, height_q, 8'd0, width_q};
      REG_ITER:       read_data = {29'd0, iterations_q};
      REG_THRESH:     read_data = {beta_q, 8'd0, alpha_q};
      REG_WEIGHT:     read_data = {17'd0, fill_weight_q, 1'b0, low_weight_q};
      REG_STATUS:     read_data = {30'd0, status_core_reset, status_busy};
      REG_IRQ_STATUS: read_data = {30'd0, irq_status_q};
      REG_FRAMES:     read_data = {16'd0, frames_q};
      REG_DISCARDED:  read_data = {discarded_bwd_q, discarded_fwd_q};
      REG_OOW_COUNT:  read_data = {8'd0, oow_count_q};
      default:        read_data = 32'd0;
    endcase
  end

  assign fab_hrdata    = (phase_valid_q & ~phase_write_q & ~phase_error_q) ? read_data : 32'd0;
  assign fab_hreadyout = hreadyout_q;
  assign fab_hresp     = hresp_q;
  assign fab_irq       = irq_q;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  assign cfg_enable      = ctrl_q[0];
  assign cfg_width       = width_q;
  assign cfg_height      = height_q;
  assign cfg_iterations  = iterations_q;
  assign cfg_alpha       = alpha_q;
  assign cfg_beta        = beta_q;
  assign cfg_low_weight  = low_weight_q;
  assign cfg_fill_weight = fill_weight_q;

endmodule
