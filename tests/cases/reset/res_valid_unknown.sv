// ============================================================================
// res_valid_unknown.sv
// Forces res_valid unknown after reset
// ============================================================================

`timescale 1ns / 1ps

module res_valid_unknown;

  initial begin
    #100;
    force fcu_reset_check_tb.res_valid = 1'bx;
  end

endmodule
