// ============================================================================
// fcu_in_port.sv
// Skid register of one west input stream
// ============================================================================

module fcu_in_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,

  output logic         head_valid,
  output logic [112:0] head_data,
  input  logic         head_pop,
  output logic         skid_mark
);

  // Beat as stored: {start of frame, vector 3, vector 2, vector 1, vector 0}.
  // Bits 31:29 of every slot and bit 28 of slots 1 to 3 carry nothing.
  logic [112:0] beat;

  assign beat = {in_data[28],
                 in_data[123:96],
                 in_data[91:64],
                 in_data[59:32],
                 in_data[27:0]};

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic         ready_q;
  logic         accept;
  logic         head_free;
  logic         skid_valid_q;
  logic         skid_valid_next;
  logic         head_valid_q;
  logic [112:0] skid_data_q;
  logic [112:0] head_data_q;

  assign accept          = in_valid & ready_q;
  assign head_free       = ~head_valid_q | head_pop;
  assign skid_valid_next = head_free ? (skid_valid_q & accept) : (skid_valid_q | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      skid_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      ready_q      <= enable & ~skid_valid_next;
      skid_valid_q <= skid_valid_next;
      if (head_free) begin
        head_valid_q <= skid_valid_q | accept;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_data_q <= beat;
    end
    if (head_free & skid_valid_q) begin
      head_data_q <= skid_data_q;
    end else if (head_free & accept) begin
      head_data_q <= beat;
    end
  end

  // The synchronised reset is asserted asynchronously, so this gate drops
  // in_ready with the reset instead of one edge later. The gate needs its own
  // short branch of the reset net to meet the 505 ps output budget.
  assign in_ready   = ready_q & rst_n;
  assign head_valid = head_valid_q;
  assign head_data  = head_data_q;
  assign skid_mark  = skid_valid_q & skid_data_q[112];

endmodule
