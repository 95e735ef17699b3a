// ============================================================================
// fcu_stream_fifo.sv
// Output beat FIFO filled one result at a time
// ============================================================================

module fcu_stream_fifo
  import fcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   write_valid,
  input  logic [RESULT_BITS-1:0] write_result,
  input  logic                   write_sof,
  output logic [3:0]             free_slots,

  output logic                   read_valid,
  output logic [127:0]           read_data,
  input  logic                   read_pop
);

  localparam int DEPTH = 2;

  logic [RESULT_BITS-1:0] slot_q [DEPTH][4];
  logic                   sof_q  [DEPTH];

  logic       write_entry_q;
  logic [1:0] write_slot_q;
  logic       read_entry_q;
  logic [1:0] count_q;
  logic       complete;
  logic       pop;

  assign complete = write_valid & (write_slot_q == 2'd3);
  assign pop      = read_pop & read_valid;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry_q <= 1'b0;
      write_slot_q  <= 2'd0;
      read_entry_q  <= 1'b0;
      count_q       <= 2'd0;
    end else begin
      if (write_valid) begin
        write_slot_q <= write_slot_q + 2'd1;
      end
      if (complete) begin
        write_entry_q <= ~write_entry_q;
      end
      if (pop) begin
        read_entry_q <= ~read_entry_q;
      end
      count_q <= count_q + 2'(complete) - 2'(pop);
    end
  end

  assign free_slots = {2'(DEPTH) - count_q, 2'b00} - {2'b00, write_slot_q};

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int j = 0; j < 4; j++) begin
        if (write_valid & (write_entry_q == 1'(e)) & (write_slot_q == 2'(j))) begin
          slot_q[e][j] <= write_result;
        end
      end
      if (write_valid & (write_entry_q == 1'(e)) & (write_slot_q == 2'd0)) begin
        sof_q[e] <= write_sof;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read beat
  // --------------------------------------------------------------------------

  // Slot = {weight[6:5], flag, start of frame, y, x}, the mark in slot 0 only.
  logic [RESULT_BITS-1:0] head [4];
  logic                   head_sof;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      head[j] = slot_q[read_entry_q][j];
    end
    head_sof = sof_q[read_entry_q];
  end

  assign read_valid = count_q != 2'd0;
  assign read_data  = {head[3][30:28], 1'b0,     head[3][27:0],
                       head[2][30:28], 1'b0,     head[2][27:0],
                       head[1][30:28], 1'b0,     head[1][27:0],
                       head[0][30:28], head_sof, head[0][27:0]};

endmodule
