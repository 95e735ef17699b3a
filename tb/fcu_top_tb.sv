// ============================================================================
// fcu_top_tb.sv
// Self-checking testbench of the whole unit
// ============================================================================

module fcu_top_tb;
  import fcu_pkg::*;

  localparam int CASE_DEPTH  = 32768;
  localparam int MAX_FRAMES  = 8;
  localparam int MAX_REPORTS = 8;

  // Edges from the core reset release to the first input ready: two
  // synchroniser stages, the release count of one stage per partition column
  // plus two, and the ready register.
  localparam int READY_EDGES = 2 + (NUM_PARTITIONS / 2 + 2) + 2;

  localparam logic [31:0] CTRL_ENABLE       = 32'h1;
  localparam logic [31:0] CTRL_IRQ_DONE_EN  = 32'h2;
  localparam logic [31:0] CTRL_IRQ_ERROR_EN = 32'h4;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real  period_ns     = 1.122;
  real  fab_period_ns = 2.5;
  logic core_clk      = 1'b0;
  logic fab_clk       = 1'b0;
  logic core_rst_n    = 1'b0;
  logic fab_rst_n     = 1'b0;

  logic         in_fwd_valid;
  logic [127:0] in_fwd_data;
  logic         in_fwd_ready;
  logic         in_bwd_valid;
  logic [127:0] in_bwd_data;
  logic         in_bwd_ready;
  logic         out_fwd_valid;
  logic [127:0] out_fwd_data;
  logic         out_fwd_ready;
  logic         out_bwd_valid;
  logic [127:0] out_bwd_data;
  logic         out_bwd_ready;

  logic         fab_hsel;
  logic [11:0]  fab_haddr;
  logic [1:0]   fab_htrans;
  logic         fab_hwrite;
  logic [2:0]   fab_hsize;
  logic [31:0]  fab_hwdata;
  logic         fab_hready;
  logic [31:0]  fab_hrdata;
  logic         fab_hreadyout;
  logic         fab_hresp;
  logic         fab_irq;

  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  fcu_top dut (.*);

  logic         ahb_hold = 1'b0;

  fcu_tb_ahb_master ahb (
    .clk       (fab_clk),
    .hold      (ahb_hold),
    .hsel      (fab_hsel),
    .haddr     (fab_haddr),
    .htrans    (fab_htrans),
    .hwrite    (fab_hwrite),
    .hsize     (fab_hsize),
    .hwdata    (fab_hwdata),
    .hready    (fab_hready),
    .hrdata    (fab_hrdata),
    .hreadyout (fab_hreadyout),
    .hresp     (fab_hresp)
  );

  // The core clock can be stopped low, which stretches one core cycle.
  bit core_clock_stopped = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      if (!core_clock_stopped || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    void'($value$plusargs("fab_period_ns=%f", fab_period_ns));
    forever #(fab_period_ns * 0.5 * 1ns) fab_clk = ~fab_clk;
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [127:0] input_fwd    [CASE_DEPTH];
  logic [127:0] input_bwd    [CASE_DEPTH];
  logic [127:0] expected_fwd [CASE_DEPTH];
  logic [127:0] expected_bwd [CASE_DEPTH];
  logic [31:0]  frame_config [7 * MAX_FRAMES];
  logic [31:0]  count_words  [6 + 2 * MAX_FRAMES];

  int frame_total = 0;
  int input_total [2];
  int output_total = 0;
  int junk [2];
  int output_start [MAX_FRAMES + 1];
  int input_start  [2][MAX_FRAMES + 1];
  int frame_oow    [MAX_FRAMES];
  int error_count  = 0;
  bit run_complete = 1'b0;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH ERROR t=%0t %s", $time, message);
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

  function automatic logic [127:0] input_beat(input int stream, input int index);
    return (stream == 0) ? input_fwd[index] : input_bwd[index];
  endfunction

  function automatic logic [127:0] expected_beat(input int stream, input int index);
    return (stream == 0) ? expected_fwd[index] : expected_bwd[index];
  endfunction

  function automatic int config_value(input int frame, input int field);
    return int'(frame_config[7 * frame + field]);
  endfunction

  // vector passes of one stripe row in each field at N iterations
  function automatic int row_vector_passes(input int iterations);
    return CORE_COLUMNS * (iterations + 1) + iterations * iterations + iterations;
  endfunction

  // The cases are laid out for one partition count and expect the outputs of
  // one iteration limit, so each size has its own folder.
  function automatic string case_folder();
    if (NUM_PARTITIONS == 6 && MAX_ITERATIONS == 5)
      return "tests/cases/top/";
    if (NUM_PARTITIONS == 8 && MAX_ITERATIONS == 6)
      return "tests/cases/top8/";
    return "";
  endfunction

  task automatic load_case(input string name);
    string directory;
    string files [6];
    int    handle;
    int    sum;

    if (case_folder() == "") begin
      fail($sformatf("no top cases for %0d partitions with N up to %0d", NUM_PARTITIONS, MAX_ITERATIONS));
      finish_run();
      return;
    end
    directory = {case_folder(), name, "/"};
    files = '{"config.hex", "counts.hex", "in_fwd.hex", "in_bwd.hex", "out_fwd.hex", "out_bwd.hex"};
    foreach (files[i]) begin
      handle = $fopen({directory, files[i]}, "r");
      if (handle == 0)
        fail($sformatf("case file %s%s is missing", directory, files[i]));
      else
        $fclose(handle);
    end
    if (error_count > 0) begin
      finish_run();
      return;
    end

    foreach (count_words[i])  count_words[i]  = '0;
    foreach (frame_config[i]) frame_config[i] = '0;
    $readmemh({directory, "counts.hex"}, count_words);
    $readmemh({directory, "config.hex"}, frame_config);

    frame_total    = int'(count_words[0]);
    input_total[0] = int'(count_words[1]);
    input_total[1] = int'(count_words[2]);
    output_total   = int'(count_words[3]);
    junk[0]        = int'(count_words[4]);
    junk[1]        = int'(count_words[5]);
    if (frame_total < 1 || frame_total > MAX_FRAMES || output_total < 1 || output_total > CASE_DEPTH
        || input_total[0] > CASE_DEPTH || input_total[1] > CASE_DEPTH) begin
      fail($sformatf("case %s has unusable counts", name));
      finish_run();
      return;
    end

    // frame boundaries
    output_start[0]   = 0;
    input_start[0][0] = junk[0];
    input_start[1][0] = junk[1];
    for (int f = 0; f < frame_total; f++) begin
      output_start[f + 1]   = output_start[f] + int'(count_words[6 + f]);
      input_start[0][f + 1] = input_start[0][f] + int'(count_words[6 + frame_total + f]);
      input_start[1][f + 1] = input_start[1][f] + int'(count_words[6 + frame_total + f]);
    end
    for (int s = 0; s < 2; s++)
      if (input_start[s][frame_total] != input_total[s])
        fail($sformatf("case %s: stream %0d has %0d beats, frames and junk add up to %0d",
                       name, s, input_total[s], input_start[s][frame_total]));
    if (output_start[frame_total] != output_total)
      fail($sformatf("case %s: %0d output beats, frames add up to %0d", name, output_total,
                     output_start[frame_total]));
    if (error_count > 0) begin
      finish_run();
      return;
    end

    $readmemh({directory, "in_fwd.hex"}, input_fwd);
    $readmemh({directory, "in_bwd.hex"}, input_bwd);
    $readmemh({directory, "out_fwd.hex"}, expected_fwd);
    $readmemh({directory, "out_bwd.hex"}, expected_bwd);

    // out-of-window vectors of each frame, both fields
    for (int f = 0; f < frame_total; f++) begin
      sum = 0;
      for (int i = output_start[f]; i < output_start[f + 1]; i++)
        for (int slot = 0; slot < 4; slot++)
          sum += int'(expected_fwd[i][32 * slot + 29]) + int'(expected_bwd[i][32 * slot + 29]);
      frame_oow[f] = sum;
    end

    $display("case %s: %0d frames, %0d/%0d input beats (junk %0d/%0d), %0d output beats per stream",
             name, frame_total, input_total[0], input_total[1], junk[0], junk[1], output_total);
    for (int f = 0; f < frame_total; f++)
      $display("  frame %0d: width %0d height %0d count %0d alpha %0d beta %0d low %0d fill %0d",
               f, config_value(f, 0), config_value(f, 1), config_value(f, 2), config_value(f, 3),
               config_value(f, 4), config_value(f, 5), config_value(f, 6));
  endtask

  // ==========================================================================
  // Beat decoding
  // ==========================================================================

  function automatic string beat_text(input logic [127:0] beat);
    string text;
    logic [31:0] slot;
    text = "";
    for (int i = 0; i < 4; i++) begin
      slot = beat[32 * i +: 32];
      text = {text, $sformatf(" [x %0d y %0d oow %0d w %0d sof %0d]", $signed(slot[13:0]),
                              $signed(slot[27:14]), slot[29], slot[31:30], slot[28])};
    end
    return text;
  endfunction

  function automatic int frame_of_output(input int index);
    for (int f = 0; f < frame_total; f++)
      if (index < output_start[f + 1])
        return f;
    return frame_total;
  endfunction

  // ==========================================================================
  // Stream state
  // ==========================================================================

  string  test_name         = "workload";
  int     seed              = 1;
  bit     checks_on         = 1'b0;
  bit     sources_on        = 1'b0;
  longint cycle             = 0;
  longint watchdog_cycles   = 0;
  int     core_reset_cycles = 0;
  int     fab_reset_cycles  = 0;
  int     reset_edges       = 0;
  int     release_edges     = 0;
  bit     ready_checked     = 1'b0;
  int     core_resets       = 0;
  int     fab_resets        = 0;
  int     reported          = 0;
  bit     stall_bwd         = 1'b0;
  int     stall_left        = 0;
  bit     measure           = 1'b0;
  int     measure_first     = 0;
  int     measure_last      = 0;
  longint measure_start     = 0;
  longint measure_end       = 0;

  logic [1:0]   source_valid    = '0;
  logic [127:0] source_data     [2];
  logic [1:0]   sink_ready      = '0;
  bit           offered         [2];
  logic [127:0] offered_data    [2];
  int           source_index    [2];
  int           handshakes      [2];
  int           sink_index      [2];
  bit           source_gaps     [2];
  bit           source_paused   [2];
  int           skip_request    [2];
  int           skip_limit      [2];
  int           mark_index      [2];
  int           mark_count      [2];
  int           hold_index      [2];
  bit           count_discards;
  int           discard_limit   [2];
  int           discarded       [2];
  bit           frame_search;
  bit           ready_held      [2];
  int           search_first    [2];
  int           frames_seen     [2][$];

  assign in_fwd_valid  = source_valid[0];
  assign in_fwd_data   = source_data[0];
  assign in_bwd_valid  = source_valid[1];
  assign in_bwd_data   = source_data[1];
  assign out_fwd_ready = sink_ready[0];
  assign out_bwd_ready = sink_ready[1];

  initial begin
    for (int s = 0; s < 2; s++) begin
      source_data[s]   = '0;
      offered[s]       = 1'b0;
      offered_data[s]  = '0;
      source_index[s]  = 0;
      handshakes[s]    = 0;
      sink_index[s]    = 0;
      source_gaps[s]   = 1'b0;
      source_paused[s] = 1'b0;
      skip_request[s]  = 0;
      skip_limit[s]    = 0;
      mark_index[s]    = -1;
      mark_count[s]    = 1;
      hold_index[s]    = -1;
      discard_limit[s] = 0;
      discarded[s]     = 0;
      input_total[s]   = 0;
      junk[s]          = 0;
    end
    count_discards = 1'b0;
    frame_search   = 1'b0;
    search_first   = '{0, 0};
    ready_held     = '{0, 0};
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  task automatic check_output(input int stream, input logic [127:0] beat);
    int          index;
    int          frame;
    logic [127:0] expected;
    string       name;

    name  = (stream == 0) ? "out_fwd" : "out_bwd";
    index = sink_index[stream];
    if (index >= output_total) begin
      fail($sformatf("%s: unexpected beat %0d:%s", name, index, beat_text(beat)));
      return;
    end
    // After a core reset that can cost whole frames, each start-of-frame beat
    // picks the next sent frame whose first beat it equals.
    if (frame_search && beat[28] === 1'b1) begin
      int found;
      found = -1;
      for (int f = search_first[stream]; f < frame_total && found < 0; f++)
        if (beat === expected_beat(stream, output_start[f]))
          found = f;
      if (found < 0) begin
        fail($sformatf("%s: frame starting with beat%s is none of the sent frames %0d to %0d", name,
                       beat_text(beat), search_first[stream], frame_total - 1));
      end else begin
        index                = output_start[found];
        sink_index[stream]   = index;
        search_first[stream] = found + 1;
        frames_seen[stream].push_back(found);
      end
    end

    frame    = frame_of_output(index);
    expected = expected_beat(stream, index);

    if (beat[28] !== (index == output_start[frame]))
      fail($sformatf("%s: start-of-frame bit %b on beat %0d of frame %0d", name, beat[28], index - output_start[frame],
                     frame));
    if ({beat[124], beat[92], beat[60]} !== 3'b000)
      fail($sformatf("%s: start-of-frame bit set in slots 1 to 3 of beat %0d", name, index));

    if (beat !== expected) begin
      if (reported < MAX_REPORTS) begin
        $display("BENCH MISMATCH %s beat %0d (frame %0d, beat %0d of the frame)", name, index, frame,
                 index - output_start[frame]);
        $display("  got     %s", beat_text(beat));
        $display("  expected%s", beat_text(expected));
      end
      reported++;
      fail($sformatf("%s beat %0d differs", name, index));
      if (reported >= MAX_REPORTS)
        finish_run();
    end
    sink_index[stream]++;
  endtask

  // output held while stalled
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
                   out_fwd_valid && !out_fwd_ready |=> out_fwd_valid && $stable(out_fwd_data))
    else fail("out_fwd valid or data changed while stalled");

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on)
                   out_bwd_valid && !out_bwd_ready |=> out_bwd_valid && $stable(out_bwd_data))
    else fail("out_bwd valid or data changed while stalled");

  // ==========================================================================
  // Core cycle engine
  // ==========================================================================

  always @(posedge core_clk) begin
    logic         ready;
    logic         valid;
    logic [127:0] data;

    cycle++;
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles: inputs %0d/%0d %0d/%0d, outputs %0d/%0d %0d/%0d", cycle,
                     source_index[0], input_total[0], source_index[1], input_total[1], sink_index[0],
                     output_total, sink_index[1], output_total));
      finish_run();
    end

    reset_edges = core_rst_n ? 0 : reset_edges + 1;

    // input ready after each core reset
    release_edges = core_rst_n ? release_edges + 1 : 0;
    if (!core_rst_n) begin
      ready_checked = 1'b0;
    end else if (!ready_checked && (in_fwd_ready === 1'b1 || in_bwd_ready === 1'b1
                                    || release_edges > READY_EDGES)) begin
      ready_checked = 1'b1;
      if (release_edges != READY_EDGES || in_fwd_ready !== !ready_held[0] || in_bwd_ready !== !ready_held[1])
        fail($sformatf("input ready %b/%b at edge %0d after the core reset release, expected %b/%b at edge %0d",
                       in_fwd_ready, in_bwd_ready, release_edges, !ready_held[0], !ready_held[1], READY_EDGES));
    end

    for (int s = 0; s < 2; s++) begin
      ready = (s == 0) ? in_fwd_ready : in_bwd_ready;
      valid = (s == 0) ? out_fwd_valid : out_bwd_valid;
      data  = (s == 0) ? out_fwd_data : out_bwd_data;

      // input handshake
      if (source_valid[s] && ready === 1'b1 && checks_on) begin
        if (!core_rst_n) begin
          fail($sformatf("input handshake on stream %0d in core reset", s));
        end else begin
          if (count_discards && source_index[s] < discard_limit[s])
            discarded[s]++;
          source_index[s]++;
          handshakes[s]++;
          offered[s] = 1'b0;
        end
      end

      // output beat
      if (valid === 1'b1 && sink_ready[s] && core_rst_n && checks_on)
        check_output(s, data);
      if (reset_edges >= 3 && checks_on && valid !== 1'b0)
        fail($sformatf("output valid on stream %0d in core reset", s));

      // next input beat
      if (skip_request[s] > 0) begin
        source_index[s] = (source_index[s] + skip_request[s] < skip_limit[s]) ?
                          source_index[s] + skip_request[s] : skip_limit[s];
        skip_request[s] = 0;
        offered[s]      = 1'b0;
      end
      if (!offered[s] && sources_on && !source_paused[s] && source_index[s] < input_total[s]
          && source_index[s] != hold_index[s] && !(source_gaps[s] && $urandom_range(1, 0) == 0)) begin
        offered[s]      = 1'b1;
        offered_data[s] = input_beat(s, source_index[s]);
        if (source_index[s] >= mark_index[s] && source_index[s] < mark_index[s] + mark_count[s])
          offered_data[s][28] = 1'b1;
      end
      source_valid[s] <= offered[s];
      source_data[s]  <= offered[s] ? offered_data[s] : '0;
    end

    // sinks
    if (stall_bwd) begin
      if (stall_left == 0 && $urandom_range(31, 0) == 0)
        stall_left = $urandom_range(500, 1);
      if (stall_left > 0)
        stall_left--;
      sink_ready[1] <= (stall_left == 0) && ($urandom_range(3, 0) != 0);
    end else begin
      sink_ready[1] <= 1'b1;
    end
    sink_ready[0] <= 1'b1;

    // figure window on out_fwd
    if (measure && measure_start == 0 && sink_index[0] >= measure_first)
      measure_start = cycle;
    if (measure && measure_end == 0 && sink_index[0] >= measure_last)
      measure_end = cycle;

    // core reset release
    if (core_reset_cycles > 0) begin
      core_reset_cycles--;
      if (core_reset_cycles == 0) begin
        core_rst_n <= 1'b1;
        core_resets++;
      end
    end
  end

  // ==========================================================================
  // Fabric reset release
  // ==========================================================================

  // The AHB master is let go one edge ahead, so that a queued transfer has its
  // address phase in the first cycle after fab_rst_n rises.
  always @(posedge fab_clk) begin
    if (fab_reset_cycles > 0) begin
      fab_reset_cycles--;
      if (fab_reset_cycles == 1)
        ahb_hold <= 1'b0;
      if (fab_reset_cycles == 0) begin
        fab_rst_n <= 1'b1;
        fab_resets++;
      end
    end
  end

  // Starts a fabric reset. A transfer posted before the release is driven in the first cycle after it.
  task automatic fab_reset_start(input int cycles);
    ahb.drain();
    @(posedge fab_clk);
    #(fab_period_ns * 0.4 * 1ns);
    fab_rst_n        = 1'b0;
    ahb_hold         = 1'b1;
    fab_reset_cycles = cycles;
  endtask

  task automatic fab_reset_wait(input int previous);
    wait (fab_resets == previous + 1);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    bit error;
    ahb.write(address, value, error);
    if (error)
      fail($sformatf("ERROR response on write of 0x%03h", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb.read(address, value, error);
    if (error)
      fail($sformatf("ERROR response on read of 0x%03h", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic expect_irq(input logic expected, input string what);
    repeat (4) @(posedge fab_clk);
    if (fab_irq !== expected)
      fail($sformatf("%s: fab_irq %b, expected %b", what, fab_irq, expected));
  endtask

  function automatic logic [31:0] frame_word(input int frame);
    return {5'd0, 11'(config_value(frame, 1)), 8'd0, 8'(config_value(frame, 0))};
  endfunction

  function automatic logic [31:0] thresh_word(input int frame);
    return {16'(config_value(frame, 4)), 8'd0, 8'(config_value(frame, 3))};
  endfunction

  function automatic logic [31:0] weight_word(input int frame);
    return {17'd0, 7'(config_value(frame, 6)), 1'b0, 7'(config_value(frame, 5))};
  endfunction

  // Writes are posted back to back so that address and data phases overlap.
  task automatic program_frame(input int frame);
    int          number [4];
    logic [31:0] ignored;
    bit          error;
    ahb.post(1'b1, REG_FRAME, frame_word(frame), 3'b010, number[0]);
    ahb.post(1'b1, REG_ITER, 32'(config_value(frame, 2)), 3'b010, number[1]);
    ahb.post(1'b1, REG_THRESH, thresh_word(frame), 3'b010, number[2]);
    ahb.post(1'b1, REG_WEIGHT, weight_word(frame), 3'b010, number[3]);
    for (int i = 0; i < 4; i++) begin
      ahb.finish(number[i], ignored, error);
      if (error)
        fail($sformatf("ERROR response while programming frame %0d", frame));
    end
  endtask

  task automatic expect_reset_values(input string what, input bit skip_thresh);
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_CTRL, 32'h0, what);
    reg_expect(REG_FRAME, 32'h0438_0078, what);
    reg_expect(REG_ITER, 32'(MAX_ITERATIONS), what);
    if (!skip_thresh)
      reg_expect(REG_THRESH, 32'h0100_0004, what);
    reg_expect(REG_WEIGHT, 32'h0000_2040, what);
    reg_expect(REG_IRQ_STATUS, 32'h0, what);
    reg_expect(REG_FRAMES, 32'h0, what);
    reg_expect(REG_DISCARDED, 32'h0, what);
    reg_expect(REG_OOW_COUNT, 32'h0, what);
  endtask

  // ==========================================================================
  // Run steps
  // ==========================================================================

  task automatic wait_outputs(input int index);
    wait (sink_index[0] >= index && sink_index[1] >= index);
  endtask

  task automatic wait_outputs_for(input int index, input int cycles, input string what);
    longint limit;
    limit = cycle + cycles;
    wait ((sink_index[0] >= index && sink_index[1] >= index) || cycle > limit);
    if (sink_index[0] < index || sink_index[1] < index) begin
      fail($sformatf("%s: output beats %0d/%0d of %0d after %0d cycles", what, sink_index[0], sink_index[1],
                     index, cycles));
      if (frame_search)
        $display("%s: frames out on out_fwd %p, on out_bwd %p", what, frames_seen[0], frames_seen[1]);
      finish_run();
    end
  endtask

  // The sources stop first, because the new case can be longer than the old
  // one and its beats would be sent from the old position.
  task automatic next_case(input string name);
    sources_on = 1'b0;
    wait (!offered[0] && !offered[1]);
    load_case(name);
    program_frame(0);
  endtask

  // Sends the loaded case again from its first input beat
  task automatic rewind_case();
    wait (!offered[0] && !offered[1]);
    for (int s = 0; s < 2; s++) begin
      source_index[s]  = 0;
      sink_index[s]    = 0;
      hold_index[s]    = -1;
      mark_index[s]    = -1;
      source_paused[s] = 1'b0;
      source_gaps[s]   = 1'b0;
      search_first[s]  = 0;
      frames_seen[s].delete();
    end
    count_discards = 1'b0;
    sources_on     = 1'b1;
  endtask

  // Asserts core_rst_n at 0.3 of the current core cycle, for the given
  // number of rising edges.
  task automatic core_reset_pulse(input int edges);
    int previous;
    previous = core_resets;
    #(period_ns * 0.3 * 1ns);
    core_rst_n        = 1'b0;
    core_reset_cycles = edges;
    wait (core_resets == previous + 1);
  endtask

  task automatic wait_core_ready();
    repeat (READY_EDGES + 4) @(posedge core_clk);
  endtask

  // each later frame programmed after the first output beat of the one before
  task automatic program_following_frames();
    for (int f = 1; f < frame_total; f++) begin
      wait (sink_index[0] > output_start[f - 1]);
      program_frame(f);
    end
  endtask

  task automatic check_end(input int frames, input bit check_irq);
    repeat (200) @(posedge core_clk);
    repeat (10) @(posedge fab_clk);
    for (int s = 0; s < 2; s++)
      if (source_index[s] != input_total[s])
        fail($sformatf("stream %0d: %0d of %0d input beats taken", s, source_index[s], input_total[s]));
    $display("input handshakes %0d fwd, %0d bwd; output beats %0d fwd, %0d bwd", handshakes[0],
             handshakes[1], sink_index[0], sink_index[1]);
    reg_expect(REG_STATUS, 32'h0, "idle at the end");
    reg_expect(REG_FRAMES, 32'(frames), "frames completed");
    reg_expect(REG_OOW_COUNT, 32'(frame_oow[frame_total - 1]), "out-of-window count of the last frame");
    if (check_irq) begin
      reg_expect(REG_IRQ_STATUS, 32'h1, "frame done");
      expect_irq(1'b1, "frame done with IRQ_DONE_EN");
    end
  endtask

  // Every frame computed after a reset joins both fields of one sent frame,
  // and the last frame comes out whole.
  task automatic check_pairing(input string what);
    repeat (50) @(posedge core_clk);
    $display("%s: frames out on out_fwd %p, on out_bwd %p", what, frames_seen[0], frames_seen[1]);
    if (frames_seen[0] != frames_seen[1])
      fail($sformatf("%s: out_fwd and out_bwd carry different frames", what));
    for (int s = 0; s < 2; s++)
      if (source_index[s] != input_total[s])
        fail($sformatf("%s: stream %0d: %0d of %0d input beats taken", what, s, source_index[s], input_total[s]));
  endtask

  task automatic start_core();
    core_reset_cycles = 10;
    wait (core_resets == 1);
    checks_on = 1'b1;
  endtask

  task automatic start_fabric();
    fab_reset_cycles = 6;
    wait (fab_resets == 1);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    string  case_name;
    real    rate;
    real    unit_floor;
    int     iterations;
    int     row_passes;
    longint work_cycles;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // runs
    //   run           case         covers
    //   workload      workload     full group of 300 rows, N = MAX_ITERATIONS at full rate,
    //                              vectors_per_kcycle over the middle half of the stripe,
    //                              group rows of 4 x NUM_PARTITIONS + 4 beats, BUSY
    //                              while a frame runs
    //   partial       partial      partial last group of four (4S+4 beats in, 4S out),
    //                              then one stripe of 2047 rows at N = MAX_ITERATIONS,
    //                              whose last steps run past row 2047
    //   cfg_change    cfg_change   next frame programmed while frame 0 is in the partitions
    //   misaligned    misaligned   junk ahead of both streams, DISCARDED, start-of-frame mark
    //   core_reset    cfg_change,  core reset in frame 0 with the streams misaligned,
    //                 pairing,     beat offered in the first cycle after it, frame 1 exact,
    //                              then frames A to D with a reset after the mark of A on
    //                 mark_count   in_fwd alone, and after the mark of B on in_fwd while
    //                              in_bwd still sends A, then frames A to H with a reset
    //                              after each of the marks of A to D on in_fwd alone, and
    //                              the same on in_bwd alone
    //   fab_reset     cfg_change   fabric reset in frame 0 and during a configuration
    //                              transfer, access in the first cycle after each reset
    //   short_reset   short_reset, core reset across one and two edges while frame 0
    //                 late_reset   leaves the unit, five cycles late in an eight-stripe
    //                              frame, then frame 1 exact
    //   backpressure  iter0        N = 0, bursts of stalls on out_bwd_ready alone
    //   edge_frame    edge_frame   two groups, halo outside both frame edges, streams
    //                              held between the groups with BUSY still set
    //   regs          iter0,       register reset values, fields, saturation, W1C,
    //                 status       fab_irq, ERROR on byte access, unmapped reads, then
    //                              DISCARDED, FRAMES, FRAME_DONE and OOW_COUNT kept over
    //                              a core reset just after the event
    //   stream_error  iter0        two marks in a row, the first cleared before the
    //                              second is reported (core clock stopped between)
    //   large         large        mismatch energy above 2^24 under the threshold

    case (test_name)
      "workload", "partial", "cfg_change", "misaligned", "edge_frame", "large":
        case_name = test_name;
      "core_reset", "fab_reset":
        case_name = "cfg_change";
      "short_reset":
        case_name = "short_reset";
      "backpressure", "regs", "stream_error":
        case_name = "iter0";
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
    $display("run %s, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, period_ns, fab_period_ns);
    load_case(case_name);
    // 40 cycles for each output beat, or where the partitions' work is the
    // longer (narrow, tall frames) four cycles for each vector pass of a
    // group row, against the 425 per 1000 cycles of the specification
    work_cycles = 0;
    for (int f = 0; f < frame_total; f++) begin
      work_cycles += 4 * longint'(row_vector_passes(config_value(f, 2)))
                     * longint'(config_value(f, 1))
                     * longint'((config_value(f, 0) + NUM_PARTITIONS - 1) / NUM_PARTITIONS);
    end
    watchdog_cycles = 30000 + ((work_cycles > 40 * longint'(output_total))
                               ? work_cycles : 40 * longint'(output_total));
    if (test_name inside {"backpressure", "core_reset", "fab_reset"})
      watchdog_cycles = 2 * watchdog_cycles;
    if (test_name == "short_reset")
      watchdog_cycles = 300000;

    ahb_hold = 1'b1;
    case (test_name)

      // ----------------------------------------------------------------------
      "regs": begin
        logic [31:0] value;
        logic [31:0] count_before;
        bit          error;
        int          number;
        int          resets;
        string       what;

        // first access after the fabric reset, core still in reset
        ahb.post(1'b0, REG_ID, '0, 3'b010, number);
        start_fabric();
        ahb.finish(number, value, error);
        if (error || value !== ID_VALUE)
          fail($sformatf("read of ID in the first cycle after reset gave 0x%08h", value));
        repeat (20) @(posedge fab_clk);
        reg_expect(REG_STATUS, 32'h2, "core in reset");
        start_core();
        repeat (50) @(posedge core_clk);
        reg_expect(REG_STATUS, 32'h0, "core out of reset");
        expect_reset_values("reset value", 1'b0);

        // fields and reserved bits
        reg_write(REG_FRAME, 32'hFFFF_FFFF);
        reg_expect(REG_FRAME, 32'h07FF_00FF, "FRAME fields");
        reg_write(REG_THRESH, 32'hFFFF_FFFF);
        reg_expect(REG_THRESH, 32'hFFFF_00FF, "THRESH fields");
        reg_write(REG_THRESH, 32'h1234_0056);
        reg_expect(REG_THRESH, 32'h1234_0056, "THRESH value");
        reg_write(REG_WEIGHT, 32'hFFFF_FFFF);
        reg_expect(REG_WEIGHT, 32'h0000_7F7F, "WEIGHT fields");
        reg_write(REG_CTRL, 32'hFFFF_FFF6);
        reg_expect(REG_CTRL, 32'h0000_0006, "CTRL fields");
        reg_write(REG_CTRL, 32'h0);

        // saturation
        reg_write(REG_ITER, 32'(MAX_ITERATIONS - 1));
        reg_expect(REG_ITER, 32'(MAX_ITERATIONS - 1), "ITER below the limit");
        reg_write(REG_ITER, 32'h7);
        reg_expect(REG_ITER, 32'(MAX_ITERATIONS), "ITER 7 saturates");
        reg_write(REG_ITER, 32'hFFFF_FFF0);
        reg_expect(REG_ITER, 32'h0, "ITER 0 with reserved bits");
        reg_write(REG_WEIGHT, 32'h0000_1503);
        reg_expect(REG_WEIGHT, 32'h0000_1508, "LOW 3 saturates");
        reg_write(REG_WEIGHT, 32'h0000_0009);
        reg_expect(REG_WEIGHT, 32'h0000_0009, "LOW 9");

        // read-only registers ignore writes
        reg_write(REG_ID, 32'h0);
        reg_write(REG_STATUS, 32'hFFFF_FFFF);
        reg_write(REG_FRAMES, 32'hFFFF_FFFF);
        reg_write(REG_DISCARDED, 32'hFFFF_FFFF);
        reg_write(REG_OOW_COUNT, 32'hFFFF_FFFF);
        reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
        reg_expect(REG_ID, ID_VALUE, "ID after write");
        reg_expect(REG_STATUS, 32'h0, "STATUS after write");
        reg_expect(REG_FRAMES, 32'h0, "FRAMES after write");
        reg_expect(REG_DISCARDED, 32'h0, "DISCARDED after write");
        reg_expect(REG_OOW_COUNT, 32'h0, "OOW_COUNT after write");
        reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C of nothing");

        // unmapped addresses
        reg_expect(12'h02C, 32'h0, "unmapped");
        reg_expect(12'h030, 32'h0, "unmapped");
        reg_expect(12'h400, 32'h0, "unmapped");
        reg_expect(12'hFFC, 32'h0, "unmapped");

        // byte accesses get ERROR and change nothing
        ahb.write(REG_THRESH, 32'hAAAA_AAAA, error, 3'b000);
        if (!error)
          fail("byte write got no ERROR response");
        ahb.read(REG_ID, value, error, 3'b000);
        if (!error)
          fail("byte read got no ERROR response");
        reg_expect(REG_THRESH, 32'h1234_0056, "THRESH after byte write");

        // write in the first cycle after a fabric reset
        resets = fab_resets;
        fab_reset_start(5);
        ahb.post(1'b1, REG_THRESH, 32'h0123_0045, 3'b010, number);
        fab_reset_wait(resets);
        ahb.finish(number, value, error);
        if (error)
          fail("write in the first cycle after fabric reset got ERROR");
        reg_expect(REG_THRESH, 32'h0123_0045, "write in the first cycle after fabric reset");
        expect_reset_values("after fabric reset", 1'b1);

        // one frame with a start-of-frame mark on a later beat
        program_frame(0);
        reg_write(REG_CTRL, CTRL_ENABLE);
        mark_index[0] = (input_start[0][1] - input_start[0][0] > 37) ? input_start[0][0] + 37 : input_start[0][0] + 1;
        sources_on = 1'b1;
        wait (sink_index[0] > 0);
        reg_expect(REG_STATUS, 32'h1, "BUSY during the frame");
        wait_outputs(output_total);
        repeat (200) @(posedge core_clk);

        reg_expect(REG_IRQ_STATUS, 32'h3, "frame done and stream error");
        expect_irq(1'b0, "no interrupt enabled");
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_IRQ_DONE_EN);
        expect_irq(1'b1, "IRQ_DONE_EN");
        reg_write(REG_IRQ_STATUS, 32'h1);
        reg_expect(REG_IRQ_STATUS, 32'h2, "FRAME_DONE cleared");
        expect_irq(1'b0, "FRAME_DONE cleared");
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_IRQ_ERROR_EN);
        expect_irq(1'b1, "IRQ_ERROR_EN");
        reg_write(REG_IRQ_STATUS, 32'h0);
        reg_expect(REG_IRQ_STATUS, 32'h2, "write of 0 to IRQ_STATUS");
        expect_irq(1'b1, "write of 0 to IRQ_STATUS");
        reg_write(REG_IRQ_STATUS, 32'h2);
        reg_expect(REG_IRQ_STATUS, 32'h0, "STREAM_ERROR cleared");
        expect_irq(1'b0, "STREAM_ERROR cleared");
        check_end(1, 1'b0);
        reg_expect(REG_DISCARDED, {16'(junk[1]), 16'(junk[0])}, "discarded beats");

        // four discarded beats on in_fwd, then a core reset d cycles later
        next_case("status");
        for (int delay = 0; delay <= 14; delay++) begin
          reg_read(REG_DISCARDED, count_before);
          rewind_case();
          source_index     = '{1, input_total[1]};
          hold_index       = '{5, -1};
          wait (source_index[0] == 5);
          repeat (delay) @(posedge core_clk);
          core_reset_pulse(4);
          wait_core_ready();
          repeat (10) @(posedge fab_clk);
          reg_expect(REG_DISCARDED, count_before + 32'd4,
                     $sformatf("four discarded beats, core reset %0d cycles after the last", delay));
        end

        // W 1, H 1, N 0 frame, then a core reset d cycles after its last output beat
        for (int delay = 0; delay <= 3; delay++) begin
          reg_write(REG_IRQ_STATUS, 32'h1);
          reg_read(REG_FRAMES, count_before);
          rewind_case();
          wait_outputs(output_total);
          repeat (delay) @(posedge core_clk);
          core_reset_pulse(4);
          wait_core_ready();
          repeat (10) @(posedge fab_clk);
          what = $sformatf("frame delivered, core reset %0d cycles after its last output beat", delay);
          reg_expect(REG_FRAMES, count_before + 32'd1, what);
          reg_expect(REG_IRQ_STATUS, 32'h1, what);
          reg_expect(REG_OOW_COUNT, 32'(frame_oow[0]), what);
        end
      end

      // ----------------------------------------------------------------------
      "stream_error": begin
        logic [31:0] value;
        int          first_mark;
        int          polls;

        start_fabric();
        start_core();
        program_frame(0);
        reg_write(REG_CTRL, CTRL_ENABLE);
        first_mark    = input_start[0][0] + 37;
        mark_index[0] = first_mark;
        mark_count[0] = 2;
        sources_on    = 1'b1;

        // The beat two places after the second mark is taken one cycle after
        // that mark leaves the scheduler, while the status word of the first
        // mark is still crossing. The core clock is stopped there, so the first
        // error can be seen and cleared before the second one is reported.
        wait (source_index[0] == first_mark + 4);
        core_clock_stopped = 1'b1;
        polls = 0;
        do begin
          reg_read(REG_IRQ_STATUS, value);
          polls++;
        end while (value[1] !== 1'b1 && polls < 100);
        if (value[1] !== 1'b1)
          fail("first start-of-frame mark not reported with the core clock stopped");
        reg_write(REG_IRQ_STATUS, 32'h2);
        reg_expect(REG_IRQ_STATUS, 32'h0, "STREAM_ERROR cleared with the core clock stopped");
        repeat (10) @(posedge fab_clk);
        core_clock_stopped = 1'b0;

        wait_outputs(output_total);
        check_end(1, 1'b0);
        reg_expect(REG_IRQ_STATUS, 32'h3, "second start-of-frame mark reported after the clear");
      end

      // ----------------------------------------------------------------------
      "core_reset": begin
        start_fabric();
        start_core();
        sources_on     = 1'b1;
        source_gaps[1] = 1'b1;
        program_frame(0);
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_IRQ_DONE_EN);
        wait (source_index[0] >= input_start[0][0] + 16);
        program_frame(1);
        wait (source_index[0] >= (input_start[0][0] + input_start[0][1]) / 2);

        // reset with the forward stream ahead
        source_paused[1] = 1'b1;
        repeat (20) @(posedge core_clk);
        #(period_ns * 0.3 * 1ns);
        core_rst_n = 1'b0;
        $display("core reset at input beats %0d fwd, %0d bwd, output beat %0d", source_index[0],
                 source_index[1], sink_index[0]);
        sink_index[0]     = output_start[1];
        sink_index[1]     = output_start[1];
        source_gaps[1]    = 1'b0;
        source_paused[1]  = 1'b0;
        skip_limit[0]     = input_start[0][1];
        skip_request[0]   = 7;
        discard_limit[0]  = input_start[0][1];
        discard_limit[1]  = input_start[1][1];
        count_discards    = 1'b1;
        core_reset_cycles = 6;
        wait (core_resets == 2);

        wait_outputs(output_total);
        $display("discarded after the reset: %0d fwd, %0d bwd", discarded[0], discarded[1]);
        check_end(1, 1'b1);
        reg_expect(REG_DISCARDED, {16'(discarded[1]), 16'(discarded[0])}, "discarded beats");

        // mark of frame A taken on in_fwd alone
        next_case("pairing");
        rewind_case();
        frame_search     = 1'b1;
        source_paused[1] = 1'b1;
        for (int i = 0; i < 200 && source_index[0] == 0; i++)
          @(posedge core_clk);
        $display("core reset with %0d fwd and %0d bwd beats of frame A taken", source_index[0], source_index[1]);
        core_reset_pulse(4);
        source_paused[1] = 1'b0;
        wait_outputs_for(output_total, 40000, "frames B to D after a reset between the marks of A");
        check_pairing("reset between the marks of A");

        // mark of frame B taken on in_fwd while in_bwd still sends A
        rewind_case();
        wait (source_index[1] == input_start[1][1] - 2);
        source_paused[1] = 1'b1;
        for (int i = 0; i < 200 && source_index[0] <= input_start[0][1]; i++)
          @(posedge core_clk);
        $display("core reset with in_fwd at beat %0d and in_bwd at beat %0d, frame B starts at %0d",
                 source_index[0], source_index[1], input_start[0][1]);
        core_reset_pulse(4);
        source_paused[1] = 1'b0;
        wait_outputs_for(output_total, 40000, "frames after a reset between the marks of B");
        check_pairing("reset between the marks of B");

        // marks of frames A to D taken on one stream alone, one core reset
        // after each, first on in_fwd and then on in_bwd
        next_case("mark_count");
        for (int ahead = 0; ahead < 2; ahead++) begin
          rewind_case();
          source_paused[1 - ahead] = 1'b1;
          for (int frame = 0; frame < 4; frame++) begin
            for (int i = 0; i < 200 && source_index[ahead] <= input_start[ahead][frame]; i++)
              @(posedge core_clk);
            $display("core reset %0d with stream %0d at beat %0d, frame %0d starts at %0d", frame + 1, ahead,
                     source_index[ahead], frame, input_start[ahead][frame]);
            repeat (5) @(posedge core_clk);
            // three lost marks hold the stream ahead until the other has discarded one
            ready_held[ahead] = frame >= 2;
            core_reset_pulse(4);
          end
          wait_core_ready();
          if ((ahead == 0 ? in_fwd_ready : in_bwd_ready) !== 1'b0)
            fail($sformatf("stream %0d ready high with three of its marks lost", ahead));
          ready_held[ahead]        = 1'b0;
          source_paused[1 - ahead] = 1'b0;
          wait_outputs_for(output_total, 10000, "frames after four resets between the marks");
          check_pairing("four resets between the marks");
        end
        frame_search = 1'b0;
      end

      // ----------------------------------------------------------------------
      "short_reset": begin
        int offsets [10] = '{590, 530, 470, 410, 350, 290, 230, 170, 110, 50};
        int delays  [3]  = '{2012, 2092, 2119};
        longint first;
        longint span;

        start_fabric();
        start_core();
        program_frame(0);
        reg_write(REG_CTRL, CTRL_ENABLE);

        // reference timing of frame 0, W 3, H 8, N 0
        rewind_case();
        hold_index = '{input_start[0][1], input_start[1][1]};
        wait (source_index[0] > 0);
        first = cycle;
        wait_outputs_for(output_start[1], 40000, "frame 0 without reset");
        span = cycle - first;
        hold_index = '{-1, -1};
        wait_outputs_for(output_total, 40000, "frame 1 without reset");
        $display("frame 0 ends %0d cycles after its first input beat", span);

        // one and two edges of reset while frame 0 leaves the unit
        foreach (offsets[i]) begin
          for (int edges = 1; edges <= 2; edges++) begin
            rewind_case();
            hold_index = '{input_start[0][1], input_start[1][1]};
            wait (source_index[0] > 0);
            first = cycle;
            wait (cycle >= first + span - offsets[i]);
            core_reset_pulse(edges);
            sink_index = '{output_start[1], output_start[1]};
            wait_core_ready();
            hold_index = '{-1, -1};
            wait_outputs_for(output_total, 40000,
                             $sformatf("frame after a core reset of %0d edges %0d cycles before the end of frame 0",
                                       edges, offsets[i]));
          end
        end

        // five cycles of reset late in an eight-stripe frame, N one below the limit
        next_case("late_reset");
        foreach (delays[i]) begin
          rewind_case();
          hold_index = '{input_start[0][1], input_start[1][1]};
          wait (source_index[0] > 0);
          first = cycle;
          wait (cycle >= first + delays[i]);
          $display("core reset %0d cycles after the first beat, output beat %0d", delays[i], sink_index[0]);
          core_reset_pulse(5);
          sink_index = '{output_start[1], output_start[1]};
          wait_core_ready();
          hold_index = '{-1, -1};
          wait_outputs_for(output_total, 40000,
                           $sformatf("frame after a core reset %0d cycles into frame 0", delays[i]));
        end
        check_pairing("after the last reset");
        reg_expect(REG_STATUS, 32'h0, "idle at the end");
      end

      // ----------------------------------------------------------------------
      "fab_reset": begin
        logic [31:0] value;
        bit          error;
        int          number;
        int          resets;
        bit          started;

        start_fabric();
        start_core();
        sources_on = 1'b1;
        program_frame(0);
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_IRQ_DONE_EN);

        // reset in the middle of frame 0
        wait (sink_index[0] >= output_start[1] / 2 && sink_index[0] > 0);
        $display("fabric reset at output beat %0d", sink_index[0]);
        resets = fab_resets;
        fab_reset_start(5);
        ahb.post(1'b1, REG_THRESH, thresh_word(1), 3'b010, number);
        fab_reset_wait(resets);
        ahb.finish(number, value, error);
        if (error)
          fail("write in the first cycle after fabric reset got ERROR");
        reg_expect(REG_THRESH, thresh_word(1), "write in the first cycle after fabric reset");
        expect_reset_values("after fabric reset", 1'b1);

        // frame 0 completes and frame 1 waits for ENABLE
        wait_outputs(output_start[1]);
        repeat (2000) @(posedge core_clk);
        if (sink_index[0] != output_start[1] || sink_index[1] != output_start[1])
          fail("frame 1 came out without ENABLE");
        if (source_index[0] > input_start[0][1] + 2 || source_index[1] > input_start[1][1] + 2)
          fail("frame 1 input taken without ENABLE");

        // fabric reset during the configuration transfer of frame 1
        program_frame(1);
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_IRQ_DONE_EN);
        resets = fab_resets;
        fab_reset_start(4);
        ahb.post(1'b0, REG_ID, '0, 3'b010, number);
        fab_reset_wait(resets);
        ahb.finish(number, value, error);
        if (error || value !== ID_VALUE)
          fail($sformatf("read of ID in the first cycle after fabric reset gave 0x%08h", value));
        repeat (1000) @(posedge core_clk);
        started = source_index[0] > input_start[0][1] + 2 && source_index[1] > input_start[1][1] + 2;
        if (started) begin
          $display("frame 1 started from the transfer before the reset");
        end else begin
          $display("frame 1 discarded with the transfer, programmed again");
          program_frame(1);
          reg_write(REG_CTRL, CTRL_ENABLE | CTRL_IRQ_DONE_EN);
        end

        wait_outputs(output_total);
        check_end(1, 1'b0);
      end

      // ----------------------------------------------------------------------
      default: begin
        int group_beats;

        start_fabric();
        start_core();
        group_beats = 4 * ((config_value(0, 0) < NUM_PARTITIONS) ? config_value(0, 0) : NUM_PARTITIONS)
                      * config_value(0, 1);
        if (test_name == "edge_frame")
          for (int s = 0; s < 2; s++)
            hold_index[s] = input_start[s][0] + group_beats + 4 * config_value(0, 1);
        sources_on = 1'b1;
        stall_bwd  = (test_name == "backpressure");
        // middle half of the stripe
        if (test_name == "workload") begin
          measure       = 1'b1;
          measure_first = (config_value(0, 1) / 4) * 4 * NUM_PARTITIONS;
          measure_last  = (3 * config_value(0, 1) / 4) * 4 * NUM_PARTITIONS;
        end
        program_frame(0);
        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_IRQ_DONE_EN);
        fork
          program_following_frames();
        join_none
        if (test_name == "workload") begin
          wait (sink_index[0] > 0);
          reg_expect(REG_STATUS, 32'h1, "BUSY during the frame");
        end

        // Both streams stop after the first group, so that every partition
        // and the merge run dry while the frame is still open.
        if (test_name == "edge_frame") begin
          wait_outputs(group_beats);
          repeat (300) @(posedge core_clk);
          reg_expect(REG_STATUS, 32'h1, "BUSY with the streams held between groups");
          hold_index = '{-1, -1};
        end
        wait_outputs(output_total);
        check_end(frame_total, 1'b1);
        reg_expect(REG_DISCARDED, {16'(junk[1]), 16'(junk[0])}, "discarded beats");

        if (measure) begin
          if (config_value(0, 0) != NUM_PARTITIONS || measure_end <= measure_start
              || measure_last <= measure_first) begin
            fail("no steady-state window for the figure");
          end else begin
            iterations = config_value(0, 2);
            row_passes = row_vector_passes(iterations);
            unit_floor = NUM_PARTITIONS * CORE_COLUMNS * 425.0 / real'(row_passes);
            rate       = 4000.0 * real'(measure_last - measure_first) / real'(measure_end - measure_start);
            $display("steady state: %0d output beats in %0d cycles", measure_last - measure_first,
                     measure_end - measure_start);
            $display("FIGURE vectors_per_kcycle %0.1f", rate);
            $display("vector passes per 1000 cycles in each partition: %0.1f",
                     rate * real'(row_passes) / real'(NUM_PARTITIONS * CORE_COLUMNS));
            if (rate < 279.3)
              fail("vectors_per_kcycle below 279.3");

            // 425 vector passes per 1000 cycles in every partition
            if (rate < unit_floor)
              fail($sformatf("vectors_per_kcycle %0.1f below the unit rate of %0.1f", rate, unit_floor));
          end
        end
      end
    endcase

    run_complete = 1'b1;
    finish_run();
  end

endmodule
