// ============================================================================
// fcu_part_result.sv
// Read-out of finished rows against result credits
// ============================================================================

module fcu_part_result
  import fcu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,

  input  logic [2:0]                iterations,
  input  logic                      credit,

  // stripe state
  input  logic                      stripe_start,
  input  logic [11:0]               step,
  input  logic [11:0]               rows_filled,
  input  logic                      last_row_done,
  input  logic                      tail_pending,
  input  logic [4:0]                tail_row,
  output logic [11:0]               readout_row,
  output logic                      readout_idle,

  // window reads, the backward field following the forward one
  output logic [1:0]                read_valid,
  output logic [1:0][4:0]           read_row,
  output logic [1:0][4:0]           read_column,
  input  logic [1:0]                read_grant,
  input  logic [7:0][63:0]          bank_data,

  // result port
  output logic                      res_valid,
  output logic [RES_DATA_BITS-1:0]  res_data,
  output logic [RES_TAG_BITS-1:0]   res_tag
);

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [5:0] credits;
  logic       issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 6'd0;
    end else begin
      credits <= credits + 6'(credit) - 6'(issue);
    end
  end

  // ==========================================================================
  // Row and column
  // ==========================================================================

  logic [4:0]  delay;
  logic [3:0]  core_column;
  logic [11:0] following_row;
  logic        current_finished;
  logic        following_finished;
  logic        row_advanced;
  logic        row_finished;
  logic        backward_pending;

  assign delay         = (iterations == 3'd0) ? 5'd8 : 5'd13 + {1'b0, iterations, 1'b0};
  assign following_row = readout_row + 12'd1;

  // The row test is registered for the current row and the one after it,
  // so the read request never waits on the grant of the cycle before.
  always_ff @(posedge clk) begin
    current_finished   <= 13'(readout_row) + 13'(delay) < 13'(step) && readout_row < rows_filled;
    following_finished <= 13'(following_row) + 13'(delay) < 13'(step) && following_row < rows_filled;
  end

  assign row_finished = row_advanced ? following_finished : current_finished;

  // A row whose last iteration may still be writing back is not read yet.
  assign read_valid[0]  = row_finished && credits != 6'd0 && (!backward_pending || read_grant[1])
                          && !(tail_pending && readout_row[4:0] == tail_row);
  assign read_row[0]    = readout_row[4:0];
  assign read_column[0] = {1'b0, core_column} + 5'd8;
  assign issue          = read_valid[0] && read_grant[0];

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      readout_row  <= 12'd0;
      core_column  <= 4'd0;
      row_advanced <= 1'b0;
    end else begin
      row_advanced <= issue && core_column == 4'd15;
      if (issue) begin
        core_column <= core_column + 4'd1;
        if (core_column == 4'd15) begin
          readout_row <= following_row;
        end
      end
    end
  end

  // ==========================================================================
  // Backward read, one beat behind
  // ==========================================================================

  logic [1:0] issue_marks;
  logic [1:0] backward_marks;

  assign issue_marks = {last_row_done && readout_row == rows_filled - 12'd1, readout_row == 12'd0};

  always_ff @(posedge clk) begin
    if (issue) begin
      read_row[1]    <= read_row[0];
      read_column[1] <= read_column[0];
      backward_marks <= issue_marks;
    end
  end

  assign read_valid[1] = backward_pending;

  // ==========================================================================
  // Read data to the port
  // ==========================================================================

  logic       forward_data_valid;
  logic       backward_data_valid;
  logic [1:0] forward_bank;
  logic [1:0] backward_bank;
  logic [1:0] data_marks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backward_pending    <= 1'b0;
      forward_data_valid  <= 1'b0;
      backward_data_valid <= 1'b0;
    end else begin
      if (issue) begin
        backward_pending <= 1'b1;
      end else if (read_grant[1]) begin
        backward_pending <= 1'b0;
      end
      forward_data_valid  <= issue;
      backward_data_valid <= backward_pending && read_grant[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= backward_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      forward_bank <= {read_row[0][0], read_column[0][0]};
    end
    if (backward_pending && read_grant[1]) begin
      backward_bank <= {read_row[1][0], read_column[1][0]};
      data_marks    <= backward_marks;
    end
  end

  function automatic logic [RESULT_BITS-1:0] result_of(input logic [63:0] word, input logic odd);
    return {word[62:61], word[63], odd ? word[55:28] : word[27:0]};
  endfunction

  logic [RESULT_BITS-1:0] forward_result;

  always_ff @(posedge clk) begin
    if (forward_data_valid) begin
      forward_result <= result_of(bank_data[{1'b0, forward_bank}], iterations[0]);
    end
    if (backward_data_valid) begin
      res_data <= {result_of(bank_data[{1'b1, backward_bank}], iterations[0]), forward_result};
      res_tag  <= data_marks;
    end
  end

  assign readout_idle = !backward_pending && !forward_data_valid && !backward_data_valid;

endmodule
