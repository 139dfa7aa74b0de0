// ============================================================================
// ranohira_dsp_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module ranohira_dsp_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam real     RING_PERIOD_NS     = 40.0;
  localparam real     RING_OFFSET_NS     = 13.7;
  localparam int      RING_LATENCY       = 1;
  localparam int      HISTORY            = 256;
  localparam int      WORD_MAX           = 4096;
  localparam int      STOP_MAX           = 64;
  localparam int      QUEUE_MAX          = 16384;
  localparam int      SETTLE_RING_CYCLES = 40;
  localparam int      FAIL_LIMIT         = 12;
  localparam realtime WATCHDOG_NS        = 1_500_000.0;
  localparam logic [32:0] MISSING        = 33'h1_0000_0000;

  localparam logic [2:0] NODE             = 3'd1;
  localparam logic [2:0] REG_CONTROL      = 3'd0;
  localparam logic [2:0] REG_STATUS       = 3'd1;
  localparam logic [2:0] REG_START_ADDR   = 3'd2;
  localparam logic [2:0] REG_BREAK0       = 3'd3;
  localparam logic [2:0] REG_BREAK1       = 3'd4;

  localparam logic [15:0] CMD_START  = 16'd1;
  localparam logic [15:0] CMD_HALT   = 16'd2;
  localparam logic [15:0] CMD_RESUME = 16'd3;
  localparam logic [15:0] CMD_LOAD   = 16'd4;

  localparam logic [15:0] ST_HALTED         = 16'h0001;
  localparam logic [15:0] ST_STARTED        = 16'h0002;
  localparam logic [15:0] ST_STOP_HALT_OP   = 16'h0004;
  localparam logic [15:0] ST_STOP_BREAK0    = 16'h0008;
  localparam logic [15:0] ST_STOP_BREAK1    = 16'h0010;
  localparam logic [15:0] ST_STOP_RING      = 16'h0020;
  localparam logic [15:0] ST_RESUME_IGNORED = 16'h0040;
  localparam logic [15:0] ST_REFUSED        = 16'h0080;
  localparam logic [15:0] ST_LOADER_OPEN    = 16'h0100;
  localparam logic [15:0] ST_LOADER_BUSY    = 16'h0200;

  localparam int TRAFFIC_STEADY  = 0;
  localparam int TRAFFIC_RANDOM  = 1;
  localparam int TRAFFIC_STREAMS = 2;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic        core_clk       = 1'b0;
  logic        core_rst_n     = 1'b1;
  logic        host_valid     = 1'b0;
  logic [31:0] host_data      = '0;
  logic        host_ready;
  logic        sample_valid   = 1'b0;
  logic [31:0] sample_data    = '0;
  logic        sample_ready;
  logic        result_ready   = 1'b0;
  logic        result_valid;
  logic [31:0] result_data;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b1;
  logic        ring_in_valid  = 1'b0;
  logic [7:0]  ring_in_data   = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en        = 1'b0;
  logic        scan_mode      = 1'b0;
  logic [7:0]  scan_in        = '0;
  logic [7:0]  scan_out;

  ranohira_dsp dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .host_valid     (host_valid),
    .host_data      (host_data),
    .host_ready     (host_ready),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_ready   (sample_ready),
    .result_ready   (result_ready),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------
  string test_name     = "";
  int    seed          = 0;
  logic  seeded        = 1'b0;
  real   core_period_ns = 8.333;
  int    traffic       = TRAFFIC_STEADY;
  int    fail_count    = 0;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.333;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // Odd offset keeps the ring edges away from the core edges at the start.
  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------
  function automatic void fail(input string what);
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, what, $realtime);
    fail_count++;
    if (fail_count >= FAIL_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, fail_count);
      $fatal(1, "testbench failures");
    end
  endfunction

  function automatic void check_equal(input string what, input logic [31:0] seen,
                                      input logic [31:0] expected);
    if (seen !== expected)
      fail($sformatf("%s: expected %h, seen %h", what, expected, seen));
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $fatal(1, "watchdog");
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  localparam int RANDOM_MAIN   = 0;
  localparam int RANDOM_HOST   = 1;
  localparam int RANDOM_SAMPLE = 2;
  localparam int RANDOM_RESULT = 3;
  localparam int RANDOM_RING   = 4;

  logic [31:0] random_state [5] = '{32'h1234_5679, 32'h2468_ace1, 32'h1357_9bdf, 32'hfdb9_7531,
                                    32'h0f1e_2d3c};

  // One xorshift stream for each driver, so that no driver shifts the pattern of another.
  function automatic logic [31:0] random_word(input int stream);
    logic [31:0] value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic logic [7:0] random_byte(input int stream);
    logic [31:0] value;
    value = random_word(stream);
    return value[7:0];
  endfunction

  function automatic logic [15:0] random_half(input int stream);
    logic [31:0] value;
    value = random_word(stream);
    return value[15:0];
  endfunction

  function automatic int pick(input int stream, input int low, input int high);
    logic [31:0] value;
    value = random_word(stream);
    return low + int'(value % (high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------
  string       case_name = "";
  logic [32:0] case_words   [0:15];
  logic [32:0] host_words   [0:WORD_MAX];
  logic [32:0] sample_words [0:WORD_MAX];
  logic [32:0] result_words [0:WORD_MAX];
  logic [32:0] stop_words   [0:STOP_MAX];
  int          host_total, sample_total, result_total, stop_total;
  logic [15:0] case_start_addr, case_break0, case_break1, case_status;
  int          case_macs, case_marker_first, case_marker_second, case_cycles;
  int          run_limit;
  logic [15:0] stop_flag         = ST_STOP_BREAK0;
  int          stops_expected    = 0;
  int          break_clear_after = -1;

  function automatic logic complete_file(input string file, input int count,
                                         input logic last_missing, input logic first_missing);
    if (count > 0 && first_missing) begin
      fail($sformatf("%s/%s holds fewer than %0d words", case_name, file, count));
      return 1'b0;
    end
    if (!last_missing) begin
      fail($sformatf("%s/%s does not hold %0d words", case_name, file, count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    logic  ok;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++) case_words[i] = MISSING;
    for (int i = 0; i <= WORD_MAX; i++) begin
      host_words[i]   = MISSING;
      sample_words[i] = MISSING;
      result_words[i] = MISSING;
    end
    for (int i = 0; i <= STOP_MAX; i++) stop_words[i] = MISSING;

    $readmemh({folder, "case.hex"}, case_words);
    for (int i = 0; i < 12; i++)
      if (case_words[i][32]) begin
        fail($sformatf("%scase.hex has no word %0d", folder, i));
        $fatal(1, "case file missing");
      end
    case_start_addr    = case_words[0][15:0];
    host_total         = int'(case_words[1][31:0]);
    sample_total       = int'(case_words[2][31:0]);
    result_total       = int'(case_words[3][31:0]);
    case_break0        = case_words[4][15:0];
    case_break1        = case_words[5][15:0];
    stop_total         = int'(case_words[6][31:0]);
    case_status        = case_words[7][15:0];
    case_macs          = int'(case_words[8][31:0]);
    case_marker_first  = int'(case_words[9][31:0]);
    case_marker_second = int'(case_words[10][31:0]);
    case_cycles        = int'(case_words[11][31:0]);
    if (host_total > WORD_MAX || sample_total > WORD_MAX || result_total > WORD_MAX ||
        stop_total > STOP_MAX) begin
      fail($sformatf("%scase.hex counts exceed the bench arrays", folder));
      $fatal(1, "case file too large");
    end

    $readmemh({folder, "host.hex"}, host_words);
    if (sample_total > 0) $readmemh({folder, "samples.hex"}, sample_words);
    if (result_total > 0) $readmemh({folder, "results.hex"}, result_words);
    if (stop_total > 0) $readmemh({folder, "stops.hex"}, stop_words);
    ok = complete_file("host.hex", host_total, host_words[host_total][32], host_words[0][32]);
    ok &= complete_file("samples.hex", sample_total, sample_words[sample_total][32],
                        sample_words[0][32]);
    ok &= complete_file("results.hex", result_total, result_words[result_total][32],
                        result_words[0][32]);
    ok &= complete_file("stops.hex", stop_total, stop_words[stop_total][32], stop_words[0][32]);
    if (!ok) $fatal(1, "case file incomplete");
    map_host_words();

    run_limit = 20_000 + 60 * case_cycles + 40 * sample_total;
    stop_flag         = ST_STOP_BREAK0;
    stops_expected    = stop_total;
    break_clear_after = -1;
    $display("case %s: %0d host words, %0d samples, %0d results, %0d stops, %0d cycles",
             name, host_total, sample_total, result_total, stop_total, case_cycles);
  endtask

  // --------------------------------------------------------------------------
  // SRAM words loaded since the last core reset
  // --------------------------------------------------------------------------
  // A core reset leaves every SRAM undefined, so a program may start only on
  // words that the host has written since.
  localparam int MEMORY_SPAN = 1024;

  int   word_target [0:WORD_MAX];
  bit   loaded      [0:5*MEMORY_SPAN-1];

  // SRAM word of each host word of the case, -1 for headers and dropped words
  function automatic void map_host_words();
    int memory;
    int index;
    int remaining;
    remaining = 0;
    for (int i = 0; i < host_total; i++) begin
      word_target[i] = -1;
      if (remaining == 0) begin
        memory    = int'(host_words[i][31:29]);
        index     = int'(host_words[i][28:19]);
        remaining = int'(host_words[i][18:8]);
      end else begin
        if (memory == 0) word_target[i] = index;
        else if (memory <= 4) word_target[i] = memory * MEMORY_SPAN + (index % 512);
        index = (index + 1) % MEMORY_SPAN;
        remaining--;
      end
    end
  endfunction

  function automatic string memory_name(input int memory);
    case (memory)
      0:       return "program";
      1:       return "table A";
      2:       return "table B";
      3:       return "bank 0";
      default: return "bank 1";
    endcase
  endfunction

  function automatic void forget_memories();
    foreach (loaded[i]) loaded[i] = 1'b0;
  endfunction

  function automatic void mark_loaded(input int first, input int last);
    for (int i = first; i < last; i++)
      if (word_target[i] >= 0) loaded[word_target[i]] = 1'b1;
  endfunction

  function automatic void check_loaded(input string what);
    int missing;
    int first;
    missing = 0;
    first   = 0;
    for (int i = 0; i < host_total; i++)
      if (word_target[i] >= 0 && !loaded[word_target[i]]) begin
        if (missing == 0) first = word_target[i];
        missing++;
      end
    if (missing > 0)
      fail($sformatf("%s: %0d words of %s not loaded since the last core reset, first %s word %0d",
                     what, missing, case_name, memory_name(first / MEMORY_SPAN),
                     first % MEMORY_SPAN));
  endfunction

  // --------------------------------------------------------------------------
  // Core clock cycle count
  // --------------------------------------------------------------------------
  int core_cycle = 0;

  always @(posedge core_clk) core_cycle = core_cycle + 1;

  // --------------------------------------------------------------------------
  // Host port driver
  // --------------------------------------------------------------------------
  logic [31:0] host_queue [0:QUEUE_MAX-1];
  int          host_count      = 0;
  int          host_index      = 0;
  int          host_limit      = 0;
  int          host_gap        = 0;
  logic        host_ready_seen = 1'b0;

  always @(negedge core_clk) begin : host_driver
    if (host_valid && host_ready_seen) begin
      host_index = host_index + 1;
      host_valid = 1'b0;
    end
    host_ready_seen = host_ready;
    if (!host_valid && host_index < host_limit) begin
      if (host_gap > 0) host_gap--;
      else begin
        host_valid = 1'b1;
        host_data  = host_queue[host_index];
        host_gap   = (seeded && pick(RANDOM_HOST, 0, 2) == 0) ? pick(RANDOM_HOST, 1, 4) : 0;
      end
    end
    if (!host_valid) host_data = random_word(RANDOM_HOST);
  end

  function automatic void host_append(input logic [31:0] word);
    if (host_count >= QUEUE_MAX) begin
      fail("host queue overflow");
      return;
    end
    host_queue[host_count] = word;
    host_count++;
  endfunction

  function automatic logic [31:0] host_header(input int memory, input int index, input int count);
    return {3'(memory), 10'(index), 11'(count), 8'h00};
  endfunction

  task automatic host_flush();
    int waited;
    host_limit = host_count;
    waited = 0;
    while ((host_index < host_limit || host_valid) && waited < 100_000) begin
      @(negedge core_clk);
      waited++;
    end
    if (host_index < host_limit)
      fail($sformatf("host port took %0d of %0d words", host_index, host_limit));
    repeat (8) @(negedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Sample port driver
  // --------------------------------------------------------------------------
  int   sample_index      = 0;
  int   sample_limit      = 0;
  int   sample_gap        = 0;
  logic sample_ready_seen = 1'b0;
  logic sample_drop       = 1'b0;

  function automatic int sample_next_gap();
    case (traffic)
      TRAFFIC_RANDOM:  return (pick(RANDOM_SAMPLE, 0, 3) == 0) ? pick(RANDOM_SAMPLE, 1, 6) : 0;
      TRAFFIC_STREAMS: return (pick(RANDOM_SAMPLE, 0, 2) == 0) ? pick(RANDOM_SAMPLE, 1, 20) : 0;
      default:         return 0;
    endcase
  endfunction

  always @(negedge core_clk) begin : sample_driver
    if (sample_valid && sample_ready_seen) begin
      sample_index = sample_index + 1;
      sample_valid = 1'b0;
    end
    sample_ready_seen = sample_ready;
    if (sample_drop) begin
      sample_valid = 1'b0;
      sample_index = 0;
      sample_limit = 0;
      sample_gap   = 0;
      sample_drop  = 1'b0;
    end
    if (!sample_valid && sample_index < sample_limit) begin
      if (sample_gap > 0) sample_gap--;
      else begin
        sample_valid = 1'b1;
        sample_data  = sample_words[sample_index][31:0];
        sample_gap   = sample_next_gap();
      end
    end
    if (!sample_valid) sample_data = random_word(RANDOM_SAMPLE);
  end

  // --------------------------------------------------------------------------
  // Result port monitor and ready driver
  // --------------------------------------------------------------------------
  logic        core_judging       = 1'b0;
  logic        core_reset_sampled = 1'b0;
  logic        result_valid_seen  = 1'b0;
  logic [31:0] result_data_seen   = '0;
  logic        result_armed       = 1'b0;
  logic        result_disarm      = 1'b0;
  logic        result_ready_force = 1'b0;
  logic        result_hold        = 1'b0;
  int          result_count       = 0;
  int          result_low_stretch = 0;
  int          marker_first_cycle = 0;
  int          marker_second_cycle = 0;
  int          last_result_cycle  = 0;
  logic        running_check      = 1'b0;
  int          running_begin      = 0;
  int          running_end        = 0;

  function automatic void take_result(input logic [31:0] word);
    if (!result_armed) begin
      fail($sformatf("result word %h transferred with no run expecting it", word));
      return;
    end
    if (result_count >= result_total) begin
      fail($sformatf("extra result word %h after the %0d expected", word, result_total));
      return;
    end
    if (word !== result_words[result_count][31:0]) begin
      fail($sformatf("%s result %0d: expected %h, seen %h", case_name, result_count,
                     result_words[result_count][31:0], word));
    end
    if (result_count == case_marker_first) marker_first_cycle = core_cycle;
    if (result_count == case_marker_second) marker_second_cycle = core_cycle;
    last_result_cycle = core_cycle;
    result_count++;
  endfunction

  function automatic logic result_next_ready();
    case (traffic)
      TRAFFIC_RANDOM: return pick(RANDOM_RESULT, 0, 3) != 0;
      TRAFFIC_STREAMS: begin
        if (result_low_stretch > 0) begin
          result_low_stretch--;
          return 1'b0;
        end
        if (pick(RANDOM_RESULT, 0, 23) == 0) begin
          result_low_stretch = pick(RANDOM_RESULT, 8, 48);
          return 1'b0;
        end
        return pick(RANDOM_RESULT, 0, 7) != 0;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(negedge core_clk) begin : result_monitor
    core_judging = core_reset_sampled;
    if (core_judging) begin
      // transfer at the edge just passed
      if (result_valid_seen && result_ready) take_result(result_data_seen);
      else if (result_valid_seen && core_rst_n) begin
        if (!result_valid)
          fail("result_valid dropped without a transfer");
        else if (result_data !== result_data_seen)
          fail($sformatf("result_data changed from %h to %h while waiting for result_ready",
                         result_data_seen, result_data));
      end

      if (!core_rst_n) begin
        if (host_ready !== 1'b0) fail("host_ready high during core reset");
        if (sample_ready !== 1'b0) fail("sample_ready high during core reset");
        if (result_valid !== 1'b0) fail("result_valid high during core reset");
      end

      // the core runs while results of this stretch are still owed
      if (running_check && host_ready === 1'b1 && result_count >= running_begin &&
          result_count < running_end - 4)
        fail($sformatf("host_ready high while the core runs (%0d results)", result_count));
    end
    if (result_disarm) begin
      result_armed  = 1'b0;
      result_disarm = 1'b0;
    end
    if (!core_rst_n) core_reset_sampled = 1'b1;
    result_valid_seen = result_valid;
    result_data_seen  = result_data;
    result_ready = (result_next_ready() || result_ready_force) && !result_hold;
    result_ready_force = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Ring recorder and forwarding checker
  // --------------------------------------------------------------------------
  int         ring_cycle          = 0;
  logic       ring_judging        = 1'b0;
  logic       ring_out_judging    = 1'b0;
  int         ring_guard          = 0;
  logic       ring_mask_packet    = 1'b0;
  int         frame_position      = 0;
  logic       frame_served        = 1'b0;
  logic       frame_write         = 1'b0;
  logic       in_valid_history    [0:HISTORY-1];
  logic [7:0] in_data_history     [0:HISTORY-1];
  logic       in_masked_history   [0:HISTORY-1];
  int         in_position_history [0:HISTORY-1];
  logic       in_served_history   [0:HISTORY-1];
  logic       in_write_history    [0:HISTORY-1];
  logic       out_valid_history   [0:HISTORY-1];
  logic [7:0] out_data_history    [0:HISTORY-1];

  initial
    for (int i = 0; i < HISTORY; i++) begin
      in_valid_history[i]    = 1'b0;
      in_data_history[i]     = '0;
      in_masked_history[i]   = 1'b1;
      in_position_history[i] = 0;
      in_served_history[i]   = 1'b0;
      in_write_history[i]    = 1'b0;
      out_valid_history[i]   = 1'b0;
      out_data_history[i]    = '0;
    end

  always @(posedge ring_clk) begin : ring_recorder
    int slot;
    ring_cycle = ring_cycle + 1;
    slot = ring_cycle % HISTORY;
    in_valid_history[slot] = ring_in_valid;
    in_data_history[slot]  = ring_in_data;
    if (!ring_rst_n) begin
      ring_judging     = 1'b1;
      ring_guard       = 4;
      ring_mask_packet = 1'b1;
      frame_position   = 0;
    end else if (ring_guard > 0) begin
      ring_guard--;
      ring_mask_packet = 1'b1;
    end else if (!ring_in_valid) ring_mask_packet = 1'b0;
    in_masked_history[slot] = ring_mask_packet || !ring_judging;

    // packet framing as the node sees it
    if (!ring_in_valid || !ring_rst_n) frame_position = 0;
    else begin
      if (frame_position == 0) begin
        frame_served = ring_in_data[7:5] == NODE && !ring_in_data[4];
        frame_write  = ring_in_data[3];
      end
      in_position_history[slot] = frame_position;
      in_served_history[slot]   = frame_served;
      in_write_history[slot]    = frame_write;
      frame_position = (frame_position == 2) ? 0 : frame_position + 1;
    end
  end

  always @(negedge ring_clk) begin : ring_checker
    int         slot;
    logic [7:0] expected;
    logic       compare;
    out_valid_history[ring_cycle % HISTORY] = ring_out_valid;
    out_data_history[ring_cycle % HISTORY]  = ring_out_data;
    slot = (ring_cycle - RING_LATENCY + 1 + HISTORY) % HISTORY;
    if (ring_out_judging) begin
      if (!ring_rst_n) begin
        if (ring_out_valid !== 1'b0) fail("ring_out_valid high during ring reset");
      end else if (in_masked_history[slot]) begin
        if (ring_out_valid === 1'b1 && !in_valid_history[slot])
          fail($sformatf("ring_out byte %h sent with no byte on ring_in", ring_out_data));
      end else if (ring_out_valid !== in_valid_history[slot]) begin
        fail($sformatf("ring_out_valid %b, expected %b one cycle after ring_in",
                       ring_out_valid, in_valid_history[slot]));
      end else if (ring_out_valid) begin
        expected = in_data_history[slot];
        compare  = 1'b1;
        if (in_position_history[slot] == 0 && in_served_history[slot]) expected[4] = 1'b1;
        else if (in_position_history[slot] != 0 && in_served_history[slot] &&
                 !in_write_history[slot])
          compare = 1'b0;
        if (compare && ring_out_data !== expected)
          fail($sformatf("ring_out byte %h, expected %h (packet byte %0d)", ring_out_data,
                         expected, in_position_history[slot]));
      end
    end
    if (ring_judging && ring_cycle > RING_LATENCY + 1) ring_out_judging = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Ring master
  // --------------------------------------------------------------------------
  int settle_from = 0;

  // Drives the bytes on consecutive cycles, then one idle cycle.
  task automatic ring_send(input logic [7:0] bytes [6], input int length, output int first);
    @(negedge ring_clk);
    first = ring_cycle + 1;
    for (int i = 0; i < length; i++) begin
      if (i > 0) @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = random_byte(RANDOM_RING);
  endtask

  task automatic ring_response(input int first, input int length, output logic [7:0] bytes [6],
                               output logic valid);
    // step past the checker, which records ring_out at the same edge
    while (ring_cycle < first + length + RING_LATENCY) @(negedge ring_clk);
    #1;
    valid = 1'b1;
    for (int i = 0; i < length; i++) begin
      valid &= out_valid_history[(first + i + RING_LATENCY - 1) % HISTORY];
      bytes[i] = out_data_history[(first + i + RING_LATENCY - 1) % HISTORY];
    end
  endtask

  function automatic logic [7:0] ring_header(input logic [2:0] node, input logic done,
                                             input logic write, input logic [2:0] register);
    return {node, done, write, register};
  endfunction

  task automatic ring_packet(input logic [7:0] header, input logic [15:0] value,
                             input int length, output logic [7:0] reply [6]);
    logic [7:0] bytes [6];
    int         first;
    logic       valid;
    bytes = '{header, value[7:0], value[15:8], 8'h00, 8'h00, 8'h00};
    ring_send(bytes, length, first);
    ring_response(first, length, reply, valid);
  endtask

  task automatic ring_write(input logic [2:0] register, input logic [15:0] value);
    logic [7:0] reply [6];
    ring_packet(ring_header(NODE, 1'b0, 1'b1, register), value, 3, reply);
  endtask

  task automatic ring_read(input logic [2:0] register, output logic [15:0] value);
    logic [7:0] bytes [6];
    logic [7:0] reply [6];
    logic [7:0] header;
    int         first;
    logic       valid;
    header = ring_header(NODE, 1'b0, 1'b0, register);
    bytes  = '{header, random_byte(RANDOM_RING), random_byte(RANDOM_RING), 8'h00, 8'h00, 8'h00};
    ring_send(bytes, 3, first);
    ring_response(first, 3, reply, valid);
    value = {reply[2], reply[1]};
    if (!valid)
      fail($sformatf("no reply to the read of ring register %0d", register));
    else if (reply[0] !== (header | 8'h10))
      fail($sformatf("read of ring register %0d: reply header %h, expected %h", register,
                     reply[0], header | 8'h10));
  endtask

  task automatic ring_command(input logic [15:0] code);
    ring_write(REG_CONTROL, code);
    settle_from = ring_cycle;
  endtask

  // Two CONTROL writes on consecutive cycles.
  task automatic ring_command_pair(input logic [15:0] first_code, input logic [15:0] second_code);
    logic [7:0] bytes [6];
    logic [7:0] reply [6];
    logic [7:0] header;
    int         first;
    logic       valid;
    header = ring_header(NODE, 1'b0, 1'b1, REG_CONTROL);
    bytes  = '{header, first_code[7:0], first_code[15:8], header, second_code[7:0],
               second_code[15:8]};
    ring_send(bytes, 6, first);
    ring_response(first, 6, reply, valid);
    settle_from = ring_cycle;
  endtask

  // A CONTROL write, then ring_rst_n low from offset cycles after the edge that takes its last
  // byte, for length cycles.
  task automatic ring_command_into_reset(input logic [15:0] code, input int offset,
                                         input int length);
    logic [7:0] bytes [3];
    logic [7:0] header;
    header = ring_header(NODE, 1'b0, 1'b1, REG_CONTROL);
    bytes  = '{header, code[7:0], code[15:8]};
    for (int i = 0; i < 3; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
    end
    @(posedge ring_clk);
    if (offset == 0) begin
      #(RING_PERIOD_NS / 4.0);
      ring_rst_n = 1'b0;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = random_byte(RANDOM_RING);
    if (offset > 0) begin
      repeat (offset) @(posedge ring_clk);
      #(RING_PERIOD_NS / 4.0);
      ring_rst_n = 1'b0;
    end
    ring_cycles(length);
    ring_reset_release();
    settle_from = ring_cycle;
  endtask

  task automatic ring_expect(input logic [2:0] register, input logic [15:0] expected,
                             input string what);
    logic [15:0] value;
    ring_read(register, value);
    check_equal($sformatf("%s, ring register %0d", what, register), 32'(value), 32'(expected));
  endtask

  // Status copies lag the core by a few handshakes, so read them only after a settle time.
  task automatic settle();
    while (ring_cycle < settle_from + SETTLE_RING_CYCLES) @(negedge ring_clk);
  endtask

  task automatic expect_status(input logic [15:0] expected, input string what);
    settle_from = ring_cycle;
    settle();
    ring_expect(REG_STATUS, expected, what);
  endtask

  task automatic poll_halted(output logic [15:0] status, input string what);
    int start;
    settle();
    start = core_cycle;
    status = '0;
    while (core_cycle - start < run_limit) begin
      ring_read(REG_STATUS, status);
      if (status[0] === 1'b1) return;
    end
    fail($sformatf("%s: core not halted after %0d cycles (status %h, %0d of %0d results)", what,
                   run_limit, status, result_count, result_total));
  endtask

  // --------------------------------------------------------------------------
  // Waits and resets
  // --------------------------------------------------------------------------
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_results(input int count, input string what);
    int start;
    start = core_cycle;
    while (result_count < count && core_cycle - start < run_limit) @(negedge core_clk);
    if (result_count < count)
      fail($sformatf("%s: %0d of %0d results after %0d cycles", what, result_count, count,
                     run_limit));
  endtask

  // Reset edges fall a quarter period after a clock edge, clear of the drivers.
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n    = 1'b0;
    result_disarm = 1'b1;
    sample_drop   = 1'b1;
    running_check = 1'b0;
    forget_memories();
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b1;
  endtask

  // Two reset pulses: from a random start a synchronized reset can already be low, and
  // registers behind closed clock gates then see no reset edge until the second pulse.
  task automatic reset_both();
    running_check = 1'b0;
    forget_memories();
    for (int pulse = 0; pulse < 2; pulse++) begin
      #1;
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      ring_cycles(5);
      core_reset_release();
      ring_reset_release();
      ring_cycles(5);
    end
    settle_from = ring_cycle;
  endtask

  task automatic core_reset_pulse();
    core_reset_assert();
    ring_cycles(4 + (seeded ? pick(RANDOM_MAIN, 0, 3) : 0));
    core_reset_release();
    ring_cycles(4);
  endtask

  // --------------------------------------------------------------------------
  // Common run sequence
  // --------------------------------------------------------------------------
  task automatic arm_samples();
    @(posedge core_clk);
    sample_index = 0;
    sample_gap   = 0;
    sample_limit = sample_total;
  endtask

  task automatic arm_results();
    @(posedge core_clk);
    result_count        = 0;
    marker_first_cycle  = 0;
    marker_second_cycle = 0;
    result_armed        = 1'b1;
  endtask

  task automatic send_host_words(input int first, input int last);
    for (int i = first; i < last; i++) host_append(host_words[i][31:0]);
    host_flush();
    mark_loaded(first, last);
  endtask

  task automatic load_program();
    ring_command(CMD_LOAD);
    settle();
    send_host_words(0, host_total);
  endtask

  // Index of the last data word of host.hex, or -1.
  function automatic int host_tail();
    int tail;
    int index;
    int count;
    tail  = -1;
    index = 0;
    while (index < host_total) begin
      count = int'(host_words[index][18:8]);
      if (count > 0) tail = index + count;
      index += 1 + count;
    end
    if (index != host_total || tail < 0) begin
      fail($sformatf("%s/host.hex headers do not match its word count", case_name));
      return -1;
    end
    return tail;
  endfunction

  task automatic write_run_registers();
    ring_write(REG_START_ADDR, case_start_addr);
    ring_write(REG_BREAK0, case_break0);
    ring_write(REG_BREAK1, case_break1);
    ring_expect(REG_START_ADDR, case_start_addr & 16'h01ff, "start address read-back");
    ring_expect(REG_BREAK0, case_break0 & 16'h81ff, "BREAK0 read-back");
    ring_expect(REG_BREAK1, case_break1 & 16'h81ff, "BREAK1 read-back");
  endtask

  int start_cycle = 0;

  task automatic start_program();
    check_loaded("START");
    ring_command(CMD_START);
    start_cycle = core_cycle;
  endtask

  task automatic watch_running(input int first, input int last);
    running_begin = first;
    running_end   = last;
    running_check = traffic == TRAFFIC_STEADY;
  endtask

  // Waits out every breakpoint stop and the final HALT, resuming after each stop.
  task automatic complete_program(input int resumed_at);
    logic [15:0] status;
    for (int i = 0; i < stops_expected; i++) begin
      watch_running(i == 0 ? resumed_at + 1 : int'(stop_words[i-1][31:0]) + 1,
                    int'(stop_words[i][31:0]));
      wait_results(int'(stop_words[i][31:0]), $sformatf("breakpoint stop %0d", i));
      poll_halted(status, $sformatf("breakpoint stop %0d", i));
      running_check = 1'b0;
      core_cycles(200);
      check_equal($sformatf("results pushed before breakpoint stop %0d", i), result_count,
                  stop_words[i][31:0]);
      check_equal($sformatf("status at breakpoint stop %0d", i), 32'(status),
                  {16'h0000, ST_HALTED | ST_STARTED | stop_flag | (case_status & ST_LOADER_OPEN)});
      if (i == break_clear_after) begin
        ring_write(REG_BREAK0, 16'h0000);
        ring_write(REG_BREAK1, 16'h0000);
      end
      ring_command(CMD_RESUME);
    end
    watch_running(stops_expected == 0 ? resumed_at + 1 :
                  int'(stop_words[stops_expected-1][31:0]) + 1, result_total);
    wait_results(result_total, "final results");
    poll_halted(status, "final HALT");
    running_check = 1'b0;
    core_cycles(200);
    check_equal("status after the HALT opcode", 32'(status), 32'(case_status));
    check_equal("result words", result_count, result_total);
    $display("case %s: %0d results checked, status %h", case_name, result_count, status);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    load_program();
    write_run_registers();
    arm_samples();
    arm_results();
    start_program();
    complete_program(0);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  task automatic test_random();
    int first;
    first = ((seed - 1) % 2) * 2 + 1;
    if (first < 1) first = 1;
    reset_both();
    run_case($sformatf("random_%0d", first));
    core_reset_pulse();
    run_case($sformatf("random_%0d", first + 1));
  endtask

  task automatic test_host();
    logic [15:0] status;
    int          tail;
    int          index;
    int          count;
    int          halt_at;
    int          seen_at_halt;

    reset_both();
    load_case("hostmem");

    // host words before LOAD are discarded
    host_append(host_header(3, 0, 5));
    host_append(32'hdead_0001);
    host_append(32'hdead_0002);
    host_flush();
    expect_status(ST_HALTED, "host words before any LOAD");

    // the tail from the last data word on is held back
    tail = -1;
    index = 0;
    while (index < host_total) begin
      count = int'(host_words[index][18:8]);
      if (count > 0) tail = index + count;
      index += 1 + count;
    end
    if (index != host_total || tail < 0) begin
      fail("hostmem/host.hex headers do not match its word count");
      return;
    end

    // a second LOAD abandons a transfer in progress
    ring_command(CMD_LOAD);
    settle();
    host_append(host_header(5, 3, 10));
    for (int i = 0; i < 3; i++) host_append(random_word(RANDOM_MAIN));
    host_flush();
    expect_status(ST_HALTED | ST_LOADER_OPEN | ST_LOADER_BUSY, "loader inside a transfer");
    ring_command(CMD_LOAD);
    expect_status(ST_HALTED | ST_LOADER_OPEN, "loader after a LOAD that abandons a transfer");

    send_host_words(0, tail);
    expect_status(ST_HALTED | ST_LOADER_OPEN | ST_LOADER_BUSY, "loader waiting for its last word");
    write_run_registers();
    arm_samples();
    arm_results();
    ring_command(CMD_START);
    expect_status(ST_HALTED | ST_REFUSED | ST_LOADER_OPEN | ST_LOADER_BUSY,
                  "start while the loader is busy");
    core_cycles(300);
    check_equal("results after a refused start", result_count, 0);

    send_host_words(tail, host_total);
    expect_status(ST_HALTED | ST_REFUSED | ST_LOADER_OPEN, "loader after its last word");
    start_program();

    // halt command in mid-program
    halt_at = result_total / 8;
    if (halt_at < 4) begin
      fail("hostmem pushes too few results to halt in mid-program");
      return;
    end
    watch_running(1, halt_at);
    wait_results(halt_at, "results before the HALT command");
    running_check = 1'b0;
    ring_command(CMD_HALT);
    poll_halted(status, "HALT command");
    core_cycles(200);
    check_equal("status after the HALT command", 32'(status),
                {16'h0000, ST_HALTED | ST_STARTED | ST_STOP_RING | ST_LOADER_OPEN});
    seen_at_halt = result_count;

    // reload program and tables while halted, then resume
    ring_command(CMD_LOAD);
    settle();
    index = 0;
    while (index < host_total) begin
      count = int'(host_words[index][18:8]);
      if (host_words[index][31:29] <= 3'd2)
        for (int i = index; i <= index + count; i++) host_append(host_words[i][31:0]);
      index += 1 + count;
    end
    host_append(host_header(6, 17, 2));
    host_append(random_word(RANDOM_MAIN));
    host_flush();

    // resume while the loader waits for its last word
    ring_command(CMD_RESUME);
    expect_status(ST_HALTED | ST_STARTED | ST_STOP_RING | ST_REFUSED | ST_LOADER_OPEN |
                  ST_LOADER_BUSY, "resume while the loader is busy");
    host_append(random_word(RANDOM_MAIN));
    host_append(host_header(3, 0, 0));
    host_flush();
    core_cycles(100);
    check_equal("results while halted for the reload", result_count, seen_at_halt);
    expect_status(ST_HALTED | ST_STARTED | ST_STOP_RING | ST_REFUSED | ST_LOADER_OPEN,
                  "after the reload");
    ring_command(CMD_RESUME);
    complete_program(seen_at_halt);
  endtask

  task automatic test_ring();
    logic [7:0]  bytes [6];
    logic [7:0]  reply [6];
    logic [15:0] value;
    logic [15:0] patterns [6];
    int          first;
    logic        valid;

    reset_both();
    expect_status(ST_HALTED, "status after reset");
    ring_expect(REG_CONTROL, 16'h0000, "CONTROL reads 0");
    ring_expect(REG_START_ADDR, 16'h0000, "START_ADDR after reset");
    ring_expect(REG_BREAK0, 16'h0000, "BREAK0 after reset");
    ring_expect(REG_BREAK1, 16'h0000, "BREAK1 after reset");

    // unused registers
    for (int address = 5; address < 8; address++) begin
      ring_expect(3'(address), 16'h0000, "unused register");
      ring_write(3'(address), 16'hffff);
      ring_expect(3'(address), 16'h0000, "unused register after a write");
    end

    // register write and read-back
    patterns = '{16'hffff, 16'h0000, 16'h5a5a, 16'ha5a5, random_half(RANDOM_MAIN),
                 random_half(RANDOM_MAIN)};
    foreach (patterns[i]) begin
      ring_write(REG_START_ADDR, patterns[i]);
      ring_write(REG_BREAK0, ~patterns[i]);
      ring_write(REG_BREAK1, patterns[i] ^ 16'h8123);
      ring_expect(REG_START_ADDR, patterns[i] & 16'h01ff, "START_ADDR read-back");
      ring_expect(REG_BREAK0, ~patterns[i] & 16'h81ff, "BREAK0 read-back");
      ring_expect(REG_BREAK1, (patterns[i] ^ 16'h8123) & 16'h81ff, "BREAK1 read-back");
    end
    ring_write(REG_STATUS, 16'hffff);
    ring_write(REG_CONTROL, 16'h0000);
    expect_status(ST_HALTED, "status after writes to STATUS and CONTROL");

    // packets for other nodes and packets already served pass unchanged
    ring_write(REG_START_ADDR, 16'h0123);
    for (int node = 0; node < 8; node++)
      for (int done = 0; done < 2; done++)
        for (int write = 0; write < 2; write++)
          if (node != 1 || done != 0)
            ring_packet(ring_header(3'(node), 1'(done), 1'(write), REG_START_ADDR),
                        random_half(RANDOM_MAIN), 3, reply);
    ring_expect(REG_START_ADDR, 16'h0123, "START_ADDR after served and foreign writes");

    // partial packets have no effect
    ring_packet(ring_header(NODE, 1'b0, 1'b1, REG_START_ADDR), 16'h0077, 2, reply);
    ring_packet(ring_header(NODE, 1'b0, 1'b1, REG_BREAK0), 16'h8011, 1, reply);
    ring_expect(REG_START_ADDR, 16'h0123, "START_ADDR after a partial write");
    ring_expect(REG_BREAK0, ~patterns[5] & 16'h81ff, "BREAK0 after a partial write");

    // back-to-back packets: a read for node 5, then a read of START_ADDR
    bytes = '{8'hA1, 8'h3c, 8'hc3, 8'h22, 8'h99, 8'h66};
    ring_send(bytes, 6, first);
    ring_response(first, 6, reply, valid);
    if (!valid) fail("back-to-back packets not forwarded");
    check_equal("second of two back-to-back packets", {16'h0000, reply[5], reply[4]}, 32'h0123);

    // resume with no program, and codes that send no command
    ring_command(CMD_RESUME);
    expect_status(ST_HALTED | ST_RESUME_IGNORED, "resume with no program started");
    for (int code = 5; code < 8; code++) ring_write(REG_CONTROL, 16'(code));
    ring_write(REG_CONTROL, 16'h0000);
    expect_status(ST_HALTED | ST_RESUME_IGNORED, "CONTROL codes with no command");
    ring_command(CMD_LOAD);
    expect_status(ST_HALTED | ST_RESUME_IGNORED | ST_LOADER_OPEN, "LOAD command");
    core_cycles(100);
  endtask

  task automatic run_loop_break(input logic [15:0] break0, input logic [15:0] break1,
                                input logic [15:0] flag, input int stops, input int clear_after);
    load_program();
    ring_write(REG_START_ADDR, case_start_addr);
    ring_write(REG_BREAK0, break0);
    ring_write(REG_BREAK1, break1);
    stop_flag         = flag;
    stops_expected    = stops;
    break_clear_after = clear_after;
    arm_results();
    start_program();
    complete_program(0);
  endtask

  task automatic test_breakpoints();
    reset_both();
    run_case("loop_break");
    if (stop_total == 0 || !case_break0[15]) fail("loop_break has no breakpoint stop");
    if ((case_status & ST_STOP_BREAK1) != 0) fail("loop_break expects BREAK1 to fire");

    // the same stops from BREAK1, none with BREAK0 disabled, and none after a clear
    run_loop_break(16'h0000, case_break0, ST_STOP_BREAK1, stop_total, -1);
    run_loop_break(case_break0 & 16'h7fff, case_break1, ST_STOP_BREAK0, 0, -1);
    run_loop_break(case_break0, case_break1, ST_STOP_BREAK0, 1, 0);
    break_in_ring_reset();
  endtask

  // The program waits on a held result port short of a stop, and the port is released during a
  // ring reset, so that BREAK0 fires while the ring node is in reset.
  task automatic break_in_ring_reset();
    logic [15:0] status;
    logic [15:0] stopped;
    int          target;

    // The result FIFO and the output register hold five words, so the stop must follow more
    // than five results for the program to wait on the port ahead of it.
    target = -1;
    for (int i = stop_total - 1; i >= 0; i--)
      if (stop_words[i][31:0] > 5) target = i;
    if (target < 0) begin
      fail("loop_break has no stop after more than five results");
      return;
    end
    stopped = ST_HALTED | ST_STARTED | ST_STOP_BREAK0 | (case_status & ST_LOADER_OPEN);

    ring_write(REG_START_ADDR, case_start_addr);
    ring_write(REG_BREAK0, case_break0);
    ring_write(REG_BREAK1, case_break1);
    result_hold = 1'b1;
    arm_results();
    start_program();
    for (int i = 0; i < target; i++) begin
      poll_halted(status, $sformatf("breakpoint stop %0d with result_ready low", i));
      core_cycles(200);
      check_equal($sformatf("status at breakpoint stop %0d with result_ready low", i),
                  32'(status), 32'(stopped));
      ring_command(CMD_RESUME);
    end
    core_cycles(200);
    check_equal("results taken while result_ready is low", result_count, 0);
    expect_status(ST_STARTED | (case_status & ST_LOADER_OPEN),
                  "program waiting on a full result FIFO short of a stop");

    // release the result port inside the ring reset
    ring_reset_assert();
    ring_cycles(1);
    result_hold = 1'b0;
    ring_cycles(8);
    if (host_ready !== 1'b1) fail("core not halted by BREAK0 before the ring reset ends");
    check_equal("results before BREAK0 fired in the ring reset", result_count,
                stop_words[target][31:0]);
    ring_reset_release();
    expect_status(stopped, "BREAK0 fired during a ring reset");

    ring_write(REG_BREAK0, case_break0 & 16'h7fff);
    stops_expected = 0;
    ring_command(CMD_RESUME);
    complete_program(int'(stop_words[target][31:0]));
  endtask

  task automatic test_core_reset();
    logic [7:0] reply [6];
    reset_both();
    load_case("streams");
    load_program();
    write_run_registers();
    arm_samples();
    arm_results();
    start_program();
    wait_results(result_total / 3, "results before the core reset");

    // Core reset in mid-traffic. The START stays in flight until the core arms, and the RESUME
    // replaces the waiting LOAD, so the loader stays closed.
    core_reset_assert();
    ring_write(REG_CONTROL, CMD_START);
    ring_packet(ring_header(3'd6, 1'b0, 1'b1, REG_CONTROL), CMD_START, 3, reply);
    ring_write(REG_CONTROL, CMD_LOAD);
    ring_write(REG_CONTROL, CMD_RESUME);
    ring_write(REG_START_ADDR, case_start_addr);
    ring_cycles(pick(RANDOM_MAIN, 0, 3));

    // every port gets an access in the first cycle after the reset
    core_reset_release();
    host_append(host_header(0, 0, 4));
    host_limit = host_count;
    sample_gap = 0;
    sample_index = 0;
    sample_limit = sample_total;
    result_ready_force = 1'b1;
    ring_command(CMD_RESUME);
    host_flush();
    expect_status(ST_HALTED | ST_RESUME_IGNORED, "after the core reset and a resume");
    core_cycles(200);

    // Two commands written during a core reset. The HALT is in flight when the core arms, the
    // START waits behind it, and neither is acted on.
    core_reset_assert();
    ring_write(REG_CONTROL, CMD_HALT);
    ring_write(REG_CONTROL, CMD_START);
    ring_cycles(pick(RANDOM_MAIN, 0, 3));
    core_reset_release();
    expect_status(ST_HALTED, "after a HALT and a START written during a core reset");

    // a full run afterwards, with the samples that the core reset dropped armed again
    load_program();
    write_run_registers();
    arm_samples();
    arm_results();
    start_program();
    complete_program(0);

    status_in_core_reset();
    status_in_both_resets();
    core_reset_in_transfer();
    core_reset_in_stores();
  endtask

  // The ring's status copy holds its value while the core is in reset.
  task automatic status_in_core_reset();
    int reset_from;
    int reads;
    expect_status(case_status, "status before a long core reset");
    core_reset_assert();
    reset_from = ring_cycle;
    reads = 0;
    while (ring_cycle - reset_from < 24) begin
      ring_expect(REG_STATUS, case_status,
                  $sformatf("status copy, read %0d in a core reset", reads));
      reads++;
    end
    core_reset_release();
    expect_status(ST_HALTED, "status after a long core reset");
  endtask

  // A ring reset inside a core reset clears the status copy, and the core sends nothing until
  // its own reset ends. The core reset falls at a different point of the status handshake in
  // each try.
  task automatic status_in_both_resets();
    for (int i = 0; i < 16; i++) begin
      core_cycles(3 * i + pick(RANDOM_MAIN, 0, 2));
      core_reset_assert();
      ring_cycles(2);
      ring_reset_assert();
      ring_cycles(4);
      ring_reset_release();
      ring_cycles(10);
      ring_expect(REG_STATUS, 16'h0000,
                  $sformatf("status copy after a ring reset inside core reset %0d", i));
      ring_cycles(4);
      ring_expect(REG_STATUS, 16'h0000, $sformatf("status copy, second read in core reset %0d", i));
      core_reset_release();
      expect_status(ST_HALTED, $sformatf("status after core reset %0d", i));
    end
  endtask

  // Core reset in the data words of a program transfer. Every data word looks like the header of
  // a bank transfer, so that a word taken as a header after the reset leaves the loader busy.
  task automatic core_reset_in_transfer();
    int cut;
    int waited;
    run_case("hostmem");

    ring_command(CMD_LOAD);
    settle();
    cut = host_count + pick(RANDOM_MAIN, 12, 40);
    host_append(host_header(0, 200, 64));
    for (int i = 0; i < 64; i++) host_append(host_header(3 + i % 2, 462, 48));
    host_limit = host_count;
    waited = 0;
    while (host_index < cut && waited < 10_000) begin
      @(negedge core_clk);
      waited++;
    end
    core_reset_assert();
    ring_cycles(4 + pick(RANDOM_MAIN, 0, 3));
    if (host_index >= host_limit) fail("program transfer ended before the core reset");
    core_reset_release();
    host_flush();
    expect_status(ST_HALTED, "after a core reset inside a program transfer");

    // every memory again, since the reset left them undefined
    load_program();
    write_run_registers();
    arm_samples();
    arm_results();
    start_program();
    complete_program(0);
  endtask

  // Core reset in the loop of the stores case, which writes both banks in every cycle.
  task automatic core_reset_in_stores();
    load_case("stores");
    load_program();
    write_run_registers();
    arm_results();
    start_program();
    core_cycles(60);
    if (host_ready !== 1'b0 || result_count != 0)
      fail("the store loop was not running at the core reset");
    core_reset_pulse();
    expect_status(ST_HALTED, "after a core reset in the store loop");
    check_equal("results of a program cut in its store loop", result_count, 0);
    run_case("stores");
  endtask

  task automatic test_ring_reset();
    logic [7:0]  reply [6];
    logic [15:0] status;
    reset_both();
    load_case("streams");
    load_program();
    write_run_registers();
    arm_samples();
    arm_results();
    start_program();
    wait_results(result_total / 6, "results before the ring reset");

    // a HALT sent into the reset is lost
    ring_reset_assert();
    ring_packet(ring_header(NODE, 1'b0, 1'b1, REG_CONTROL), CMD_HALT, 3, reply);
    ring_cycles(pick(RANDOM_MAIN, 0, 3));
    ring_reset_release();
    ring_packet(ring_header(NODE, 1'b0, 1'b0, REG_STATUS), 16'h0000, 3, reply);
    ring_cycles(4);
    if (result_count >= result_total)
      fail("streams ended before the ring reset was over");

    ring_expect(REG_START_ADDR, 16'h0000, "START_ADDR after the ring reset");
    ring_expect(REG_BREAK0, 16'h0000, "BREAK0 after the ring reset");
    ring_expect(REG_BREAK1, 16'h0000, "BREAK1 after the ring reset");
    settle_from = ring_cycle;
    settle();
    ring_read(REG_STATUS, status);
    if (status !== (ST_STARTED | ST_LOADER_OPEN) && status !== case_status)
      fail($sformatf("status after the ring reset: expected %h or %h, seen %h",
                     ST_STARTED | ST_LOADER_OPEN, case_status, status));
    complete_program(0);

    ring_reset_over_start();
  endtask

  // Each try either loses the START with the ring's registers or runs the case from its own
  // start address, which the reset has cleared in START_ADDR by then.
  task automatic ring_reset_over_start();
    logic [15:0] status;
    int          started;
    load_case("hostmem");
    if (case_start_addr == 0) begin
      fail("hostmem starts at address 0");
      return;
    end
    started = 0;
    for (int offset = 0; offset <= 12; offset++) begin
      core_reset_pulse();
      load_program();
      write_run_registers();
      arm_results();
      start_cycle = core_cycle;
      check_loaded($sformatf("START cut at %0d", offset));
      ring_command_into_reset(CMD_START, offset, 3 + offset % 3);
      settle();
      ring_read(REG_STATUS, status);
      if (status[1] === 1'b1) begin
        started++;
        complete_program(0);
      end else begin
        check_equal($sformatf("status after a START cut %0d ring cycles after its last byte",
                              offset), 32'(status), 32'(ST_HALTED | ST_LOADER_OPEN));
        core_cycles(4 * case_cycles + 400);
        check_equal($sformatf("results after a START cut at %0d", offset), result_count, 0);
        expect_status(ST_HALTED | ST_LOADER_OPEN, $sformatf("status long after a START cut at %0d",
                                                            offset));
      end
    end
    $display("ring reset over START: %0d of 13 tries started", started);
  endtask

  task automatic test_restart();
    logic [15:0] status;
    logic [31:0] pushed [5];
    int          held;
    int          seen;
    int          tail;

    reset_both();

    // START over a CW that waits on an empty sample FIFO
    load_case("streams");
    load_program();
    write_run_registers();
    arm_results();
    start_program();
    core_cycles(300);
    check_equal("results of a program waiting for its first sample", result_count, 0);
    expect_status(ST_STARTED | ST_LOADER_OPEN, "program waiting for its first sample");
    ring_command(CMD_HALT);
    expect_status(ST_HALTED | ST_STARTED | ST_STOP_RING | ST_LOADER_OPEN,
                  "HALT while waiting for a sample");
    run_case("units");

    // START over a CW that waits on a full result FIFO
    load_case("streams");
    load_program();
    write_run_registers();
    result_hold = 1'b1;
    arm_samples();
    arm_results();
    start_program();
    core_cycles(300);
    check_equal("results taken while result_ready is low", result_count, 0);
    expect_status(ST_STARTED | ST_LOADER_OPEN, "program waiting on a full result FIFO");
    ring_command(CMD_HALT);
    expect_status(ST_HALTED | ST_STARTED | ST_STOP_RING | ST_LOADER_OPEN,
                  "HALT while waiting on a full result FIFO");

    // The words in the result FIFO and the output register were pushed, so they leave ahead of
    // the new case. The output register holds one once result_valid is high.
    held = (result_valid === 1'b1) ? 5 : 4;
    $display("result port holds %0d words of the halted program", held);
    for (int i = 0; i < held; i++) pushed[i] = result_words[i][31:0];
    load_case("hostmem");
    for (int i = result_total - 1; i >= 0; i--) result_words[i + held] = result_words[i];
    for (int i = 0; i < held; i++) result_words[i] = {1'b0, pushed[i]};
    result_total += held;
    load_program();
    write_run_registers();
    arm_results();
    start_program();
    core_cycles(300);
    check_equal("results taken while result_ready is low", result_count, 0);
    expect_status(ST_STARTED | ST_LOADER_OPEN, "new program behind a full result FIFO");
    result_hold = 1'b0;
    complete_program(0);

    // START and HALT on consecutive cycles: the HALT waits in the node
    core_reset_pulse();
    load_case("streams");
    load_program();
    write_run_registers();
    arm_samples();
    arm_results();
    start_cycle = core_cycle;
    check_loaded("START behind a HALT");
    ring_command_pair(CMD_START, CMD_HALT);
    poll_halted(status, "HALT behind a START");
    core_cycles(200);
    check_equal("status after a HALT behind a START", 32'(status),
                32'(ST_HALTED | ST_STARTED | ST_STOP_RING | ST_LOADER_OPEN));
    seen = result_count;
    $display("HALT behind START: %0d results before the stop", seen);
    if (seen >= result_total) fail("case ran to its end through a HALT behind its START");
    core_cycles(3000);
    check_equal("results long after a HALT behind a START", result_count, seen);
    expect_status(ST_HALTED | ST_STARTED | ST_STOP_RING | ST_LOADER_OPEN,
                  "status long after a HALT behind a START");

    // START refused by a busy loader, then HALT, then the last word
    core_reset_pulse();
    load_case("streams");
    tail = host_tail();
    if (tail < 0) return;
    ring_command(CMD_LOAD);
    settle();
    send_host_words(0, tail);
    expect_status(ST_HALTED | ST_LOADER_OPEN | ST_LOADER_BUSY, "loader waiting for its last word");
    write_run_registers();
    arm_samples();
    arm_results();
    ring_command(CMD_START);
    expect_status(ST_HALTED | ST_REFUSED | ST_LOADER_OPEN | ST_LOADER_BUSY,
                  "START while the loader is busy");
    ring_command(CMD_HALT);
    expect_status(ST_HALTED | ST_REFUSED | ST_LOADER_OPEN | ST_LOADER_BUSY,
                  "HALT after a refused START");
    send_host_words(tail, host_total);
    core_cycles(2000);
    check_equal("results after a refused START and the last host word", result_count, 0);
    expect_status(ST_HALTED | ST_REFUSED | ST_LOADER_OPEN,
                  "status after a refused START and the last host word");
    start_program();
    complete_program(0);
  endtask

  task automatic test_workload();
    int   window;
    int   cycles;
    real  rate;
    reset_both();
    run_case("workload");
    if (case_macs <= 0 || case_marker_second <= case_marker_first ||
        case_marker_second >= result_total) begin
      fail("workload case.hex has no marker window");
      return;
    end
    window = marker_second_cycle - marker_first_cycle;
    cycles = last_result_cycle - start_cycle;
    if (window <= 0) begin
      fail("marker results not seen in order");
      return;
    end
    rate = real'(case_macs) / real'(window);
    $display("workload window: %0d MACs in %0d cycles", case_macs, window);
    $display("FIGURE macs_per_cycle %0.2f", rate);
    $display("FIGURE cycles %0d", cycles);
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    seeded = $value$plusargs("seed=%d", seed);
    if (seeded)
      for (int i = 0; i < 5; i++) begin
        random_state[i] = random_state[i] ^ (32'(seed) * 32'h9e37_79b9);
        if (random_state[i] == 0) random_state[i] = 32'h0000_0001;
      end
    $display("test %s seed %0d core_clk %0.3f ns", test_name, seed, core_period_ns);

    case (test_name)
      "units": begin
        reset_both();
        run_case("units");
      end
      "random": begin
        traffic = TRAFFIC_RANDOM;
        test_random();
      end
      "streams": begin
        traffic = TRAFFIC_STREAMS;
        reset_both();
        run_case("streams");
      end
      "host":        test_host();
      "ring":        test_ring();
      "breakpoints": test_breakpoints();
      "core_reset": begin
        traffic = TRAFFIC_RANDOM;
        test_core_reset();
      end
      "ring_reset": begin
        traffic = TRAFFIC_RANDOM;
        test_ring_reset();
      end
      "workload":    test_workload();
      "restart":     test_restart();
      default:       fail($sformatf("unknown test '%s'", test_name));
    endcase

    ring_cycles(4);
    if (fail_count > 0) begin
      $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
      $fatal(1, "testbench failures");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
