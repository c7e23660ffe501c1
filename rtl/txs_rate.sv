// Rate estimator. Each beat's levels are priced from a per-block copy of the level table, zeros
// included, and the level costs and squared errors are summed over the transform block. Every
// beat also carries the end-of-block terms of its own last nonzero position, and the transform
// block keeps those of its furthest beat. At the block's last beat the rate R and the cost
// J = D + floor(lambda R / 16) follow in three stages. After a block's last transform block the
// four split-flag entries pass through the same multiplier, so the combiner gets F(x) for each.
module txs_rate
  import txs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  txs_config_t [1:0]             config_set,

  input  logic [5:0]                    stage_valid,

  input  logic [LANES-1:0][3:0]         vertical_0,
  input  logic [LANES-1:0][3:0]         horizontal_0,
  input  logic [LANES-1:0]              nonzero_1,
  input  logic [1:0]                    size_2,
  input  logic                          set_2,
  input  logic                          first_3,
  input  logic [1:0]                    size_3,
  input  logic                          set_3,
  input  logic                          first_4,
  input  logic [LANES-1:0][13:0]        level_4,
  input  logic [LANES-1:0][29:0]        square_5,

  input  logic                          first_5,
  input  logic                          last_5,
  input  logic                          block_last_5,
  input  logic [1:0]                    kernel_5,
  input  logic [4:0]                    node_5,
  input  logic                          set_5,
  input  logic [7:0]                    number_5,
  input  logic                          framing_5,
  input  logic                          sat_5,

  output logic                          cost_valid,
  output logic                          split_valid,
  output logic [COST_W-1:0]             cost,
  output logic [1:0]                    split_index,
  output logic                          cost_block_last,
  output logic [1:0]                    cost_kernel,
  output logic [4:0]                    cost_node,
  output logic                          cost_set,
  output logic [7:0]                    cost_number,
  output logic                          cost_framing,
  output logic                          cost_saturated
);

  // A level cost is at most 4095 + 25 x 512 = 16895, so a transform block's level costs stay
  // below 2^23, its distortion below 256 x 2^30 = 2^38 and R below 2^23. The end-of-block terms
  // lie between -256 x 4095 and 3 x 4095 + 7 x 512, inside 22 signed bits.
  localparam int LEVEL_COST_W = 15;
  localparam int LEVEL_SUM_W = 23;
  localparam int DISTORTION_W = 38;
  localparam int RATE_W = 23;
  localparam int END_TERM_W = 22;

  // 3:2 compressor of the distortion sum, carries one place up
  typedef logic [1:0][DISTORTION_W-1:0] carry_save_t;

  function automatic carry_save_t compress(input logic [DISTORTION_W-1:0] first,
                                           input logic [DISTORTION_W-1:0] second,
                                           input logic [DISTORTION_W-1:0] third);
    carry_save_t result;
    result[0] = first ^ second ^ third;
    result[1] = {(first[DISTORTION_W-2:0] & second[DISTORTION_W-2:0])
                 | (first[DISTORTION_W-2:0] & third[DISTORTION_W-2:0])
                 | (second[DISTORTION_W-2:0] & third[DISTORTION_W-2:0]), 1'b0};
    return result;
  endfunction

  function automatic logic [8:0] larger(input logic [8:0] left, input logic [8:0] right);
    return (left > right) ? left : right;
  endfunction

  // clock gates
  logic        valid_6;
  logic        block_valid_7;
  logic        split_valid_7;
  logic        block_valid_8;
  logic        split_valid_8;
  logic        inject_active;
  logic [LANES-1:0] clk_key;
  logic [LANES-1:0] clk_price;
  logic        clk_beat_2;
  logic        clk_beat_3;
  logic        clk_beat_4;
  logic        clk_beat_5;
  logic        clk_table;
  logic        clk_6;
  logic        clk_7;
  logic        clk_8;
  logic        clk_9;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    txs_clock_gate u_gate_key (
      .clk          (clk),
      .enable       (stage_valid[0] | rst),
      .test_enable  (scan_en),
      .gated_clk    (clk_key[lane])
    );

    txs_clock_gate u_gate_price (
      .clk          (clk),
      .enable       (stage_valid[4] | rst),
      .test_enable  (scan_en),
      .gated_clk    (clk_price[lane])
    );
  end

  txs_clock_gate u_gate_beat_2 (
    .clk          (clk),
    .enable       (stage_valid[1] | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_beat_2)
  );

  txs_clock_gate u_gate_beat_3 (
    .clk          (clk),
    .enable       (stage_valid[2] | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_beat_3)
  );

  txs_clock_gate u_gate_beat_4 (
    .clk          (clk),
    .enable       (stage_valid[3] | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_beat_4)
  );

  txs_clock_gate u_gate_beat_5 (
    .clk          (clk),
    .enable       (stage_valid[4] | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_beat_5)
  );

  txs_clock_gate u_gate_table (
    .clk          (clk),
    .enable       ((stage_valid[3] & first_3) | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_table)
  );

  txs_clock_gate u_gate_6 (
    .clk          (clk),
    .enable       (stage_valid[5] | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_6)
  );

  txs_clock_gate u_gate_7 (
    .clk          (clk),
    .enable       (valid_6 | inject_active | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_7)
  );

  txs_clock_gate u_gate_8 (
    .clk          (clk),
    .enable       (block_valid_7 | split_valid_7 | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_8)
  );

  txs_clock_gate u_gate_9 (
    .clk          (clk),
    .enable       (block_valid_8 | split_valid_8 | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_9)
  );

  // stage 1: scan keys
  // The key {v + h, rank} orders the positions of one size as the zig-zag scan does.
  logic [LANES-1:0][8:0] key_1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_key
    logic [4:0] diagonal;
    logic [8:0] key;

    assign diagonal = 5'(vertical_0[lane]) + 5'(horizontal_0[lane]);

    always_ff @(posedge clk_key[lane]) begin
      key <= {diagonal, diagonal[0] ? vertical_0[lane] : ~vertical_0[lane]};
    end

    assign key_1[lane] = key;
  end

  // stage 2: last nonzero key of the beat, as a tree of maxima
  // Every key is above 0, so a lane without a nonzero level enters as 0.
  logic [LANES-1:0][8:0]  masked_key_1;
  logic [3:0][8:0]        pair_key_1;
  logic [1:0][8:0]        quad_key_1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_mask
    assign masked_key_1[lane] = nonzero_1[lane] ? key_1[lane] : '0;
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_key_1[pair] = larger(masked_key_1[2 * pair], masked_key_1[2 * pair + 1]);
  end

  assign quad_key_1[0] = larger(pair_key_1[0], pair_key_1[1]);
  assign quad_key_1[1] = larger(pair_key_1[2], pair_key_1[3]);

  logic [8:0]  key_last_2;
  logic        nonzero_2;

  always_ff @(posedge clk_beat_2) begin
    key_last_2 <= larger(quad_key_1[0], quad_key_1[1]);
    nonzero_2 <= |nonzero_1;
  end

  // stage 3: end of block of the beat, 0 when it has no nonzero level
  logic [7:0] scan_2;

  txs_scan_index u_scan_index (
    .size      (size_2),
    .diagonal  (key_last_2[8:4]),
    .rank      (key_last_2[3:0]),
    .index     (scan_2)
  );

  // The end-of-block entries take their own copy of the size and set, because the set register
  // of the stage also selects the 192 bits of the level table.
  logic [8:0]  end_3;
  logic [1:0]  entry_size_3;
  logic        entry_set_3;

  always_ff @(posedge clk_beat_3) begin
    end_3 <= nonzero_2 ? 9'(scan_2) + 9'd1 : 9'd0;
    entry_size_3 <= size_2;
    entry_set_3 <= set_2;
  end

  // level table of the transform block whose beats enter stage 4
  logic [15:0][COST_ENTRY_W-1:0] level_table;

  always_ff @(posedge clk_table) begin
    for (int n = 0; n < 16; n++) begin
      case (size_3)
        SIZE_4: level_table[n] <= config_set[set_3].cost[COST_LEVEL + n];
        SIZE_8: level_table[n] <= config_set[set_3].cost[COST_LEVEL + 16 + n];
        default: level_table[n] <= config_set[set_3].cost[COST_LEVEL + 32 + n];
      endcase
    end
  end

  // stage 4: end-of-block entries of the beat
  // With e the end of block, the class index k - 1 is 0 for e = 1 and
  // 1 + floor(log2(e - 1)) above, and the class carries max(k - 2, 0) = floor(log2(e - 1))
  // extra bits, taking floor(log2(0)) as 0.
  logic [7:0]                    before_end;
  logic [2:0]                    extra_bits;
  logic [3:0]                    class_index;
  logic [8:0][COST_ENTRY_W-1:0]  eob_row;
  logic [COST_ENTRY_W-1:0]       nonzero_entry;
  logic [COST_ENTRY_W-1:0]       zero_entry;
  logic [8:0]                    points;

  assign before_end = 8'(end_3 - 9'd1);

  always_comb begin
    extra_bits = '0;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      if (before_end[bit_index]) begin
        extra_bits = 3'(bit_index);
      end
    end
  end

  assign class_index = (before_end == 8'd0) ? 4'd0 : 4'(extra_bits) + 4'd1;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      case (entry_size_3)
        SIZE_4: eob_row[k] = config_set[entry_set_3].cost[COST_EOB + k];
        SIZE_8: eob_row[k] = config_set[entry_set_3].cost[COST_EOB + 9 + k];
        default: eob_row[k] = config_set[entry_set_3].cost[COST_EOB + 18 + k];
      endcase
    end
  end

  always_comb begin
    case (entry_size_3)
      SIZE_4: begin
        nonzero_entry = config_set[entry_set_3].cost[COST_NONZERO];
        zero_entry = config_set[entry_set_3].cost[COST_ZERO];
        points = 9'd16;
      end
      SIZE_8: begin
        nonzero_entry = config_set[entry_set_3].cost[COST_NONZERO + 1];
        zero_entry = config_set[entry_set_3].cost[COST_ZERO + 1];
        points = 9'd64;
      end
      default: begin
        nonzero_entry = config_set[entry_set_3].cost[COST_NONZERO + 2];
        zero_entry = config_set[entry_set_3].cost[COST_ZERO + 2];
        points = 9'd256;
      end
    endcase
  end

  logic [13:0]  fixed_4;
  logic [8:0]   remaining_4;

  always_ff @(posedge clk_beat_4) begin
    if (end_3 == 9'd0) begin
      fixed_4 <= 14'(zero_entry);
    end else begin
      fixed_4 <= 14'(nonzero_entry) + 14'(eob_row[class_index]) + 14'({extra_bits, 9'd0});
    end
    remaining_4 <= points - end_3;
  end

  // stage 5: end-of-block terms and level costs
  // Every coefficient is priced, zeros at LEVEL[t][0], so the (N - e) zeros at and past the end
  // of block are taken off again here. A beat without a nonzero level has e = 0 and carries
  // ZERO[t] - N LEVEL[t][0], which leaves ZERO[t] for an all-zero transform block.
  logic [END_TERM_W-1:0]  end_term_5;
  logic [8:0]             remaining_5;
  logic                   restart_5;

  always_ff @(posedge clk_beat_5) begin
    end_term_5 <= END_TERM_W'(fixed_4) - END_TERM_W'(remaining_4) * END_TERM_W'(level_table[0]);
    remaining_5 <= remaining_4;
    restart_5 <= first_4;
  end

  logic [LANES-1:0][LEVEL_COST_W-1:0] level_cost_5;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_price
    logic [13:0]              level;
    logic [12:0]              excess;
    logic [3:0]               excess_log2;
    logic [LEVEL_COST_W-1:0]  price;

    assign level = level_4[lane];
    assign excess = 13'(level - 14'd14);

    always_comb begin
      excess_log2 = '0;
      for (int bit_index = 1; bit_index < 13; bit_index++) begin
        if (excess[bit_index]) begin
          excess_log2 = 4'(bit_index);
        end
      end
    end

    // levels of 15 and above add 512 (2 floor(log2(n - 14)) + 1)
    always_comb begin
      if (level < 14'd15) begin
        price = LEVEL_COST_W'(level_table[level[3:0]]);
      end else begin
        price = LEVEL_COST_W'(level_table[15]) + {excess_log2, 1'b1, 9'd0};
      end
    end

    logic [LEVEL_COST_W-1:0]  level_cost;

    always_ff @(posedge clk_price[lane]) begin
      level_cost <= price;
    end

    assign level_cost_5[lane] = level_cost;
  end

  // stage 6: sums over the transform block, and the end-of-block terms of its furthest beat
  // The distortion is kept as a sum and a carry word, so that this stage has no long carry
  // chain. The sums restart on a copy of first_5 of their own, which fans out to some 100 bits.
  logic [DISTORTION_W-1:0]  distortion_sum_6;
  logic [DISTORTION_W-1:1]  distortion_carry_6;
  logic [LEVEL_SUM_W-1:0]   level_sum_6;
  logic [END_TERM_W-1:0]    end_term_6;
  logic [8:0]               remaining_6;
  logic                     sat_6;
  logic                     block_last_6;
  logic [1:0]               kernel_6;
  logic [4:0]               node_6;
  logic                     set_6;
  logic [7:0]               number_6;
  logic                     framing_6;

  logic [LEVEL_SUM_W-1:0]   level_next;
  logic                     further_5;

  always_comb begin
    level_next = restart_5 ? '0 : level_sum_6;
    for (int lane = 0; lane < LANES; lane++) begin
      level_next = level_next + LEVEL_SUM_W'(level_cost_5[lane]);
    end
  end

  carry_save_t  row_1a;
  carry_save_t  row_1b;
  carry_save_t  row_1c;
  carry_save_t  row_2a;
  carry_save_t  row_2b;
  carry_save_t  row_3;
  carry_save_t  row_4;
  carry_save_t  distortion_next;

  // ten words to two in five rows of full adders
  always_comb begin
    row_1a = compress(DISTORTION_W'(square_5[0]), DISTORTION_W'(square_5[1]),
                      DISTORTION_W'(square_5[2]));
    row_1b = compress(DISTORTION_W'(square_5[3]), DISTORTION_W'(square_5[4]),
                      DISTORTION_W'(square_5[5]));
    row_1c = compress(DISTORTION_W'(square_5[6]), DISTORTION_W'(square_5[7]),
                      restart_5 ? '0 : distortion_sum_6);
    row_2a = compress(row_1a[0], row_1a[1], row_1b[0]);
    row_2b = compress(row_1b[1], row_1c[0], row_1c[1]);
    row_3 = compress(row_2a[0], row_2a[1], row_2b[0]);
    row_4 = compress(row_3[0], row_3[1], row_2b[1]);
    distortion_next = compress(row_4[0], row_4[1], restart_5 ? '0 : {distortion_carry_6, 1'b0});
  end

  assign further_5 = first_5 | (remaining_5 < remaining_6);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= stage_valid[5] & last_5;
    end
  end

  always_ff @(posedge clk_6) begin
    distortion_sum_6 <= distortion_next[0];
    distortion_carry_6 <= distortion_next[1][DISTORTION_W-1:1];
    level_sum_6 <= level_next;
    if (further_5) begin
      end_term_6 <= end_term_5;
      remaining_6 <= remaining_5;
    end
    sat_6 <= (first_5 ? 1'b0 : sat_6) | sat_5;
    block_last_6 <= block_last_5;
    kernel_6 <= kernel_5;
    node_6 <= node_5;
    set_6 <= set_5;
    number_6 <= number_5;
    framing_6 <= framing_5;
  end

  // stage 7: rate R and distortion D, or a split-flag entry
  logic [RATE_W-1:0]        rate_6;
  logic [DISTORTION_W-1:0]  distortion_6;

  assign rate_6 = RATE_W'(level_sum_6) + RATE_W'($signed(end_term_6));
  assign distortion_6 = distortion_sum_6 + {distortion_carry_6, 1'b0};

  // split-flag entries follow a block's last transform block, in the order SPLIT8[0],
  // SPLIT8[1], SPLIT16[0], SPLIT16[1]
  logic [1:0]               inject_index;
  logic                     inject_set;
  logic [COST_ENTRY_W-1:0]  split_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_active <= 1'b0;
      inject_index <= '0;
      inject_set <= 1'b0;
    end else if (valid_6 && block_last_6) begin
      inject_active <= 1'b1;
      inject_index <= '0;
      inject_set <= set_6;
    end else if (inject_active) begin
      inject_active <= inject_index != 2'd3;
      inject_index <= inject_index + 2'd1;
    end
  end

  always_comb begin
    case (inject_index)
      2'd0: split_entry = config_set[inject_set].cost[COST_SPLIT8];
      2'd1: split_entry = config_set[inject_set].cost[COST_SPLIT8 + 1];
      2'd2: split_entry = config_set[inject_set].cost[COST_SPLIT16];
      default: split_entry = config_set[inject_set].cost[COST_SPLIT16 + 1];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid_7 <= 1'b0;
      split_valid_7 <= 1'b0;
    end else begin
      block_valid_7 <= valid_6;
      split_valid_7 <= inject_active & ~valid_6;
    end
  end

  // R is registered as radix-4 Booth digits d_i = r[2i] + r[2i-1] - 2 r[2i+1], each as a
  // sign, a one and a two, so that the multiplier selects its partial products straight from
  // the registers.
  localparam int DIGITS = (RATE_W + 2) / 2;

  logic [RATE_W-1:0]      rate_chosen;
  logic [2 * DIGITS:0]    rate_bits;
  logic [DIGITS-1:0]      negative_6;
  logic [DIGITS-1:0]      one_6;
  logic [DIGITS-1:0]      two_6;

  assign rate_chosen = valid_6 ? rate_6 : RATE_W'(split_entry);
  assign rate_bits = {(2 * DIGITS - RATE_W)'(0), rate_chosen, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] bits;

    assign bits = rate_bits[2 * digit +: 3];
    assign negative_6[digit] = bits[2] & ~(bits[1] & bits[0]);
    assign one_6[digit] = bits[1] ^ bits[0];
    assign two_6[digit] = (bits == 3'b100) | (bits == 3'b011);
  end

  logic [DIGITS-1:0]        negative_7;
  logic [DIGITS-1:0]        one_7;
  logic [DIGITS-1:0]        two_7;
  logic [LAMBDA_W-1:0]      lambda_7;
  logic [DISTORTION_W-1:0]  distortion_7;
  logic                     sat_7;
  logic [1:0]               split_index_7;
  logic                     block_last_7;
  logic [1:0]               kernel_7;
  logic [4:0]               node_7;
  logic                     set_7;
  logic [7:0]               number_7;
  logic                     framing_7;

  always_ff @(posedge clk_7) begin
    negative_7 <= negative_6;
    one_7 <= one_6;
    two_7 <= two_6;
    if (valid_6) begin
      lambda_7 <= config_set[set_6].lambda;
      distortion_7 <= distortion_6;
      sat_7 <= sat_6;
      block_last_7 <= block_last_6;
      kernel_7 <= kernel_6;
      node_7 <= node_6;
      set_7 <= set_6;
      number_7 <= number_6;
      framing_7 <= framing_6;
    end else begin
      lambda_7 <= config_set[inject_set].lambda;
      distortion_7 <= '0;
      sat_7 <= 1'b0;
      split_index_7 <= inject_index;
      block_last_7 <= 1'b0;
    end
  end

  // stage 8: 16 D + lambda R in two parts, the low six digits with 16 D, and the high six
  // The low part can be negative, since d_5 can be. A partial product d_i lambda is negated as
  // its complement plus one.
  logic signed [DISTORTION_W+5:0]  low_8;
  logic [LAMBDA_W+10:0]            high_8;
  logic                            sat_8;
  logic [1:0]                      split_index_8;
  logic                            block_last_8;
  logic [1:0]                      kernel_8;
  logic [4:0]                      node_8;
  logic                            set_8;
  logic [7:0]                      number_8;
  logic                            framing_8;
  logic [DIGITS-1:0][LAMBDA_W:0]   multiple_7;
  logic signed [LAMBDA_W+1:0]      partial_7 [DIGITS];
  logic signed [DISTORTION_W+5:0]  low_7;
  logic signed [LAMBDA_W+12:0]     high_7;

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (one_7[digit]) begin
        multiple_7[digit] = {1'b0, lambda_7};
      end else if (two_7[digit]) begin
        multiple_7[digit] = {lambda_7, 1'b0};
      end else begin
        multiple_7[digit] = '0;
      end
      partial_7[digit] = negative_7[digit] ? ~{1'b0, multiple_7[digit]} : {1'b0, multiple_7[digit]};
    end
    low_7 = $signed({2'b00, distortion_7, 4'd0});
    for (int digit = 0; digit < DIGITS / 2; digit++) begin
      low_7 = low_7 + ((DISTORTION_W + 6)'(partial_7[digit]) <<< (2 * digit))
              + $signed((DISTORTION_W + 6)'(negative_7[digit]) << (2 * digit));
    end
    high_7 = '0;
    for (int digit = DIGITS / 2; digit < DIGITS; digit++) begin
      high_7 = high_7 + ((LAMBDA_W + 13)'(partial_7[digit]) <<< (2 * (digit - DIGITS / 2)))
               + $signed((LAMBDA_W + 13)'(negative_7[digit]) << (2 * (digit - DIGITS / 2)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid_8 <= 1'b0;
      split_valid_8 <= 1'b0;
    end else begin
      block_valid_8 <= block_valid_7;
      split_valid_8 <= split_valid_7;
    end
  end

  always_ff @(posedge clk_8) begin
    low_8 <= low_7;
    high_8 <= (LAMBDA_W + 11)'(high_7);
    sat_8 <= sat_7;
    split_index_8 <= split_index_7;
    block_last_8 <= block_last_7;
    kernel_8 <= kernel_7;
    node_8 <= node_7;
    set_8 <= set_7;
    number_8 <= number_7;
    framing_8 <= framing_7;
  end

  // stage 9: J = min(M, D + floor(lambda R / 16)), or M when saturated
  logic [47:0] scaled_sum_8;

  assign scaled_sum_8 = 48'(low_8) + {1'b0, high_8, 12'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
      split_valid <= 1'b0;
    end else begin
      cost_valid <= block_valid_8;
      split_valid <= split_valid_8;
    end
  end

  always_ff @(posedge clk_9) begin
    if (sat_8 || scaled_sum_8[47:44] != 4'd0) begin
      cost <= COST_MAX;
    end else begin
      cost <= scaled_sum_8[43:4];
    end
    split_index <= split_index_8;
    cost_block_last <= block_last_8;
    cost_kernel <= kernel_8;
    cost_node <= node_8;
    cost_set <= set_8;
    cost_number <= number_8;
    cost_framing <= framing_8;
    cost_saturated <= sat_8;
  end

  // The next block's first transform block is 16x16 and takes 32 beats, so no transform block
  // can reach stage 7 while the split-flag entries are injected.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(inject_active && valid_6))
    else $error("transform block met the split-flag entries");

endmodule
