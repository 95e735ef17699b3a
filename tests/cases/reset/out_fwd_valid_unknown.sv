// ============================================================================
// out_fwd_valid_unknown.sv
// Forces out_fwd_valid unknown after reset
// ============================================================================

`timescale 1ns / 1ps

module out_fwd_valid_unknown;

  initial begin
    #100;
    force fcu_reset_check_tb.out_fwd_valid = 1'bx;
  end

endmodule
