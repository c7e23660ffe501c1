// The cost engine quantizes and prices the coefficient beats of each block's 82 transform
// blocks and picks the cheapest transform tree. Beats pass six stages of per-lane quantizers
// beside a pipeline of their side information, the rate estimator forms each transform block's
// cost, and the combiner writes one result word per block, 21 cycles after the block's last beat.
module txs_cost_engine
  import txs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  txs_config_t [1:0]             config_set,

  input  logic                          coef_valid,
  input  logic [LANES-1:0][COEF_W-1:0]  coef_data,
  input  txs_coef_info_t                coef_info,

  output logic                          result_write,
  output logic [RESULT_W-1:0]           result_word,
  output logic                          release_valid,
  output logic                          release_set,
  output logic                          saturated_event,
  output logic                          busy
);

  localparam int STAGES = 6;

  // blocks held, from a block's first beat to its result
  logic        unit_clk;
  logic        block_open;
  logic [1:0]  blocks_held;
  logic        block_start;

  assign block_start = coef_valid & ~block_open;
  assign busy = blocks_held != 2'd0;

  txs_clock_gate u_unit_gate (
    .clk          (clk),
    .enable       (coef_valid | busy | rst),
    .test_enable  (scan_en),
    .gated_clk    (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      block_open <= 1'b0;
      blocks_held <= 2'd0;
    end else begin
      if (coef_valid) begin
        block_open <= ~coef_info.block_last;
      end
      blocks_held <= blocks_held + 2'(block_start) - 2'(result_write);
    end
  end

  // beat side information, one register group per stage
  typedef struct packed {
    logic        first;
    logic        last;
    logic        block_last;
    logic [1:0]  size;
    logic [1:0]  kernel;
    logic [4:0]  node;
    logic        set;
    logic [7:0]  number;
    logic        framing;
    logic        sat;
  } beat_tag_t;

  logic [STAGES-1:0]  stage_valid;
  logic [STAGES-1:0]  stage_clk;
  beat_tag_t          tag [STAGES];
  beat_tag_t          input_tag;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], coef_valid};
    end
  end

  assign input_tag.first = coef_info.first;
  assign input_tag.last = coef_info.last;
  assign input_tag.block_last = coef_info.block_last;
  assign input_tag.size = coef_info.size;
  assign input_tag.kernel = coef_info.kernel;
  assign input_tag.node = coef_info.node;
  assign input_tag.set = coef_info.set;
  assign input_tag.number = coef_info.number;
  assign input_tag.framing = coef_info.framing;
  assign input_tag.sat = coef_info.sat;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic       load;
    beat_tag_t  in_tag;
    beat_tag_t  stage_tag;

    if (stage == 0) begin : g_input
      assign load = coef_valid;
      assign in_tag = input_tag;
    end else begin : g_chain
      assign load = stage_valid[stage-1];
      assign in_tag = tag[stage-1];
    end

    txs_clock_gate u_gate (
      .clk          (unit_clk),
      .enable       (load | rst),
      .test_enable  (scan_en),
      .gated_clk    (stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage]) begin
      stage_tag <= in_tag;
    end

    assign tag[stage] = stage_tag;
  end

  // quantizer steps, dead-zone thresholds 3s and reciprocals of each beat's set, one stage
  // ahead of the lane registers that take them
  logic [LANES-1:0][3:0]  vertical_0;
  logic [LANES-1:0][3:0]  horizontal_0;
  logic [LANES-1:0]       dc_0;
  logic [STEP_W-1:0]      step0_dc;
  logic [STEP_W-1:0]      step0_ac;
  logic [STEP_W+1:0]      threshold0_dc;
  logic [STEP_W+1:0]      threshold0_ac;
  logic [7:0][2:0]        recip0_dc;
  logic [7:0][2:0]        recip0_ac;
  logic [STEP_W-1:0]      step1_dc;
  logic [STEP_W-1:0]      step1_ac;

  // radix-4 Booth digits {negative, one, two} of a reciprocal, for the lane multipliers
  function automatic logic [7:0][2:0] booth_digits(input logic [STEP_W-1:0] value);
    logic [STEP_W+1:0]  bits;
    logic [2:0]         group;
    logic [7:0][2:0]    digits;
    bits = {1'b0, value, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      group = bits[2 * digit +: 3];
      digits[digit] = {group[2] & ~(group[1] & group[0]), group[1] ^ group[0],
                       (group == 3'b100) | (group == 3'b011)};
    end
    return digits;
  endfunction

  // bits 30:16 of floor(2^32 / s) are floor(2^16 / s)
  always_ff @(posedge stage_clk[0]) begin
    vertical_0 <= coef_info.vertical;
    horizontal_0 <= coef_info.horizontal;
    for (int lane = 0; lane < LANES; lane++) begin
      dc_0[lane] <= (coef_info.vertical[lane] == 4'd0) && (coef_info.horizontal[lane] == 4'd0);
    end
    step0_dc <= config_set[coef_info.set].dc_step;
    step0_ac <= config_set[coef_info.set].ac_step;
    threshold0_dc <= 17'(config_set[coef_info.set].dc_step) * 17'd3;
    threshold0_ac <= 17'(config_set[coef_info.set].ac_step) * 17'd3;
    recip0_dc <= booth_digits(config_set[coef_info.set].dc_recip[RECIP_W-1:16]);
    recip0_ac <= booth_digits(config_set[coef_info.set].ac_recip[RECIP_W-1:16]);
  end

  always_ff @(posedge stage_clk[1]) begin
    step1_dc <= step0_dc;
    step1_ac <= step0_ac;
  end

  // quantizer lanes
  logic [LANES-1:0]        nonzero_1;
  logic [LANES-1:0][13:0]  level_4;
  logic [LANES-1:0][29:0]  square_5;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    txs_quantizer u_quantizer (
      .clk            (unit_clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .in_valid       (coef_valid),
      .in_coef        (coef_data[lane]),
      .stage_valid    (stage_valid[4:0]),
      .dc             (dc_0[lane]),
      .step0_dc       (step0_dc),
      .step0_ac       (step0_ac),
      .threshold0_dc  (threshold0_dc),
      .threshold0_ac  (threshold0_ac),
      .recip0_dc      (recip0_dc),
      .recip0_ac      (recip0_ac),
      .step1_dc       (step1_dc),
      .step1_ac       (step1_ac),
      .nonzero        (nonzero_1[lane]),
      .level          (level_4[lane]),
      .square         (square_5[lane])
    );
  end

  // rate and transform block cost
  logic               cost_valid;
  logic               split_valid;
  logic [COST_W-1:0]  cost;
  logic [1:0]         split_index;
  logic               cost_block_last;
  logic [1:0]         cost_kernel;
  logic [4:0]         cost_node;
  logic               cost_set;
  logic [7:0]         cost_number;
  logic               cost_framing;
  logic               cost_saturated;

  txs_rate u_rate (
    .clk              (unit_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .config_set       (config_set),
    .stage_valid      (stage_valid),
    .vertical_0       (vertical_0),
    .horizontal_0     (horizontal_0),
    .nonzero_1        (nonzero_1),
    .size_2           (tag[2].size),
    .set_2            (tag[2].set),
    .first_3          (tag[3].first),
    .size_3           (tag[3].size),
    .set_3            (tag[3].set),
    .first_4          (tag[4].first),
    .level_4          (level_4),
    .square_5         (square_5),
    .first_5          (tag[5].first),
    .last_5           (tag[5].last),
    .block_last_5     (tag[5].block_last),
    .kernel_5         (tag[5].kernel),
    .node_5           (tag[5].node),
    .set_5            (tag[5].set),
    .number_5         (tag[5].number),
    .framing_5        (tag[5].framing),
    .sat_5            (tag[5].sat),
    .cost_valid       (cost_valid),
    .split_valid      (split_valid),
    .cost             (cost),
    .split_index      (split_index),
    .cost_block_last  (cost_block_last),
    .cost_kernel      (cost_kernel),
    .cost_node        (cost_node),
    .cost_set         (cost_set),
    .cost_number      (cost_number),
    .cost_framing     (cost_framing),
    .cost_saturated   (cost_saturated)
  );

  // best kernels, tree decision and result word
  txs_combiner u_combiner (
    .clk              (unit_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cost_valid       (cost_valid),
    .split_valid      (split_valid),
    .cost             (cost),
    .split_index      (split_index),
    .cost_block_last  (cost_block_last),
    .cost_kernel      (cost_kernel),
    .cost_node        (cost_node),
    .cost_set         (cost_set),
    .cost_number      (cost_number),
    .cost_framing     (cost_framing),
    .cost_saturated   (cost_saturated),
    .result_write     (result_write),
    .result_word      (result_word)
  );

  // release_set is qualified so that it is known from reset on, before the first result
  assign release_valid = result_write;
  assign release_set = result_write & result_word[RESULT_SET];
  assign saturated_event = result_write & result_word[RESULT_SATURATED];

  // input order checks
  logic transform_open;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      transform_open <= 1'b0;
    end else if (coef_valid) begin
      transform_open <= ~coef_info.last;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !(coef_valid && (transform_open == coef_info.first)))
    else $error("transform block beats out of order");

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !(coef_valid && coef_info.block_last && !coef_info.last))
    else $error("block ended inside a transform block");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(coef_valid && coef_info.node >= 5'(NODES)))
    else $error("node code out of range");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(blocks_held == 2'd2 && block_start))
    else $error("third block entered the cost engine");

endmodule
