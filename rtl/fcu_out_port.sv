// ============================================================================
// fcu_out_port.sv
// Skid register of one east output stream
// ============================================================================

module fcu_out_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         up_valid,
  input  logic [127:0] up_data,
  output logic         up_ready,

  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready
);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic         ready_q;
  logic         accept;
  logic         head_free;
  logic         skid_valid_q;
  logic         skid_valid_next;
  logic         head_valid_q;
  logic [127:0] skid_data_q;
  logic [127:0] head_data_q;

  assign accept          = up_valid & ready_q;
  assign head_free       = ~head_valid_q | out_ready;
  assign skid_valid_next = head_free ? (skid_valid_q & accept) : (skid_valid_q | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      skid_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      ready_q      <= ~skid_valid_next;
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
      skid_data_q <= up_data;
    end
    if (head_free & skid_valid_q) begin
      head_data_q <= skid_data_q;
    end else if (head_free & accept) begin
      head_data_q <= up_data;
    end
  end

  assign up_ready  = ready_q;
  assign out_valid = head_valid_q;
  assign out_data  = head_data_q;

endmodule
