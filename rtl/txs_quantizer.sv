// Quantizer of one coefficient lane. The level is floor((|c| + floor(s/2)) / s) outside the dead
// zone, taken from a reciprocal product and one correction step, and the lane returns the level
// and the squared error of the dequantized value. The error m - q s leaves the dequantizing
// product as a sum and a carry word, and dead-zone coefficients skip both multipliers, whose
// operand registers then hold their values.
module txs_quantizer
  import txs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [COEF_W-1:0]      in_coef,
  input  logic [4:0]             stage_valid,
  input  logic                   dc,

  input  logic [STEP_W-1:0]      step0_dc,
  input  logic [STEP_W-1:0]      step0_ac,
  input  logic [STEP_W+1:0]      threshold0_dc,
  input  logic [STEP_W+1:0]      threshold0_ac,
  input  logic [7:0][2:0]        recip0_dc,
  input  logic [7:0][2:0]        recip0_ac,
  input  logic [STEP_W-1:0]      step1_dc,
  input  logic [STEP_W-1:0]      step1_ac,

  output logic                   nonzero,
  output logic [13:0]            level,
  output logic [29:0]            square
);

  // With 4 <= s <= 32767 and |c| <= 32768, n = |c| + floor(s/2) stays below 2^16 and the
  // level is at most 8192. A dead-zone error is below 3s/4, so every error magnitude is at
  // most 24575. Before the correction the error m - q0 s lies in [-floor(s/2), 2s - floor(s/2)),
  // inside 17 signed bits.
  localparam int LEVEL_W = 14;
  localparam int RESIDUE_W = 17;

  // 3:2 compressor, carries one place up
  typedef logic [1:0][31:0] carry_save_t;

  function automatic carry_save_t compress(input logic [31:0] first, input logic [31:0] second,
                                           input logic [31:0] third);
    carry_save_t result;
    result[0] = first ^ second ^ third;
    result[1] = {(first[30:0] & second[30:0]) | (first[30:0] & third[30:0])
                 | (second[30:0] & third[30:0]), 1'b0};
    return result;
  endfunction

  // Every stage of a lane has its own clock gates, and the gates of the multiplier operands
  // open only for coefficients outside the dead zone.
  logic clk_0;
  logic clk_1;
  logic clk_2;
  logic clk_2_operand;
  logic clk_3;
  logic clk_3_operand;
  logic clk_4;
  logic clk_5;

  logic active_1;
  logic active_2;

  txs_clock_gate u_gate_0 (
    .clk          (clk),
    .enable       (in_valid | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_0)
  );

  txs_clock_gate u_gate_1 (
    .clk          (clk),
    .enable       (stage_valid[0] | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_1)
  );

  txs_clock_gate u_gate_2 (
    .clk          (clk),
    .enable       (stage_valid[1] | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_2)
  );

  txs_clock_gate u_gate_2_operand (
    .clk          (clk),
    .enable       (active_1 | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_2_operand)
  );

  txs_clock_gate u_gate_3 (
    .clk          (clk),
    .enable       (stage_valid[2] | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_3)
  );

  txs_clock_gate u_gate_3_operand (
    .clk          (clk),
    .enable       (active_2 | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_3_operand)
  );

  txs_clock_gate u_gate_4 (
    .clk          (clk),
    .enable       (stage_valid[3] | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_4)
  );

  txs_clock_gate u_gate_5 (
    .clk          (clk),
    .enable       (stage_valid[4] | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_5)
  );

  // stage 0: input register
  logic [COEF_W-1:0] coef_0;

  always_ff @(posedge clk_0) begin
    coef_0 <= in_coef;
  end

  // stage 1: magnitude, dead zone and numerator
  logic [STEP_W-1:0]  step_0;
  logic [STEP_W+1:0]  threshold_0;
  logic [15:0]        magnitude_0;
  logic               dead_zone_0;
  logic [15:0]        numerator_0;

  assign step_0 = dc ? step0_dc : step0_ac;
  assign threshold_0 = dc ? threshold0_dc : threshold0_ac;
  assign magnitude_0 = coef_0[COEF_W-1] ? 16'(-coef_0) : coef_0;
  // A step of 0 belongs to a set that was never loaded, and quantizes every coefficient to 0.
  assign dead_zone_0 = ({magnitude_0, 2'b00} < 18'(threshold_0)) | (step_0 == '0);
  assign numerator_0 = magnitude_0 + 16'(step_0[STEP_W-1:1]);

  logic [15:0]      magnitude_1;
  logic             dead_zone_1;
  logic [15:0]      numerator_1;
  logic [7:0][2:0]  recip_1;
  logic             dc_1;

  // The dead-zone decision comes in the same stage, so the operands of the first multiplier
  // are held by their own enable rather than by a clock gate. Each lane keeps its own copy of
  // the reciprocal and the step, chosen a stage ahead, so that the shared configuration
  // registers drive eight loads instead of eight multipliers.
  always_ff @(posedge clk_1) begin
    magnitude_1 <= magnitude_0;
    dead_zone_1 <= dead_zone_0;
    if (!dead_zone_0) begin
      numerator_1 <= numerator_0;
      recip_1 <= dc ? recip0_dc : recip0_ac;
      dc_1 <= dc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_1 <= 1'b0;
      active_2 <= 1'b0;
    end else begin
      active_1 <= stage_valid[0] & ~dead_zone_0;
      active_2 <= active_1;
    end
  end

  assign nonzero = ~dead_zone_1;

  // stage 2: quotient estimate
  // With r = floor(2^16 / s), which is bits 30:16 of floor(2^32 / s), we have
  // 2^16/s - 1 < r <= 2^16/s, so n r / 2^16 lies in (n/s - n/2^16, n/s]. As n < 2^16 the
  // estimate q0 = floor(n r / 2^16) is floor(n/s) or one less, and one correction suffices.
  // The reciprocal comes as eight radix-4 Booth digits {negative, one, two}, so the partial
  // products d_i n are selected straight from the lane register. A negative one is the
  // complement plus one.
  logic [16:0]         multiple_1 [8];
  logic signed [17:0]  partial_1 [8];
  logic signed [31:0]  estimate_1;

  always_comb begin
    estimate_1 = '0;
    for (int digit = 0; digit < 8; digit++) begin
      if (recip_1[digit][1]) begin
        multiple_1[digit] = {1'b0, numerator_1};
      end else if (recip_1[digit][0]) begin
        multiple_1[digit] = {numerator_1, 1'b0};
      end else begin
        multiple_1[digit] = '0;
      end
      partial_1[digit] = recip_1[digit][2] ? ~{1'b0, multiple_1[digit]} : {1'b0, multiple_1[digit]};
      estimate_1 = estimate_1 + (32'(partial_1[digit]) <<< (2 * digit))
                   + $signed(32'(recip_1[digit][2]) << (2 * digit));
    end
  end

  logic [LEVEL_W-1:0]  quotient_2;
  logic [STEP_W-1:0]   step_2;
  logic [15:0]         magnitude_2;
  logic                dead_zone_2;

  always_ff @(posedge clk_2_operand) begin
    quotient_2 <= estimate_1[16 +: LEVEL_W];
    step_2 <= dc_1 ? step1_dc : step1_ac;
  end

  always_ff @(posedge clk_2) begin
    magnitude_2 <= magnitude_1;
    dead_zone_2 <= dead_zone_1;
  end

  // stage 3: error m - q0 s as a sum and a carry word
  // The step is recoded into Booth digits here, and each row adds -d_i q0. In the dead zone the
  // rows are cleared, so the words carry m, which is then the error.
  logic [2 * 8:0]      step_bits_2;
  logic [2:0]          step_group_2 [8];
  logic [7:0]          subtract_2;
  logic [LEVEL_W:0]    step_multiple_2 [8];
  logic [31:0]         error_row_2 [10];
  carry_save_t         error_1a_2;
  carry_save_t         error_1b_2;
  carry_save_t         error_1c_2;
  carry_save_t         error_2a_2;
  carry_save_t         error_2b_2;
  carry_save_t         error_3_2;
  carry_save_t         error_4_2;
  carry_save_t         error_5_2;

  assign step_bits_2 = {1'b0, step_2, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      step_group_2[digit] = step_bits_2[2 * digit +: 3];
      // the row is -d_i q0, so it is negated when d_i is above zero
      subtract_2[digit] = ~dead_zone_2 & ~step_group_2[digit][2] & (step_group_2[digit] != 3'b000);
      if (dead_zone_2 || step_group_2[digit] == 3'b000 || step_group_2[digit] == 3'b111) begin
        step_multiple_2[digit] = '0;
      end else if (step_group_2[digit] == 3'b011 || step_group_2[digit] == 3'b100) begin
        step_multiple_2[digit] = {quotient_2, 1'b0};
      end else begin
        step_multiple_2[digit] = {1'b0, quotient_2};
      end
      if (subtract_2[digit]) begin
        error_row_2[digit] = (~32'(step_multiple_2[digit])) << (2 * digit);
      end else begin
        error_row_2[digit] = 32'(step_multiple_2[digit]) << (2 * digit);
      end
    end
    error_row_2[8] = 32'(magnitude_2);
    error_row_2[9] = '0;
    for (int digit = 0; digit < 8; digit++) begin
      // complement plus one, the one at the row's lowest place
      error_row_2[9][2 * digit] = subtract_2[digit];
    end
  end

  // ten rows to two in five rows of full adders
  always_comb begin
    error_1a_2 = compress(error_row_2[0], error_row_2[1], error_row_2[2]);
    error_1b_2 = compress(error_row_2[3], error_row_2[4], error_row_2[5]);
    error_1c_2 = compress(error_row_2[6], error_row_2[7], error_row_2[8]);
    error_2a_2 = compress(error_1a_2[0], error_1a_2[1], error_1b_2[0]);
    error_2b_2 = compress(error_1b_2[1], error_1c_2[0], error_1c_2[1]);
    error_3_2 = compress(error_2a_2[0], error_2a_2[1], error_2b_2[0]);
    error_4_2 = compress(error_3_2[0], error_3_2[1], error_2b_2[1]);
    error_5_2 = compress(error_4_2[0], error_4_2[1], error_row_2[9]);
  end

  logic [RESIDUE_W-1:0]  error_sum_3;
  logic [RESIDUE_W-1:1]  error_carry_3;
  logic                  dead_zone_3;
  logic [LEVEL_W-1:0]    quotient_3;
  logic [STEP_W-1:0]     step_3;

  always_ff @(posedge clk_3_operand) begin
    quotient_3 <= quotient_2;
    step_3 <= step_2;
  end

  always_ff @(posedge clk_3) begin
    error_sum_3 <= error_5_2[0][RESIDUE_W-1:0];
    error_carry_3 <= error_5_2[1][RESIDUE_W-1:1];
    dead_zone_3 <= dead_zone_2;
  end

  // stage 4: correction, level and signed error
  // The level is q0 + 1 when the error is at least s - floor(s/2), the rounded-up half step.
  logic signed [RESIDUE_W-1:0]  error_low_3;
  logic signed [RESIDUE_W-1:0]  error_high_3;
  logic signed [RESIDUE_W-1:0]  beyond_3;
  logic                         correct_3;
  logic signed [15:0]           error_3;
  logic [LEVEL_W-1:0]           level_3;

  assign error_low_3 = error_sum_3 + {error_carry_3, 1'b0};
  assign error_high_3 = error_sum_3 + {error_carry_3, 1'b0} - RESIDUE_W'(step_3);
  assign beyond_3 = error_sum_3 + {error_carry_3, 1'b0} - RESIDUE_W'(step_3[STEP_W-1:1])
                    - RESIDUE_W'(step_3[0]);
  assign correct_3 = ~dead_zone_3 & ~beyond_3[RESIDUE_W-1];

  always_comb begin
    if (dead_zone_3) begin
      level_3 = '0;
    end else begin
      level_3 = quotient_3 + LEVEL_W'(correct_3);
    end
    error_3 = correct_3 ? 16'(error_high_3) : 16'(error_low_3);
  end

  logic signed [15:0] error_4;

  always_ff @(posedge clk_4) begin
    level <= level_3;
    error_4 <= error_3;
  end

  // stage 5: squared error
  logic signed [31:0] square_4;

  assign square_4 = error_4 * error_4;

  always_ff @(posedge clk_5) begin
    square <= square_4[29:0];
  end

  // multiplier operands hold while their lane has no coefficient outside the dead zone
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !(stage_valid[0] && !dead_zone_0)
                   |=> (numerator_1 === $past(numerator_1)) && (recip_1 === $past(recip_1)))
    else $error("first multiplier operand changed in the dead zone");

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !active_1 |=> (quotient_2 === $past(quotient_2)) && (step_2 === $past(step_2)))
    else $error("second multiplier operand changed in the dead zone");

endmodule
