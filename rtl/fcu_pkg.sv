// ============================================================================
// fcu_pkg.sv
// Sizes, formats and register offsets of the unit
// ============================================================================

// Sizing. Each design passes its partition count and iteration limit as
// defines; without them the six-partition unit with five iterations is built.
`ifndef FCU_NUM_PARTITIONS
`define FCU_NUM_PARTITIONS 6
`endif
`ifndef FCU_MAX_ITERATIONS
`define FCU_MAX_ITERATIONS 5
`endif

package fcu_pkg;

  // sizing
  localparam int NUM_PARTITIONS = `FCU_NUM_PARTITIONS;
  localparam int MAX_ITERATIONS = `FCU_MAX_ITERATIONS;
  localparam int FILL_CREDITS   = 8;

  // vector and window formats
  localparam int COMPONENT_BITS = 14;
  localparam int SLOT_BITS      = 28;
  localparam int WEIGHT_BITS    = 7;
  localparam int WORD_BITS      = 64;
  localparam int WINDOW_COLUMNS = 32;
  localparam int WINDOW_ROWS    = 32;
  localparam int HALO_COLUMNS   = 8;
  localparam int CORE_COLUMNS   = 16;
  localparam int ROW_BITS       = 11;

  localparam logic [6:0] WEIGHT_OUT_OF_FRAME = 7'd7;

  // radix-4 Booth digit of bits {2k+1, 2k, 2k-1}, as {negative, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    return {bits[2] && !(&bits[1:0]), bits == 3'b100 || bits == 3'b011, bits[1] ^ bits[0]};
  endfunction

  // Negative flags of digits 0 to 6, one place up, for booth_row. The
  // digits come flat, three bits each, since Icarus cannot select a bit of
  // a packed element picked by a variable index.
  function automatic logic [7:0] booth_carries(input logic [23:0] digits);
    logic [7:0] carries;
    carries[0] = 1'b0;
    for (int k = 1; k < 8; k++) begin
      carries[k] = digits[3 * k - 1];
    end
    return carries;
  endfunction

  // Partial product of digit k of a Booth multiplier, sign-extended. The one
  // that completes a negative digit k - 1 goes into the free bit 2k - 2, so
  // every row stays a plain operand of one adder tree.
  function automatic logic [39:0] booth_row(input logic [29:0] value, input logic [2:0] digit,
                                            input logic previous_negative, input int k);
    logic [30:0] selected;
    logic [39:0] row;
    selected = digit[0] ? {value[29], value} : digit[1] ? {value, 1'b0} : 31'd0;
    row      = 40'(signed'(selected ^ {31{digit[2]}})) << (2 * k);
    if (k > 0) begin
      row = row | (40'(previous_negative) << (2 * k - 2));
    end
    return row;
  endfunction

  // partition port widths
  localparam int FILL_DATA_BITS = 2 * SLOT_BITS;
  localparam int FILL_TAG_BITS  = 8;
  localparam int RESULT_BITS    = 31;
  localparam int RES_DATA_BITS  = 2 * RESULT_BITS;
  localparam int RES_TAG_BITS   = 2;
  localparam int SCAN_CHAINS    = 8;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_PORTS     = TOP_SCAN_CHAINS + SCAN_CHAINS * NUM_PARTITIONS;

  // register offsets (byte address)
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_FRAME      = 12'h008;
  localparam logic [11:0] REG_ITER       = 12'h00C;
  localparam logic [11:0] REG_THRESH     = 12'h010;
  localparam logic [11:0] REG_WEIGHT     = 12'h014;
  localparam logic [11:0] REG_STATUS     = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] REG_FRAMES     = 12'h020;
  localparam logic [11:0] REG_DISCARDED  = 12'h024;
  localparam logic [11:0] REG_OOW_COUNT  = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h4643_5501;

endpackage
