`timescale 1ns / 1ps

module lmu_tb;

  // Sizes and rules from the specification
  localparam int LANES = 6;
  localparam int SLICES = 8;
  localparam int UNITS = LANES * SLICES;
  localparam int SRAMS = LANES / 2;
  localparam int WORD_BITS = 64 * SRAMS;
  localparam int RESULT_BEATS = 4 * LANES;
  localparam int BIN_MAX = (1 << 23) - 1;
  localparam int BIN_MIN = -(1 << 23);
  localparam int LATENCY = 16;
  localparam int LATENCY_LIMIT = 17;
  localparam int CREDITS = 8 * LANES;
  localparam int WEIGHT_TURN_LIMIT = 48;
  localparam int ACT_TURN_LIMIT = 16;
  localparam int RING_DELAY = 10;
  localparam int RING_PERIOD_PS = 5000;
  localparam int SLOTS = 1024;
  localparam int CASE_WORDS = 4096;

  // Credit returns may reach the sequencer a few cycles late
  localparam int CREDIT_SLACK = 3;

  // A saturation reaches its flag at most this many cycles after its beat
  localparam int SAT_SET_CYCLES = 45;

  // Ring cycles from a CLEAR frame passing its node to SAT showing the clear, and for a clear merged into
  // the next handshake, which waits one more round trip
  localparam int CLEAR_SHOW_CYCLES = 10;
  localparam int CLEAR_MERGED_CYCLES = 22;

  // Ports
  logic clk;
  logic rst_n;
  logic act_valid;
  logic act_ready;
  logic [31:0] act_data;
  logic wgt_valid;
  logic wgt_ready;
  logic [10:0] wgt_addr;
  logic [WORD_BITS-1:0] wgt_data;
  logic res_valid;
  logic res_ready;
  logic [15:0] res_data;
  logic ring_clk;
  logic ring_rst_n;
  logic [7:0] ring_in;
  logic ring_in_valid;
  logic ring_in_ready;
  logic [7:0] ring_out;
  logic ring_out_valid;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  lmu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .act_valid(act_valid),
    .act_ready(act_ready),
    .act_data(act_data),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_addr(wgt_addr),
    .wgt_data(wgt_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run selection
  string test_name;
  int seed;
  real period_ns;
  longint period_ps;
  int errors;
  int error_limit;
  bit trace;
  bit finished;

  // Random numbers
  int unsigned random_state;

  // The simulator copies a function into every caller and unrolls loops of constant length, so the
  // loop over the terms of a word runs to a variable bound
  int word_terms;

  function automatic int unsigned shuffle(int unsigned value);
    int unsigned result;
    result = value;
    result ^= result << 13;
    result ^= result >> 17;
    result ^= result << 5;
    return result;
  endfunction

  function automatic logic [7:0] code_from(int unsigned value, int low, int high, int negative_percent);
    logic [7:0] code;
    code = 8'(low + int'(value % 32'(high - low + 1)));
    code[7] = int'((value >> 16) % 100) < negative_percent;
    return code;
  endfunction

  function automatic logic [255:0] word_from(int unsigned seed, int low, int high, int negative_percent);
    logic [255:0] word;
    int unsigned value;
    value = seed | 1;
    /*verilator unroll_disable*/
    for (int term = 0; term < word_terms; term++) begin
      value = shuffle(value);
      word[8 * term +: 8] = code_from(value, low, high, negative_percent);
    end
    return word;
  endfunction

  function automatic int unsigned next_random();
    random_state = shuffle(random_state);
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [7:0] random_code(int low, int high, int negative_percent);
    return code_from(next_random(), low, high, negative_percent);
  endfunction

  // Errors and the end of a run
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d time %0t: %s", cycle, $realtime, message);
    if (errors >= error_limit) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (!finished) begin
      finished = 1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    end
  endfunction

  // Clocks
  initial begin
    real clock_ns;
    longint clock_ps;
    clock_ns = 0.909;
    void'($value$plusargs("period_ns=%f", clock_ns));
    clock_ps = longint'(clock_ns * 1000.0 + 0.5);
    clk = 0;
    forever begin
      #(real'(clock_ps / 2) / 1000.0) clk = 1;
      #(real'(clock_ps - clock_ps / 2) / 1000.0) clk = 0;
      clock_ps = period_ps;
    end
  end

  initial begin
    int phase;
    phase = 1;
    void'($value$plusargs("seed=%d", phase));
    ring_clk = 0;
    #(1.3 + 0.37 * (phase % 7));
    forever begin
      #2.5 ring_clk = 1;
      #2.5 ring_clk = 0;
    end
  end

  // Arithmetic of the specification
  localparam int SCALE_CONSTANT [8] = '{256, 279, 304, 332, 362, 395, 431, 470};

  function automatic logic [7:0] finalize_sum(longint total, int scale);
    logic sign;
    longint magnitude;
    int leading;
    int fraction;
    int mirrored;
    int error_estimate;
    int eighths;
    int code;
    sign = total < 0;
    magnitude = sign ? -total : total;
    if (magnitude == 0) begin
      return 8'h00;
    end
    leading = 0;
    for (int position = 0; position < 40; position++) begin
      if (magnitude[position]) begin
        leading = position;
      end
    end
    fraction = int'(((magnitude << 8) >> leading) - 256);
    mirrored = fraction[7] ? (~fraction & 8'h7F) : (fraction & 8'h7F);
    error_estimate = mirrored[6] ? (mirrored >> 4) + 13 : (mirrored >> 2) + 1;
    eighths = (fraction + error_estimate + 16) >> 5;
    code = 8 * (leading - 8) + eighths - scale;
    if (code <= 0) begin
      return 8'h00;
    end
    if (code >= 127) begin
      return {sign, 7'd127};
    end
    return {sign, 7'(code)};
  endfunction

  // Weight memory as written through the port
  logic [WORD_BITS-1:0] weight_word [SLICES][256];
  bit weight_written [SLICES][256];

  function automatic logic [31:0] lane_weights(int lane, int word);
    int slice_index;
    int lane_index;
    slice_index = lane / LANES;
    lane_index = lane % LANES;
    return weight_word[slice_index][word][64 * (lane_index / 2) + 32 * (lane_index % 2) +: 32];
  endfunction

  // Bins of every lane
  int lane_bins [UNITS][8];
  logic [63:0] beat_saturated;

  function automatic void apply_beat(logic [31:0] activations, int beat, bit first);
    int contribution [8];
    logic [31:0] weights;
    logic [7:0] term_a;
    logic [7:0] term_w;
    int total;
    int exponent;
    int value;
    beat_saturated = '0;
    for (int lane = 0; lane < UNITS; lane++) begin
      weights = lane_weights(lane, beat);
      for (int index = 0; index < 8; index++) begin
        contribution[index] = 0;
      end
      for (int term = 0; term < 4; term++) begin
        term_a = activations[8 * term +: 8];
        term_w = weights[8 * term +: 8];
        if (term_a[6:0] != 0 && term_w[6:0] != 0) begin
          total = int'(term_a[6:0]) + int'(term_w[6:0]);
          exponent = total >> 3;
          if (exponent >= 8) begin
            if (term_a[7] ^ term_w[7]) begin
              contribution[total & 7] -= 1 << (exponent - 8);
            end else begin
              contribution[total & 7] += 1 << (exponent - 8);
            end
          end
        end
      end
      for (int index = 0; index < 8; index++) begin
        value = (first ? 0 : lane_bins[lane][index]) + contribution[index];
        if (value > BIN_MAX) begin
          value = BIN_MAX;
          beat_saturated[lane] = 1;
        end else if (value < BIN_MIN) begin
          value = BIN_MIN;
          beat_saturated[lane] = 1;
        end
        lane_bins[lane][index] = value;
      end
    end
  endfunction

  function automatic logic [7:0] lane_code(int lane, int scale);
    longint total;
    total = 0;
    for (int index = 0; index < 8; index++) begin
      total += longint'(lane_bins[lane][index]) * SCALE_CONSTANT[index];
    end
    return finalize_sum(total, scale);
  endfunction

  // Expected results, one slot per dot product
  logic [15:0] expected_beat [2][SLOTS][RESULT_BEATS];
  int expected_scales [SLOTS];
  int expected_scale [2][SLOTS];
  int expected_length [SLOTS];
  int expected_last_edge [SLOTS];
  int expected_head;
  int expected_tail;
  int result_beat;
  bit [1:0] result_match;
  int last_result_edge;

  // Configuration the next dot products use
  int ring_length;
  int ring_scale;
  int core_length;
  int core_scale;
  int plan_length [$];
  int plan_scale [$];
  int plan_other_scale [$];
  int last_config_event_cycle;

  // Dot product framing
  bit dot_active;
  int dot_beat;
  int dot_length;
  int dot_scales;
  int dot_scale [2];
  int dots_done;
  int last_beat_edge;
  int credits;
  logic [63:0] dot_saturated;
  longint dot_saturated_first;
  longint dot_saturated_last;

  // Saturation flag history, in core time
  typedef struct packed {
    longint start_ps;
    longint end_ps;
    bit set;
    logic [63:0] lanes;
  } flag_event_t;
  flag_event_t flag_events [$];

  // Cross-check against a case file of the Python model
  logic [255:0] case_word [CASE_WORDS];
  int case_dot;
  int case_results_at;
  int case_flags_at;
  int case_checked;

  // Measurement windows
  bit measure;
  int window_first;
  int window_last;
  int window_beats;
  int latency_max;
  int latency_count;
  bit measure_latency;
  int special_beats [$];
  int stream_first;
  int result_first_edge;
  int result_last_edge;

  // Reset history, in cycles of each clock
  int cycle;
  int ring_cycle;
  int core_fall;
  int core_rise;
  int ring_fall;
  int ring_rise;
  int ring_ready_cycle;
  bit core_waits_config;
  int core_ready_wait;
  int core_ready_edge;
  longint core_fall_ps;

  // Weight write queue and activation queue
  logic [10:0] write_address [$];
  logic [WORD_BITS-1:0] write_data [$];
  logic [31:0] beat_queue [$];
  int act_gap;
  int wgt_gap;
  int ready_percent;
  bit act_hold;
  bit act_on_weight_ready;
  bit act_fired;
  bit wgt_fired;
  bit wgt_ready_seen;

  // Previous cycle at the ports
  logic last_act_valid;
  logic last_wgt_valid;
  logic last_wgt_ready;
  logic last_res_valid;
  logic last_res_ready;
  logic [15:0] last_res_data;
  int last_write_cycle;
  int wgt_rise_cycle;
  int last_ready_low_cycle;
  int boundary_low;

  // Ring bytes waiting to leave the bench and bytes inside the ring
  typedef struct packed {
    logic [7:0] value;
    int tag;
    bit checked;
    logic [7:0] expect_value;
    logic [7:0] expect_mask;
  } ring_send_t;
  ring_send_t ring_queue [$];

  typedef struct packed {
    logic [7:0] value;
    int tag;
    int enter_cycle;
    longint enter_ps;
    logic [7:0] expect_value;
    logic [7:0] expect_mask;
    bit saturation;
    int slice_index;
  } ring_flight_t;
  ring_flight_t ring_flight [$];

  int ring_count;
  logic [7:0] ring_header;
  int ring_gap;
  bit ring_fired;
  int ring_tags;
  logic [7:0] reply_value [int];
  bit reply_done [int];
  longint last_clear_ps [SLICES];

  int taken_model;

  // TAKEN read whose data byte waits for act_ready after a core reset
  bit ready_read_waits;
  int ready_read_tag;
  logic [7:0] ready_read_count;
  logic [7:0] ready_read_mask;
  int ready_read_edge;

  // Once act_ready has risen after a core reset, no take is due until the next write
  bit boundary_strict;

  // Last data byte into the ring
  int last_data_tag;
  longint last_data_ps;

  // Initial state
  initial begin
    errors = 0;
    word_terms = 32;
    error_limit = 20;
    trace = $test$plusargs("trace");
    void'($value$plusargs("errors=%d", error_limit));
    finished = 0;
    test_name = "workload";
    seed = 1;
    period_ns = 0.909;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    rst_n = 0;
    ring_rst_n = 0;
    act_valid = 0;
    act_data = '0;
    wgt_valid = 0;
    wgt_addr = '0;
    wgt_data = '0;
    res_ready = 0;
    ring_in = '0;
    ring_in_valid = 0;
    scan_en = 0;
    scan_in = '0;
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      last_clear_ps[slice_index] = -1000000;
      for (int word = 0; word < 256; word++) begin
        weight_written[slice_index][word] = 0;
        weight_word[slice_index][word] = '0;
      end
    end
    for (int lane = 0; lane < UNITS; lane++) begin
      for (int index = 0; index < 8; index++) begin
        lane_bins[lane][index] = 0;
      end
    end
    beat_saturated = '0;
    expected_head = 0;
    expected_tail = 0;
    result_beat = 0;
    result_match = 2'b11;
    last_result_edge = -100;
    ring_length = 31;
    ring_scale = 0;
    core_length = 32;
    core_scale = 0;
    last_config_event_cycle = 0;
    dot_active = 0;
    dot_beat = 0;
    dot_length = 32;
    dot_scales = 1;
    dot_scale[0] = 0;
    dot_scale[1] = 0;
    dots_done = 0;
    last_beat_edge = -1000;
    credits = CREDITS;
    dot_saturated = '0;
    dot_saturated_first = 0;
    dot_saturated_last = 0;
    case_dot = -1;
    case_results_at = 0;
    case_flags_at = 0;
    case_checked = 0;
    measure = 0;
    window_first = -1;
    window_last = -1;
    window_beats = 0;
    latency_max = 0;
    latency_count = 0;
    measure_latency = 0;
    stream_first = 0;
    result_first_edge = 0;
    result_last_edge = 0;
    cycle = 0;
    ring_cycle = 0;
    core_fall = 0;
    core_rise = 1 << 30;
    ring_fall = 0;
    ring_rise = 1 << 30;
    ring_ready_cycle = -1;
    core_waits_config = 1;
    core_ready_wait = 0;
    core_ready_edge = 0;
    core_fall_ps = 0;
    act_gap = 0;
    wgt_gap = 0;
    ready_percent = 100;
    act_hold = 0;
    act_on_weight_ready = 0;
    act_fired = 0;
    wgt_fired = 0;
    wgt_ready_seen = 0;
    last_act_valid = 0;
    last_wgt_valid = 0;
    last_wgt_ready = 0;
    last_res_valid = 0;
    last_res_ready = 0;
    last_res_data = '0;
    last_write_cycle = -1000;
    wgt_rise_cycle = -1000;
    last_ready_low_cycle = 0;
    boundary_low = 0;
    ring_count = 0;
    ring_header = '0;
    ring_gap = 0;
    ring_fired = 0;
    ring_tags = 0;
    taken_model = 0;
    ready_read_waits = 0;
    ready_read_tag = 0;
    ready_read_count = '0;
    ready_read_mask = 8'hFF;
    ready_read_edge = 0;
    boundary_strict = 0;
    last_data_tag = 0;
    last_data_ps = 0;
    flag_events.push_back('{start_ps: 0, end_ps: 0, set: 0, lanes: '1});
  end

  // Watchdog
  initial begin
    #200000;
    $display("ERROR watchdog: run %s did not end in 200 us", test_name);
    errors++;
    finish_run();
  end

  // Core monitor, sampled at each rising edge before the design updates
  function automatic bit core_quiet(int sampled);
    return sampled >= core_fall + 4 && sampled <= core_rise + 2;
  endfunction

  function automatic void flush_core();
    if (dot_saturated != '0) begin
      flag_events.push_back('{start_ps: dot_saturated_first,
                              end_ps: longint'(core_fall_ps) + period_ps - 1,
                              set: 1, lanes: dot_saturated});
    end
    foreach (flag_events[index]) begin
      if (flag_events[index].set && flag_events[index].end_ps >= core_fall_ps + period_ps) begin
        flag_events[index].end_ps = core_fall_ps + period_ps - 1;
      end
    end
    flag_events.push_back('{start_ps: core_fall_ps + period_ps, end_ps: core_fall_ps + 4 * period_ps,
                            set: 0, lanes: '1});
    dot_saturated = '0;
    dot_active = 0;
    dot_beat = 0;
    expected_head = expected_tail;
    result_beat = 0;
    result_match = 2'b11;
    credits = CREDITS;
    boundary_low = 0;
  endfunction

  always @(posedge clk) begin
    logic sampled_act_valid;
    logic sampled_act_ready;
    logic [31:0] sampled_act_data;
    logic sampled_wgt_valid;
    logic sampled_wgt_ready;
    logic [10:0] sampled_wgt_addr;
    logic [WORD_BITS-1:0] sampled_wgt_data;
    logic sampled_res_valid;
    logic sampled_res_ready;
    logic [15:0] sampled_res_data;
    int sampled;
    longint now_ps;
    sampled_act_valid = act_valid;
    sampled_act_ready = act_ready;
    sampled_act_data = act_data;
    sampled_wgt_valid = wgt_valid;
    sampled_wgt_ready = wgt_ready;
    sampled_wgt_addr = wgt_addr;
    sampled_wgt_data = wgt_data;
    sampled_res_valid = res_valid;
    sampled_res_ready = res_ready;
    sampled_res_data = res_data;
    sampled = cycle;
    cycle = cycle + 1;
    now_ps = longint'($realtime * 1000.0);
    act_fired = 0;
    wgt_fired = 0;
    if (!finished && !(sampled >= core_fall && sampled < core_fall + 4)) begin
      monitor_core(sampled, now_ps, sampled_act_valid, sampled_act_ready, sampled_act_data,
                   sampled_wgt_valid, sampled_wgt_ready, sampled_wgt_addr, sampled_wgt_data,
                   sampled_res_valid, sampled_res_ready, sampled_res_data);
    end
    if (sampled == core_fall + 3) begin
      flush_core();
    end
    last_act_valid = sampled_act_valid;
    last_wgt_valid = sampled_wgt_valid;
    last_wgt_ready = sampled_wgt_ready;
    last_res_valid = sampled_res_valid;
    last_res_ready = sampled_res_ready;
    last_res_data = sampled_res_data;
    if (!sampled_res_ready) begin
      last_ready_low_cycle = sampled;
    end
  end

  function automatic void monitor_core(int sampled, longint now_ps,
                                       logic beat_valid, logic beat_ready, logic [31:0] beat_data,
                                       logic write_valid, logic write_ready, logic [10:0] write_addr,
                                       logic [WORD_BITS-1:0] write_word,
                                       logic result_valid, logic result_ready, logic [15:0] result_data);
    int edge_index;
    edge_index = sampled + 1;

    // Readies and valid in reset
    if (core_quiet(sampled)) begin
      if (beat_ready || write_ready || result_valid) begin
        fail($sformatf("port active in core reset: act_ready %0b wgt_ready %0b res_valid %0b", beat_ready,
                       write_ready, result_valid));
      end
      return;
    end
    if (sampled <= core_rise + 2 && sampled >= core_fall) begin
      return;
    end

    if (beat_ready && write_ready) begin
      fail("act_ready and wgt_ready high in one cycle");
    end

    // Weight port rules
    if (write_valid && !last_wgt_valid) begin
      wgt_rise_cycle = sampled;
    end
    if (last_wgt_ready && last_wgt_valid && write_valid && !write_ready && sampled != core_rise + 3) begin
      fail("wgt_ready fell while writes kept wgt_valid high");
    end
    if (last_wgt_ready && !last_wgt_valid && last_act_valid && write_ready && sampled != core_rise + 3) begin
      fail("wgt_ready stayed high after a cycle with wgt_valid low and act_valid high");
    end

    // The direction turns to weights only for a write offered, except as a core reset ends
    if (write_ready && !last_wgt_ready && !last_wgt_valid && sampled > core_rise + 4) begin
      fail("wgt_ready rose with no write offered");
    end

    // The direction is weights after a core reset, and turns back only for a beat offered alone
    if (sampled == core_rise + 4 && !write_ready && !last_wgt_ready) begin
      fail("wgt_ready not high at the first edge after the core reset ended");
    end
    if (last_wgt_ready && !write_ready && !(last_act_valid && !last_wgt_valid)) begin
      fail("wgt_ready fell after a cycle without a beat offered alone");
    end
    if (write_valid && !write_ready && !dot_active) begin
      int wait_start;
      wait_start = wgt_rise_cycle;
      if (last_beat_edge - 1 > wait_start) begin
        wait_start = last_beat_edge - 1;
      end
      if (core_rise + 3 > wait_start) begin
        wait_start = core_rise + 3;
      end
      if (sampled - wait_start == WEIGHT_TURN_LIMIT + 1) begin
        fail($sformatf("wgt_ready not high %0d cycles after the last beat or the write offer",
                       WEIGHT_TURN_LIMIT));
      end
    end

    // Activation port rules
    if (beat_valid && write_valid && !last_act_valid && !last_wgt_valid && !dot_active && beat_ready) begin
      fail("both valids rose on an idle unit and the beat went first");
    end
    if (beat_valid && !beat_ready) begin
      check_act_stall(sampled, write_valid);
    end else begin
      boundary_low = 0;
    end
    if (beat_ready && core_waits_config) begin
      core_waits_config = 0;
      core_ready_edge = edge_index - core_rise;
      if (ready_read_waits) begin
        ring_queue.push_back('{value: 8'h3C, tag: ready_read_tag, checked: 1, expect_value: ready_read_count,
                               expect_mask: ready_read_mask});
        ready_read_waits = 0;
      end
    end

    // Transfers
    if (write_valid && write_ready) begin
      if (dot_active) begin
        fail($sformatf("write to %03x accepted inside a dot product at beat %0d", write_addr, dot_beat));
      end
      weight_word[write_addr[10:8]][write_addr[7:0]] = write_word;
      weight_written[write_addr[10:8]][write_addr[7:0]] = 1;
      last_write_cycle = sampled;
      wgt_fired = 1;
    end
    if (trace && (beat_valid || write_valid)) begin
      $display("cycle %0d act %0b/%0b %08x wgt %0b/%0b %03x credits %0d", sampled, beat_valid, beat_ready,
               beat_data, write_valid, write_ready, write_addr, credits);
    end
    if (beat_valid && beat_ready) begin
      accept_beat(sampled, edge_index, now_ps, beat_data, write_valid);
      act_fired = 1;
    end
    check_results(sampled, edge_index, result_valid, result_ready, result_data);
  endfunction

  // An activation stall needs one of the causes that the interface lists
  function automatic void check_act_stall(int sampled, logic write_valid);
    if (core_waits_config) begin
      core_ready_wait++;
      if (core_ready_wait == 300) begin
        fail("act_ready still low 300 cycles after the core reset ended");
      end
      return;
    end
    if (dot_active) begin
      if (dot_beat == dot_length - 1) begin
        if (credits >= RESULT_BEATS + CREDIT_SLACK) begin
          fail($sformatf("last beat held with %0d result credits", credits));
        end
      end else begin
        fail($sformatf("act_ready low inside a dot product at beat %0d of %0d", dot_beat, dot_length));
      end
      return;
    end
    if (write_valid || sampled - last_write_cycle <= ACT_TURN_LIMIT) begin
      return;
    end

    // A registered act_ready on an idle unit rises one cycle after the offer, so that a write offered in
    // the same cycle can still go first
    if (!last_act_valid) begin
      return;
    end
    boundary_low++;
    if (boundary_strict) begin
      if (boundary_low == 1) begin
        fail("act_ready low between dot products after it rose from a core reset, with no write since");
      end
      return;
    end
    if (sampled - last_config_event_cycle > 2000 || boundary_low > 1) begin
      fail($sformatf("act_ready low between dot products for %0d cycles without cause", boundary_low));
    end
  endfunction

  function automatic void accept_beat(int sampled, int edge_index, longint now_ps, logic [31:0] beat_data,
                                      logic write_valid);
    if (!dot_active) begin
      if (write_valid && last_wgt_valid && !last_wgt_ready) begin
        fail("beat 0 accepted while a weight write was waiting");
      end
      if (plan_length.size() > 0) begin
        dot_length = plan_length.pop_front();
        dot_scale[0] = plan_scale.pop_front();
        dot_scale[1] = plan_other_scale.pop_front();
        dot_scales = dot_scale[1] < 0 ? 1 : 2;
      end else begin
        dot_length = core_length;
        dot_scale[0] = core_scale;
        dot_scale[1] = -1;
        dot_scales = 1;
      end
      dot_active = 1;
      dot_beat = 0;
      dot_saturated = '0;
    end
    /*verilator unroll_disable*/
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      if (!weight_written[slice_index][dot_beat]) begin
        fail($sformatf("bench: beat %0d reads word %0d of slice %0d, never written", dot_beat, dot_beat,
                       slice_index));
      end
    end
    apply_beat(beat_data, dot_beat, dot_beat == 0);
    if (beat_saturated != '0) begin
      if (dot_saturated == '0) begin
        dot_saturated_first = now_ps;
      end
      dot_saturated |= beat_saturated;
      dot_saturated_last = now_ps;
    end
    if (measure) begin
      if (window_first < 0) begin
        window_first = sampled;
      end
      window_last = sampled;
      window_beats++;
    end
    dot_beat++;
    if (dot_beat == dot_length) begin
      finish_dot(edge_index);
    end
  endfunction

  function automatic void finish_dot(int edge_index);
    int slot;
    logic [7:0] codes [2][UNITS];
    if (credits < RESULT_BEATS) begin
      fail($sformatf("last beat accepted with %0d result credits", credits));
    end
    credits -= RESULT_BEATS;
    slot = expected_tail % SLOTS;
    /*verilator unroll_disable*/
    for (int choice = 0; choice < dot_scales; choice++) begin
      /*verilator unroll_disable*/
      for (int lane = 0; lane < UNITS; lane++) begin
        codes[choice][lane] = lane_code(lane, dot_scale[choice]);
      end
      /*verilator unroll_disable*/
      for (int beat = 0; beat < RESULT_BEATS; beat++) begin
        expected_beat[choice][slot][beat] = {codes[choice][LANES * (beat / LANES + 4) + beat % LANES],
                                             codes[choice][LANES * (beat / LANES) + beat % LANES]};
      end
      expected_scale[choice][slot] = dot_scale[choice];
    end
    expected_scales[slot] = dot_scales;
    expected_length[slot] = dot_length;
    expected_last_edge[slot] = edge_index;
    expected_tail++;
    if (dot_saturated != '0) begin
      flag_events.push_back('{start_ps: dot_saturated_first,
                              end_ps: dot_saturated_last + SAT_SET_CYCLES * period_ps,
                              set: 1, lanes: dot_saturated});
    end
    if (case_dot == dots_done) begin
      check_case_model(slot);
    end
    dot_active = 0;
    dot_saturated = '0;
    dots_done++;
    last_beat_edge = edge_index;
  endfunction

  function automatic void check_case_model(int slot);
    /*verilator unroll_disable*/
    for (int beat = 0; beat < RESULT_BEATS; beat++) begin
      if (expected_beat[0][slot][beat] != case_word[case_results_at + beat][15:0]) begin
        fail($sformatf("models disagree on result beat %0d: bench %04x, case file %04x", beat,
                       expected_beat[0][slot][beat], case_word[case_results_at + beat][15:0]));
      end
    end
    if (dot_saturated[UNITS-1:0] != case_word[case_flags_at][UNITS-1:0]) begin
      fail($sformatf("models disagree on saturation flags: bench %012x, case file %012x", dot_saturated[UNITS-1:0],
                     case_word[case_flags_at][UNITS-1:0]));
    end
    case_checked++;
  endfunction

  function automatic void check_results(int sampled, int edge_index, logic result_valid, logic result_ready,
                                        logic [15:0] result_data);
    int slot;
    logic [15:0] wanted;
    bit [1:0] match;

    // Held data and no gap inside one result vector
    if (last_res_valid && !last_res_ready && sampled != core_rise + 3) begin
      if (!result_valid) begin
        fail("res_valid fell before its beat was taken");
      end else if (result_data != last_res_data) begin
        fail($sformatf("res_data changed from %04x to %04x while stalled", last_res_data, result_data));
      end
    end
    if (result_beat > 0 && !result_valid) begin
      fail($sformatf("gap inside a result vector before beat %0d", result_beat));
    end

    // The finalizers' clock gates stay closed while no result is on its way, so their result registers
    // hold, and res_data with them
    if (!result_valid && expected_head == expected_tail && sampled > core_rise + 3 && result_data != last_res_data)
    begin
      fail($sformatf("res_data changed from %04x to %04x with no result on its way", last_res_data, result_data));
    end

    // Uncontended latency
    if (expected_head != expected_tail && result_beat == 0) begin
      slot = expected_head % SLOTS;
      if (edge_index == expected_last_edge[slot] + LATENCY && last_ready_low_cycle < expected_last_edge[slot]
          && result_ready) begin
        if (!result_valid) begin
          fail($sformatf("first result beat not offered %0d cycles after the last beat", LATENCY));
        end
      end
    end

    if (trace && result_valid) begin
      $display("cycle %0d result %04x ready %0b", sampled, result_data, result_ready);
    end
    if (!(result_valid && result_ready)) begin
      return;
    end
    if (expected_head == expected_tail) begin
      fail($sformatf("result beat %04x with no dot product outstanding", result_data));
      return;
    end
    slot = expected_head % SLOTS;
    if (result_beat == 0) begin
      int latency;
      latency = edge_index - expected_last_edge[slot];
      if (latency < LATENCY) begin
        fail($sformatf("first result %0d cycles after the last beat, earlier than %0d", latency, LATENCY));
      end
      if (last_ready_low_cycle < expected_last_edge[slot] && last_result_edge < expected_last_edge[slot]
          + LATENCY) begin
        if (measure_latency) begin
          latency_count++;
          if (latency > latency_max) begin
            latency_max = latency;
          end
          $display("latency of dot product %0d: %0d cycles", expected_head, latency);
        end
      end
    end
    match[0] = result_data == expected_beat[0][slot][result_beat];
    match[1] = expected_scales[slot] > 1 && result_data == expected_beat[1][slot][result_beat];
    if ((match & result_match) == 0) begin
      wanted = expected_beat[0][slot][result_beat];
      fail($sformatf("dot product %0d result beat %0d: expected %04x, seen %04x (scale %0d, length %0d)",
                     expected_head, result_beat, wanted, result_data, expected_scale[0][slot],
                     expected_length[slot]));
      result_match = 2'b11;
    end else begin
      result_match &= match;
    end
    if (expected_head * RESULT_BEATS + result_beat == stream_first) begin
      result_first_edge = edge_index;
    end
    result_last_edge = edge_index;
    foreach (special_beats[index]) begin
      if (special_beats[index] == expected_head * RESULT_BEATS + result_beat - stream_first) begin
        $display("result beat %0d of the stream (dot product %0d beat %0d): %04x checked",
                 special_beats[index], expected_head, result_beat, result_data);
      end
    end
    credits++;
    last_result_edge = edge_index;
    result_beat++;
    if (result_beat == RESULT_BEATS) begin
      if (expected_scales[slot] > 1) begin
        $display("dot product %0d took scale %0d", expected_head,
                 result_match[0] ? expected_scale[0][slot] : expected_scale[1][slot]);
      end
      result_beat = 0;
      result_match = 2'b11;
      expected_head++;
    end
  endfunction

  // Drivers, which change the inputs at falling edges
  always @(negedge clk) begin
    if (act_valid && act_fired) begin
      void'(beat_queue.pop_front());
      act_valid = 0;
    end
    if (!act_valid && beat_queue.size() > 0 && !act_hold) begin
      if (act_on_weight_ready) begin
        if (wgt_ready && !wgt_ready_seen) begin
          act_valid = 1;
          act_on_weight_ready = 0;
        end
      end else if (!chance(act_gap)) begin
        act_valid = 1;
      end
    end
    if (act_valid) begin
      act_data = beat_queue[0];
    end else begin
      act_data = 32'(next_random());
    end
    wgt_ready_seen = wgt_ready;

    if (wgt_valid && wgt_fired) begin
      void'(write_address.pop_front());
      void'(write_data.pop_front());
      wgt_valid = 0;
    end
    if (!wgt_valid && write_address.size() > 0 && !chance(wgt_gap)) begin
      wgt_valid = 1;
    end
    if (wgt_valid) begin
      wgt_addr = write_address[0];
      wgt_data = write_data[0];
    end else begin
      wgt_addr = 11'(next_random());
      wgt_data = WORD_BITS'({8{next_random()}});
    end

    res_ready = chance(ready_percent);
  end

  // Ring monitor
  always @(posedge ring_clk) begin
    logic sampled_valid;
    logic sampled_ready;
    logic [7:0] sampled_in;
    logic sampled_out_valid;
    logic [7:0] sampled_out;
    int sampled;
    longint now_ps;
    sampled_valid = ring_in_valid;
    sampled_ready = ring_in_ready;
    sampled_in = ring_in;
    sampled_out_valid = ring_out_valid;
    sampled_out = ring_out;
    sampled = ring_cycle;
    ring_cycle = ring_cycle + 1;
    now_ps = longint'($realtime * 1000.0);
    ring_fired = 0;
    if (!finished) begin
      monitor_ring(sampled, now_ps, sampled_valid, sampled_ready, sampled_in, sampled_out_valid, sampled_out);
    end
  end

  function automatic void monitor_ring(int sampled, longint now_ps, logic in_valid, logic in_ready,
                                       logic [7:0] in_byte, logic out_valid, logic [7:0] out_byte);
    if (sampled >= ring_fall && sampled < ring_fall + 4) begin
      if (sampled == ring_fall + 3) begin
        ring_flight.delete();
        ring_count = 0;
        ring_length = 31;
        ring_scale = 0;
      end
      return;
    end
    if (sampled <= ring_rise + 2) begin
      if (in_ready || out_valid) begin
        fail($sformatf("ring active in ring reset: ring_in_ready %0b ring_out_valid %0b", in_ready, out_valid));
      end
      return;
    end
    if (in_ready && ring_ready_cycle < 0) begin
      ring_ready_cycle = sampled;
      $display("ring_in_ready high %0d ring cycles after ring_rst_n rose", sampled - ring_rise);
      if (sampled - ring_rise < 5 || sampled - ring_rise > 8) begin
        fail($sformatf("ring_in_ready rose %0d ring cycles after ring_rst_n", sampled - ring_rise));
      end
    end
    if (!in_ready && ring_ready_cycle >= 0) begin
      fail("ring_in_ready fell outside a ring reset");
    end
    if (!in_ready && sampled - ring_rise > 9) begin
      if (ring_ready_cycle < 0) begin
        fail("ring_in_ready still low after the ring reset");
        ring_ready_cycle = sampled;
      end
    end

    // Byte out
    if (ring_flight.size() > 0 && ring_flight[0].enter_cycle + RING_DELAY == sampled) begin
      ring_flight_t entry;
      entry = ring_flight.pop_front();
      if (!out_valid) begin
        fail($sformatf("ring byte %02x entered at ring cycle %0d did not leave after %0d cycles", entry.value,
                       entry.enter_cycle, RING_DELAY));
      end else begin
        check_ring_byte(entry, out_byte);
      end
    end else if (out_valid) begin
      fail($sformatf("unexpected ring byte %02x", out_byte));
    end

    // Byte in
    if (in_valid && in_ready) begin
      ring_byte_in(sampled, now_ps, in_byte);
      ring_fired = 1;
    end
  endfunction

  function automatic void ring_byte_in(int sampled, longint now_ps, logic [7:0] in_byte);
    ring_flight_t entry;
    ring_send_t sent;
    logic [3:0] node;
    logic [2:0] register;
    if (ring_queue.size() == 0) begin
      fail("bench: ring byte accepted with nothing offered");
      return;
    end
    sent = ring_queue[0];
    if (sent.tag == ready_read_tag) begin
      ready_read_edge = cycle - core_rise;
    end
    entry.value = in_byte;
    entry.tag = sent.tag;
    entry.enter_cycle = sampled;
    entry.enter_ps = now_ps;
    entry.saturation = 0;
    entry.slice_index = 0;
    entry.expect_mask = 8'hFF;
    if (ring_count % 2 == 0) begin
      ring_header = in_byte;
      entry.expect_value = {in_byte[7], 4'(in_byte[6:3] - 4'd9), in_byte[2:0]};
    end else begin
      node = ring_header[6:3];
      register = ring_header[2:0];
      entry.expect_value = in_byte;
      last_data_tag = sent.tag;
      last_data_ps = now_ps;
      if (ring_header[7]) begin
        if (node == 0 && register == 0) begin
          ring_length = in_byte < 31 ? 31 : int'(in_byte);
          last_config_event_cycle = cycle;
        end else if (node == 0 && register == 1) begin
          ring_scale = int'(in_byte);
          last_config_event_cycle = cycle;
        end else if (node >= 1 && node <= 8 && register == 1) begin
          record_clear(int'(node) - 1, in_byte, now_ps);
        end
      end else if (node == 0) begin
        case (register)
          0: entry.expect_value = 8'(ring_length);
          1: entry.expect_value = 8'(ring_scale);
          2, 3: entry.expect_mask = 8'h00;
          default: entry.expect_value = 8'h00;
        endcase
      end else if (node <= 8) begin
        case (register)
          0: begin
            entry.saturation = 1;
            entry.slice_index = int'(node) - 1;
          end
          default: entry.expect_value = 8'h00;
        endcase
      end
      if (sent.checked) begin
        entry.expect_value = sent.expect_value;
        entry.expect_mask = sent.expect_mask;
        entry.saturation = 0;
      end
    end
    ring_count++;
    ring_flight.push_back(entry);
  endfunction

  function automatic void record_clear(int slice_index, logic [7:0] mask, longint now_ps);
    longint pass_ps;
    longint end_ps;
    pass_ps = now_ps + RING_PERIOD_PS * (slice_index + 1);
    end_ps = pass_ps + CLEAR_SHOW_CYCLES * RING_PERIOD_PS;
    if (pass_ps - last_clear_ps[slice_index] < 12 * RING_PERIOD_PS) begin
      end_ps = pass_ps + CLEAR_MERGED_CYCLES * RING_PERIOD_PS;
    end
    last_clear_ps[slice_index] = pass_ps;
    flag_events.push_back('{start_ps: pass_ps, end_ps: end_ps, set: 0,
                            lanes: 64'(mask[LANES-1:0]) << (LANES * slice_index)});
  endfunction

  // Flag of one lane over a window: 0, 1, or 2 when it cannot be known
  function automatic int flag_state(int lane, longint low_ps, longint high_ps);
    longint latest_definite;
    bit could_set;
    bit could_clear;
    flag_event_t pending;
    flag_event_t candidate;
    latest_definite = -1;
    could_set = 0;
    could_clear = 0;
    pending = '{start_ps: dot_saturated_first, end_ps: dot_saturated_last + SAT_SET_CYCLES * period_ps,
                set: 1, lanes: dot_saturated};
    /*verilator unroll_disable*/
    for (int index = 0; index <= flag_events.size(); index++) begin
      candidate = index < flag_events.size() ? flag_events[index] : pending;
      if (candidate.lanes[lane] && candidate.end_ps <= low_ps && candidate.start_ps > latest_definite) begin
        latest_definite = candidate.start_ps;
      end
    end
    /*verilator unroll_disable*/
    for (int index = 0; index <= flag_events.size(); index++) begin
      candidate = index < flag_events.size() ? flag_events[index] : pending;
      if (candidate.lanes[lane] && candidate.start_ps <= high_ps && candidate.end_ps >= latest_definite) begin
        if (candidate.set) begin
          could_set = 1;
        end else begin
          could_clear = 1;
        end
      end
    end
    if (could_set && could_clear) begin
      return 2;
    end
    return could_set ? 1 : 0;
  endfunction

  function automatic void check_ring_byte(ring_flight_t entry, logic [7:0] out_byte);
    logic [7:0] wanted;
    logic [7:0] mask;
    wanted = entry.expect_value;
    mask = entry.expect_mask;
    if (entry.saturation) begin
      longint pass_ps;
      int state;
      pass_ps = entry.enter_ps + RING_PERIOD_PS * (entry.slice_index + 1);
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 8; lane++) begin
        state = lane < LANES ? flag_state(LANES * entry.slice_index + lane, pass_ps - 6 * RING_PERIOD_PS,
                                          pass_ps + RING_PERIOD_PS - 100) : 0;
        wanted[lane] = state == 1;
        mask[lane] = state != 2;
      end
    end
    if (trace) begin
      $display("ring byte in %02x out %02x expected %02x mask %02x", entry.value, out_byte, wanted, mask);
    end
    if (((out_byte ^ wanted) & mask) != 0) begin
      fail($sformatf("ring byte in %02x: out %02x, expected %02x mask %02x", entry.value, out_byte, wanted,
                     mask));
    end
    reply_value[entry.tag] = out_byte;
    reply_done[entry.tag] = 1;
  endfunction

  // Ring driver
  always @(negedge ring_clk) begin
    if (ring_in_valid && ring_fired) begin
      void'(ring_queue.pop_front());
      ring_in_valid = 0;
    end
    if (!ring_in_valid && ring_queue.size() > 0 && !chance(ring_gap)) begin
      ring_in_valid = 1;
    end
    if (ring_in_valid) begin
      ring_in = ring_queue[0].value;
    end else begin
      ring_in = 8'(next_random());
    end
  end

  // Waiting, on the core clock or on the ring clock
  localparam int UNTIL_WRITES = 0;
  localparam int UNTIL_BEATS = 1;
  localparam int UNTIL_IDLE = 2;
  localparam int UNTIL_DOT_BEAT = 3;
  localparam int UNTIL_STALL = 4;
  localparam int UNTIL_RING_IDLE = 5;
  localparam int UNTIL_REPLY = 6;
  localparam int UNTIL_RING_SENT = 7;

  function automatic bit reached(int condition, int first, int second);
    case (condition)
      UNTIL_WRITES: return write_address.size() == 0 && !wgt_valid;
      UNTIL_BEATS: return beat_queue.size() == 0 && !act_valid;
      UNTIL_IDLE: return write_address.size() == 0 && !wgt_valid && beat_queue.size() == 0 && !act_valid
                         && !dot_active && expected_head == expected_tail;
      UNTIL_DOT_BEAT: return dots_done > first || (dots_done == first && dot_active && dot_beat >= second);
      UNTIL_STALL: return act_valid && !act_ready && dot_active && dot_beat == dot_length - 1;
      UNTIL_RING_IDLE: return ring_queue.size() == 0 && ring_flight.size() == 0 && !ring_in_valid;
      UNTIL_REPLY: return reply_done.exists(first);
      UNTIL_RING_SENT: return ring_queue.size() == 0 && !ring_in_valid;
      default: return 1;
    endcase
  endfunction

  function automatic string wait_name(int condition);
    case (condition)
      UNTIL_WRITES: return "weight writes accepted";
      UNTIL_BEATS: return "activation beats accepted";
      UNTIL_IDLE: return "idle unit with every result out";
      UNTIL_DOT_BEAT: return "dot product beat";
      UNTIL_STALL: return "last beat waiting for credit";
      UNTIL_RING_IDLE: return "ring idle";
      UNTIL_REPLY: return "ring reply";
      UNTIL_RING_SENT: return "ring bytes sent";
      default: return "unknown";
    endcase
  endfunction

  function automatic logic [7:0] reply_of(int tag);
    if (!reply_done.exists(tag)) begin
      return 8'hxx;
    end
    return reply_value[tag];
  endfunction

  task automatic wait_for(int condition, int first = 0, int second = 0, int limit = 20000);
    int waited;
    waited = 0;
    while (!reached(condition, first, second) && waited < limit) begin
      if (condition >= UNTIL_RING_IDLE) begin
        @(posedge ring_clk);
      end else begin
        @(posedge clk);
      end
      #0.05;
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("timed out waiting for %s (%0d %0d): %0d writes, %0d beats, %0d results, %0d bytes left",
                     wait_name(condition), first, second, write_address.size(), beat_queue.size(),
                     expected_tail - expected_head, ring_flight.size()));
    end
  endtask

  // Test steps
  task automatic step();
    @(posedge clk);
    #0.05;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
    #0.05;
  endtask

  function automatic logic [7:0] header(bit write, int node, int register);
    return {write, 4'(node), 3'(register)};
  endfunction

  function automatic int ring_frame(logic [7:0] head, logic [7:0] data, bit checked, logic [7:0] expect_value,
                                    logic [7:0] expect_mask);
    ring_tags++;
    ring_queue.push_back('{value: head, tag: -ring_tags, checked: 0, expect_value: '0, expect_mask: '0});
    ring_queue.push_back('{value: data, tag: ring_tags, checked: checked, expect_value: expect_value,
                           expect_mask: expect_mask});
    return ring_tags;
  endfunction

  function automatic void ring_header_only(logic [7:0] head);
    ring_tags++;
    ring_queue.push_back('{value: head, tag: -ring_tags, checked: 0, expect_value: '0, expect_mask: '0});
  endfunction

  function automatic void ring_write(int node, int register, logic [7:0] value);
    void'(ring_frame(header(1, node, register), value, 0, '0, '0));
  endfunction

  task automatic ring_read(int node, int register, output logic [7:0] value);
    int tag;
    tag = ring_frame(header(0, node, register), 8'h5A, 0, '0, '0);
    wait_for(UNTIL_REPLY, tag);
    value = reply_of(tag);
  endtask

  task automatic ring_expect(int node, int register, logic [7:0] wanted, logic [7:0] mask = 8'hFF);
    int tag;
    tag = ring_frame(header(0, node, register), 8'hA5, 1, wanted, mask);
    wait_for(UNTIL_REPLY, tag);
  endtask

  function automatic void ring_check(int node, int register, logic [7:0] wanted, logic [7:0] mask = 8'hFF);
    void'(ring_frame(header(0, node, register), 8'hC3, 1, wanted, mask));
  endfunction

  function automatic void ring_model_read(int node, int register);
    void'(ring_frame(header(0, node, register), 8'h96, 0, '0, '0));
  endfunction

  // The header goes in now and the data byte at the first ring edge after act_ready is seen high, so the
  // register is read as early as the ports allow
  function automatic void ring_read_at_ready(logic [7:0] count, logic [7:0] mask = 8'hFF);
    ring_header_only(header(0, 0, 3));
    ready_read_waits = 1;
    ready_read_tag = ring_tags;
    ready_read_count = count;
    ready_read_mask = mask;
  endfunction

  task automatic ring_wait_idle();
    wait_for(UNTIL_RING_IDLE);
  endtask

  // Configuration through the ring, taken by an idle core
  task automatic configure(int length, int scale, bit length_first = 1);
    logic [7:0] value;
    int taken_before;
    int frames;
    wait_idle();
    ring_read(0, 3, value);
    taken_before = int'(value);
    frames = 0;
    if (length_first && length - 1 != ring_length) begin
      ring_write(0, 0, 8'(length - 1));
      frames++;
    end
    if (scale != ring_scale) begin
      ring_write(0, 1, 8'(scale));
      frames++;
    end
    if (!length_first && length - 1 != ring_length) begin
      ring_write(0, 0, 8'(length - 1));
      frames++;
    end
    if (frames == 0) begin
      return;
    end
    ring_wait_idle();
    settle_config(taken_before, frames);
    core_length = length;
    core_scale = scale;
  endtask

  task automatic settle_config(int taken_before, int most);
    logic [7:0] value;
    int polls;
    polls = 0;
    value = 8'h02;
    while (value[1] && polls < 20) begin
      ring_read(0, 2, value);
      polls++;
    end
    if (value != 8'h01) begin
      fail($sformatf("STATUS %02x after a configuration write, expected 01", value));
    end
    ring_read(0, 3, value);
    if (int'(8'(value - 8'(taken_before))) < 1 || int'(8'(value - 8'(taken_before))) > most) begin
      fail($sformatf("TAKEN moved from %0d to %0d, expected 1 to %0d more", taken_before, value, most));
    end
    taken_model = int'(value);
  endtask

  // Traffic
  function automatic void push_write(int slice_index, int word, logic [255:0] data);
    write_address.push_back({3'(slice_index), 8'(word)});
    write_data.push_back(data[WORD_BITS-1:0]);
  endfunction

  function automatic logic [255:0] random_word(int low, int high, int negative_percent);
    return word_from(next_random(), low, high, negative_percent);
  endfunction

  function automatic void load_weights(int first, int count, int low, int high);
    /*verilator unroll_disable*/
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      /*verilator unroll_disable*/
      for (int word = first; word < first + count; word++) begin
        push_write(slice_index, word, random_word(low, high, 50));
      end
    end
  endfunction

  function automatic logic [31:0] random_beat(int low, int high);
    logic [255:0] word;
    word = word_from(next_random(), low, high, 50);
    return word[31:0];
  endfunction

  function automatic void push_dot(int length, int low = 20, int high = 100);
    /*verilator unroll_disable*/
    for (int beat = 0; beat < length; beat++) begin
      beat_queue.push_back(random_beat(low, high));
    end
  endfunction

  task automatic wait_writes(int limit = 20000);
    wait_for(UNTIL_WRITES, 0, 0, limit);
  endtask

  task automatic wait_beats(int limit = 20000);
    wait_for(UNTIL_BEATS, 0, 0, limit);
  endtask

  task automatic wait_idle(int limit = 20000);
    wait_for(UNTIL_IDLE, 0, 0, limit);
  endtask

  task automatic wait_dot_beat(int dot, int beat);
    wait_for(UNTIL_DOT_BEAT, dot, beat);
  endtask

  task automatic wait_last_beat_stall(int limit = 4000);
    wait_for(UNTIL_STALL, 0, 0, limit);
  endtask

  // Resets
  task automatic core_reset_begin();
    @(negedge clk);
    rst_n = 0;
    core_fall = cycle;
    core_rise = 1 << 30;
    core_fall_ps = longint'($realtime * 1000.0);
    last_config_event_cycle = cycle;
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    rst_n = 1;
    core_rise = cycle;
    core_waits_config = 1;
    core_ready_wait = 0;
    last_config_event_cycle = cycle;
  endtask

  task automatic ring_reset_begin();
    @(negedge ring_clk);
    ring_rst_n = 0;
    ring_fall = ring_cycle;
    ring_rise = 1 << 30;
    ring_queue.delete();
    ring_in_valid = 0;
    last_config_event_cycle = cycle;
  endtask

  task automatic ring_reset_end();
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_rise = ring_cycle;
    ring_ready_cycle = -1;
    last_config_event_cycle = cycle;
  endtask

  task automatic startup();
    wait_ring(4);
    ring_reset_end();
    wait_cycles(6);
    core_reset_end();
    res_ready = 1;
    wait_ring(12);
    core_length = 32;
    core_scale = 0;
    settle_config(0, 2);
  endtask

  // Plans for dot products whose configuration the bench fixes ahead
  function automatic void plan_dot(int length, int scale, int other_scale = -1);
    plan_length.push_back(length);
    plan_scale.push_back(scale);
    plan_other_scale.push_back(other_scale);
  endfunction

  // Runs
  initial begin
    #0.01;
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "weights": run_weights();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "short_resets": run_short_resets();
      "single_reset": run_single_resets();
      "ring_reset": run_ring_reset();
      "extremes": run_extremes();
      "drain": run_drain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    ring_wait_idle();

    // Idle tail, so that every run sees the unit idle after its last result
    wait_cycles(8);
    if (plan_length.size() != 0) begin
      fail($sformatf("%0d planned dot products never started", plan_length.size()));
    end
    $display("run %s: %0d dot products, %0d result beats checked, %0d cycles", test_name, dots_done,
             expected_head * RESULT_BEATS, cycle);
    finish_run();
  end


  // Sustained rate over back-to-back dot products of each length
  task automatic run_workload();
    int lengths [6] = '{32, 256, 64, 128, 40, 200};
    int counts [6] = '{16, 2, 6, 3, 8, 2};
    int scales [6] = '{45, 60, 50, 55, 45, 60};
    int total_beats;
    int total_cycles;
    real rate;
    startup();
    load_weights(0, 256, 20, 100);
    wait_writes();
    total_beats = 0;
    total_cycles = 0;
    /*verilator unroll_disable*/
    for (int segment = 0; segment < 6; segment++) begin
      configure(lengths[segment], scales[segment]);
      window_first = -1;
      window_beats = 0;
      /*verilator unroll_disable*/
      for (int dot = 0; dot < counts[segment]; dot++) begin
        push_dot(lengths[segment]);
      end
      measure = 1;
      wait_beats();
      measure = 0;
      if (window_beats != window_last - window_first + 1) begin
        fail($sformatf("%0d beats in %0d cycles at length %0d", window_beats, window_last - window_first + 1,
                       lengths[segment]));
      end
      $display("length %0d: %0d beats in %0d cycles", lengths[segment], window_beats,
               window_last - window_first + 1);
      total_beats += window_beats;
      total_cycles += window_last - window_first + 1;
    end
    wait_idle();
    rate = 4.0 * real'(total_beats) / real'(total_cycles);
    $display("FIGURE lane_products_per_cycle %0.3f", rate);
  endtask

  // Latency of uncontended dot products
  task automatic run_latency();
    startup();
    load_weights(0, 100, 20, 100);
    wait_writes();
    measure_latency = 1;
    /*verilator unroll_disable*/
    for (int round = 0; round < 6; round++) begin
      if (round == 2) begin
        configure(100, 55);
      end
      if (round == 4) begin
        configure(47, 50);
      end
      if (round % 2 == 1) begin
        act_gap = 40;
      end
      push_dot(core_length);
      wait_idle();
      act_gap = 0;
      wait_cycles(5 + below(10));
    end
    if (latency_count == 0) begin
      fail("no uncontended dot product measured");
    end
    if (latency_max != LATENCY) begin
      fail($sformatf("uncontended latency %0d, the interface gives %0d", latency_max, LATENCY));
    end
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("uncontended latency %0d over the limit of %0d", latency_max, LATENCY_LIMIT));
    end
    $display("FIGURE result_latency_cycles %0d", latency_max);
  endtask

  // Random stalls on both streams
  task automatic run_backpressure();
    startup();
    load_weights(0, 48, 20, 100);
    wait_writes();
    configure(48, 50);
    act_gap = 20;
    ready_percent = 50;
    /*verilator unroll_disable*/
    for (int dot = 0; dot < 6; dot++) begin
      push_dot(48);
    end
    wait_beats();

    // A long stall: the credits run out and a last beat waits
    ready_percent = 0;
    act_gap = 0;
    /*verilator unroll_disable*/
    for (int dot = 0; dot < 4; dot++) begin
      push_dot(48);
    end
    wait_last_beat_stall();
    wait_cycles(60);
    if (beat_queue.size() == 0 || !act_valid || act_ready) begin
      fail("credits did not hold the last beat");
    end
    ready_percent = 85;
    wait_idle();

    // Short dot products with bursty readiness
    configure(32, 45);
    /*verilator unroll_disable*/
    for (int burst = 0; burst < 8; burst++) begin
      ready_percent = burst % 2 == 0 ? 95 : 30;
      act_gap = burst % 3 == 0 ? 0 : 30;
      push_dot(32);
      push_dot(32);
      wait_beats();
    end
    ready_percent = 100;
    act_gap = 0;
  endtask

  // Weight writes against dot products
  task automatic run_weights();
    startup();
    load_weights(0, 64, 20, 100);
    wait_writes();
    configure(32, 45);
    push_dot(32);
    wait_idle();
    wait_cycles(20);

    // Both valids raised together on an idle unit
    load_weights(0, 4, 20, 100);
    push_write(3, 31, random_word(20, 100, 50));
    push_dot(32);
    wait_idle();
    wait_cycles(10);

    // Writes offered inside a dot product, and the next beat raised when wgt_ready rises
    push_dot(32);
    wait_dot_beat(dots_done, 10);
    /*verilator unroll_disable*/
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      push_write(slice_index, 5, random_word(20, 100, 50));
    end
    wait_beats();
    act_on_weight_ready = 1;
    push_dot(32);
    wait_idle();
    act_on_weight_ready = 0;

    // Writes rising during back-to-back dot products
    /*verilator unroll_disable*/
    for (int dot = 0; dot < 10; dot++) begin
      push_dot(32);
    end
    wait_dot_beat(dots_done + 2, 17);
    /*verilator unroll_disable*/
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      push_write(slice_index, 2 * slice_index, random_word(20, 100, 50));
    end
    wait_dot_beat(dots_done + 2, 30);
    push_write(6, 31, random_word(20, 100, 50));
    push_write(6, 31, random_word(20, 100, 50));
    push_write(0, 0, random_word(20, 100, 50));
    wait_dot_beat(dots_done + 2, 3);
    wgt_gap = 60;
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++) begin
      push_write(below(8), below(32), random_word(20, 100, 50));
    end
    wait_idle();
    wgt_gap = 0;

    // Length 64 with writes offered at random times
    configure(64, 50);
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      push_dot(64);
      push_dot(64);
      wait_cycles(below(150));
      push_write(below(8), below(64), random_word(20, 100, 50));
      push_write(below(8), below(64), random_word(20, 100, 50));
      wait_idle();
    end

    // The unit idles after writes, then both valids rise together
    push_write(1, 1, random_word(20, 100, 50));
    wait_writes();
    wait_cycles(30);
    push_write(2, 2, random_word(20, 100, 50));
    push_dot(64);
    wait_idle();
  endtask

  // Register ring: frames, hop counts, registers and configuration changes
  task automatic run_ring();
    logic [7:0] value;
    int taken_before;
    startup();
    load_weights(0, 128, 20, 100);
    wait_writes();

    // Every node and register, with gaps between bytes
    ring_gap = 30;
    /*verilator unroll_disable*/
    for (int node = 0; node < 16; node += node < 9 ? 1 : 3) begin
      /*verilator unroll_disable*/
      for (int register = 0; register < 8; register++) begin
        if (node == 0 && register == 2) begin
          ring_check(node, register, 8'h01);
        end else if (node == 0 && register == 3) begin
          ring_check(node, register, 8'(taken_model));
        end else begin
          void'(ring_frame(header(0, node, register), 8'(16 * node + register), 0, '0, '0));
        end
      end
    end
    ring_wait_idle();

    // Writes to read-only registers and to nodes past the end are ignored
    /*verilator unroll_disable*/
    for (int node = 0; node < 16; node += node < 9 ? 1 : 3) begin
      /*verilator unroll_disable*/
      for (int register = 2; register < 8; register++) begin
        ring_write(node, register, 8'(next_random()));
      end
      if (node > 8) begin
        ring_write(node, 0, 8'(next_random()));
        ring_write(node, 1, 8'(next_random()));
      end
      if (node >= 1 && node <= 8) begin
        ring_write(node, 0, 8'hFF);
      end
    end
    ring_gap = 0;
    ring_check(0, 2, 8'h01);
    ring_check(0, 3, 8'(taken_model));
    /*verilator unroll_disable*/
    for (int node = 0; node < 9; node++) begin
      /*verilator unroll_disable*/
      for (int register = 0; register < 8; register++) begin
        if (node == 0 ? register >= 4 : register != 1) begin
          ring_check(node, register, 8'h00);
        end
      end
    end
    ring_wait_idle();

    // LENGTH stores at least 31
    ring_read(0, 3, value);
    taken_before = int'(value);
    /*verilator unroll_disable*/
    for (int index = 0; index < 6; index++) begin
      logic [7:0] written;
      written = index == 0 ? 8'd0 : index == 1 ? 8'd30 : index == 2 ? 8'd31 : index == 3 ? 8'd255 :
                index == 4 ? 8'd5 : 8'd100;
      ring_write(0, 0, written);
      ring_check(0, 0, written < 31 ? 8'd31 : written);
    end
    ring_write(0, 1, 8'hFF);
    ring_check(0, 1, 8'hFF);
    ring_write(0, 1, 8'h00);
    ring_check(0, 1, 8'h00);
    ring_write(0, 1, 8'd46);
    ring_check(0, 1, 8'd46);
    ring_write(0, 0, 8'd2);
    ring_check(0, 0, 8'd31);
    ring_wait_idle();
    settle_config(taken_before, 10);
    core_length = 32;
    core_scale = 46;
    push_dot(32);
    push_dot(32);
    wait_idle();

    // A scale written while the results drain, with the core idle
    ring_read(0, 3, value);
    taken_before = int'(value);
    push_dot(32);
    wait_beats();
    ring_write(0, 1, 8'd61);
    ring_wait_idle();
    settle_config(taken_before, 1);
    core_scale = 61;
    push_dot(32);
    wait_idle();

    // A length written while the results drain
    ring_read(0, 3, value);
    taken_before = int'(value);
    push_dot(32);
    wait_beats();
    ring_write(0, 0, 8'd63);
    ring_wait_idle();
    settle_config(taken_before, 1);
    core_length = 64;
    push_dot(64);
    wait_idle();

    // A scale written inside a long dot product is taken at its end, back to back
    configure(128, 44);
    ring_read(0, 3, value);
    taken_before = int'(value);
    plan_dot(128, 44);
    plan_dot(128, 53);
    plan_dot(128, 53);
    push_dot(128);
    push_dot(128);
    push_dot(128);
    wait_dot_beat(dots_done, 5);
    ring_write(0, 1, 8'd53);
    wait_ring(6);
    ring_check(0, 2, 8'h03);
    ring_check(0, 3, 8'(taken_before));
    ring_wait_idle();
    wait_idle();
    settle_config(taken_before, 1);
    core_scale = 53;

    // A length written while a last beat waits for credit
    configure(32, 42);
    ring_read(0, 3, value);
    taken_before = int'(value);
    ready_percent = 0;
    plan_dot(32, 42);
    plan_dot(32, 42);
    plan_dot(32, 42);
    plan_dot(48, 42);
    plan_dot(48, 42);
    /*verilator unroll_disable*/
    for (int dot = 0; dot < 3; dot++) begin
      push_dot(32);
    end
    push_dot(48);
    push_dot(48);
    wait_last_beat_stall();
    ring_write(0, 0, 8'd47);
    ring_wait_idle();
    ring_expect(0, 2, 8'h03);
    ring_expect(0, 3, 8'(taken_before));
    ready_percent = 100;
    wait_idle();
    settle_config(taken_before, 1);
    core_length = 48;

    // A scale written while a last beat waits for credit
    ring_read(0, 3, value);
    taken_before = int'(value);
    ready_percent = 0;
    plan_dot(48, 42);
    plan_dot(48, 42);
    plan_dot(48, 42);
    plan_dot(48, 48);
    /*verilator unroll_disable*/
    for (int dot = 0; dot < 4; dot++) begin
      push_dot(48);
    end
    wait_last_beat_stall();
    ring_write(0, 1, 8'd48);
    ring_wait_idle();
    ring_expect(0, 2, 8'h03);
    ring_expect(0, 3, 8'(taken_before));
    ready_percent = 70;
    wait_idle();
    settle_config(taken_before, 1);
    core_scale = 48;
    ready_percent = 100;

    // Two writes while a last beat waits: the length surely, the scale at this or the next boundary
    ring_read(0, 3, value);
    taken_before = int'(value);
    ready_percent = 0;
    plan_dot(48, 48);
    plan_dot(48, 48);
    plan_dot(48, 48);
    plan_dot(128, 48, 57);
    plan_dot(128, 57);
    /*verilator unroll_disable*/
    for (int dot = 0; dot < 3; dot++) begin
      push_dot(48);
    end
    push_dot(128);
    push_dot(128);
    wait_last_beat_stall();
    ring_write(0, 0, 8'd127);
    ring_write(0, 1, 8'd57);
    ring_wait_idle();
    ring_expect(0, 2, 8'h03);
    ready_percent = 100;
    wait_idle();
    settle_config(taken_before, 2);
    core_length = 128;
    core_scale = 57;
    push_dot(128);
    wait_idle();

    // Three clears in a row on every node, so that a clear merges into one still waiting
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      saturating_dot(128, 0, 1);
      wait_idle();
      wait_ring(6);
      check_flags_all(8'h3F);
      /*verilator unroll_disable*/
      for (int node = 1; node <= SLICES; node++) begin
        ring_write(node, 1, round == 0 ? 8'h01 : 8'h02);
        ring_write(node, 1, round == 0 ? 8'h2A : 8'h15);
        ring_write(node, 1, round == 0 ? 8'h14 : 8'h28);
      end
      ring_wait_idle();
      wait_ring(30);
      check_flags_all(8'h00);
      ring_wait_idle();
      restore_words(128);
    end

    // A frame offered while the ring resets enters in the first cycle ring_in_ready is high
    ring_reset_begin();
    wait_ring(3);
    ring_check(0, 0, 8'd31);
    ring_reset_end();
    wait_ring(1);
    if (!ring_in_valid) begin
      fail("bench: ring frame not offered during the ring reset");
    end
    ring_wait_idle();
    settle_config(0, 1);
    core_length = 32;
    core_scale = 0;
    push_dot(32);
    wait_idle();
  endtask

  // A dot product whose last beat saturates one bin of one lane in every slice, whatever the bins held
  logic [WORD_BITS-1:0] saved_word [SLICES];

  function automatic logic [7:0] saturated_flag(int slice_index, int first_lane);
    return 8'(1 << ((first_lane + slice_index) % LANES));
  endfunction

  task automatic saturating_dot(int length, int first_lane, bit every_lane = 0);
    logic [255:0] word;
    int lane;
    /*verilator unroll_disable*/
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      word = '0;
      saved_word[slice_index] = weight_word[slice_index][length - 1];
      /*verilator unroll_disable*/
      for (int other = 0; other < LANES; other++) begin
        word[64 * (other / 2) + 32 * (other % 2) +: 32] = 32'h3030_3030;
      end
      lane = (first_lane + slice_index) % LANES;
      /*verilator unroll_disable*/
      for (int other = 0; other < LANES; other++) begin
        if (every_lane || other == lane) begin
          word[64 * (other / 2) + 32 * (other % 2) +: 32] = 32'h0000_7F7F;
        end
      end
      push_write(slice_index, length - 1, word);
    end
    wait_writes();
    /*verilator unroll_disable*/
    for (int beat = 0; beat < length - 1; beat++) begin
      beat_queue.push_back(random_beat(20, 60));
    end
    beat_queue.push_back(32'h3030_7F7F);
  endtask

  task automatic restore_words(int length);
    /*verilator unroll_disable*/
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      push_write(slice_index, length - 1, 256'(saved_word[slice_index]));
    end
    wait_writes();
  endtask

  function automatic void check_flags_all(logic [7:0] flags);
    /*verilator unroll_disable*/
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      ring_check(slice_index + 1, 0, flags);
    end
  endfunction

  function automatic void check_flags(int first_lane, bit cleared);
    /*verilator unroll_disable*/
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      ring_check(slice_index + 1, 0, cleared ? 8'h00 : saturated_flag(slice_index, first_lane));
    end
  endfunction

  // Core reset alone
  task automatic run_core_reset();
    logic [7:0] value;
    int taken_before;
    int first_dot;
    startup();
    load_weights(0, 64, 20, 100);
    wait_writes();
    configure(40, 45);

    // Mid-traffic, with writes and beats offered from inside the reset
    ready_percent = 60;
    /*verilator unroll_disable*/
    for (int dot = 0; dot < 4; dot++) begin
      push_dot(40);
    end
    wait_dot_beat(dots_done + 1, 25);
    ring_read(0, 3, value);
    taken_before = int'(value);
    core_reset_begin();
    beat_queue.delete();
    act_valid = 0;
    wait_cycles(4);
    /*verilator unroll_disable*/
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      push_write(slice_index, 7, random_word(20, 100, 50));
    end
    push_dot(40);
    push_dot(40);
    wait_ring(12);
    ring_expect(0, 2, 8'h02);
    ring_expect(0, 3, 8'(taken_before));
    ring_model_read(1, 0);
    core_reset_end();
    ready_percent = 100;
    wait_idle();
    ring_expect(0, 2, 8'h01);
    ring_expect(0, 3, 8'(taken_before + 1));

    // A lane of every slice saturates, then a core reset clears the flags
    saturating_dot(40, 2);
    wait_idle();
    wait_ring(6);
    check_flags(2, 0);
    ring_wait_idle();
    ring_read(0, 3, value);
    taken_before = int'(value);
    core_reset_begin();
    wait_cycles(20);
    core_reset_end();
    wait_ring(14);
    check_flags(2, 1);
    ring_expect(0, 3, 8'(taken_before + 1));
    restore_words(40);
    push_dot(40);
    wait_idle();

    // One ring write inside a core reset
    ring_read(0, 3, value);
    taken_before = int'(value);
    push_dot(40);
    wait_dot_beat(dots_done, 20);
    core_reset_begin();
    beat_queue.delete();
    act_valid = 0;
    wait_ring(6);
    ring_write(0, 0, 8'd55);
    ring_wait_idle();
    wait_ring(4);
    core_reset_end();
    wait_ring(4);
    settle_config(taken_before, 2);
    core_length = 56;
    push_dot(56);
    push_dot(56);
    wait_idle();

    // Two ring writes inside a core reset
    ring_read(0, 3, value);
    taken_before = int'(value);
    ready_percent = 50;
    push_dot(56);
    push_dot(56);
    wait_dot_beat(dots_done + 1, 3);
    core_reset_begin();
    beat_queue.delete();
    act_valid = 0;
    ring_write(0, 0, 8'd35);
    ring_write(0, 1, 8'd49);
    ring_wait_idle();
    core_reset_end();
    ready_percent = 100;
    wait_ring(4);
    settle_config(taken_before, 3);
    core_length = 36;
    core_scale = 49;
    push_dot(36);
    push_dot(36);
    wait_idle();

    // A scale write inside a core reset, with beats offered as the reset ends
    ring_read(0, 3, value);
    taken_before = int'(value);
    core_reset_begin();
    wait_ring(8);
    ring_write(0, 1, 8'd57);
    ring_wait_idle();
    plan_dot(36, 49, 57);
    plan_dot(36, 49, 57);
    push_dot(36);
    push_dot(36);
    wait_cycles(2);
    core_reset_end();
    wait_idle(4000);
    settle_config(taken_before, 2);
    core_scale = 57;
    push_dot(36);
    wait_idle();

    // Short resets while the result port stalls, each followed by one take of the held word
    /*verilator unroll_disable*/
    for (int round = 0; round < 6; round++) begin
      ring_read(0, 3, value);
      taken_before = int'(value);
      ready_percent = 0;
      push_dot(36);
      push_dot(36);
      wait_beats();
      wait_cycles(10 + below(30));
      core_reset_begin();
      wait_cycles(round + 1);
      core_reset_end();
      ready_percent = 100;
      wait_cycles(below(8));
      push_dot(36);
      wait_idle();
      ring_expect(0, 2, 8'h01);
      ring_expect(0, 3, 8'(taken_before + 1));
    end

    // The direction after a core reset is weights. wgt_ready stays high while the unit idles, a write is
    // taken in the cycle it is offered, and a beat offered alone turns the unit back.
    core_reset_begin();
    wait_cycles(6);
    core_reset_end();
    wait_cycles(40);
    if (!wgt_ready || act_ready) begin
      fail("the unit did not idle in the weight direction after a core reset");
    end
    push_write(4, 9, random_word(20, 100, 50));
    wait_writes();
    if (last_write_cycle != wgt_rise_cycle) begin
      fail($sformatf("write taken %0d cycles after it was offered, after a core reset", last_write_cycle
                     - wgt_rise_cycle));
    end
    wait_cycles(20);
    push_dot(36);
    wait_idle();

    // A write offered through a core reset is taken at the first edge after the reset ends
    core_reset_begin();
    wait_cycles(6);
    push_write(5, 9, random_word(20, 100, 50));
    wait_cycles(4);
    core_reset_end();
    wait_writes();
    if (last_write_cycle - core_rise < 3 || last_write_cycle - core_rise > 4) begin
      fail($sformatf("write offered through a core reset taken %0d cycles after rst_n rose", last_write_cycle
                     - core_rise));
    end
    push_dot(36);
    wait_idle();

    // A short core reset with a long dot product offered as it ends. act_ready rises only once the core has
    // taken the ring's configuration, so TAKEN has counted that take long before the dot product ends.
    load_weights(64, 64, 20, 100);
    wait_writes();
    configure(128, 52);
    ring_read(0, 3, value);
    taken_before = int'(value);
    first_dot = dots_done;
    core_reset_begin();
    push_dot(128);
    wait_cycles(2);
    core_reset_end();
    wait_dot_beat(first_dot, 1);
    wait_ring(4);
    ring_check(0, 3, 8'(taken_before + 1));
    wait_for(UNTIL_RING_SENT);
    if (dots_done != first_dot) begin
      fail("bench: TAKEN read after the first dot product ended");
    end
    wait_idle();
    $display("short core reset: act_ready high at edge %0d after rst_n rose", core_ready_edge);

    // A long core reset, in which the ring offers its registers again, with beats offered as it ends. The
    // TAKEN read that meets act_ready's rise already counts the take.
    ring_read(0, 3, value);
    taken_before = int'(value);
    core_reset_begin();
    wait_ring(12);
    ring_expect(0, 2, 8'h02);
    ring_read_at_ready(8'(taken_before + 1));
    ring_wait_idle();
    push_dot(128);
    wait_cycles(2);
    core_reset_end();
    wait_for(UNTIL_REPLY, ready_read_tag);
    wait_idle();
    $display("long core reset: act_ready high at edge %0d after rst_n rose, TAKEN read after edge %0d",
             core_ready_edge, ready_read_edge);

    // A LENGTH write inside a core reset, after the ring has offered its registers again, with beats offered
    // as the reset ends. The write has passed node 0 before rst_n rises, so the first dot product uses it,
    // and the TAKEN read that meets act_ready's rise counts both takes.
    configure(32, 45);
    ring_read(0, 3, value);
    taken_before = int'(value);
    core_reset_begin();
    wait_ring(8);
    ring_expect(0, 2, 8'h02);
    ring_write(0, 0, 8'd63);
    ring_check(0, 0, 8'd63);
    ring_read_at_ready(8'(taken_before + 2));
    ring_wait_idle();
    core_length = 64;
    push_dot(64);
    push_dot(64);
    wait_cycles(2);
    core_reset_end();
    wait_for(UNTIL_REPLY, ready_read_tag);
    wait_idle();
    ring_read(0, 3, value);
    $display("LENGTH written in a core reset: act_ready high at edge %0d after rst_n rose, TAKEN read after edge %0d",
             core_ready_edge, ready_read_edge);
    $display("LENGTH written in a core reset: TAKEN %0d to %0d", taken_before, value);
    settle_config(taken_before, 2);
  endtask

  // Short core resets in a row while a LENGTH or SCALE write crosses
  task automatic run_short_resets();
    startup();
    load_weights(0, 128, 20, 100);
    wait_writes();
    /*verilator unroll_disable*/
    for (int round = 0; round < 16; round++) begin
      short_reset_round(round, round % 4 == 3);
    end
  endtask

  // One core reset of 4 to 8 cycles, 10 to 30 cycles after a SCALE write enters
  task automatic run_single_resets();
    startup();
    load_weights(0, 128, 20, 100);
    wait_writes();
    /*verilator unroll_disable*/
    for (int round = 0; round < 16; round++) begin
      short_reset_round(round, round % 4 == 3, 1);
    end
  endtask

  // The pulses start a drawn delay after the write's data byte enters. Every pulse drops the beats offered
  // and offers three dot products on the new values afresh, since a beat taken between pulses is lost. TAKEN
  // is read as act_ready rises after the last pulse and again once the unit has settled, and the two must
  // agree.
  task automatic short_reset_round(int round, bit stream, bit single = 0);
    logic [7:0] value;
    logic [7:0] ready_taken;
    int taken_before;
    int register;
    int written;
    int tag;
    int pulses;
    int low;
    int high;
    int delay_ps;
    int polls;
    int first_dot;
    int early_rises;
    string name;
    string shape;
    configure(32 + below(97), 35 + below(31));
    ring_read(0, 3, value);
    taken_before = int'(value);

    // The new value
    if (single) begin
      register = 1;
    end else begin
      register = below(2);
    end
    name = register == 0 ? "LENGTH" : "SCALE";
    written = register == 0 ? core_length : core_scale;
    while (written == (register == 0 ? core_length : core_scale)) begin
      written = register == 0 ? 32 + below(97) : 35 + below(31);
    end

    // Stream variant: dot products on the old values while the write crosses
    if (stream) begin
      /*verilator unroll_disable*/
      for (int dot = 0; dot < 4; dot++) begin
        push_dot(core_length);
      end
      wait_dot_beat(dots_done + 1, below(core_length));
    end

    // The TAKEN read's header follows the write, and its data byte is held back until the last pulse ends
    tag = ring_frame(header(1, 0, register), 8'(register == 0 ? written - 1 : written), 0, '0, '0);
    ring_read_at_ready(8'h00, 8'h00);
    ready_read_waits = 0;
    polls = 0;
    while (last_data_tag != tag && polls < 100) begin
      @(posedge ring_clk);
      #0.05;
      polls++;
    end
    if (last_data_tag != tag) begin
      fail("bench: the write's data byte did not enter the ring");
      return;
    end
    if (single) begin
      delay_ps = (10 + below(21)) * int'(period_ps);
    end else begin
      delay_ps = 500 + below(15000);
    end
    #(real'(last_data_ps + longint'(delay_ps) - longint'($realtime * 1000.0)) / 1000.0);

    // Pulses. A gap of zero cycles joins two pulses into one.
    if (register == 0) begin
      core_length = written;
    end else begin
      core_scale = written;
    end
    if (single) begin
      pulses = 1;
    end else begin
      pulses = 2 + below(4);
    end
    early_rises = 0;
    shape = "";
    /*verilator unroll_disable*/
    for (int pulse = 0; pulse < pulses; pulse++) begin
      high = 0;
      if (pulse > 0) begin
        high = below(13);
        shape = {shape, $sformatf(" high %0d", high)};
      end
      if (pulse == 0 || high > 0) begin
        if (pulse > 0) begin
          core_reset_end();
          wait_cycles(high);
          early_rises += !core_waits_config;
        end
        core_reset_begin();
        beat_queue.delete();
        act_valid = 0;
        /*verilator unroll_disable*/
        for (int dot = 0; dot < 3; dot++) begin
          push_dot(core_length);
        end
      end
      if (single) begin
        low = 4 + below(5);
      end else begin
        low = 2 + below(7);
      end
      wait_cycles(low);
      shape = {shape, $sformatf(" low %0d", low)};
    end
    first_dot = dots_done;
    core_reset_end();
    ready_read_waits = 1;
    boundary_strict = 1;
    $display("round %0d: %s %0d written, first pulse %0d ps after its data byte entered, %0d pulses:%s", round,
             name, register == 0 ? written - 1 : written, delay_ps, pulses, shape);
    if (early_rises > 0) begin
      $display("round %0d: act_ready rose between pulses %0d times", round, early_rises);
    end

    // TAKEN as act_ready rises, then once settled
    wait_for(UNTIL_REPLY, ready_read_tag, 0, 400);
    ready_taken = reply_of(ready_read_tag);
    wait_idle();
    boundary_strict = 0;
    if (dots_done - first_dot != 3) begin
      fail($sformatf("%0d of 3 dot products on the new values ended", dots_done - first_dot));
    end
    wait_ring(20);
    value = 8'h02;
    polls = 0;
    while (value[1] && polls < 20) begin
      ring_read(0, 2, value);
      polls++;
    end
    if (value != 8'h01) begin
      fail($sformatf("STATUS %02x once settled, expected 01", value));
    end
    ring_read(0, 3, value);
    if (value !== ready_taken) begin
      fail($sformatf("TAKEN %0d as act_ready rose, %0d once settled, with no write since", ready_taken, value));
    end
    if (ready_taken === 8'(taken_before)) begin
      fail($sformatf("TAKEN still %0d as act_ready rose after the write", taken_before));
    end
    ring_expect(0, register, 8'(register == 0 ? written - 1 : written));
    taken_model = int'(value);
    $display("round %0d: act_ready high at edge %0d after rst_n rose, TAKEN %0d, %0d at the rise, %0d settled",
             round, core_ready_edge, taken_before, ready_taken, value);
  endtask

  // Ring reset alone
  task automatic run_ring_reset();
    logic [7:0] value;
    startup();
    load_weights(0, 64, 20, 100);
    wait_writes();

    // One write, then a ring reset in mid-traffic with a dot product left open
    ring_write(0, 1, 8'd49);
    ring_wait_idle();
    settle_config(taken_model, 1);
    core_scale = 49;
    saturating_dot(32, 5);
    wait_idle();
    plan_dot(32, 49);
    plan_dot(32, 49);
    plan_dot(32, 49);
    plan_dot(32, 0);
    push_dot(32);
    push_dot(32);
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 20; beat++) begin
      beat_queue.push_back(random_beat(20, 100));
    end
    wait_dot_beat(dots_done + 1, 4);
    ring_model_read(0, 1);
    wait_ring(3);
    ring_reset_begin();
    wait_ring(5);
    ring_check(0, 3, 8'h00);
    ring_reset_end();
    wait_ring(20);
    /*verilator unroll_disable*/
    for (int beat = 20; beat < 32; beat++) begin
      beat_queue.push_back(random_beat(20, 100));
    end
    push_dot(32);
    wait_idle();
    ring_check(0, 0, 8'd31);
    ring_check(0, 1, 8'd0);
    ring_check(0, 2, 8'h01);
    ring_check(0, 3, 8'h01);
    check_flags(5, 0);
    /*verilator unroll_disable*/
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      ring_write(slice_index + 1, 1, saturated_flag(slice_index, 5));
    end
    ring_wait_idle();
    wait_ring(16);
    check_flags(5, 1);
    ring_wait_idle();
    restore_words(32);
    core_length = 32;
    core_scale = 0;

    // Two writes, then a ring reset while the core idles
    ring_write(0, 0, 8'd47);
    ring_wait_idle();
    settle_config(1, 1);
    ring_write(0, 1, 8'd53);
    ring_wait_idle();
    settle_config(taken_model, 1);
    core_length = 48;
    core_scale = 53;
    push_dot(48);
    wait_idle();
    ring_header_only(header(1, 0, 1));
    wait_for(UNTIL_RING_SENT);
    ring_reset_begin();
    wait_ring(7);
    ring_model_read(0, 0);
    ring_reset_end();
    ring_wait_idle();
    settle_config(0, 1);
    core_length = 32;
    core_scale = 0;
    push_dot(32);
    push_dot(32);
    wait_idle();

    // A configuration waiting to be taken is lost in a ring reset while a dot product is open
    configure(48, 43);
    plan_dot(48, 43);
    plan_dot(32, 0);
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 20; beat++) begin
      beat_queue.push_back(random_beat(20, 100));
    end
    wait_beats();
    ring_write(0, 0, 8'd63);
    ring_write(0, 1, 8'd50);
    ring_wait_idle();
    ring_expect(0, 2, 8'h03);
    ring_reset_begin();
    wait_ring(3);
    ring_reset_end();
    wait_ring(12);
    ring_expect(0, 2, 8'h03);
    ring_expect(0, 3, 8'h00);
    /*verilator unroll_disable*/
    for (int beat = 20; beat < 48; beat++) begin
      beat_queue.push_back(random_beat(20, 100));
    end
    push_dot(32);
    wait_idle();
    settle_config(0, 1);
    core_length = 32;
    core_scale = 0;
    push_dot(32);
    wait_idle();

    // Bring-up of a unit that holds its weights, with no weight step: both resets, LENGTH and SCALE written
    // while the core is still in reset, then rst_n released with beats offered. The first dot product uses
    // the written values.
    load_weights(64, 36, 20, 100);
    wait_writes();
    wait_idle();

    // A core reset empties writes still on their way to the SRAMs, so the last writes get time to land
    wait_cycles(20);
    core_reset_begin();
    wait_cycles(6);
    ring_reset_begin();
    wait_ring(5);
    ring_reset_end();
    while (!ring_in_ready) begin
      wait_ring(1);
    end
    ring_expect(0, 2, 8'h02);
    ring_expect(0, 3, 8'h00);
    ring_write(0, 0, 8'd99);
    ring_write(0, 1, 8'd40);
    ring_check(0, 0, 8'd99);
    ring_check(0, 1, 8'd40);
    ring_check(0, 2, 8'h02);
    ring_check(0, 3, 8'h00);
    ring_wait_idle();
    core_length = 100;
    core_scale = 40;
    push_dot(100);
    push_dot(100);
    push_dot(100);
    wait_cycles(2);
    core_reset_end();
    wait_idle();
    ring_read(0, 3, value);
    $display("bring-up: act_ready high at edge %0d after rst_n rose, TAKEN %0d", core_ready_edge, value);
    settle_config(0, 3);

    // A ring reset that takes effect just after the core's first take after a long core reset, while the
    // take's acknowledge is still crossing. LENGTH and SCALE return to their defaults, and the first dot
    // product uses them and not the 64 beats that the core took.
    configure(64, 45);
    core_reset_begin();
    wait_ring(12);
    ring_expect(0, 2, 8'h02);
    ring_wait_idle();
    core_length = 32;
    core_scale = 0;
    push_dot(32);
    push_dot(32);
    push_dot(32);
    ring_reset_begin();
    @(negedge ring_clk);
    core_reset_end();
    wait_ring(4);
    ring_reset_end();
    while (!ring_in_ready) begin
      wait_ring(1);
    end
    wait_idle();
    ring_expect(0, 0, 8'd31);
    ring_expect(0, 1, 8'd0);
    settle_config(0, 1);
    $display("ring reset after the first take: act_ready high at edge %0d after rst_n rose", core_ready_edge);
  endtask

  // Arithmetic extremes, cases from the Python model, and saturation flags over the ring
  task automatic run_case(string name);
    int length;
    int scale;
    int writes;
    int position;
    /*verilator unroll_disable*/
    for (int index = 0; index < CASE_WORDS; index++) begin
      case_word[index] = '0;
    end
    $readmemh(name, case_word);
    length = int'(case_word[0][8:0]);
    scale = int'(case_word[0][23:16]);
    writes = int'(case_word[0][47:32]);
    if (case_word[0][63:48] != 16'h1A5E || writes != 8 * length) begin
      fail($sformatf("case file %s has a bad header %x", name, case_word[0][63:0]));
      return;
    end
    configure(length, scale);
    position = 1;
    /*verilator unroll_disable*/
    for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
      /*verilator unroll_disable*/
      for (int word = 0; word < length; word++) begin
        push_write(slice_index, word, 256'(case_word[position][WORD_BITS-1:0]));
        position++;
      end
    end
    wait_writes();
    /*verilator unroll_disable*/
    for (int beat = 0; beat < length; beat++) begin
      beat_queue.push_back(case_word[position][31:0]);
      position++;
    end
    case_results_at = position;
    case_flags_at = position + RESULT_BEATS;
    case_dot = dots_done;
    wait_idle();
    case_dot = -1;
    $display("case %s: %0d beats, scale %0d, checked against the Python model", name, length, scale);
  endtask

  // One term whose product adds +/-2^shift to bin index: {activation, weight}
  function automatic logic [15:0] term_for(bit negative, int shift, int index);
    int total;
    int code;
    total = 8 * (shift + 8) + index;
    code = total > 128 ? 127 : total - 1;
    return {negative, 7'(code), 8'(total - code)};
  endfunction

  task automatic recovery_dot();
    logic [31:0] activation_beat [$];
    logic [31:0] weight_beat [$];
    logic [15:0] term [4];
    logic [255:0] word;
    int length;
    int shift;
    /*verilator unroll_disable*/
    for (int index = 0; index < 8; index++) begin
      /*verilator unroll_disable*/
      for (int step = 0; step < 9; step++) begin
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 4; slot++) begin
          term[slot] = '0;
          // Bin 7 reaches 2^22 at most (a sum of codes is 254 at most), so it takes twice the terms
          if (step == 0 && (slot < 2 || index == 7)) begin
            term[slot] = term_for(0, index == 7 ? 22 : 23, index);
          end else if (step >= 1 && step <= 6) begin
            shift = 22 - (4 * (step - 1) + slot);
            if (shift >= 0) begin
              term[slot] = term_for(1, shift, index);
            end
          end else if (step == 7 && (slot < 2 || index == 7)) begin
            term[slot] = term_for(1, index == 7 ? 22 : 23, index);
          end else if (step == 8 && (slot == 0 || (index == 7 && slot == 1))) begin
            term[slot] = term_for(0, index == 7 ? 22 : 23, index);
          end
        end
        activation_beat.push_back({term[3][15:8], term[2][15:8], term[1][15:8], term[0][15:8]});
        weight_beat.push_back({term[3][7:0], term[2][7:0], term[1][7:0], term[0][7:0]});
      end
    end
    length = activation_beat.size();
    configure(length, 0);
    /*verilator unroll_disable*/
    for (int word_index = 0; word_index < length; word_index++) begin
      word = '0;
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++) begin
        word[32 * lane +: 32] = weight_beat[word_index];
      end
      /*verilator unroll_disable*/
      for (int slice_index = 0; slice_index < SLICES; slice_index++) begin
        push_write(slice_index, word_index, word);
      end
    end
    wait_writes();
    /*verilator unroll_disable*/
    for (int beat_index = 0; beat_index < length; beat_index++) begin
      beat_queue.push_back(activation_beat[beat_index]);
    end
    wait_idle();
  endtask

  task automatic run_extremes();
    logic [7:0] flags;
    logic [255:0] word;
    int slice_index;
    int first_lane;
    int second_lane;
    int third_lane;
    logic [7:0] kept;
    int target;
    startup();
    run_case("tests/cases/zero_codes.hex");
    run_case("tests/cases/saturation.hex");
    run_case("tests/cases/small_results.hex");
    run_case("tests/cases/same_bin.hex");
    run_case("tests/cases/long.hex");
    if (case_checked != 5) begin
      fail($sformatf("%0d of 5 cases cross-checked", case_checked));
    end

    // Every bin of every lane saturates high, returns exactly to zero, saturates low and returns again
    recovery_dot();

    // Flags that the cases left, then clear them all
    /*verilator unroll_disable*/
    for (int node = 1; node <= 8; node++) begin
      ring_model_read(node, 0);
      ring_write(node, 1, 8'hFF);
    end
    ring_wait_idle();
    wait_ring(14);
    /*verilator unroll_disable*/
    for (int node = 1; node <= 8; node++) begin
      ring_check(node, 0, 8'h00);
    end
    ring_wait_idle();

    // Saturation on the last beat of back-to-back dot products
    configure(32, 0);
    slice_index = 1 + below(7);
    first_lane = below(LANES);
    second_lane = (first_lane + 1 + below(LANES - 1)) % LANES;
    $display("saturating lanes %0d and %0d of slice %0d", first_lane, second_lane, slice_index);
    load_weights(0, 32, 20, 60);
    wait_writes();
    /*verilator unroll_disable*/
    for (int word_index = 0; word_index < 32; word_index++) begin
      word = '0;
      word[WORD_BITS-1:0] = weight_word[slice_index][word_index];
      word[64 * (first_lane / 2) + 32 * (first_lane % 2) +: 32] = word_index == 31 ? 32'h0000_7878 : 32'h0;
      word[64 * (second_lane / 2) + 32 * (second_lane % 2) +: 32] = word_index == 31 ? 32'h7878_7800 : 32'h0;
      push_write(slice_index, word_index, word);
    end
    wait_writes();
    /*verilator unroll_disable*/
    for (int round = 0; round < 20; round++) begin
      bit second;
      second = round % 2 == 1;
      target = dots_done + 1;
      /*verilator unroll_disable*/
      for (int beat = 0; beat < 31; beat++) begin
        beat_queue.push_back(random_beat(20, 60));
      end
      beat_queue.push_back(second ? {8'hF8, 8'hF8, 8'hF8, random_code(20, 60, 50)} :
                           {random_code(20, 60, 50), random_code(20, 60, 50), 8'h78, 8'h78});
      push_dot(32, 20, 60);
      push_dot(32, 20, 60);
      while (dots_done < target) begin
        step();
      end
      wait_ring(14);
      flags = '0;
      flags[second ? second_lane : first_lane] = 1;
      ring_check(slice_index + 1, 0, flags);
      ring_write(slice_index + 1, 1, flags);
      ring_wait_idle();
      wait_ring(16);
      ring_expect(slice_index + 1, 0, 8'h00);
      wait_idle();
    end

    // A masked clear keeps a flag raised after the read
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 31; beat++) begin
      beat_queue.push_back(random_beat(20, 60));
    end
    beat_queue.push_back(32'h1414_7878);
    wait_idle();
    wait_ring(6);
    flags = '0;
    flags[first_lane] = 1;
    ring_expect(slice_index + 1, 0, flags);
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 31; beat++) begin
      beat_queue.push_back(random_beat(20, 60));
    end
    beat_queue.push_back(32'hF8F8_F814);
    wait_idle();
    ring_write(slice_index + 1, 1, flags);
    ring_wait_idle();
    wait_ring(16);
    flags = '0;
    flags[second_lane] = 1;
    ring_expect(slice_index + 1, 0, flags);
    ring_write(slice_index + 1, 1, 8'hFF);
    ring_wait_idle();
    wait_ring(16);
    /*verilator unroll_disable*/
    for (int node = 1; node <= 8; node++) begin
      ring_check(node, 0, 8'h00);
    end
    ring_wait_idle();

    // Two clears, the second written while the first crosses, at several spacings
    /*verilator unroll_disable*/
    for (int spacing = 0; spacing < 6; spacing++) begin
      /*verilator unroll_disable*/
      for (int beat = 0; beat < 31; beat++) begin
        beat_queue.push_back(random_beat(20, 60));
      end
      beat_queue.push_back(32'h1414_7878);
      /*verilator unroll_disable*/
      for (int beat = 0; beat < 31; beat++) begin
        beat_queue.push_back(random_beat(20, 60));
      end
      beat_queue.push_back(32'hF8F8_F814);
      wait_idle();
      wait_ring(6);
      flags = '0;
      flags[first_lane] = 1;
      flags[second_lane] = 1;
      ring_check(slice_index + 1, 0, flags);
      flags = '0;
      flags[spacing % 2 == 0 ? first_lane : second_lane] = 1;
      ring_write(slice_index + 1, 1, flags);
      wait_for(UNTIL_RING_SENT);
      wait_ring(spacing);
      flags = '0;
      flags[spacing % 2 == 0 ? second_lane : first_lane] = 1;
      ring_write(slice_index + 1, 1, flags);
      ring_wait_idle();
      wait_ring(20);
      ring_expect(slice_index + 1, 0, 8'h00);
    end

    // Two clears back to back with the core clock at four ring cycles. The second clear must wait until
    // the first acknowledge has fallen, because a request raised earlier is gone before the core sees it.
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 31; beat++) begin
      beat_queue.push_back(random_beat(20, 60));
    end
    beat_queue.push_back(32'h1414_7878);
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 31; beat++) begin
      beat_queue.push_back(random_beat(20, 60));
    end
    beat_queue.push_back(32'hF8F8_F814);
    wait_idle();
    wait_ring(6);
    flags = '0;
    flags[first_lane] = 1;
    flags[second_lane] = 1;
    ring_expect(slice_index + 1, 0, flags);
    set_core_period(4 * RING_PERIOD_PS);
    flags = '0;
    flags[first_lane] = 1;
    ring_write(slice_index + 1, 1, flags);
    flags = '0;
    flags[second_lane] = 1;
    ring_write(slice_index + 1, 1, flags);
    ring_wait_idle();
    wait_ring(80);
    ring_expect(slice_index + 1, 0, 8'h00);
    set_core_period(longint'(period_ns * 1000.0 + 0.5));

    // Three clears in back-to-back frames, all inside the first one's acknowledge round trip, at the
    // core's own period and at four ring cycles
    third_lane = (second_lane + 1 + below(LANES - 2)) % LANES;
    if (third_lane == first_lane) begin
      third_lane = (third_lane + 1) % LANES;
      if (third_lane == second_lane) begin
        third_lane = (third_lane + 1) % LANES;
      end
    end
    $display("clearing lanes %0d, %0d and %0d of slice %0d in one round trip", first_lane, second_lane,
             third_lane, slice_index);
    /*verilator unroll_disable*/
    for (int slow = 0; slow < 2; slow++) begin
      saturating_dot(32, 0, 1);
      wait_idle();
      wait_ring(14);
      ring_expect(slice_index + 1, 0, 8'h3F);
      restore_words(32);
      if (slow == 1) begin
        set_core_period(4 * RING_PERIOD_PS);
      end
      ring_write(slice_index + 1, 1, 8'(1 << first_lane));
      ring_write(slice_index + 1, 1, 8'(1 << second_lane));
      ring_write(slice_index + 1, 1, 8'(1 << third_lane));
      kept = 8'h3F & ~8'((1 << first_lane) | (1 << second_lane) | (1 << third_lane));

      // A SAT read in every other cycle. Its distance is counted in ring cycles from the first clear's data
      // byte, and a lane is free only until its clear must show.
      /*verilator unroll_disable*/
      for (int frame = 3; frame < 20 && slow == 0; frame++) begin
        flags = 8'hFF;
        flags[first_lane] = 2 * frame >= CLEAR_SHOW_CYCLES;
        flags[second_lane] = 2 * frame - 2 >= CLEAR_MERGED_CYCLES;
        flags[third_lane] = 2 * frame - 4 >= CLEAR_MERGED_CYCLES;
        ring_check(slice_index + 1, 0, kept, flags);
      end
      ring_wait_idle();
      wait_ring(slow == 1 ? 80 : 4);
      ring_expect(slice_index + 1, 0, kept);
      if (slow == 1) begin
        set_core_period(longint'(period_ns * 1000.0 + 0.5));
      end
      ring_write(slice_index + 1, 1, 8'hFF);
      ring_wait_idle();
      wait_ring(16);
      ring_expect(slice_index + 1, 0, 8'h00);
    end
  endtask

  // Core clock period from the next cycle on
  task automatic set_core_period(longint period);
    @(negedge clk);
    period_ps = period;
    $display("core clock period %0d ps", period);
  endtask

  // Back-to-back 32-beat dot products with a distinct weight vector in every lane
  task automatic run_drain();
    startup();
    load_weights(0, 32, 1, 100);
    wait_writes();
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 2 * RESULT_BEATS; beat++) begin
      if (beat % LANES == LANES - 1 || (beat % LANES == 0 && beat % RESULT_BEATS != 0) || beat == 7 || beat == 8
          || beat == 39 || beat == 40) begin
        special_beats.push_back(beat);
      end
    end
    configure(32, 30);
    stream_first = expected_head * RESULT_BEATS;
    /*verilator unroll_disable*/
    for (int dot = 0; dot < 12; dot++) begin
      push_dot(32, 20, 100);
    end
    measure = 1;
    wait_beats();
    measure = 0;
    if (window_beats != window_last - window_first + 1) begin
      fail($sformatf("%0d beats in %0d cycles", window_beats, window_last - window_first + 1));
    end
    wait_idle();
    if (result_last_edge - result_first_edge + 1 != 11 * 32 + RESULT_BEATS) begin
      fail($sformatf("12 result vectors took %0d cycles, not one every 32 cycles",
                     result_last_edge - result_first_edge + 1));
    end
    $display("12 result vectors of %0d beats in %0d cycles", RESULT_BEATS,
             result_last_edge - result_first_edge + 1);
  endtask

endmodule
