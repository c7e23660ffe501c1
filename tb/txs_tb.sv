// Self-checking top-level testbench of TXS, written from the interface specification.
// Every result is compared bit for bit with the reference model. The run is chosen with
// +test=NAME (workload, quarter, idle, random, extremes, reset_core, reset_axi, axi,
// framing, enable), +seed=N changes the random streams and +period_ns=P the core clock.
module txs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import txs_model_pkg::*;
  import txs_tb_pkg::*;

  // register map
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CLEAR = 12'h008;
  localparam logic [11:0] ADDRESS_RESULTS = 12'h00c;
  localparam logic [11:0] ADDRESS_ID = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h5458_5301;

  // register kinds
  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_CTRL = 1;
  localparam int KIND_STATUS = 2;
  localparam int KIND_CLEAR = 3;
  localparam int KIND_RESULTS = 4;
  localparam int KIND_ID = 5;
  localparam int KIND_DC_STEP = 6;
  localparam int KIND_AC_STEP = 7;
  localparam int KIND_LAMBDA = 8;
  localparam int KIND_COST = 9;

  // STATUS fields
  localparam int STATUS_SATURATED = 2;
  localparam int STATUS_SET_IN_USE = 4;

  // responses
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;
  localparam int PREDICT = -1;
  localparam int ANY_RESPONSE = -2;

  // limits of the specification
  localparam int BEATS = 32;
  localparam int QUEUE_BLOCKS = 16;
  localparam int INTERVAL_LIMIT = 384;
  localparam int LATENCY_LIMIT = 512;
  localparam int SLOT_CYCLES = 384;
  localparam int CTRL_LATENCY = 5;

  // a block of random pattern and amplitude
  localparam int PATTERN_RANDOM = -1;

  // random streams
  localparam int STREAM_DRIVER = 0;
  localparam int STREAM_RESULT = 1;
  localparam int STREAM_AXI = 2;
  localparam int STREAM_TEST = 3;

  typedef struct {
    logic [127:0] data;
    logic last;
    bit first;
    int gap;
    int phase;
  } beat_t;

  typedef struct {
    int pattern;
    int amplitude;
    int beats;
    int last_at;
    int gap;
    int gap_beat;
    int phase_beat;
    int phase;
    bit junk;
  } block_spec_t;

  typedef struct {
    bit whole_set;
    bit check;
    int set;
    txs_model_config_t configuration;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int expected;
    int order;
    int gap;
    int delay;
  } command_t;

  typedef struct {
    txs_block_t block;
    txs_model_config_t configuration;
    int set;
    int number;
    bit framing;
    longint last_cycle;
    bit prompt;
    longint ctrl_edges;
  } expected_t;

  // ports
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic resid_valid;
  logic resid_ready;
  logic [127:0] resid_data;
  logic resid_last;
  logic result_valid;
  logic result_ready;
  logic [95:0] result_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  txs dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .resid_valid   (resid_valid),
    .resid_ready   (resid_ready),
    .resid_data    (resid_data),
    .resid_last    (resid_last),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name;
  int seed;
  bit verbose;
  int failures;

  // clocks, and a strobe a skew after each rising edge at which the bench drives inputs
  logic drive_strobe;
  real period_ns;
  realtime half_first;
  realtime half_second;
  realtime skew;
  realtime clk_edge_time;
  realtime axi_edge_time;
  longint cycle;
  bit axi_rise;
  bit clocks_running;

  // random streams
  longint unsigned random_state [4];

  // Synchronizer model, two flops on each reset's own clock. The outputs are defined once two
  // edges of each clock have passed with its reset low.
  logic core_sampled_n;
  logic core_synced_n;
  logic axi_sampled_n;
  logic axi_synced_n;
  int core_low_edges;
  int axi_low_edges;

  // register mirror, updated when a write response is received
  bit ctrl_enable;
  bit ctrl_set;
  txs_model_config_t set_config [2];

  // CTRL as the residual port sees it, from the CTRL_LATENCY-th clk edge after the edge that
  // accepts the write
  bit core_enable;
  bit core_set;
  bit ctrl_pending;
  logic [1:0] ctrl_pending_value;
  longint ctrl_accept_cycle;
  int ctrl_accepts;

  // residual driver
  block_spec_t spec_queue [$];
  block_spec_t frame_specs [$];
  beat_t beat_queue [$];
  beat_t current_beat;
  bit presenting;
  bit resid_hold;
  longint first_beat_edge;
  bit driver_flush;
  int resid_stall_percent;
  int throttle_outstanding;
  int gap_count;

  // residual monitor
  txs_block_t receive_block;
  int receive_count;
  bit receive_discard;
  int receive_set;
  int receive_number;
  txs_model_config_t receive_config;
  longint receive_ctrl_edges;
  longint first_beat_cycle;
  bit first_beat_on_axi_edge;
  int block_number;
  int blocks_completed;
  int partial_blocks;
  int discarded_beats;
  longint beats_accepted;
  longint last_accept_cycle;
  longint last_complete_cycle;
  bit previous_prompt;
  longint previous_last_cycle;
  int early_last_phase [2];
  int missing_last_phase [2];

  // result monitor
  expected_t expected_queue [$];
  bit front_seen;
  bit hold_check;
  logic [95:0] held_data;
  bit previous_appearance_valid;
  longint previous_appearance;
  int previous_set;
  longint last_ready_low;
  int results_since_reset;
  int results_total;
  int last_result_number;
  int interval_reference;
  int interval_samples;
  int switch_interval_samples;
  int max_interval;
  int latency_samples;
  int max_latency;
  int result_ready_percent;
  bit result_ready_random;
  bit result_ready_level;

  // result word coverage
  int seen_saturated [2];
  int seen_split16 [2];
  int seen_split8;
  int seen_kernel [4];
  int seen_framing;

  // AXI monitor
  bit write_address_open;
  bit write_data_open;
  logic [11:0] write_address_taken;
  logic [31:0] write_data_taken;
  logic [3:0] write_strobe_taken;
  bit read_open;
  bit bresp_hold;
  logic [1:0] held_bresp;
  bit rdata_hold;
  logic [33:0] held_rdata;
  bit axi_random_timing;
  command_t write_commands [$];
  command_t read_commands [$];
  int write_issued;
  int write_finished;
  int read_issued;
  int read_finished;
  logic [31:0] read_results [256];
  longint axi_cycle;

  // failure report
  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cycle);
    $error("%s", message);
  endfunction

  // random streams
  function automatic int unsigned stream_word(input int stream);
    return random_word(random_state[stream]);
  endfunction

  function automatic int stream_range(input int stream, input int low, input int high);
    return random_range(random_state[stream], low, high);
  endfunction

  function automatic bit stream_percent(input int stream, input int percent);
    return random_range(random_state[stream], 0, 99) < percent;
  endfunction

  // clocks, rising edges aligned
  initial begin : clock_generator
    string period_text;
    period_ns = 0.943;
    if ($value$plusargs("period_ns=%s", period_text)) begin
      period_ns = period_text.atoreal();
    end
    half_first = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    half_second = period_ns - half_first;
    skew = period_ns / 5.0;
    clk = 1'b0;
    axi_clk = 1'b0;
    drive_strobe = 1'b0;
    cycle = 0;
    axi_cycle = 0;
    axi_rise = 1'b0;
    clk_edge_time = 0.0;
    axi_edge_time = 0.0;
    clocks_running = 1'b1;
    forever begin
      #(half_first);
      cycle = cycle + 1;
      clk_edge_time = $realtime;
      axi_rise = ~axi_clk;
      if (axi_rise) begin
        axi_edge_time = $realtime;
        axi_cycle = axi_cycle + 1;
      end
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #(skew);
      drive_strobe = 1'b1;
      #(half_second - skew);
      clk = 1'b0;
      drive_strobe = 1'b0;
    end
  end

  // residual queueing; the beat at gap_beat waits gap cycles, and the beat at phase_beat is
  // accepted on an edge where axi_clk rises (phase 1) or falls (phase 0)
  function automatic void queue_block(input int pattern, input int amplitude, input int beats = BEATS,
                                      input int last_at = BEATS - 1, input int gap = 0,
                                      input int phase_beat = -1, input int phase = -1,
                                      input int gap_beat = 0);
    block_spec_t spec;
    spec.pattern = pattern;
    spec.amplitude = amplitude;
    spec.beats = beats;
    spec.last_at = last_at;
    spec.gap = gap;
    spec.gap_beat = gap_beat;
    spec.phase_beat = phase_beat;
    spec.phase = phase;
    spec.junk = 1'b0;
    spec_queue.push_back(spec);
  endfunction

  function automatic void queue_junk(input int beats, input int last_at);
    block_spec_t spec;
    spec.pattern = 0;
    spec.amplitude = 0;
    spec.beats = beats;
    spec.last_at = last_at;
    spec.gap = 0;
    spec.gap_beat = 0;
    spec.phase_beat = -1;
    spec.phase = -1;
    spec.junk = 1'b1;
    spec_queue.push_back(spec);
  endfunction

  function automatic void queue_random_blocks(input int count);
    for (int index = 0; index < count; index++) begin
      queue_block(PATTERN_RANDOM, 0);
    end
  endfunction

  function automatic void add_block(input int pattern, input int amplitude);
    block_spec_t spec;
    spec.pattern = pattern;
    spec.amplitude = amplitude;
    spec.beats = BEATS;
    spec.last_at = BEATS - 1;
    spec.gap = 0;
    spec.gap_beat = 0;
    spec.phase_beat = -1;
    spec.phase = -1;
    spec.junk = 1'b0;
    frame_specs.push_back(spec);
  endfunction

  // beats of one specification
  function automatic void expand_spec(input block_spec_t spec);
    txs_block_t block;
    beat_t beat;
    if (spec.junk) begin
      make_block(block, PATTERN_NOISE, 0, random_state[STREAM_DRIVER]);
    end else if (spec.pattern == PATTERN_RANDOM) begin
      make_random_block(block, random_state[STREAM_TEST]);
    end else begin
      make_block(block, spec.pattern, spec.amplitude, random_state[STREAM_TEST]);
    end
    for (int index = 0; index < spec.beats; index++) begin
      beat.data = beat_data(block, index % BEATS, random_state[STREAM_DRIVER]);
      beat.last = (index == spec.last_at);
      beat.first = (index == 0) && !spec.junk;
      beat.gap = (index == spec.gap_beat) ? spec.gap : 0;
      beat.phase = (index == spec.phase_beat) ? spec.phase : -1;
      beat_queue.push_back(beat);
    end
  endfunction

  function automatic void flush_driver();
    spec_queue.delete();
    beat_queue.delete();
    driver_flush = 1'b1;
  endfunction

  function automatic int outstanding_blocks();
    return expected_queue.size() + ((receive_count > 0) ? 1 : 0);
  endfunction

  // residual driver, drives a skew after the edge
  initial begin : residual_driver
    beat_t next;
    bit wait_here;
    resid_valid = 1'b0;
    resid_data = '0;
    resid_last = 1'b0;
    presenting = 1'b0;
    gap_count = 0;
    forever begin
      @(posedge clk);
      if (presenting && resid_valid === 1'b1 && resid_ready === 1'b1) begin
        presenting = 1'b0;
      end
      @(posedge drive_strobe);
      if (driver_flush) begin
        presenting = 1'b0;
        driver_flush = 1'b0;
      end
      while (spec_queue.size() > 0) begin
        expand_spec(spec_queue.pop_front());
      end
      if (!presenting && beat_queue.size() > 0) begin
        next = beat_queue[0];
        wait_here = 1'b0;
        if (next.first && (resid_hold || cycle + 1 < first_beat_edge)) begin
          wait_here = 1'b1;
        end
        if (next.first && throttle_outstanding > 0 && outstanding_blocks() >= throttle_outstanding) begin
          wait_here = 1'b1;
        end
        if (!wait_here && gap_count < next.gap) begin
          gap_count++;
          wait_here = 1'b1;
        end
        if (!wait_here && resid_stall_percent > 0 && stream_percent(STREAM_DRIVER, resid_stall_percent)) begin
          wait_here = 1'b1;
        end
        if (!wait_here && next.phase >= 0 && int'(axi_clk == 1'b0) != next.phase) begin
          wait_here = 1'b1;
        end
        if (!wait_here) begin
          current_beat = beat_queue.pop_front();
          presenting = 1'b1;
          gap_count = 0;
        end
      end
      resid_valid = presenting;
      if (presenting) begin
        resid_data = current_beat.data;
        resid_last = current_beat.last;
      end else begin
        resid_data = {stream_word(STREAM_DRIVER), stream_word(STREAM_DRIVER), stream_word(STREAM_DRIVER),
                      stream_word(STREAM_DRIVER)};
        resid_last = 1'(stream_word(STREAM_DRIVER));
      end
    end
  end

  function automatic bit driver_idle();
    return !presenting && beat_queue.size() == 0 && spec_queue.size() == 0;
  endfunction

  // a beat accepted at the port, framed as the specification says
  function automatic void accept_beat(input logic [127:0] data, input logic last);
    expected_t entry;
    int row;
    int column;
    beats_accepted++;
    last_accept_cycle = cycle;
    if (receive_discard) begin
      discarded_beats++;
      if (last) begin
        receive_discard = 1'b0;
      end
      return;
    end
    // every block whose first beat is taken gets a number, a partial block dropped for
    // framing included
    if (receive_count == 0) begin
      receive_set = int'(core_set);
      receive_config = set_config[core_set];
      receive_ctrl_edges = cycle - ctrl_accept_cycle;
      first_beat_cycle = cycle;
      first_beat_on_axi_edge = axi_rise;
      receive_number = block_number % 256;
      block_number++;
    end
    row = receive_count / 2;
    for (int index = 0; index < 8; index++) begin
      column = 8 * (receive_count % 2) + index;
      receive_block[row][column] = int'($signed(data[16 * index +: 11]));
    end
    receive_count++;
    if (last && receive_count < BEATS) begin
      partial_blocks++;
      early_last_phase[axi_rise]++;
      receive_count = 0;
      return;
    end
    if (receive_count == BEATS) begin
      entry.block = receive_block;
      entry.configuration = receive_config;
      entry.set = receive_set;
      entry.ctrl_edges = receive_ctrl_edges;
      entry.number = receive_number;
      entry.framing = !last;
      entry.last_cycle = cycle;
      entry.prompt = (expected_queue.size() == 0) ||
                     (previous_prompt && cycle - previous_last_cycle >= longint'(interval_reference));
      previous_prompt = entry.prompt;
      previous_last_cycle = cycle;
      last_complete_cycle = cycle;
      expected_queue.push_back(entry);
      blocks_completed++;
      receive_count = 0;
      if (!last) begin
        receive_discard = 1'b1;
        missing_last_phase[axi_rise]++;
      end
    end
  endfunction

  // everything that a reset of the core drops
  function automatic void flush_core_tracking();
    expected_queue.delete();
    receive_count = 0;
    receive_discard = 1'b0;
    block_number = 0;
    front_seen = 1'b0;
    hold_check = 1'b0;
    previous_appearance_valid = 1'b0;
    previous_prompt = 1'b1;
    previous_last_cycle = 0;
    results_since_reset = 0;
  endfunction

  function automatic void reset_register_mirror();
    ctrl_enable = 1'b0;
    ctrl_set = 1'b0;
    core_enable = 1'b0;
    core_set = 1'b0;
    ctrl_pending = 1'b0;
    for (int set = 0; set < 2; set++) begin
      set_config[set].dc_step = 0;
      set_config[set].ac_step = 0;
      set_config[set].lambda = 0;
      for (int entry = 0; entry < COST_ENTRIES; entry++) begin
        set_config[set].cost[entry] = 0;
      end
    end
  endfunction

  // everything that a reset of the AXI side drops
  function automatic void reset_axi_tracking();
    reset_register_mirror();
    write_address_open = 1'b0;
    write_data_open = 1'b0;
    read_open = 1'b0;
    bresp_hold = 1'b0;
    rdata_hold = 1'b0;
  endfunction

  function automatic bit outputs_defined();
    return core_low_edges >= 2 && axi_low_edges >= 2;
  endfunction

  // residual and result ports live in the cycle that ends at this edge
  function automatic logic ports_live();
    return core_synced_n & axi_synced_n;
  endfunction

  // residual port monitor
  function automatic void check_residual_port();
    if (!outputs_defined()) begin
      return;
    end
    if (resid_ready !== 1'b0 && resid_ready !== 1'b1) begin
      fail("resid_ready is unknown");
    end
    if (ports_live() !== 1'b1 && resid_ready === 1'b1) begin
      fail((resid_valid === 1'b1) ? "residual beat accepted while a synchronized reset is active"
                                  : "resid_ready high while a synchronized reset is active");
    end
    if (resid_ready === 1'b1 && receive_count == 0 && !core_enable) begin
      fail($sformatf("resid_ready high at a block boundary with ENABLE clear, %0d clk edges after a CTRL write",
                     cycle - ctrl_accept_cycle));
    end
    if (resid_valid === 1'b1 && resid_ready === 1'b1) begin
      accept_beat(resid_data, resid_last);
    end
  endfunction

  // model comparison
  function automatic void check_result(input logic [95:0] actual);
    expected_t entry;
    logic [95:0] expected;
    entry = expected_queue.pop_front();
    expected = model_search(entry.block, entry.configuration, 1'(entry.set), entry.number, entry.framing);
    if (verbose) begin
      $display("cycle %0d result %s", cycle, result_text(actual));
    end
    if (actual[87] !== expected[87]) begin
      fail($sformatf("block %0d used set %0d, expected set %0d, with its first beat %0d clk edges after a CTRL write",
                     entry.number, actual[87], expected[87], entry.ctrl_edges));
    end else if (actual !== expected) begin
      fail($sformatf("result mismatch: got %s, expected %s", result_text(actual), result_text(expected)));
    end
    if (zero_block(entry.block) && actual[76:40] !== '0) begin
      fail("an all-zero block did not give unsplit DCT_DCT everywhere");
    end
    results_since_reset++;
    results_total++;
    last_result_number = int'(actual[84:77]);
    seen_saturated[expected[85]]++;
    seen_split16[expected[40]]++;
    if (expected[44:41] != 4'd0) begin
      seen_split8++;
    end
    for (int position = 0; position < 16; position++) begin
      seen_kernel[expected[45 + 2 * position +: 2]]++;
    end
    if (expected[86]) begin
      seen_framing++;
    end
  endfunction

  // Figures at the ports. The first read of a block from the queue is inside the unit, and
  // no first read can come before the edge that accepts the block's 32nd beat.
  // Latency is counted from that edge to the first edge with the block's result valid,
  // which bounds the specified latency from above. Only prompt blocks are counted, so that
  // no queued block inflates it: a block is prompt when no earlier result is outstanding as
  // it completes, or when it completes a reference interval (the specification's, or the
  // full-load figure in the workload run) after a prompt block. result_ready must be high
  // from completion to result.
  // Interval is the spacing of consecutive results with result_ready held high, taking the
  // unit to return each result a fixed time after its block's first read. A pair counts
  // when the second block was complete LATENCY_LIMIT cycles before the first one's result,
  // so it waited in the queue, and result_ready was high for the 2 x LATENCY_LIMIT cycles
  // before the first result.
  function automatic void note_appearance();
    int latency;
    int interval;
    expected_t entry;
    entry = expected_queue[0];
    if (entry.prompt && last_ready_low < entry.last_cycle) begin
      latency = int'(cycle - entry.last_cycle);
      latency_samples++;
      if (verbose) begin
        $display("cycle %0d block %0d latency %0d", cycle, entry.number, latency);
      end
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("result latency %0d cycles, limit %0d", latency, LATENCY_LIMIT));
      end
    end
    if (previous_appearance_valid && entry.last_cycle <= previous_appearance - longint'(LATENCY_LIMIT) &&
        last_ready_low < previous_appearance - longint'(2 * LATENCY_LIMIT)) begin
      interval = int'(cycle - previous_appearance);
      interval_samples++;
      if (verbose) begin
        $display("cycle %0d block %0d interval %0d", cycle, entry.number, interval);
      end
      if (entry.set != previous_set) begin
        switch_interval_samples++;
      end
      if (interval > max_interval) begin
        max_interval = interval;
      end
      if (interval > INTERVAL_LIMIT) begin
        fail($sformatf("block interval %0d cycles, limit %0d", interval, INTERVAL_LIMIT));
      end
    end
    previous_appearance_valid = 1'b1;
    previous_appearance = cycle;
    previous_set = entry.set;
  endfunction

  // result port monitor
  function automatic void check_result_port();
    if (!outputs_defined()) begin
      hold_check = 1'b0;
    end else if (result_valid !== 1'b0 && result_valid !== 1'b1) begin
      fail("result_valid is unknown");
    end
    if (hold_check) begin
      if (result_valid !== 1'b1 || result_data !== held_data) begin
        fail("result withdrawn or changed before it was accepted");
      end
    end
    hold_check = 1'b0;
    if (outputs_defined() && result_valid === 1'b1) begin
      if (ports_live() !== 1'b1) begin
        fail("result_valid high while a synchronized reset is active");
      end else if (expected_queue.size() == 0) begin
        fail($sformatf("result with no block pending: %s", result_text(result_data)));
      end else begin
        if (!front_seen) begin
          front_seen = 1'b1;
          note_appearance();
        end
        if (result_ready === 1'b1) begin
          check_result(result_data);
          front_seen = 1'b0;
        end else begin
          hold_check = 1'b1;
          held_data = result_data;
        end
      end
    end
    if (result_ready !== 1'b1) begin
      last_ready_low = cycle;
    end
  endfunction

  // result_ready, a skew after the edge, held at the level asked for or random
  initial begin : result_ready_driver
    result_ready = 1'b0;
    forever begin
      @(posedge clk);
      @(posedge drive_strobe);
      if (result_ready_random) begin
        result_ready = !stream_percent(STREAM_RESULT, result_ready_percent);
      end else begin
        result_ready = result_ready_level;
      end
    end
  end

  // a CTRL write that changes its low byte, accepted at this edge
  function automatic void note_write_accepted();
    if ({write_address_taken[11:2], 2'b00} == ADDRESS_CTRL && write_strobe_taken[0]) begin
      ctrl_pending = 1'b1;
      ctrl_pending_value = write_data_taken[1:0];
      ctrl_accept_cycle = cycle;
      ctrl_accepts++;
    end
  endfunction

  // AXI monitor: handshakes in reset, one write and one read open, held responses
  function automatic void check_axi_port();
    bit write_complete;
    if (!outputs_defined()) begin
      return;
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      fail("an AXI ready or valid is unknown");
    end
    if (axi_synced_n !== 1'b1) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail("an AXI ready or valid is high while the synchronized AXI reset is active");
      end
    end else begin
      if (s_axi_awready && write_address_open) begin
        fail("AWREADY high while a write is open");
      end
      if (s_axi_wready && write_data_open) begin
        fail("WREADY high while a write is open");
      end
      if (s_axi_arvalid && s_axi_arready && read_open) begin
        fail("a second read accepted while a read is open");
      end
      if (s_axi_bvalid && !(write_address_open && write_data_open)) begin
        fail("BVALID with no complete write");
      end
      if (s_axi_rvalid && !read_open) begin
        fail("RVALID with no read open");
      end
      if (bresp_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp)) begin
        fail("write response withdrawn or changed before it was accepted");
      end
      if (rdata_hold && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== held_rdata)) begin
        fail("read response withdrawn or changed before it was accepted");
      end
      bresp_hold = s_axi_bvalid && !s_axi_bready;
      held_bresp = s_axi_bresp;
      rdata_hold = s_axi_rvalid && !s_axi_rready;
      held_rdata = {s_axi_rresp, s_axi_rdata};
      write_complete = write_address_open && write_data_open;
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_open = 1'b1;
        write_address_taken = s_axi_awaddr;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_open = 1'b1;
        write_data_taken = s_axi_wdata;
        write_strobe_taken = s_axi_wstrb;
      end
      if (!write_complete && write_address_open && write_data_open) begin
        note_write_accepted();
      end
      if (s_axi_bvalid && s_axi_bready) begin
        write_address_open = 1'b0;
        write_data_open = 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_open = 1'b1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_open = 1'b0;
      end
    end
  endfunction

  // Port monitors, in one process so that the handshakes of an edge are taken before a
  // synchronized reset that takes effect at that edge drops what they belong to
  always @(posedge clk) begin : port_monitor
    logic live_next;
    if (ctrl_pending && cycle >= ctrl_accept_cycle + CTRL_LATENCY) begin
      core_enable = ctrl_pending_value[0];
      core_set = ctrl_pending_value[1];
      ctrl_pending = 1'b0;
    end
    check_residual_port();
    check_result_port();
    if (axi_rise) begin
      check_axi_port();
    end

    // synchronized resets taking effect at this edge
    live_next = core_sampled_n & (axi_rise ? axi_sampled_n : axi_synced_n);
    if (outputs_defined() && ports_live() === 1'b1 && live_next !== 1'b1) begin
      flush_core_tracking();
    end
    if (outputs_defined() && axi_rise && axi_synced_n === 1'b1 && axi_sampled_n !== 1'b1) begin
      reset_axi_tracking();
    end

    // synchronizer flops
    core_sampled_n <= rst_n;
    core_synced_n <= core_sampled_n;
    if (rst_n === 1'b0 && core_low_edges < 2) begin
      core_low_edges <= core_low_edges + 1;
    end
    if (axi_rise) begin
      axi_sampled_n <= axi_rst_n;
      axi_synced_n <= axi_sampled_n;
      if (axi_rst_n === 1'b0 && axi_low_edges < 2) begin
        axi_low_edges <= axi_low_edges + 1;
      end
    end
  end

  // Every port output changes only in the settling time after a rising edge of its own clock,
  // and never when a reset input falls between edges.
  function automatic void check_output_change(input string name, input realtime edge_time);
    if (outputs_defined() && $realtime - edge_time >= skew) begin
      fail($sformatf("%s changed %0.3f ns after a rising edge of its clock", name, $realtime - edge_time));
    end
  endfunction

  always @(resid_ready) begin
    check_output_change("resid_ready", clk_edge_time);
  end

  always @(result_valid) begin
    check_output_change("result_valid", clk_edge_time);
  end

  always @(result_data) begin
    check_output_change("result_data", clk_edge_time);
  end

  always @(s_axi_awready) begin
    check_output_change("s_axi_awready", axi_edge_time);
  end

  always @(s_axi_wready) begin
    check_output_change("s_axi_wready", axi_edge_time);
  end

  always @(s_axi_bvalid) begin
    check_output_change("s_axi_bvalid", axi_edge_time);
  end

  always @(s_axi_arready) begin
    check_output_change("s_axi_arready", axi_edge_time);
  end

  always @(s_axi_rvalid) begin
    check_output_change("s_axi_rvalid", axi_edge_time);
  end

  always @(s_axi_bresp or s_axi_rdata or s_axi_rresp) begin
    check_output_change("an AXI response", axi_edge_time);
  end

  // register map helpers
  function automatic int register_kind(input logic [11:0] address, output int set, output int word);
    logic [11:0] aligned;
    logic [11:0] offset;
    aligned = {address[11:2], 2'b00};
    set = 0;
    word = 0;
    case (aligned)
      ADDRESS_CTRL: return KIND_CTRL;
      ADDRESS_STATUS: return KIND_STATUS;
      ADDRESS_CLEAR: return KIND_CLEAR;
      ADDRESS_RESULTS: return KIND_RESULTS;
      ADDRESS_ID: return KIND_ID;
      default: begin
      end
    endcase
    if (aligned >= 12'h100 && aligned < 12'h300) begin
      set = (aligned >= 12'h200) ? 1 : 0;
      offset = aligned - 12'h100 - 12'(256 * set);
      if (offset == 12'h000) begin
        return KIND_DC_STEP;
      end
      if (offset == 12'h004) begin
        return KIND_AC_STEP;
      end
      if (offset == 12'h008) begin
        return KIND_LAMBDA;
      end
      if (offset >= 12'h040 && offset < 12'(64 + 4 * COST_WORDS)) begin
        word = int'(offset[7:2]) - 16;
        return KIND_COST;
      end
    end
    return KIND_UNMAPPED;
  endfunction

  function automatic logic [11:0] set_address(input int set, input int offset);
    return 12'(256 + 256 * set + offset);
  endfunction

  function automatic logic [11:0] cost_address(input int set, input int word);
    return set_address(set, 'h40 + 4 * word);
  endfunction

  // value that a read of a mirrored register returns
  function automatic logic [31:0] mirror_read(input logic [11:0] address);
    int set;
    int word;
    case (register_kind(address, set, word))
      KIND_CTRL: return {30'b0, ctrl_set, ctrl_enable};
      KIND_ID: return ID_VALUE;
      KIND_DC_STEP: return set_config[set].dc_step;
      KIND_AC_STEP: return set_config[set].ac_step;
      KIND_LAMBDA: return set_config[set].lambda;
      KIND_COST: return set_register_value(set_config[set], 3 + word);
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data,
                                              input logic [3:0] strobe);
    logic [31:0] value;
    for (int index = 0; index < 4; index++) begin
      value[8 * index +: 8] = strobe[index] ? data[8 * index +: 8] : old_value[8 * index +: 8];
    end
    return value;
  endfunction

  function automatic bit set_maybe_in_use(input int set);
    foreach (expected_queue[index]) begin
      if (expected_queue[index].set == set) begin
        return 1'b1;
      end
    end
    return receive_count > 0 && receive_set == set;
  endfunction

  function automatic int predict_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int set;
    int word;
    int kind;
    logic [31:0] value;
    kind = register_kind(address, set, word);
    case (kind)
      KIND_UNMAPPED: return DECERR;
      KIND_STATUS, KIND_RESULTS, KIND_ID: return SLVERR;
      KIND_CTRL, KIND_CLEAR: return OKAY;
      default: begin
      end
    endcase
    if (ctrl_enable && int'(ctrl_set) == set) begin
      return SLVERR;
    end
    value = merge_bytes(mirror_read(address), data, strobe);
    if ((kind == KIND_DC_STEP || kind == KIND_AC_STEP) && value[14:0] < 15'd4) begin
      return SLVERR;
    end
    if (set_maybe_in_use(set)) begin
      return ANY_RESPONSE;
    end
    return OKAY;
  endfunction

  function automatic void apply_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int set;
    int word;
    logic [31:0] value;
    value = merge_bytes(mirror_read(address), data, strobe);
    case (register_kind(address, set, word))
      KIND_CTRL: begin
        ctrl_enable = value[0];
        ctrl_set = value[1];
      end
      KIND_DC_STEP: set_config[set].dc_step = int'(value[14:0]);
      KIND_AC_STEP: set_config[set].ac_step = int'(value[14:0]);
      KIND_LAMBDA: set_config[set].lambda = int'(value[23:0]);
      KIND_COST: begin
        set_config[set].cost[2 * word] = int'(value[11:0]);
        if (2 * word + 1 < COST_ENTRIES) begin
          set_config[set].cost[2 * word + 1] = int'(value[27:16]);
        end
      end
      default: begin
      end
    endcase
  endfunction

  // AXI master, acting a skew after the axi_clk edge
  task automatic axi_align();
    realtime offset;
    offset = $realtime - axi_edge_time;
    if (offset < skew - 0.001 || offset > skew + 0.001) begin
      @(posedge axi_clk);
      @(posedge drive_strobe);
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int order = 0, input int gap = 0,
                           input int response_delay = 0);
    bit address_done;
    bit data_done;
    int wait_count;
    int timeout;
    axi_align();
    address_done = 1'b0;
    data_done = 1'b0;
    wait_count = 0;
    timeout = 0;
    response = 2'bxx;
    if (order != 2) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
    end
    if (order != 1) begin
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1'b1;
    end
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
      end
      @(posedge drive_strobe);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      if (order == 1 && address_done && !data_done && !s_axi_wvalid) begin
        if (wait_count >= gap) begin
          s_axi_wdata = data;
          s_axi_wstrb = strobe;
          s_axi_wvalid = 1'b1;
        end
        wait_count++;
      end
      if (order == 2 && data_done && !address_done && !s_axi_awvalid) begin
        if (wait_count >= gap) begin
          s_axi_awaddr = address;
          s_axi_awvalid = 1'b1;
        end
        wait_count++;
      end
      timeout++;
      if (timeout > 4000) begin
        fail($sformatf("write to %03h not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    repeat (response_delay) begin
      @(posedge axi_clk);
      @(posedge drive_strobe);
    end
    s_axi_bready = 1'b1;
    timeout = 0;
    do begin
      @(posedge axi_clk);
      timeout++;
      if (timeout > 4000) begin
        fail($sformatf("no write response for %03h", address));
        @(posedge drive_strobe);
        s_axi_bready = 1'b0;
        return;
      end
    end while (s_axi_bvalid !== 1'b1);
    response = s_axi_bresp;
    @(posedge drive_strobe);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int response_delay = 0);
    int timeout;
    axi_align();
    data = 'x;
    response = 2'bxx;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    timeout = 0;
    do begin
      @(posedge axi_clk);
      timeout++;
      if (timeout > 4000) begin
        fail($sformatf("read of %03h not accepted", address));
        @(posedge drive_strobe);
        s_axi_arvalid = 1'b0;
        return;
      end
    end while (s_axi_arready !== 1'b1);
    @(posedge drive_strobe);
    s_axi_arvalid = 1'b0;
    repeat (response_delay) begin
      @(posedge axi_clk);
      @(posedge drive_strobe);
    end
    s_axi_rready = 1'b1;
    timeout = 0;
    do begin
      @(posedge axi_clk);
      timeout++;
      if (timeout > 4000) begin
        fail($sformatf("no read response for %03h", address));
        @(posedge drive_strobe);
        s_axi_rready = 1'b0;
        return;
      end
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge drive_strobe);
    s_axi_rready = 1'b0;
  endtask

  // AXI command processors, one per channel, so a read and a write can run together
  initial begin : write_processor
    command_t command;
    forever begin
      @(posedge axi_clk);
      @(posedge drive_strobe);
      while (write_commands.size() > 0 && axi_rst_n === 1'b1) begin
        command = write_commands.pop_front();
        for (int index = 0; index < (command.whole_set ? SET_REGISTERS : 1); index++) begin
          if (command.whole_set) begin
            command.address = set_register_address(command.set, index);
            command.data = set_register_value(command.configuration, index);
          end
          execute_write(command);
        end
        write_finished++;
      end
    end
  end

  initial begin : read_processor
    command_t command;
    forever begin
      @(posedge axi_clk);
      @(posedge drive_strobe);
      while (read_commands.size() > 0 && axi_rst_n === 1'b1) begin
        command = read_commands.pop_front();
        for (int index = 0; index < (command.whole_set ? SET_REGISTERS : 1); index++) begin
          if (command.whole_set) begin
            command.address = set_register_address(command.set, index);
          end
          execute_read(command, read_results[read_finished % 256]);
        end
        read_finished++;
      end
    end
  end

  // a write, its response checked and the mirror updated
  task automatic execute_write(input command_t command);
    int predicted;
    logic [1:0] response;
    predicted = (command.expected == PREDICT) ? predict_write(command.address, command.data, command.strobe)
                                              : command.expected;
    if (command.order < 0) begin
      command.order = axi_random_timing ? stream_range(STREAM_AXI, 0, 2) : 0;
      command.gap = axi_random_timing ? stream_range(STREAM_AXI, 0, 3) : 0;
      command.delay = axi_random_timing ? stream_range(STREAM_AXI, 0, 3) : 0;
    end
    axi_write(command.address, command.data, command.strobe, response, command.order, command.gap, command.delay);
    if (predicted != ANY_RESPONSE && response !== predicted[1:0]) begin
      fail($sformatf("write %08h to %03h (strobe %04b): response %0d, expected %0d", command.data,
                     command.address, command.strobe, response, predicted));
    end
    if (response === 2'(OKAY)) begin
      apply_write(command.address, command.data, command.strobe);
    end
  endtask

  // a read, its response checked, and its data when asked
  task automatic execute_read(input command_t command, output logic [31:0] data);
    int set;
    int word;
    int delay;
    logic [1:0] response;
    logic [1:0] expected;
    delay = (command.delay >= 0) ? command.delay : (axi_random_timing ? stream_range(STREAM_AXI, 0, 3) : 0);
    axi_read(command.address, data, response, delay);
    expected = (register_kind(command.address, set, word) == KIND_UNMAPPED) ? 2'(DECERR) : 2'(OKAY);
    if (response !== expected) begin
      fail($sformatf("read of %03h: response %0d, expected %0d", command.address, response, expected));
    end
    if (command.check && data !== mirror_read(command.address)) begin
      fail($sformatf("read of %03h returned %08h, expected %08h", command.address, data,
                     mirror_read(command.address)));
    end
  endtask

  function automatic int submit_write(input logic [11:0] address, input logic [31:0] data,
                                      input logic [3:0] strobe = 4'hf, input int expected = PREDICT,
                                      input int order = -1, input int gap = 0, input int delay = 0);
    command_t command;
    command.whole_set = 1'b0;
    command.check = 1'b0;
    command.address = address;
    command.data = data;
    command.strobe = strobe;
    command.expected = expected;
    command.order = order;
    command.gap = gap;
    command.delay = delay;
    write_commands.push_back(command);
    write_issued++;
    return write_issued;
  endfunction

  function automatic int submit_read(input logic [11:0] address, input bit check, input int delay = -1);
    command_t command;
    command.whole_set = 1'b0;
    command.check = check;
    command.address = address;
    command.data = '0;
    command.strobe = '0;
    command.expected = OKAY;
    command.order = 0;
    command.gap = 0;
    command.delay = delay;
    read_commands.push_back(command);
    read_issued++;
    return read_issued;
  endfunction

  task automatic wait_write(input int ticket);
    while (write_finished < ticket) begin
      @(posedge axi_clk);
    end
  endtask

  task automatic wait_read(input int ticket);
    while (read_finished < ticket) begin
      @(posedge axi_clk);
    end
  endtask

  // firmware accesses
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                                input int expected = PREDICT);
    wait_write(submit_write(address, data, strobe, expected));
  endtask

  task automatic write_timed(input logic [11:0] address, input logic [31:0] data, input int order, input int gap,
                             input int delay);
    wait_write(submit_write(address, data, 4'hf, OKAY, order, gap, delay));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input int delay = -1);
    int ticket;
    ticket = submit_read(address, 1'b0, delay);
    wait_read(ticket);
    data = read_results[(ticket - 1) % 256];
  endtask

  task automatic check_register(input logic [11:0] address);
    wait_read(submit_read(address, 1'b1));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDRESS_STATUS, status);
  endtask

  task automatic check_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (value & mask)) begin
      fail($sformatf("STATUS %08h, expected %08h under mask %08h: %s", status, value, mask, what));
    end
  endtask

  task automatic check_results_counter();
    logic [31:0] count;
    read_register(ADDRESS_RESULTS, count);
    if (count !== results_since_reset) begin
      fail($sformatf("RESULTS reads %0d, expected %0d", count, results_since_reset));
    end
  endtask

  // a whole set is loaded or read back by the processors, one command
  task automatic load_set(input int set, input txs_model_config_t configuration, input int expected = PREDICT);
    command_t command;
    command.whole_set = 1'b1;
    command.check = 1'b0;
    command.set = set;
    command.configuration = configuration;
    command.address = '0;
    command.data = '0;
    command.strobe = 4'hf;
    command.expected = expected;
    command.order = -1;
    command.gap = 0;
    command.delay = 0;
    write_commands.push_back(command);
    write_issued++;
    wait_write(write_issued);
  endtask

  task automatic check_set(input int set);
    command_t command;
    command.whole_set = 1'b1;
    command.check = 1'b1;
    command.set = set;
    command.address = '0;
    command.data = '0;
    command.strobe = '0;
    command.expected = OKAY;
    command.order = 0;
    command.gap = 0;
    command.delay = -1;
    read_commands.push_back(command);
    read_issued++;
    wait_read(read_issued);
  endtask

  function automatic logic [11:0] set_register_address(input int set, input int index);
    return set_address(set, 0) + set_register_offset(index);
  endfunction

  // residual input held at a block boundary for a change of CTRL.SET
  task automatic hold_input();
    int timeout;
    resid_hold = 1'b1;
    timeout = 0;
    while (presenting || spec_queue.size() > 0 || (beat_queue.size() > 0 && !beat_queue[0].first) ||
           receive_count > 0) begin
      @(posedge clk);
      timeout++;
      if (timeout > 20000) begin
        fail("input never reached a block boundary");
        return;
      end
    end
  endtask

  task automatic select_set(input int set, input bit enable = 1'b1);
    hold_input();
    write_register(ADDRESS_CTRL, {30'b0, set[0], enable});
    resid_hold = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // every queued beat sent and every result returned
  task automatic wait_drained(input int timeout = 30000);
    int count;
    count = 0;
    while (!driver_idle() || expected_queue.size() > 0 || receive_count > 0) begin
      @(posedge clk);
      count++;
      if (count > timeout) begin
        fail($sformatf("not drained: %0d beats queued, %0d results pending", beat_queue.size(),
                       expected_queue.size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_results(input int count, input int timeout = 30000);
    int cycles;
    cycles = 0;
    while (results_total < count) begin
      @(posedge clk);
      cycles++;
      if (cycles > timeout) begin
        fail($sformatf("%0d results of %0d after %0d cycles", results_total, count, timeout));
        return;
      end
    end
  endtask

  task automatic wait_set_free(input int set, input int timeout = 30000);
    logic [31:0] status;
    longint start;
    start = cycle;
    read_status(status);
    while (status[STATUS_SET_IN_USE + set]) begin
      if (cycle - start > longint'(timeout)) begin
        fail($sformatf("set %0d stays in use", set));
        return;
      end
      wait_cycles(16);
      read_status(status);
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(10);
    @(posedge drive_strobe);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(8);
    check_register(ADDRESS_ID);
  endtask

  task automatic configure(input bit both_sets = 1'b1);
    txs_model_config_t configuration;
    typical_config(configuration);
    load_set(0, configuration);
    if (both_sets) begin
      random_config(configuration, random_state[STREAM_TEST]);
      load_set(1, configuration);
    end
    write_register(ADDRESS_CTRL, 32'h1);
  endtask

  // one frame: load the unused set, switch to it, send the blocks, wait for their results
  task automatic run_frame(input txs_model_config_t configuration);
    int set;
    wait_drained();
    set = ctrl_set ? 0 : 1;
    load_set(set, configuration, OKAY);
    select_set(set);
    foreach (frame_specs[index]) begin
      spec_queue.push_back(frame_specs[index]);
    end
    wait_drained();
  endtask

  function automatic void print_figures();
    if (interval_samples > 0) begin
      $display("FIGURE block_interval_cycles %0d", max_interval);
    end
    if (latency_samples > 0) begin
      $display("FIGURE result_latency_cycles %0d", max_latency);
    end
  endfunction

  // workload: full load, then blocks paced just behind the measured interval
  task automatic test_workload();
    longint target;
    int completed;
    int full_interval;
    configure();
    result_ready_level = 1'b1;
    $display("FIGURE load_start_ns %0d", $rtoi($realtime));
    queue_random_blocks(12);
    wait_results(12);
    $display("FIGURE load_end_ns %0d", $rtoi($realtime));
    if (interval_samples < 8) begin
      fail($sformatf("only %0d interval samples at full load", interval_samples));
    end
    full_interval = max_interval;
    interval_reference = full_interval;
    wait_drained();
    for (int index = 0; index < 6; index++) begin
      if (index > 0) begin
        target = last_complete_cycle + longint'(full_interval) + 2 - longint'(BEATS);
        while (cycle < target) begin
          @(posedge clk);
        end
      end
      completed = blocks_completed;
      queue_random_blocks(1);
      while (blocks_completed == completed) begin
        @(posedge clk);
      end
    end
    wait_drained();
    if (latency_samples < 6) begin
      fail($sformatf("only %0d latency samples", latency_samples));
    end
    print_figures();
  endtask

  // quarter load: one block every four slots
  task automatic test_quarter();
    longint start;
    configure();
    result_ready_level = 1'b1;
    wait_cycles(8);
    start = cycle;
    $display("FIGURE load_start_ns %0d", $rtoi($realtime));
    for (int index = 0; index < 6; index++) begin
      while (cycle < start + 4 * SLOT_CYCLES * index) begin
        @(posedge clk);
      end
      queue_random_blocks(1);
    end
    while (cycle < start + 4 * SLOT_CYCLES * 6) begin
      @(posedge clk);
    end
    $display("FIGURE load_end_ns %0d", $rtoi($realtime));
    wait_drained();
    if (results_total != 6) begin
      fail($sformatf("%0d results, expected 6", results_total));
    end
    print_figures();
  endtask

  // idle: configured and enabled, no blocks
  task automatic test_idle();
    configure();
    result_ready_level = 1'b1;
    wait_cycles(16);
    check_status(32'h0000_1f3f, 32'h0000_0001, "idle after configuration");
    $display("FIGURE load_start_ns %0d", $rtoi($realtime));
    for (int index = 0; index < 3000; index++) begin
      @(posedge clk);
      if (resid_ready !== 1'b1) begin
        fail("resid_ready low while enabled with an empty queue");
        break;
      end
    end
    $display("FIGURE load_end_ns %0d", $rtoi($realtime));
    check_status(32'h0000_1f3f, 32'h0000_0001, "idle at the end");
    if (results_total != 0) begin
      fail("results without blocks");
    end
  endtask

  // one frame of the random run, the next configuration loaded into the other set meanwhile
  task automatic random_frame(input int blocks);
    int old_set;
    txs_model_config_t configuration;
    old_set = int'(ctrl_set);
    select_set((old_set == 0) ? 1 : 0);
    queue_random_blocks(blocks);
    wait_set_free(old_set);
    random_config(configuration, random_state[STREAM_TEST]);
    load_set(old_set, configuration, OKAY);
    while (!driver_idle()) begin
      @(posedge clk);
    end
  endtask

  // random: stalls on both ports, random configurations, set switches between frames
  task automatic test_random();
    txs_model_config_t configuration;
    logic [31:0] data;
    random_config(configuration, random_state[STREAM_TEST]);
    load_set(0, configuration, OKAY);
    random_config(configuration, random_state[STREAM_TEST]);
    load_set(1, configuration, OKAY);
    write_register(ADDRESS_CTRL, 32'h1);
    resid_stall_percent = 30;
    result_ready_percent = 35;
    result_ready_random = 1'b1;
    axi_random_timing = 1'b1;
    for (int frame = 0; frame < 3; frame++) begin
      fork
        random_frame(3);
        begin
          for (int index = 0; index < 6; index++) begin
            read_register(ADDRESS_ID, data);
            if (data !== ID_VALUE) begin
              fail("ID read beside writes");
            end
            wait_cycles(stream_range(STREAM_AXI, 0, 40));
          end
        end
      join
    end
    wait_drained();
    check_results_counter();

    // full load with set switches, the queue kept short so a set frees within a frame
    resid_stall_percent = 0;
    result_ready_random = 1'b0;
    result_ready_level = 1'b1;
    axi_random_timing = 1'b0;
    throttle_outstanding = 4;
    interval_samples = 0;
    switch_interval_samples = 0;
    max_interval = 0;
    queue_random_blocks(2);
    for (int frame = 0; frame < 3; frame++) begin
      random_frame(6);
    end
    wait_drained();
    throttle_outstanding = 0;
    if (switch_interval_samples < 2) begin
      fail($sformatf("only %0d interval samples across a set switch", switch_interval_samples));
    end
    check_results_counter();
    print_figures();
  endtask

  // extremes: saturation at each size, ties, extreme steps, lambda and tables
  task automatic test_extremes();
    txs_model_config_t configuration;
    txs_block_t block;
    logic [95:0] expected;
    logic [31:0] status;
    int flats [10];
    flats = '{255, -255, 256, -256, 511, -511, 512, -512, 1023, -1024};
    configure(1'b0);
    result_ready_level = 1'b1;
    write_register(ADDRESS_CLEAR, 32'h6);

    // Set 1 was never loaded, so its steps of 0 quantize every coefficient to 0. Each 4x4
    // DCT_DCT of this block has a DC of exactly -32768 without saturating, and its squared
    // error of 2^30 must count in full.
    select_set(1);
    queue_block(PATTERN_TILE_CORNERS, -1024);
    wait_drained();
    select_set(0);

    // saturation, typical table
    typical_config(configuration);
    foreach (flats[index]) begin
      add_block(PATTERN_FLAT, flats[index]);
    end
    add_block(PATTERN_FLAT, -1023);
    add_block(PATTERN_CHECKER, 1023);
    add_block(PATTERN_IMPULSE, 1023);
    add_block(PATTERN_IMPULSE, -1024);
    add_block(PATTERN_EXTREME, 0);

    // blocks that saturate one output of the vertical 8-point ADST and nothing else
    for (int index = 0; index < DIRECTED_BLOCKS; index++) begin
      make_block(block, PATTERN_DIRECTED, index, random_state[STREAM_TEST]);
      expected = model_search(block, configuration, 1'b0, 0, 1'b0);
      if (!expected[85]) begin
        fail($sformatf("directed block %0d does not saturate", index));
      end
      add_block(PATTERN_DIRECTED, index);
    end
    run_frame(configuration);
    read_status(status);
    if (!status[STATUS_SATURATED] && seen_saturated[1] > 0) begin
      fail("STATUS.SATURATED clear after a saturated block");
    end
    write_register(ADDRESS_CLEAR, 32'h4);
    check_status(32'h4, 32'h0, "SATURATED after CLEAR");

    // ties everywhere: zero residuals, zero lambda
    frame_specs.delete();
    configuration.lambda = 0;
    add_block(PATTERN_FLAT, 0);
    add_block(PATTERN_UNIFORM, 3);
    run_frame(configuration);

    // zero table and zero residuals, every cost zero
    fill_costs(configuration, 0);
    configuration.lambda = 'hff_ffff;
    frame_specs.delete();
    add_block(PATTERN_FLAT, 0);
    run_frame(configuration);

    // finest steps, largest lambda, most expensive table
    configuration.dc_step = 4;
    configuration.ac_step = 4;
    configuration.lambda = 'hff_ffff;
    fill_costs(configuration, 4095);
    frame_specs.delete();
    add_block(PATTERN_EXTREME, 0);
    add_block(PATTERN_UNIFORM, 30);
    add_block(PATTERN_FLAT, 100);
    add_block(PATTERN_FLAT, 0);
    run_frame(configuration);

    // coarsest steps, zero lambda
    typical_config(configuration);
    configuration.dc_step = 32767;
    configuration.ac_step = 32767;
    configuration.lambda = 0;
    frame_specs.delete();
    add_block(PATTERN_UNIFORM, 1023);
    add_block(PATTERN_FLAT, -700);
    run_frame(configuration);

    // mixed extreme steps
    typical_config(configuration);
    configuration.dc_step = 32767;
    configuration.ac_step = 4;
    frame_specs.delete();
    add_block(PATTERN_SMOOTH, 300);
    add_block(PATTERN_TEXTURE, 200);
    run_frame(configuration);

    // quantizer error carries at an AC step of 40
    // These blocks put 3932 and 4017 into c(4, 0) of the 16x16 DCT_DCT, on the lane that takes
    // vertical frequency 4. At this step only magnitudes of 3821 to 4095 and 24306 to 24575 need
    // the carry that the third adder row of the error word forms at bit 11 from its second and
    // third inputs alone.
    typical_config(configuration);
    configuration.ac_step = 40;
    frame_specs.delete();
    add_block(PATTERN_COSINE, 40);
    add_block(PATTERN_COSINE, 41);
    run_frame(configuration);

    // table that favours splitting
    typical_config(configuration);
    configuration.lambda = 16 * 400;
    configuration.cost[COST_SPLIT16] = 4095;
    configuration.cost[COST_SPLIT16 + 1] = 0;
    configuration.cost[COST_SPLIT8] = 4095;
    configuration.cost[COST_SPLIT8 + 1] = 0;
    configuration.cost[COST_ZERO] = 0;
    frame_specs.delete();
    add_block(PATTERN_QUADRANTS, 200);
    add_block(PATTERN_TEXTURE, 150);
    add_block(PATTERN_SPARSE, 400);
    run_frame(configuration);

    // table that favours the whole block
    typical_config(configuration);
    configuration.lambda = 16 * 400;
    configuration.cost[COST_SPLIT16] = 0;
    configuration.cost[COST_SPLIT16 + 1] = 4095;
    configuration.cost[COST_SPLIT8] = 0;
    configuration.cost[COST_SPLIT8 + 1] = 4095;
    frame_specs.delete();
    add_block(PATTERN_QUADRANTS, 200);
    add_block(PATTERN_TEXTURE, 150);
    add_block(PATTERN_SMOOTH, 300);
    run_frame(configuration);

    // the run must reach both outcomes of each choice
    if (seen_saturated[0] == 0 || seen_saturated[1] == 0) begin
      fail("saturated results not covered both ways");
    end
    if (seen_split16[0] == 0 || seen_split16[1] == 0 || seen_split8 == 0) begin
      fail("split choices not covered");
    end
    for (int kernel = 0; kernel < 4; kernel++) begin
      if (seen_kernel[kernel] == 0) begin
        fail($sformatf("kernel %0d never chosen", kernel));
      end
    end
    check_results_counter();
    print_figures();
  endtask

  // mid-block reset point
  task automatic wait_mid_block(input int beat);
    int timeout;
    timeout = 0;
    while (receive_count != beat) begin
      @(posedge clk);
      timeout++;
      if (timeout > 20000) begin
        fail("no mid-block point reached");
        return;
      end
    end
  endtask

  // clk edge at which a reset input that falls now takes effect, the second rising edge of
  // its own clock
  function automatic longint reset_entry_cycle(input bit axi_reset);
    if (!axi_reset) begin
      return cycle + 2;
    end
    return cycle + ((axi_clk === 1'b1) ? 2 : 1) + 2;
  endfunction

  // handshake outputs in the cycle after the synchronized reset edge
  task automatic check_ports_in_reset(input longint entry_cycle, input bit axi_too);
    while (cycle <= entry_cycle) begin
      @(posedge clk);
    end
    if (resid_ready !== 1'b0 || result_valid !== 1'b0) begin
      fail("resid_ready or result_valid did not fall at the synchronized reset edge");
    end
    if (axi_too && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
                    s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      fail("an AXI ready or valid did not fall at the synchronized AXI reset edge");
    end
  endtask

  // a write with its address taken and no data, a read with its response held
  task automatic open_axi_transfers();
    axi_align();
    s_axi_awaddr = set_address(1, 'h08);
    s_axi_awvalid = 1'b1;
    s_axi_araddr = ADDRESS_ID;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    fork
      begin
        do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
        @(posedge drive_strobe);
        s_axi_awvalid = 1'b0;
      end
      begin
        do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
        @(posedge drive_strobe);
        s_axi_arvalid = 1'b0;
      end
    join
    repeat (3) @(posedge axi_clk);
    if (s_axi_rvalid !== 1'b1 || !write_address_open) begin
      fail("the transfers were not left open");
    end
  endtask

  // A reset input falls 100 ps before a clk edge, on or off an axi_clk edge, with beats
  // streaming in, a result waiting and, for the AXI reset, a write and a read open. The
  // handshake outputs must hold up to the synchronized reset edge and be low after it. With
  // take set, result_ready, RREADY and WVALID rise so that those handshakes fall on that edge.
  task automatic reset_mid_stream(input bit axi_reset, input bit axi_edge, input bit take);
    longint drop_cycle;
    longint entry_cycle;
    longint start_beats;
    int start_results;
    result_ready_level = 1'b1;
    wait_drained();
    result_ready_level = 1'b0;
    if (axi_reset) begin
      open_axi_transfers();
    end
    queue_random_blocks(1);
    while (result_valid !== 1'b1) begin
      @(posedge clk);
    end
    queue_random_blocks(1);
    wait_mid_block(12);

    // reset input low shortly before an edge
    @(posedge clk);
    while ((axi_clk === 1'b0) != axi_edge) begin
      @(posedge clk);
    end
    #(period_ns - 0.1);
    drop_cycle = cycle;
    entry_cycle = reset_entry_cycle(axi_reset);
    start_beats = beats_accepted;
    start_results = results_total;
    if (axi_reset) begin
      axi_rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
    end

    // outputs held up to the synchronized reset edge
    while (cycle < entry_cycle) begin
      @(posedge clk);
      if (resid_valid !== 1'b1 || resid_ready !== 1'b1) begin
        fail("residual beats stopped before the synchronized reset edge");
      end
      if (result_valid !== 1'b1) begin
        fail("result_valid fell before the synchronized reset edge");
      end
      if (axi_reset && (s_axi_rvalid !== 1'b1 || s_axi_wready !== 1'b1)) begin
        fail("RVALID or WREADY fell before the synchronized AXI reset edge");
      end
      if (axi_reset && take && cycle == entry_cycle &&
          !(s_axi_rready === 1'b1 && s_axi_rdata === ID_VALUE && s_axi_wvalid === 1'b1)) begin
        fail("the read response or the write data was not taken at the synchronized AXI reset edge");
      end
      if (take && cycle == entry_cycle - 1) begin
        result_ready_level = 1'b1;
        if (axi_reset) begin
          @(posedge drive_strobe);
          s_axi_rready = 1'b1;
          s_axi_wdata = 32'h0000_0abc;
          s_axi_wstrb = 4'hf;
          s_axi_wvalid = 1'b1;
        end
      end
    end
    check_ports_in_reset(entry_cycle, axi_reset);
    @(posedge drive_strobe);
    s_axi_rready = 1'b0;
    s_axi_wvalid = 1'b0;
    if (beats_accepted - start_beats != entry_cycle - drop_cycle) begin
      fail($sformatf("%0d beats accepted from the reset input to its synchronized edge, expected %0d",
                     beats_accepted - start_beats, entry_cycle - drop_cycle));
    end
    if (results_total - start_results != int'(take)) begin
      fail($sformatf("%0d results accepted from the reset input to its synchronized edge, expected %0d",
                     results_total - start_results, take));
    end

    // whole blocks after the reset, numbered from 0
    flush_driver();
    result_ready_level = 1'b1;
    if (axi_reset) begin
      repeat (5) @(posedge axi_clk);
      @(negedge clk);
      axi_rst_n = 1'b1;
      wait_cycles(8);
      check_register(ADDRESS_CTRL);
      check_set(1);
      configure();
      queue_random_blocks(2);
    end else begin
      queue_random_blocks(2);
      wait_cycles(4);
      @(negedge clk);
      rst_n = 1'b1;
      wait_first_beat_after(cycle);
    end
    wait_drained();
    if (results_since_reset != 2 || last_result_number != 1) begin
      fail($sformatf("%0d results after the reset, the last numbered %0d; expected two, numbered 0 and 1",
                     results_since_reset, last_result_number));
    end
  endtask

  // Core reset after beat 16 of a block whose source is not reset. The source pauses across
  // the reset and then sends beats 17 to 32, which the unit takes as a new block that ends
  // early on its 16th beat. That fragment uses up block number 0.
  task automatic reset_inside_block();
    longint entry_cycle;
    int partial;
    result_ready_level = 1'b1;
    wait_drained();
    partial = partial_blocks;
    queue_block(PATTERN_RANDOM, 0, BEATS, BEATS - 1, 6, -1, -1, BEATS / 2);
    queue_random_blocks(1);
    wait_mid_block(BEATS / 2);
    @(negedge clk);
    rst_n = 1'b0;
    entry_cycle = reset_entry_cycle(1'b0);
    check_ports_in_reset(entry_cycle, 1'b0);
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    wait_first_beat_after(cycle);
    wait_drained();
    if (partial_blocks != partial + 1) begin
      fail("beats 17 to 32 of the cut block were not dropped as a partial block");
    end
    if (results_since_reset != 1 || last_result_number != 1) begin
      fail($sformatf("%0d results after the reset inside a block, the last numbered %0d; expected one, numbered 1",
                     results_since_reset, last_result_number));
    end
    check_status(32'h2, 32'h2, "FRAMING after the fragment that followed the core reset");
    write_register(ADDRESS_CLEAR, 32'h2);
    check_status(32'h2, 32'h0, "FRAMING after CLEAR");
  endtask

  // A reset released between edges passes the two synchronizer flops at the next two
  // edges, so a beat held at the port is accepted at the third edge and not before.
  task automatic wait_first_beat_after(input longint release_cycle);
    longint start_beats;
    start_beats = beats_accepted;
    while (beats_accepted == start_beats && cycle - release_cycle < 8) begin
      @(posedge clk);
    end
    if (beats_accepted == start_beats || last_accept_cycle - release_cycle != 3) begin
      fail($sformatf("held beat not accepted at the third edge after the reset release (%0d)",
                     last_accept_cycle - release_cycle));
    end
  endtask

  // core reset alone, mid-block, with a result waiting and both sets in use
  task automatic test_reset_core();
    logic [31:0] count;
    longint release_cycle;
    longint entry_cycle;
    int completed;
    configure();
    select_set(1);
    result_ready_level = 1'b1;
    queue_block(PATTERN_UNIFORM, 50, 10, 9);
    completed = blocks_completed;
    queue_random_blocks(6);
    while (results_total < 2) begin
      @(posedge clk);
    end
    result_ready_level = 1'b0;
    while (blocks_completed < completed + 6) begin
      @(posedge clk);
    end
    select_set(0);
    write_register(set_address(1, 'h08), 32'h123, 4'hf, SLVERR);
    check_status(32'h0000_0032, 32'h0000_0022, "set 1 in use and FRAMING before the core reset");
    while (result_valid !== 1'b1) begin
      @(posedge clk);
    end
    queue_random_blocks(4);
    wait_mid_block(13);

    // asserted between edges, with a result waiting and an AXI read running
    @(negedge clk);
    rst_n = 1'b0;
    entry_cycle = reset_entry_cycle(1'b0);
    fork
      begin
        check_register(ADDRESS_CTRL);
        check_register(set_address(0, 'h00));
      end
      begin
        check_ports_in_reset(entry_cycle, 1'b0);
        flush_driver();
        queue_random_blocks(3);
        wait_cycles(10);
      end
    join
    result_ready_level = 1'b1;
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait_first_beat_after(release_cycle);

    // registers kept, core status cleared
    check_register(ADDRESS_CTRL);
    check_set(0);
    check_set(1);
    check_status(32'h0000_0026, 32'h0000_0000, "FRAMING, SATURATED and set 1 after the core reset");
    write_register(set_address(1, 'h08), 32'h123, 4'hf, OKAY);
    wait_drained();
    if (results_since_reset != 3) begin
      fail($sformatf("%0d results after the core reset, expected 3", results_since_reset));
    end
    read_register(ADDRESS_RESULTS, count);
    $display("RESULTS after the core reset reads %0d, %0d returned since the core reset, %0d in the run", count,
             results_since_reset, results_total);
    if (count !== results_since_reset && count !== results_total) begin
      fail("RESULTS counts neither since the core reset nor since the AXI reset");
    end

    // a second core reset with the port idle and a beat held for the first cycle after it
    resid_hold = 1'b1;
    queue_block(PATTERN_SMOOTH, 200);
    @(negedge clk);
    rst_n = 1'b0;
    check_ports_in_reset(reset_entry_cycle(1'b0), 1'b0);
    resid_hold = 1'b0;
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait_first_beat_after(release_cycle);
    wait_drained();
    if (results_since_reset != 1) begin
      fail("the block after the second core reset was lost");
    end

    // just before an edge in mid-stream, the waiting result dropped, then taken at the last edge
    reset_mid_stream(1'b0, 1'b0, 1'b0);
    reset_mid_stream(1'b0, 1'b1, 1'b1);

    // inside a block whose source is not reset
    reset_inside_block();
    print_figures();
  endtask

  // AXI reset alone, mid-block, with a write and a read open and ENABLE set
  task automatic test_reset_axi();
    longint release_axi_cycle;
    longint entry_cycle;
    bit read_taken;
    bit write_taken;
    bit read_answered;
    bit write_answered;
    configure();
    result_ready_level = 1'b0;
    queue_random_blocks(2);
    while (result_valid !== 1'b1) begin
      @(posedge clk);
    end
    queue_random_blocks(3);
    wait_mid_block(11);
    open_axi_transfers();

    // Reset between edges while the master offers the data and takes the read response. Both
    // handshakes fall on the first axi_clk edge, before the synchronized reset, so they take
    // place, and the register reset then undoes the write.
    @(posedge drive_strobe);
    s_axi_wdata = 32'h0000_0abc;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    @(negedge clk);
    axi_rst_n = 1'b0;
    entry_cycle = reset_entry_cycle(1'b1);
    @(posedge axi_clk);
    if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== ID_VALUE || s_axi_wready !== 1'b1) begin
      fail("the read response or the write data was refused before the synchronized AXI reset edge");
    end
    @(posedge drive_strobe);
    s_axi_wvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    check_ports_in_reset(entry_cycle, 1'b1);
    flush_driver();
    queue_random_blocks(2);
    result_ready_level = 1'b1;
    repeat (4) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    release_axi_cycle = axi_cycle;

    // A read and a write are offered after the first axi_clk edge that sees the reset input
    // high, as AXI allows. The synchronizer releases at the second edge, so both are
    // accepted at the third.
    @(posedge axi_clk);
    @(posedge drive_strobe);
    s_axi_araddr = ADDRESS_CTRL;
    s_axi_arvalid = 1'b1;
    s_axi_awaddr = set_address(0, 'h08);
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0000_0777;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    read_taken = 1'b0;
    write_taken = 1'b0;
    read_answered = 1'b0;
    write_answered = 1'b0;
    while (!(read_answered && write_answered)) begin
      @(posedge axi_clk);
      if (s_axi_arvalid && s_axi_arready) begin
        read_taken = 1'b1;
        if (axi_cycle - release_axi_cycle != 3) begin
          fail("read not accepted at the third axi_clk edge after the AXI reset release");
        end
      end
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
        write_taken = 1'b1;
        if (axi_cycle - release_axi_cycle != 3) begin
          fail("write not accepted at the third axi_clk edge after the AXI reset release");
        end
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_answered = 1'b1;
        if (s_axi_rdata !== 32'h0 || s_axi_rresp !== 2'(OKAY)) begin
          fail($sformatf("CTRL after the AXI reset reads %08h", s_axi_rdata));
        end
      end
      if (s_axi_bvalid && s_axi_bready) begin
        write_answered = 1'b1;
        if (s_axi_bresp !== 2'(OKAY)) begin
          fail("the write after the AXI reset was refused");
        end
        apply_write(set_address(0, 'h08), 32'h0000_0777, 4'hf);
      end
      @(posedge drive_strobe);
      if (read_taken) begin
        s_axi_arvalid = 1'b0;
      end
      if (write_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_answered) begin
        s_axi_rready = 1'b0;
      end
      if (write_answered) begin
        s_axi_bready = 1'b0;
      end
      if (!(read_taken && write_taken) && axi_cycle - release_axi_cycle >= 3) begin
        fail("the access after the AXI reset was not accepted at the third axi_clk edge");
        break;
      end
      if (axi_cycle - release_axi_cycle > 40) begin
        fail("no response after the AXI reset");
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;

    // reset values, and no beat taken with ENABLE clear
    wait_cycles(40);
    check_register(ADDRESS_CTRL);
    check_status(32'hffff_ffff, 32'h0000_0001, "reset value after the AXI reset");
    check_results_counter();
    check_register(ADDRESS_CLEAR);
    check_register(ADDRESS_ID);
    check_set(0);
    check_set(1);
    if (receive_count != 0 || expected_queue.size() != 0) begin
      fail("beats accepted with ENABLE clear after the AXI reset");
    end
    configure();
    wait_drained();
    if (results_since_reset != 2) begin
      fail($sformatf("%0d results after the AXI reset, expected 2", results_since_reset));
    end

    // just before a clk edge that is an axi_clk edge and one that is not, in mid-stream
    reset_mid_stream(1'b1, 1'b1, 1'b0);
    reset_mid_stream(1'b1, 1'b0, 1'b1);
    print_figures();
  endtask

  // register map, responses, strobes, channel order, the divider and a set switch
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] read_data;
    txs_model_config_t configuration;
    logic [11:0] unmapped [12];
    unmapped = '{12'h014, 12'h018, 12'h0fc, 12'h10c, 12'h13c, 12'h1ec, 12'h1fc, 12'h20c, 12'h2ec,
                 12'h300, 12'h800, 12'hffc};

    // reset values
    check_register(ADDRESS_CTRL);
    check_status(32'hffff_ffff, 32'h0000_0001, "reset value");
    check_register(ADDRESS_CLEAR);
    check_results_counter();
    check_register(ADDRESS_ID);
    check_set(0);
    check_set(1);

    // read-only registers and unmapped addresses
    write_register(ADDRESS_ID, 32'h0, 4'hf, SLVERR);
    write_register(ADDRESS_STATUS, 32'hffff_ffff, 4'hf, SLVERR);
    write_register(ADDRESS_RESULTS, 32'h5, 4'hf, SLVERR);
    check_register(ADDRESS_ID);
    check_results_counter();
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hffff_ffff, 4'hf, DECERR);
      check_register(unmapped[index]);
    end
    check_register(ADDRESS_ID | 12'h3);
    check_set(0);
    check_set(1);

    // field widths, strobes and ignored address bits
    write_register(set_address(0, 'h08) | 12'h3, 32'hffab_cdef, 4'hf, OKAY);
    check_register(set_address(0, 'h08));
    write_register(set_address(0, 'h08), 32'h0012_3456, 4'b0010, OKAY);
    check_register(set_address(0, 'h08));
    write_register(set_address(0, 'h08), 32'h0099_0000, 4'b0100, OKAY);
    check_register(set_address(0, 'h08));
    write_register(set_address(0, 'h08), 32'h7700_0000, 4'b1000, OKAY);
    check_register(set_address(0, 'h08));
    write_register(set_address(0, 'h08), 32'h0, 4'b0000, OKAY);
    check_register(set_address(0, 'h08));
    write_register(cost_address(0, 5), 32'hffff_ffff, 4'hf, OKAY);
    check_register(cost_address(0, 5));
    write_register(cost_address(0, 5), 32'h0123_0456, 4'b0110, OKAY);
    check_register(cost_address(0, 5));
    write_register(cost_address(0, 5), 32'h0000_0000, 4'b0001, OKAY);
    check_register(cost_address(0, 5));
    write_register(cost_address(1, 42), 32'hffff_ffff, 4'hf, OKAY);
    check_register(cost_address(1, 42));
    write_register(ADDRESS_CTRL, 32'hffff_fffc, 4'hf, OKAY);
    check_register(ADDRESS_CTRL);

    // step limits
    write_register(set_address(0, 'h00), 32'h0000_1234, 4'hf, OKAY);
    write_register(set_address(0, 'h00), 32'h0000_5600, 4'b0010, OKAY);
    write_register(set_address(0, 'h00), 3, 4'hf, SLVERR);
    write_register(set_address(0, 'h00), 0, 4'hf, SLVERR);
    check_register(set_address(0, 'h00));
    write_register(set_address(1, 'h04), 1, 4'hf, SLVERR);
    write_register(set_address(1, 'h04), 4, 4'hf, OKAY);
    write_register(set_address(1, 'h04), 32'h0000_ffff, 4'hf, OKAY);
    check_register(set_address(1, 'h04));
    write_register(set_address(1, 'h04), 32767, 4'hf, OKAY);
    check_register(set_address(1, 'h04));

    // DIVIDING while the reciprocal is computed
    write_register(set_address(1, 'h00), 977, 4'hf, OKAY);
    check_status(32'h8, 32'h8, "DIVIDING right after a step write");
    wait_cycles(100);
    check_status(32'h8, 32'h0, "DIVIDING after the divider");

    // channel order and responses held back
    for (int order = 0; order < 3; order++) begin
      for (int gap = 0; gap < 4; gap += 3) begin
        data = stream_word(STREAM_TEST) & 32'h00ff_ffff;
        write_timed(set_address(1, 'h08), data, order, gap, gap);
        check_register(set_address(1, 'h08));
      end
    end
    check_channel_order();

    // a read and a write of one register in the same cycle return the old value
    same_cycle_read_write();

    // reads and writes of different registers together
    for (int index = 0; index < 8; index++) begin
      data = stream_word(STREAM_TEST);
      fork
        write_register(cost_address(1, index), data, 4'hf, OKAY);
        begin
          read_register(cost_address(0, index), read_data, index % 3);
          if (read_data !== mirror_read(cost_address(0, index))) begin
            fail("read beside a write");
          end
        end
      join
    end
    check_second_transfers();

    // locked sets
    typical_config(configuration);
    load_set(0, configuration, OKAY);
    write_register(ADDRESS_CTRL, 32'h1);
    write_register(set_address(0, 'h08), 32'h55, 4'hf, SLVERR);
    write_register(cost_address(0, 3), 32'h55, 4'hf, SLVERR);
    write_register(set_address(1, 'h08), 32'h55, 4'hf, OKAY);
    check_set(0);
    write_register(ADDRESS_CTRL, 32'h3);
    write_register(set_address(1, 'h08), 32'h66, 4'hf, SLVERR);
    write_register(set_address(0, 'h08), configuration.lambda, 4'hf, OKAY);
    write_register(ADDRESS_CTRL, 32'h1);

    // set in use by queued blocks after ENABLE is cleared
    result_ready_level = 1'b0;
    queue_random_blocks(5);
    while (receive_count > 0 || !driver_idle()) begin
      @(posedge clk);
    end
    write_register(ADDRESS_CTRL, 32'h0);
    check_status(32'h0000_0031, 32'h0000_0010, "queued blocks of set 0");
    write_register(set_address(0, 'h08), 32'h77, 4'hf, SLVERR);
    result_ready_level = 1'b1;
    wait_drained();
    check_status(32'h0000_1f31, 32'h0000_0001, "idle after the queued blocks");
    write_register(set_address(0, 'h08), 32'h77, 4'hf, OKAY);
    write_register(set_address(0, 'h08), configuration.lambda, 4'hf, OKAY);
    check_results_counter();

    // back-to-back step writes and an immediate set switch, checked on the results
    write_register(ADDRESS_CTRL, 32'h1);
    random_config(configuration, random_state[STREAM_TEST]);
    configuration.dc_step = 4;
    configuration.ac_step = 4;
    load_set(1, configuration, OKAY);
    resid_hold = 1'b1;
    queue_block(PATTERN_UNIFORM, 400);
    queue_block(PATTERN_SMOOTH, 600);
    void'(submit_write(set_address(1, 'h00), 1500, 4'hf, OKAY));
    void'(submit_write(set_address(1, 'h04), 23, 4'hf, OKAY));
    wait_write(submit_write(ADDRESS_CTRL, 32'h3));
    resid_hold = 1'b0;
    wait_drained();
    resid_hold = 1'b1;
    queue_block(PATTERN_UNIFORM, 700);
    void'(submit_write(set_address(0, 'h04), 9000, 4'hf, OKAY));
    void'(submit_write(set_address(0, 'h00), 6, 4'hf, OKAY));
    void'(submit_write(set_address(0, 'h08), 16 * 200, 4'hf, OKAY));
    wait_write(submit_write(ADDRESS_CTRL, 32'h1));
    resid_hold = 1'b0;
    wait_drained();
    check_results_counter();
    write_register(ADDRESS_CLEAR, 32'hffff_ffff, 4'hf, OKAY);
    check_register(ADDRESS_CLEAR);
    print_figures();
  endtask

  // a lone address or data beat is taken before the other half arrives, with no early response
  task automatic check_channel_order();
    logic [31:0] data;
    bit taken;
    for (int order = 1; order < 3; order++) begin
      data = stream_word(STREAM_TEST) & 32'h00ff_ffff;
      axi_align();
      if (order == 1) begin
        s_axi_awaddr = set_address(1, 'h08);
        s_axi_awvalid = 1'b1;
      end else begin
        s_axi_wdata = data;
        s_axi_wstrb = 4'hf;
        s_axi_wvalid = 1'b1;
      end
      s_axi_bready = 1'b1;
      taken = 1'b0;
      for (int index = 0; index < 4; index++) begin
        @(posedge axi_clk);
        if (s_axi_bvalid === 1'b1) begin
          fail("write response before the write was complete");
        end
        if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready)) begin
          taken = 1'b1;
        end
        @(posedge drive_strobe);
        if (taken) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
      end
      if (!taken) begin
        fail($sformatf("a lone %s beat was not accepted", (order == 1) ? "address" : "data"));
      end
      if (order == 1) begin
        s_axi_wdata = data;
        s_axi_wstrb = 4'hf;
        s_axi_wvalid = 1'b1;
      end else begin
        s_axi_awaddr = set_address(1, 'h08);
        s_axi_awvalid = 1'b1;
      end
      taken = 1'b0;
      while (!taken) begin
        @(posedge axi_clk);
        taken = (s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready);
      end
      @(posedge drive_strobe);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
      if (s_axi_bresp !== 2'(OKAY)) begin
        fail("split write refused");
      end
      apply_write(set_address(1, 'h08), data, 4'hf);
      @(posedge drive_strobe);
      s_axi_bready = 1'b0;
      check_register(set_address(1, 'h08));
    end
  endtask

  task automatic same_cycle_read_write();
    logic [31:0] old_value;
    logic [31:0] data;
    longint write_edge;
    longint read_edge;
    bit address_done;
    bit data_done;
    bit read_done;
    old_value = mirror_read(set_address(1, 'h08));
    data = old_value ^ 32'h00a5_5a5a;
    axi_align();
    s_axi_awaddr = set_address(1, 'h08);
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_araddr = set_address(1, 'h08);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    write_edge = 0;
    read_edge = 0;
    while (!(address_done && data_done && read_done)) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
      end
      if (address_done && data_done && write_edge == 0) begin
        write_edge = axi_cycle;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_done = 1'b1;
        read_edge = axi_cycle;
      end
      @(posedge drive_strobe);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      if (read_done) begin
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    while (s_axi_bready || s_axi_rready) begin
      @(posedge axi_clk);
      if (s_axi_rvalid && s_axi_rready) begin
        if (read_edge <= write_edge && s_axi_rdata !== old_value) begin
          fail($sformatf("read in the cycle of a write returned %08h, expected the old %08h", s_axi_rdata,
                         old_value));
        end
        $display("read accepted at axi_clk edge %0d, write at %0d", read_edge, write_edge);
      end
      if (s_axi_bvalid && s_axi_bready && s_axi_bresp === 2'(OKAY)) begin
        apply_write(set_address(1, 'h08), data, 4'hf);
      end
      @(posedge drive_strobe);
      if (s_axi_rvalid === 1'b0 && read_open == 1'b0) begin
        s_axi_rready = 1'b0;
      end
      if (s_axi_bvalid === 1'b0 && !(write_address_open && write_data_open)) begin
        s_axi_bready = 1'b0;
      end
    end
    check_register(set_address(1, 'h08));
  endtask

  // a second write or read is not taken while the first one's response is held
  task automatic check_second_transfers();
    logic [31:0] first;
    logic [31:0] second;
    first = 32'h0000_1111;
    second = 32'h0000_2222;
    axi_align();
    s_axi_awaddr = set_address(1, 'h08);
    s_axi_wdata = first;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = ADDRESS_ID;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (!(write_address_open && write_data_open && read_open));
    @(posedge drive_strobe);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    @(posedge axi_clk);
    @(posedge drive_strobe);
    s_axi_wdata = second;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    repeat (5) @(posedge axi_clk);
    @(posedge drive_strobe);
    if (!s_axi_bvalid || !s_axi_rvalid) begin
      fail("first responses not offered");
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    @(posedge axi_clk);
    @(posedge drive_strobe);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    apply_write(set_address(1, 'h08), first, 4'hf);
    do @(posedge axi_clk); while (!(s_axi_bvalid && s_axi_rvalid));
    @(posedge drive_strobe);
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    @(posedge axi_clk);
    @(posedge drive_strobe);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    apply_write(set_address(1, 'h08), second, 4'hf);
    check_register(set_address(1, 'h08));
  endtask

  // resid_last errors on both axi_clk phases, the sticky bit and CLEAR
  task automatic test_framing();
    int expected_results;
    configure();
    result_ready_level = 1'b1;
    write_register(ADDRESS_CLEAR, 32'h6);
    check_status(32'h2, 32'h0, "FRAMING after CLEAR");
    queue_random_blocks(1);
    wait_drained();
    check_status(32'h2, 32'h0, "FRAMING after a good block");

    // resid_last early, on a falling and on a rising axi_clk edge
    for (int phase = 0; phase < 2; phase++) begin
      queue_block(PATTERN_RANDOM, 0, 10 + phase, 9 + phase, 0, 9 + phase, phase);
      queue_random_blocks(1);
      wait_drained();
      check_status(32'h2, 32'h2, "FRAMING after an early resid_last");
      queue_random_blocks(1);
      wait_drained();
      check_status(32'h2, 32'h2, "FRAMING stays set");
      write_register(ADDRESS_CLEAR, 32'h2);
      check_status(32'h2, 32'h0, "FRAMING after CLEAR");
    end

    // resid_last missing on beat 32, on both phases, then discarded beats
    for (int phase = 0; phase < 2; phase++) begin
      queue_block(PATTERN_RANDOM, 0, BEATS, -1, 0, BEATS - 1, phase);
      queue_junk(3 + phase, 2 + phase);
      queue_random_blocks(1);
      wait_drained();
      check_status(32'h2, 32'h2, "FRAMING after a missing resid_last");
      write_register(ADDRESS_CLEAR, 32'h2);
      check_status(32'h2, 32'h0, "FRAMING after CLEAR");
    end

    // resid_last on the first beat, on beat 31, and a whole block discarded
    queue_block(PATTERN_RANDOM, 0, 1, 0);
    queue_block(PATTERN_RANDOM, 0, 31, 30);
    queue_random_blocks(1);
    queue_block(PATTERN_RANDOM, 0, BEATS, -1);
    queue_random_blocks(1);
    queue_junk(1, 0);
    queue_random_blocks(2);
    wait_drained();
    check_status(32'h2, 32'h2, "FRAMING after mixed errors");
    write_register(ADDRESS_CLEAR, 32'h2);
    check_status(32'h2, 32'h0, "FRAMING after CLEAR");

    // one-beat blocks take numbers quickly, so the block number wraps past 255
    for (int index = 0; index < 250; index++) begin
      queue_block(PATTERN_FLAT, index, 1, 0);
    end
    queue_random_blocks(2);
    wait_drained();
    if (block_number < 260) begin
      fail("the block number did not wrap");
    end
    for (int phase = 0; phase < 2; phase++) begin
      if (early_last_phase[phase] == 0 || missing_last_phase[phase] == 0) begin
        fail($sformatf("framing error not seen on axi_clk phase %0d", phase));
      end
    end
    expected_results = 1 + 4 + 4 + 4 + 2;
    if (results_total != expected_results) begin
      fail($sformatf("%0d results, expected %0d", results_total, expected_results));
    end
    if (seen_framing != 3) begin
      fail($sformatf("%0d results flagged framing, expected 3", seen_framing));
    end
    check_results_counter();
    print_figures();
  endtask

  // ENABLE cleared and set in mid-traffic
  task automatic test_enable();
    longint quiet_start;
    longint start_beats;
    int completed;
    int partial;
    int timeout;
    configure();
    result_ready_level = 1'b1;

    // cleared in the middle of the third block: that block completes, no other starts
    completed = blocks_completed;
    queue_random_blocks(4);
    while (!(blocks_completed == completed + 2 && receive_count == 6)) begin
      @(posedge clk);
    end
    write_register(ADDRESS_CTRL, 32'h0);
    if (receive_count == 0) begin
      fail("the block ended before ENABLE was cleared");
    end
    while (receive_count > 0) begin
      @(posedge clk);
    end
    completed = blocks_completed;
    check_status(32'h1, 32'h0, "IDLE with blocks queued");
    timeout = 0;
    while (expected_queue.size() > 0 && timeout < 5000) begin
      @(posedge clk);
      timeout++;
    end
    wait_cycles(40);
    if (expected_queue.size() != 0) begin
      fail("queued blocks did not finish with ENABLE clear");
    end
    if (blocks_completed != completed || receive_count != 0) begin
      fail("beats accepted after the block that was open when ENABLE was cleared");
    end
    check_status(32'h0000_1f31, 32'h0000_0001, "idle after ENABLE was cleared");

    // set again with a first beat held at the port
    write_register(ADDRESS_CTRL, 32'h1);
    wait_drained();

    // Cleared in a block that then ends early, with the next block's first beat right
    // behind the last one. The dropped block is finished, so that beat must wait.
    completed = blocks_completed;
    partial = partial_blocks;
    queue_block(PATTERN_RANDOM, 0, BEATS - 1, BEATS - 2);
    queue_random_blocks(1);
    while (receive_count != 2) begin
      @(posedge clk);
    end
    write_register(ADDRESS_CTRL, 32'h0);
    if (receive_count == 0 || partial_blocks != partial) begin
      fail("the early-ending block ended before ENABLE was cleared");
    end
    while (partial_blocks == partial) begin
      @(posedge clk);
    end
    start_beats = beats_accepted;
    wait_cycles(100);
    if (beats_accepted != start_beats || receive_count != 0 || blocks_completed != completed) begin
      fail("a beat accepted after a block ended early with ENABLE clear");
    end
    write_register(ADDRESS_CLEAR, 32'h2);
    write_register(ADDRESS_CTRL, 32'h1);
    wait_drained();

    // cleared between blocks, so ready falls at once
    completed = blocks_completed;
    select_set(0, 1'b0);
    queue_random_blocks(2);
    wait_cycles(200);
    if (blocks_completed != completed || receive_count != 0) begin
      fail("a block accepted while ENABLE was clear");
    end
    write_register(ADDRESS_CTRL, 32'h1);
    wait_drained();

    // queue full with the result port held, then ENABLE cleared
    result_ready_level = 1'b0;
    queue_random_blocks(22);
    start_beats = beats_accepted;
    quiet_start = cycle;
    while (cycle - quiet_start < 800) begin
      @(posedge clk);
      if (beats_accepted != start_beats) begin
        start_beats = beats_accepted;
        quiet_start = cycle;
      end
    end
    if (resid_ready !== 1'b0 || beat_queue.size() == 0) begin
      fail("resid_ready high, or every block taken, with the result port held");
    end
    check_status(32'h0000_1f31, 32'h0000_0010 | (QUEUE_BLOCKS << 8), "queue full with the result port held");
    write_register(ADDRESS_CTRL, 32'h0);
    result_ready_level = 1'b1;
    completed = blocks_completed;
    timeout = 0;
    while (expected_queue.size() > 0 && timeout < 12000) begin
      @(posedge clk);
      timeout++;
    end
    wait_cycles(40);
    if (blocks_completed != completed) begin
      fail("a block accepted after ENABLE was cleared at a full queue");
    end
    check_status(32'h0000_1f31, 32'h0000_0001, "idle after the full queue drained");
    write_register(ADDRESS_CTRL, 32'h1);
    wait_drained();
    ctrl_timing();
    check_results_counter();
    print_figures();
  endtask

  // A CTRL write with a block's first beat offered from the clk edge offset after the edge that
  // accepts the write, or already waiting at the port for offset 0. The block is queued and
  // held beforehand. resid_ready is checked at the eight edges after acceptance, and taken
  // gives the edge of the first beat counted the same way, or -1 when none was accepted. With
  // order 1 or 2 the address or the data goes first, and the later handshake accepts the write.
  task automatic timed_ctrl_write(input bit set, input bit enable, input int offset, output longint taken,
                                  input int order = 0);
    int accepts;
    int ticket;
    longint accept;
    bit old_enable;
    bit started;
    bit expected;
    string phase;
    accepts = ctrl_accepts;
    ticket = submit_write(ADDRESS_CTRL, {30'b0, set, enable}, 4'hf, OKAY, order, 2);
    wait (ctrl_accepts != accepts);
    accept = ctrl_accept_cycle;
    old_enable = core_enable;
    first_beat_edge = accept + offset;
    resid_hold = 1'b0;
    for (int edge_index = 1; edge_index <= 8; edge_index++) begin
      @(posedge clk);
      started = first_beat_cycle > accept && first_beat_cycle < cycle;
      expected = started || ((edge_index >= CTRL_LATENCY) ? enable : old_enable);
      if (cycle != accept + edge_index || resid_ready !== expected) begin
        fail($sformatf("resid_ready %b at clk edge %0d after a CTRL write of ENABLE %0d, expected %b", resid_ready,
                       cycle - accept, enable, expected));
      end
      if ((edge_index == 2 || edge_index == 4) && s_axi_bvalid !== 1'(edge_index == 4)) begin
        fail($sformatf("BVALID %b at clk edge %0d after a CTRL write, expected high first at edge 4", s_axi_bvalid,
                       edge_index));
      end
    end
    wait_write(ticket);
    taken = (first_beat_cycle > accept) ? first_beat_cycle - accept : -1;
    phase = first_beat_on_axi_edge ? " on an axi_clk edge" : " between axi_clk edges";
    $display("CTRL write of SET %0d ENABLE %0d, first beat offered from clk edge %0d, taken at %0d%s", set, enable,
             offset, taken, (taken < 0) ? "" : phase);
  endtask

  task automatic check_taken(input longint taken, input longint expected, input string what);
    if (taken != expected) begin
      fail($sformatf("%s: first beat taken at clk edge %0d after the CTRL write, expected %0d", what, taken,
                     expected));
    end
  endtask

  // CTRL against the residual port. Counted from the edge that accepts the write, which is an
  // axi_clk edge, offsets 4 and 6 fall on axi_clk edges and 3 and 5 between them, so each side
  // of the window is taken at both phases.
  task automatic ctrl_timing();
    longint taken;
    longint aimed;
    wait_drained();

    // SET switched, the block's result telling which set it used
    for (int offset = 3; offset <= 6; offset++) begin
      resid_hold = 1'b1;
      queue_block(PATTERN_RANDOM, 0);
      timed_ctrl_write(~ctrl_set, 1'b1, offset, taken);
      check_taken(taken, offset, "SET switched");
      wait_drained();
    end

    // the same across the window, with address and data accepted at different edges
    for (int order = 1; order <= 2; order++) begin
      for (int offset = 4; offset <= 5; offset++) begin
        resid_hold = 1'b1;
        queue_block(PATTERN_RANDOM, 0);
        timed_ctrl_write(~ctrl_set, 1'b1, offset, taken, order);
        check_taken(taken, offset, "SET switched by a split write");
        wait_drained();
      end
    end

    // ENABLE cleared: a block started up to the window keeps all its beats, later ones wait
    for (int offset = 3; offset <= 6; offset++) begin
      resid_hold = 1'b1;
      queue_block(PATTERN_RANDOM, 0);
      timed_ctrl_write(ctrl_set, 1'b0, offset, taken);
      aimed = (offset < CTRL_LATENCY) ? offset : -1;
      check_taken(taken, aimed, "ENABLE cleared");
      if (taken < 0) begin
        wait_cycles(40);
        if (first_beat_cycle > ctrl_accept_cycle || !presenting) begin
          fail("a first beat accepted, or withdrawn, while ENABLE was clear");
        end
        timed_ctrl_write(ctrl_set, 1'b1, 0, taken);
        check_taken(taken, CTRL_LATENCY, "ENABLE set with a first beat waiting");
        wait_drained();
      end else begin
        wait_drained();
        write_register(ADDRESS_CTRL, {30'b0, ctrl_set, 1'b1});
      end
    end

    // ENABLE set, the first beat offered before, at and after the window
    write_register(ADDRESS_CTRL, {30'b0, ctrl_set, 1'b0});
    for (int offset = 3; offset <= 6; offset++) begin
      resid_hold = 1'b1;
      queue_block(PATTERN_RANDOM, 0);
      timed_ctrl_write(ctrl_set, 1'b1, offset, taken);
      aimed = (offset > CTRL_LATENCY) ? offset : CTRL_LATENCY;
      check_taken(taken, aimed, "ENABLE set");
      wait_drained();
      write_register(ADDRESS_CTRL, {30'b0, ctrl_set, 1'b0});
    end
    write_register(ADDRESS_CTRL, 32'h1);
  endtask

  // Each run is its own process, so the simulator builds each one as a separate function.
  bit run_started;
  bit run_finished;

  initial begin : run_workload
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_finished = 1'b1;
    end
  end

  initial begin : run_quarter
    wait (run_started);
    if (test_name == "quarter") begin
      test_quarter();
      run_finished = 1'b1;
    end
  end

  initial begin : run_idle
    wait (run_started);
    if (test_name == "idle") begin
      test_idle();
      run_finished = 1'b1;
    end
  end

  initial begin : run_random
    wait (run_started);
    if (test_name == "random") begin
      test_random();
      run_finished = 1'b1;
    end
  end

  initial begin : run_extremes
    wait (run_started);
    if (test_name == "extremes") begin
      test_extremes();
      run_finished = 1'b1;
    end
  end

  initial begin : run_reset_core
    wait (run_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      run_finished = 1'b1;
    end
  end

  initial begin : run_reset_axi
    wait (run_started);
    if (test_name == "reset_axi") begin
      test_reset_axi();
      run_finished = 1'b1;
    end
  end

  initial begin : run_axi
    wait (run_started);
    if (test_name == "axi") begin
      test_axi();
      run_finished = 1'b1;
    end
  end

  initial begin : run_framing
    wait (run_started);
    if (test_name == "framing") begin
      test_framing();
      run_finished = 1'b1;
    end
  end

  initial begin : run_enable
    wait (run_started);
    if (test_name == "enable") begin
      test_enable();
      run_finished = 1'b1;
    end
  end

  // watchdog
  initial begin : watchdog
    int limit;
    limit = 150000;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) begin
      limit = 150000;
    end
    wait (clocks_running);
    repeat (limit) @(posedge clk);
    fail($sformatf("watchdog: the run exceeded %0d cycles", limit));
    $finish;
  end

  // run
  initial begin : main
    int stream_seed;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    for (int stream = 0; stream < 4; stream++) begin
      stream_seed = 4 * seed + stream + 1;
      random_state[stream] = 64'h9e37_79b9_7f4a_7c15 * longint'(stream_seed);
    end
    failures = 0;
    run_started = 1'b0;
    run_finished = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    resid_hold = 1'b0;
    first_beat_edge = 0;
    driver_flush = 1'b0;
    resid_stall_percent = 0;
    throttle_outstanding = 0;
    ctrl_accept_cycle = 0;
    ctrl_accepts = 0;
    ctrl_pending_value = '0;
    receive_ctrl_edges = 0;
    first_beat_cycle = 0;
    first_beat_on_axi_edge = 1'b0;
    write_address_taken = '0;
    write_data_taken = '0;
    write_strobe_taken = '0;
    result_ready_random = 1'b0;
    result_ready_level = 1'b0;
    result_ready_percent = 0;
    axi_random_timing = 1'b0;
    write_issued = 0;
    write_finished = 0;
    read_issued = 0;
    read_finished = 0;
    interval_reference = INTERVAL_LIMIT;
    interval_samples = 0;
    switch_interval_samples = 0;
    max_interval = 0;
    latency_samples = 0;
    max_latency = 0;
    last_ready_low = 0;
    results_total = 0;
    last_result_number = -1;
    core_low_edges = 0;
    axi_low_edges = 0;
    blocks_completed = 0;
    partial_blocks = 0;
    discarded_beats = 0;
    beats_accepted = 0;
    last_complete_cycle = 0;
    seen_saturated = '{0, 0};
    seen_split16 = '{0, 0};
    seen_split8 = 0;
    seen_kernel = '{0, 0, 0, 0};
    seen_framing = 0;
    early_last_phase = '{0, 0};
    missing_last_phase = '{0, 0};
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    write_address_open = 1'b0;
    write_data_open = 1'b0;
    read_open = 1'b0;
    bresp_hold = 1'b0;
    rdata_hold = 1'b0;
    reset_register_mirror();
    flush_core_tracking();
    start_up();
    case (test_name)
      "workload", "quarter", "idle", "random", "extremes", "reset_core", "reset_axi", "axi", "framing", "enable": begin
        run_started = 1'b1;
        wait (run_finished);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    if (beat_queue.size() != 0 || expected_queue.size() != 0) begin
      fail("beats or results left over");
    end
    $display("%0d results checked, %0d blocks complete, %0d partial blocks dropped, %0d beats discarded",
             results_total, blocks_completed, partial_blocks, discarded_beats);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
