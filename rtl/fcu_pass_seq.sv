// ============================================================================
// fcu_pass_seq.sv
// Wavefront step sequencer for pass 0 and iterations
// ============================================================================

module fcu_pass_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phase,

  input  logic [2:0]   iterations,

  // stripe state
  input  logic         stripe_active,
  input  logic         stripe_start,
  input  logic [11:0]  rows_filled,
  input  logic         last_row_done,
  input  logic [11:0]  readout_row,
  output logic [11:0]  step,

  // engines
  input  logic         pass_busy,
  input  logic         mask_busy,

  // pass 0 own read
  output logic         own_read_valid,
  output logic [11:0]  own_read_row,
  output logic [4:0]   own_read_column,

  // iteration column reads and tag
  output logic         upper_read_valid,
  output logic         lower_read_valid,
  output logic [4:0]   above_row,
  output logic [4:0]   centre_row,
  output logic [4:0]   below_row,
  output logic [4:0]   iteration_column,
  output logic [2:0]   iteration_index,
  output logic         above_ok,
  output logic         below_ok,
  output logic         iteration_emit,

  // write-backs of the last run still on their way
  output logic         tail_pending,
  output logic [4:0]   tail_row
);

  typedef enum logic [2:0] {
    WAIT,
    WAIT_SETTLE,
    ITERATION_SETUP,
    ITERATION_RUN,
    PASS_SETUP,
    PASS_RUN,
    DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  iteration;
  logic [11:0] run_row;
  logic [4:0]  column;
  logic [4:0]  last_column;
  logic [1:0]  primed;
  logic        upper_issued;
  logic [2:0]  guard;
  logic [3:0]  pass_tail;
  logic [4:0]  since_upper;
  logic [2:0]  tail_iteration;
  logic [4:0]  position;
  logic [4:0]  last_position;
  logic [4:0]  pass_column;

  // ==========================================================================
  // Row tests, registered
  // ==========================================================================

  // Every test below is a cycle old when it is used. The state machine only
  // reads a test after its inputs have been stable for a cycle, and the row
  // tests of one step stay valid for the whole step.
  logic [4:0]       delay;
  logic [12:0]      pass_row;
  logic [12:0]      iteration_row [1:6];
  logic [6:1]       run_valid;
  logic [6:1]       run_above_ok;
  logic [6:1]       run_below_ok;
  logic             pass_row_valid;
  logic             start;

  assign delay    = (iterations == 3'd0) ? 5'd8 : 5'd13 + {1'b0, iterations, 1'b0};
  assign pass_row = {1'b0, step} - 13'd8;

  always_comb begin
    for (int k = 1; k <= 6; k++) begin
      iteration_row[k] = {1'b0, step} - 13'(13 + 2 * k);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k <= 6; k++) begin
      run_valid[k]    <= 3'(k) <= iterations && !iteration_row[k][12]
                         && iteration_row[k][11:0] < rows_filled;
      run_above_ok[k] <= iteration_row[k][11:0] != 12'd0;
      run_below_ok[k] <= iteration_row[k][11:0] + 12'd1 < rows_filled;
    end
    pass_row_valid <= !pass_row[12] && pass_row[11:0] < rows_filled;
    start          <= stripe_active
                      && !(last_row_done && 13'(step) >= 13'(rows_filled) + 13'(delay))
                      && (step < rows_filled || last_row_done)
                      && 13'(step) <= 13'(readout_row) + 13'(delay) + 13'd1;
  end

  // ==========================================================================
  // Next iteration run
  // ==========================================================================

  // The lowest iteration at or after the current one whose row lies in the
  // stripe. Runs on rows outside the stripe are skipped without a cycle.
  logic       run_found;
  logic [2:0] run_iteration;
  logic [2:0] margin;
  logic [4:0] run_centre;

  always_comb begin
    run_found     = 1'b0;
    run_iteration = 3'd7;
    for (int k = 6; k >= 1; k--) begin
      if (run_valid[k] && 3'(k) >= iteration) begin
        run_found     = 1'b1;
        run_iteration = 3'(k);
      end
    end
  end

  assign margin     = iterations - run_iteration;
  assign run_centre = step[4:0] - 5'd13 - {1'b0, run_iteration, 1'b0};

  // ==========================================================================
  // Overlap with the last run
  // ==========================================================================

  // A run of the next step may start while the last run still writes back,
  // so no drain is needed when pass 0 is skipped. Its below-row reads then
  // share phase and row parity with those write-backs, which stay on the
  // other column parity when k + k' + e/2 is odd (e the cycles between the
  // two first reads). A run that reads the row being written waits.
  logic [4:0] elapsed;
  logic       same_parity;
  logic       rows_touch;
  logic       overlap_ok;

  assign elapsed      = since_upper + 5'd1;
  assign tail_pending = since_upper < 5'd20;
  assign same_parity  = run_centre[0] == tail_row[0];
  assign rows_touch   = run_centre == tail_row || run_centre - 5'd1 == tail_row
                        || run_centre + 5'd1 == tail_row;
  assign overlap_ok   = !tail_pending || same_parity
                        || (!rows_touch && (tail_iteration[0] ^ run_iteration[0] ^ elapsed[1]));

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      since_upper <= 5'd31;
    end else if (upper_read_valid) begin
      since_upper <= 5'd1;
    end else if (since_upper != 5'd31) begin
      since_upper <= since_upper + 5'd1;
    end
  end

  // ==========================================================================
  // Gap after pass 0
  // ==========================================================================

  // The next iteration column read waits for guard, because the warp reads
  // of pass 0 take every bank of a field up to three cycles after the last
  // own read. The weight write-backs go on for eight cycles, on the phase of
  // the below-row reads. A run of the next step reads its below rows on the
  // other row parity. After steps without work a run can read on the parity
  // of the pass-0 row, and it then waits for pass_tail as well. The below
  // row of every run has the parity of step.
  logic guard_clear;

  assign guard_clear = guard == 3'd0 && (pass_tail == 4'd0 || step[0] != run_row[0]);

  // ==========================================================================
  // Pass 0 column order
  // ==========================================================================

  // The second half of every group of eight positions is read with its
  // pairs swapped (offsets 0 1 2 3 5 4 7 6). A write-back meets the own read
  // four positions on, in the same row, and this puts the two on columns of
  // different parity and so on different banks. Runs are an even number of
  // columns long, so a swap never leaves the run.
  assign pass_column = column + (position ^ 5'(position[2]));

  // ==========================================================================
  // Step state machine
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || stripe_start) begin
      state            <= WAIT_SETTLE;
      step             <= 12'd0;
      iteration        <= 3'd1;
      guard            <= 3'd0;
      pass_tail        <= 4'd0;
      upper_issued     <= 1'b0;
      own_read_valid   <= 1'b0;
      upper_read_valid <= 1'b0;
      lower_read_valid <= 1'b0;
    end else begin
      own_read_valid   <= 1'b0;
      upper_read_valid <= 1'b0;
      lower_read_valid <= 1'b0;

      if (guard != 3'd0) begin
        guard <= guard - 3'd1;
      end

      if (pass_tail != 4'd0) begin
        pass_tail <= pass_tail - 4'd1;
      end

      unique case (state)
        WAIT_SETTLE: begin
          state <= WAIT;
        end

        WAIT: begin
          if (start) begin
            iteration <= 3'd1;
            state     <= state_t'((iterations == 3'd0) ? PASS_SETUP : ITERATION_SETUP);
          end
        end

        ITERATION_SETUP: begin
          if (!run_found) begin
            state <= PASS_SETUP;
          end else if ((!phase && guard_clear && overlap_ok) || !tail_pending || same_parity) begin
            iteration        <= run_iteration;
            column           <= 5'd8 - 5'(margin);
            last_column      <= 5'd24 + 5'(margin);
            primed           <= 2'd1;
            above_row        <= run_centre - 5'd1;
            centre_row       <= run_centre;
            below_row        <= run_centre + 5'd1;
            iteration_index  <= run_iteration;
            above_ok         <= run_above_ok[run_iteration];
            below_ok         <= run_below_ok[run_iteration];
            iteration_column <= 5'd7 - 5'(margin);
            iteration_emit   <= 1'b0;
            tail_row         <= run_centre;
            tail_iteration   <= run_iteration;
            state            <= ITERATION_RUN;
            if (!phase && guard_clear && overlap_ok) begin
              upper_read_valid <= 1'b1;
              upper_issued     <= 1'b1;
            end else begin
              column       <= 5'd7 - 5'(margin);
              primed       <= 2'd0;
              upper_issued <= 1'b0;
            end
          end
        end

        ITERATION_RUN: begin
          if (!upper_issued) begin
            if (!phase && guard_clear) begin
              upper_read_valid <= 1'b1;
              upper_issued     <= 1'b1;
              iteration_column <= column;
              iteration_emit   <= primed == 2'd2;
              column           <= column + 5'd1;
              if (primed != 2'd2) begin
                primed <= primed + 2'd1;
              end
            end
          end else begin
            lower_read_valid <= 1'b1;
            upper_issued     <= 1'b0;
            if (iteration_column == last_column) begin
              iteration <= iteration + 3'd1;
              state     <= ITERATION_SETUP;
            end
          end
        end

        PASS_SETUP: begin
          if (!pass_row_valid && iterations == 3'd0) begin
            state <= DRAIN;
          end else if (!pass_row_valid) begin
            step  <= step + 12'd1;
            state <= WAIT_SETTLE;
          end else begin
            run_row       <= pass_row[11:0];
            column        <= 5'd8 - 5'(iterations);
            position      <= 5'd0;
            last_position <= 5'd15 + {1'b0, iterations, 1'b0};
            state         <= PASS_RUN;
            if (phase) begin
              own_read_valid  <= 1'b1;
              own_read_row    <= pass_row[11:0];
              own_read_column <= 5'd8 - 5'(iterations);
              position        <= 5'd1;
            end
          end
        end

        PASS_RUN: begin
          if (phase) begin
            own_read_valid  <= 1'b1;
            own_read_row    <= run_row;
            own_read_column <= pass_column;
            position        <= position + 5'd1;
            if (position == last_position) begin
              guard     <= 3'd4;
              pass_tail <= 4'd8;
              if (iterations == 3'd0) begin
                state <= DRAIN;
              end else begin
                step  <= step + 12'd1;
                state <= WAIT_SETTLE;
              end
            end
          end
        end

        DRAIN: begin
          if (!pass_busy && !mask_busy) begin
            step  <= step + 12'd1;
            state <= WAIT_SETTLE;
          end
        end

        default: state <= WAIT_SETTLE;
      endcase
    end
  end

endmodule
