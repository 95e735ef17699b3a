// ============================================================================
// fcu_partition_tb.sv
// Self-checking testbench of one partition
// ============================================================================

module fcu_partition_tb;
  import fcu_pkg::*;

  localparam int CASE_DEPTH     = 8192;
  localparam int RESULT_CREDITS = 32;
  localparam int ROW_RESULTS    = CORE_COLUMNS;
  localparam int MAX_REPORTS    = 8;
  localparam int MAX_CASES      = 8;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  real  period_ns  = 1.122;
  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;

  logic                      fill_valid      = 1'b0;
  logic                      fill_ready;
  logic [FILL_DATA_BITS-1:0] fill_data       = '0;
  logic [FILL_TAG_BITS-1:0]  fill_tag        = '0;
  logic                      res_valid;
  logic                      res_ready       = 1'b0;
  logic [RES_DATA_BITS-1:0]  res_data;
  logic [RES_TAG_BITS-1:0]   res_tag;
  logic [2:0]                cfg_iterations  = '0;
  logic [7:0]                cfg_alpha       = '0;
  logic [15:0]               cfg_beta        = '0;
  logic [6:0]                cfg_low_weight  = '0;
  logic [6:0]                cfg_fill_weight = '0;
  logic                      sts_busy;
  logic [1:0]                sts_oow_count;
  logic                      scan_en         = 1'b0;
  logic                      scan_mode       = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in         = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;

  fcu_partition dut (.*);

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5 * 1ns) core_clk = ~core_clk;
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [63:0] fill_memory   [CASE_DEPTH];
  logic [63:0] result_memory [CASE_DEPTH];
  logic [31:0] config_words  [5];
  logic [31:0] count_words   [3];
  logic [31:0] case_config   [MAX_CASES][5];
  int          fill_end      [MAX_CASES];
  int          result_end    [MAX_CASES];

  int case_total     = 0;
  int fill_total     = 0;
  int result_total   = 0;
  int stripe_total   = 0;
  int expected_flags = 0;
  int error_count    = 0;
  bit run_complete   = 1'b0;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH ERROR t=%0t %s", $time, message);
  endtask

  // A case is loaded behind the ones already held, so that several cases can
  // run back to back without a reset.
  task automatic load_case(input string name);
    string directory;
    string files [4];
    int    handle;
    int    missing;
    int    fills;
    int    results;
    int    stripes;

    directory = {"tests/cases/partition/", name, "/"};
    files = '{"config.hex", "counts.hex", "fill.hex", "result.hex"};
    missing = 0;
    foreach (files[i]) begin
      handle = $fopen({directory, files[i]}, "r");
      if (handle == 0) begin
        fail($sformatf("case file %s%s is missing", directory, files[i]));
        missing++;
      end else begin
        $fclose(handle);
      end
    end
    if (missing > 0) begin
      finish_run();
      return;
    end

    foreach (config_words[i]) config_words[i] = '0;
    foreach (count_words[i])  count_words[i]  = '0;
    $readmemh({directory, "config.hex"}, config_words);
    $readmemh({directory, "counts.hex"}, count_words);
    fills   = int'(count_words[0]);
    results = int'(count_words[1]);
    stripes = int'(count_words[2]);
    if (fills <= 0 || fill_total + fills > CASE_DEPTH || results <= 0 || result_total + results > CASE_DEPTH
        || stripes <= 0 || case_total >= MAX_CASES) begin
      fail($sformatf("case %s has unusable counts %0d %0d %0d", name, fills, results, stripes));
      finish_run();
      return;
    end
    $readmemh({directory, "fill.hex"}, fill_memory, fill_total, fill_total + fills - 1);
    $readmemh({directory, "result.hex"}, result_memory, result_total, result_total + results - 1);

    for (int i = result_total; i < result_total + results; i++)
      expected_flags += int'(result_memory[i][28]) + int'(result_memory[i][RESULT_BITS + 28]);
    fill_total   += fills;
    result_total += results;
    stripe_total += stripes;

    case_config[case_total] = config_words;
    fill_end[case_total]    = fill_total;
    result_end[case_total]  = result_total;
    case_total++;

    $display("case %s: %0d fill beats, %0d results, %0d stripes, N %0d alpha %0d beta %0d low %0d fill %0d",
             name, fills, results, stripes, config_words[0], config_words[1],
             config_words[2], config_words[3], config_words[4]);
  endtask

  task automatic clear_cases();
    case_total     = 0;
    fill_total     = 0;
    result_total   = 0;
    stripe_total   = 0;
    expected_flags = 0;
  endtask

  task automatic apply_config(input int index);
    cfg_iterations  = 3'(case_config[index][0]);
    cfg_alpha       = 8'(case_config[index][1]);
    cfg_beta        = 16'(case_config[index][2]);
    cfg_low_weight  = 7'(case_config[index][3]);
    cfg_fill_weight = 7'(case_config[index][4]);
  endtask

  task automatic finish_run();
    $finish;
  endtask

  // The verdict is printed here so that it stays the last line, because
  // other processes can still print in the time step that calls $finish.
  final begin
    if (run_complete && error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
  end

  // ==========================================================================
  // Result decoding
  // ==========================================================================

  function automatic string result_text(input logic [63:0] beat);
    logic [RESULT_BITS-1:0] forward;
    logic [RESULT_BITS-1:0] backward;
    forward  = beat[RESULT_BITS-1:0];
    backward = beat[2*RESULT_BITS-1:RESULT_BITS];
    return $sformatf("tag %b fwd x %0d y %0d flag %0d w %0d bwd x %0d y %0d flag %0d w %0d",
                     beat[63:62],
                     $signed(forward[13:0]), $signed(forward[27:14]), forward[28], forward[30:29],
                     $signed(backward[13:0]), $signed(backward[27:14]), backward[28], backward[30:29]);
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================

  string test_name   = "workload";
  int    seed        = 1;
  bit    fill_gaps   = 1'b0;
  bit    credit_gaps = 1'b0;
  bit    reset_test  = 1'b0;
  bit    measure     = 1'b0;

  // traffic state, counted from the last reset
  bit          traffic_on      = 1'b0;
  int          fill_limit      = 0;
  int          result_limit    = 0;
  int          reset_cycles    = 0;
  bit          reset_previous  = 1'b1;
  int          reset_edges     = 0;
  int          reset_count     = 0;
  longint      cycle           = 0;
  longint      watchdog_cycles = 0;
  int          fill_index      = 0;
  int          fill_credits    = 0;
  int          fill_accepted   = 0;
  int          fill_returned   = 0;
  int          fill_pause      = 0;
  int          result_index    = 0;
  int          result_grants   = 0;
  int          credit_pause    = 0;
  int          oow_total       = 0;
  int          reported        = 0;
  longint      last_fill_cycle = 0;
  longint      measure_start   = 0;
  longint      measure_end     = 0;
  int          stripe_row      = 0;
  int          window_rows[$];
  longint      window_passes   = 0;
  logic [63:0] got_beat;

  task automatic restart_counts();
    fill_index    = 0;
    fill_credits  = FILL_CREDITS;
    fill_accepted = 0;
    fill_returned = 0;
    fill_pause    = 0;
    result_index  = 0;
    result_grants = 0;
    credit_pause  = 0;
    oow_total     = 0;
  endtask

  // Vector passes of one field in the step that reads out a stripe row. Work
  // on a row outside the stripe is skipped, so the last steps of a stripe run
  // fewer passes than the 16(N+1) + N^2 + N of a full step. The bench takes
  // the stripe row and height from the row marks of the result beats.
  function automatic int readout_step_passes(input int row, input int rows, input int iterations);
    int step;
    int passes;
    step   = row + (iterations == 0 ? 8 : 13 + 2 * iterations);
    passes = 0;

    // pass 0
    if (step - 8 >= 0 && step - 8 < rows)
      passes += CORE_COLUMNS + 2 * iterations;

    // iterations
    for (int k = 1; k <= iterations; k++)
      if (step - 13 - 2 * k >= 0 && step - 13 - 2 * k < rows)
        passes += CORE_COLUMNS + 2 * (iterations - k);
    return passes;
  endfunction

  // ==========================================================================
  // Cycle engine
  // ==========================================================================

  always @(posedge core_clk) begin
    cycle++;
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles, %0d of %0d results, %0d of %0d fill beats",
                     cycle, result_index, result_total, fill_index, fill_total));
      finish_run();
    end

    // outputs after reset edges, status one cycle later
    if (reset_edges >= 1) begin
      if (res_valid !== 1'b0)
        fail("res_valid high in reset");
      if (fill_ready !== 1'b0)
        fail("fill_ready high in reset");
    end
    if (reset_edges >= 2 && sts_busy !== 1'b0)
      fail("sts_busy high in reset");

    // result beats and fill credits from the partition
    if (traffic_on && reset_cycles == 0 && reset_previous) begin
      if (res_valid === 1'b1) begin
        got_beat = {res_tag, res_data};
        if (result_index >= result_grants)
          fail($sformatf("result beat %0d sent without a credit (%0d granted)", result_index, result_grants));
        if (result_index >= result_total) begin
          fail($sformatf("unexpected result beat %0d: %s", result_index, result_text(got_beat)));
        end else if (got_beat !== result_memory[result_index]) begin
          if (reported < MAX_REPORTS) begin
            $display("BENCH MISMATCH result %0d (row %0d column %0d)", result_index,
                     result_index / ROW_RESULTS, result_index % ROW_RESULTS + HALO_COLUMNS);
            $display("  got      %s", result_text(got_beat));
            $display("  expected %s", result_text(result_memory[result_index]));
          end
          reported++;
          fail($sformatf("result %0d differs", result_index));
          if (reported >= MAX_REPORTS)
            finish_run();
        end

        // stripe rows of the measured results
        if (measure && result_index % ROW_RESULTS == 0) begin
          stripe_row = (res_tag[0] === 1'b1) ? 0 : stripe_row + 1;
          if (result_index >= 8 * ROW_RESULTS && result_index < result_total - 8 * ROW_RESULTS)
            window_rows.push_back(stripe_row);
        end
        if (measure && res_tag[1] === 1'b1 && result_index % ROW_RESULTS == ROW_RESULTS - 1) begin
          foreach (window_rows[i])
            window_passes += readout_step_passes(window_rows[i], stripe_row + 1, int'(cfg_iterations));
          window_rows.delete();
        end

        result_index++;
        if (measure && result_index == 8 * ROW_RESULTS + 1)
          measure_start = cycle;
        if (measure && result_index == result_total - 8 * ROW_RESULTS + 1)
          measure_end = cycle;
      end

      if (fill_ready === 1'b1) begin
        if (fill_returned >= fill_accepted)
          fail($sformatf("fill credit %0d returned for %0d beats", fill_returned + 1, fill_accepted));
        fill_returned++;
        fill_credits++;
      end

      oow_total += int'(sts_oow_count);

      if (fill_index == fill_limit && result_index < result_limit && cycle > last_fill_cycle + 4
          && sts_busy !== 1'b1)
        fail($sformatf("sts_busy low with %0d results still to come", result_limit - result_index));
    end

    // beats and credits taken by the partition at this edge
    if (traffic_on && reset_cycles == 0 && core_rst_n) begin
      if (res_ready)
        result_grants++;
      if (fill_valid)
        fill_accepted++;
    end

    // reset control
    reset_previous = core_rst_n;
    reset_edges    = core_rst_n ? 0 : reset_edges + 1;
    if (reset_cycles > 0) begin
      reset_cycles--;
      core_rst_n <= 1'b0;
      fill_valid <= 1'b0;
      res_ready  <= 1'b0;
      if (reset_cycles == 0) begin
        core_rst_n <= 1'b1;
        reset_count++;
        restart_counts();
      end
    end else if (!traffic_on) begin
      fill_valid <= 1'b0;
      res_ready  <= 1'b0;
    end

    // next fill beat and result credit
    if (traffic_on && (reset_cycles == 0)) begin
      if (fill_gaps && fill_pause == 0 && $urandom_range(15, 0) == 0)
        fill_pause = $urandom_range(60, 1);
      if (fill_pause > 0) begin
        fill_pause--;
        fill_valid <= 1'b0;
      end else if (fill_credits > 0 && fill_index < fill_limit) begin
        fill_valid <= 1'b1;
        fill_tag   <= fill_memory[fill_index][63:56];
        fill_data  <= fill_memory[fill_index][55:0];
        fill_index++;
        fill_credits--;
        last_fill_cycle = cycle;
      end else begin
        fill_valid <= 1'b0;
      end

      if (credit_gaps && credit_pause == 0 && $urandom_range(63, 0) == 0)
        credit_pause = $urandom_range(400, 1);
      if (credit_pause > 0) begin
        credit_pause--;
        res_ready <= 1'b0;
      end else if (credit_gaps) begin
        res_ready <= (result_grants - result_index) < RESULT_CREDITS && $urandom_range(15, 0) == 0;
      end else begin
        res_ready <= (result_grants - result_index) < RESULT_CREDITS;
      end
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    string case_names[$];
    bit    known;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // runs
    //   run            cases           covers
    //   workload       workload        N = 6 at full rate, vector_passes_per_kcycle
    //   iter0          iter0           pass 0 and read-out alone (N = 0)
    //   edges          edges           first and last stripe rows, stripe change
    //   upward         upward          pass-0 reads far up next to iterated rows
    //   occluded_band  occluded_band   zero-weight fill spreading over a wide band
    //   pan            pan             uniform pan beyond the window, flag copied
    //   conflict       conflict        bank-conflict stress
    //   stalls         workload        random gaps on fill and on result credits
    //   sequence       five cases      N changed between stripes without a reset, result
    //                                  credits banked across each change, fill gaps
    //   reset          workload        core reset in mid-traffic, then reset_tail
    //   short_stripes  short_n3,       stripes of 1 to 6 rows, steps without work between
    //                  short_n4,       the last pass 0 and the first iteration run, halo
    //                  short_n1        columns in frame

    known = 1'b1;
    case (test_name)
      "workload": begin
        case_names = '{"workload"};
        measure    = 1'b1;
      end
      "iter0", "edges", "upward", "occluded_band", "pan", "conflict":
        case_names = '{test_name};
      "stalls": begin
        case_names  = '{"workload"};
        fill_gaps   = 1'b1;
        credit_gaps = 1'b1;
      end
      "sequence": begin
        case_names = '{"workload", "iter0", "edges", "iter0", "pan"};
        fill_gaps  = 1'b1;
      end
      "reset": begin
        case_names = '{"workload"};
        reset_test = 1'b1;
      end
      "short_stripes":
        case_names = '{"short_n3", "short_n4", "short_n1"};
      default:
        known = 1'b0;
    endcase
    if (!known) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
    $display("run %s, core_clk %0.3f ns", test_name, period_ns);

    foreach (case_names[i])
      load_case(case_names[i]);
    apply_config(0);
    fill_limit      = fill_end[0];
    result_limit    = result_end[0];
    watchdog_cycles = 20000 * case_total + 80 * longint'(result_total) + 20 * longint'(fill_total);
    if (fill_gaps || credit_gaps)
      watchdog_cycles = 2 * watchdog_cycles;

    // reset, then traffic from the first cycle after it
    repeat (2) @(posedge core_clk);
    traffic_on   = 1'b1;
    reset_cycles = 8;
    wait (reset_count == 1);

    if (reset_test) begin
      wait (result_index >= 3 * ROW_RESULTS);
      @(negedge core_clk);
      $display("core reset after %0d results and %0d fill beats", result_index, fill_index);
      reset_cycles = 5;
      @(negedge core_clk);
      clear_cases();
      load_case("reset_tail");
      apply_config(0);
      fill_limit      = fill_end[0];
      result_limit    = result_end[0];
      watchdog_cycles = cycle + 20000 + 80 * longint'(result_total) + 20 * longint'(fill_total);
      wait (reset_count == 2);
    end

    // The configuration changes only once every result of the case before has
    // come back. The credits granted meanwhile stay banked in the partition.
    for (int i = 1; i < case_total; i++) begin
      wait (result_index >= result_end[i - 1]);
      @(negedge core_clk);
      apply_config(i);
      fill_limit   = fill_end[i];
      result_limit = result_end[i];
    end

    wait (result_index >= result_total);
    repeat (100) @(posedge core_clk);

    // end of run
    if (fill_credits != FILL_CREDITS)
      fail($sformatf("%0d of %0d fill credits back at the end", fill_credits, FILL_CREDITS));
    if (sts_busy !== 1'b0)
      fail("sts_busy still high at the end");
    if (oow_total != expected_flags)
      fail($sformatf("sts_oow_count adds up to %0d, results carry %0d flags", oow_total, expected_flags));
    $display("%0d results, %0d fill beats, %0d credits returned, %0d out-of-window vectors",
             result_index, fill_accepted, fill_returned, oow_total);

    // steady-state figure
    if (measure) begin
      real rate;
      real passes;
      if (measure_end <= measure_start || window_passes == 0 || window_rows.size() != 0) begin
        fail("no steady-state window for the figure");
      end else begin
        rate   = real'(result_total - 16 * ROW_RESULTS) / real'(measure_end - measure_start);
        passes = real'(window_passes) / real'(result_total - 16 * ROW_RESULTS);
        $display("steady state: %0d results, %0d vector passes in %0d cycles", result_total - 16 * ROW_RESULTS,
                 window_passes, measure_end - measure_start);
        $display("FIGURE vector_passes_per_kcycle %0.1f", rate * passes * 1000.0);
        if (rate * passes * 1000.0 < 425.0)
          fail("vector_passes_per_kcycle below 425");
      end
    end

    run_complete = 1'b1;
    finish_run();
  end

endmodule
