// Residual blocks, configurations and random numbers for the TXS testbench.
package txs_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import txs_model_pkg::*;

  // The no_inline_task metacomments keep a compiling simulator from copying these
  // functions into every caller, which otherwise multiplies the bench's build time.

  // block patterns
  localparam int PATTERN_UNIFORM = 0;
  localparam int PATTERN_SMOOTH = 1;
  localparam int PATTERN_QUADRANTS = 2;
  localparam int PATTERN_SPARSE = 3;
  localparam int PATTERN_TEXTURE = 4;
  localparam int PATTERN_FLAT = 5;
  localparam int PATTERN_CHECKER = 6;
  localparam int PATTERN_EXTREME = 7;
  localparam int PATTERN_IMPULSE = 8;
  localparam int PATTERN_NOISE = 9;
  localparam int PATTERN_DIRECTED = 10;
  localparam int PATTERN_COSINE = 11;
  localparam int PATTERN_TILE_CORNERS = 12;
  localparam int PATTERNS_RANDOM = 5;

  // fixed blocks, chosen by the amplitude argument of PATTERN_DIRECTED
  `include "tests/cases/txs_directed_blocks.svh"

  // cost table entries
  localparam int COST_ENTRIES = 85;
  localparam int COST_WORDS = 43;
  localparam int COST_EOB = 48;
  localparam int COST_ZERO = 75;
  localparam int COST_NONZERO = 78;
  localparam int COST_SPLIT16 = 81;
  localparam int COST_SPLIT8 = 83;

  // set registers: DC_STEP, AC_STEP, LAMBDA, then the COST words
  localparam int SET_REGISTERS = 3 + COST_WORDS;

  // xorshift64
  function automatic int unsigned random_word(inout longint unsigned state);
    /*verilator no_inline_task*/
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int random_range(inout longint unsigned state, input int low, input int high);
    /*verilator no_inline_task*/
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(random_word(state) % span);
  endfunction

  function automatic int clip_sample(input int value);
    /*verilator no_inline_task*/
    if (value > 1023) begin
      return 1023;
    end
    if (value < -1024) begin
      return -1024;
    end
    return value;
  endfunction

  // one 16x16 block of 11-bit residuals
  function automatic void make_block(output txs_block_t block, input int pattern, input int amplitude,
                                     inout longint unsigned state);
    /*verilator no_inline_task*/
    int slope_row;
    int slope_column;
    int offset;
    int quadrant_amplitude [4];
    int tile_amplitude [16];
    int impulses;
    int wave [8];
    for (int row = 0; row < 16; row++) begin
      for (int column = 0; column < 16; column++) begin
        block[row][column] = 0;
      end
    end
    case (pattern)
      PATTERN_UNIFORM: begin
        for (int row = 0; row < 16; row++) begin
          for (int column = 0; column < 16; column++) begin
            block[row][column] = random_range(state, -amplitude, amplitude);
          end
        end
      end
      PATTERN_SMOOTH: begin
        slope_row = random_range(state, -amplitude, amplitude);
        slope_column = random_range(state, -amplitude, amplitude);
        offset = random_range(state, -amplitude * 4, amplitude * 4);
        for (int row = 0; row < 16; row++) begin
          for (int column = 0; column < 16; column++) begin
            block[row][column] = clip_sample(offset + (slope_row * (2 * row - 15) + slope_column * (2 * column - 15)) / 8
                                             + random_range(state, -2, 2));
          end
        end
      end
      PATTERN_QUADRANTS: begin
        for (int quadrant = 0; quadrant < 4; quadrant++) begin
          quadrant_amplitude[quadrant] = random_range(state, 0, amplitude);
        end
        for (int row = 0; row < 16; row++) begin
          for (int column = 0; column < 16; column++) begin
            offset = quadrant_amplitude[(row / 8) * 2 + column / 8];
            block[row][column] = random_range(state, -offset, offset);
          end
        end
      end
      PATTERN_SPARSE: begin
        impulses = random_range(state, 1, 12);
        for (int index = 0; index < impulses; index++) begin
          block[random_range(state, 0, 15)][random_range(state, 0, 15)] = random_range(state, -amplitude, amplitude);
        end
      end
      PATTERN_TEXTURE: begin
        for (int tile = 0; tile < 16; tile++) begin
          tile_amplitude[tile] = random_range(state, -amplitude, amplitude);
        end
        for (int row = 0; row < 16; row++) begin
          for (int column = 0; column < 16; column++) begin
            offset = tile_amplitude[(row / 4) * 4 + column / 4];
            block[row][column] = clip_sample(((row + column) % 2 == 0) ? offset : -offset / 2);
          end
        end
      end
      PATTERN_FLAT: begin
        for (int row = 0; row < 16; row++) begin
          for (int column = 0; column < 16; column++) begin
            block[row][column] = amplitude;
          end
        end
      end
      PATTERN_CHECKER: begin
        for (int row = 0; row < 16; row++) begin
          for (int column = 0; column < 16; column++) begin
            block[row][column] = ((row + column) % 2 == 0) ? amplitude : clip_sample(-amplitude);
          end
        end
      end
      PATTERN_EXTREME: begin
        for (int row = 0; row < 16; row++) begin
          for (int column = 0; column < 16; column++) begin
            block[row][column] = (random_word(state) % 2 == 0) ? 1023 : -1024;
          end
        end
      end
      PATTERN_IMPULSE: begin
        block[0][0] = amplitude;
      end
      PATTERN_NOISE: begin
        for (int row = 0; row < 16; row++) begin
          for (int column = 0; column < 16; column++) begin
            block[row][column] = random_range(state, -1024, 1023);
          end
        end
      end
      PATTERN_DIRECTED: begin
        block = DIRECTED_BLOCK[amplitude];
      end
      PATTERN_COSINE: begin
        // rows follow the 16-point DCT basis of vertical frequency 4, tan(pi/8) taken as 5/12
        offset = (5 * amplitude + 6) / 12;
        wave = '{amplitude, offset, -offset, -amplitude, -amplitude, -offset, offset, amplitude};
        for (int row = 0; row < 16; row++) begin
          for (int column = 0; column < 16; column++) begin
            block[row][column] = wave[row % 8];
          end
        end
      end
      PATTERN_TILE_CORNERS: begin
        // the top left sample of every 4x4 tile two above the rest
        for (int row = 0; row < 16; row++) begin
          for (int column = 0; column < 16; column++) begin
            block[row][column] = (row % 4 == 0 && column % 4 == 0) ? amplitude + 2 : amplitude;
          end
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void make_random_block(output txs_block_t block, inout longint unsigned state);
    /*verilator no_inline_task*/
    int pattern;
    int amplitude;
    pattern = random_range(state, 0, PATTERNS_RANDOM - 1);
    case (random_range(state, 0, 4))
      0: amplitude = 4;
      1: amplitude = 24;
      2: amplitude = 90;
      3: amplitude = 300;
      default: amplitude = 1023;
    endcase
    make_block(block, pattern, amplitude, state);
  endfunction

  // beat k holds row k/2, columns 8(k mod 2) to 8(k mod 2)+7, random bits above each sample
  function automatic logic [127:0] beat_data(input txs_block_t block, input int beat, inout longint unsigned state);
    /*verilator no_inline_task*/
    logic [127:0] data;
    logic [31:0] sample;
    for (int index = 0; index < 8; index++) begin
      sample = block[beat / 2][8 * (beat % 2) + index];
      data[16 * index +: 11] = sample[10:0];
      data[16 * index + 11 +: 5] = 5'(random_word(state));
    end
    return data;
  endfunction

  // configurations
  function automatic void typical_config(output txs_model_config_t configuration);
    /*verilator no_inline_task*/
    configuration.dc_step = 40;
    configuration.ac_step = 48;
    configuration.lambda = 16 * 60;
    for (int size = 0; size < 3; size++) begin
      configuration.cost[16 * size] = 40 + 20 * size;
      configuration.cost[16 * size + 1] = 700 + 60 * size;
      for (int level = 2; level < 16; level++) begin
        configuration.cost[16 * size + level] = 1100 + 180 * level;
      end
      for (int eob_class = 1; eob_class <= 9; eob_class++) begin
        configuration.cost[COST_EOB + 9 * size + eob_class - 1] = 200 + 90 * eob_class + 30 * size;
      end
      configuration.cost[COST_ZERO + size] = 90 + 40 * size;
      configuration.cost[COST_NONZERO + size] = 600 + 100 * size;
    end
    configuration.cost[COST_SPLIT16] = 250;
    configuration.cost[COST_SPLIT16 + 1] = 1300;
    configuration.cost[COST_SPLIT8] = 300;
    configuration.cost[COST_SPLIT8 + 1] = 1100;
  endfunction

  function automatic int random_step(inout longint unsigned state);
    /*verilator no_inline_task*/
    case (random_range(state, 0, 7))
      0: return 4;
      1: return 32767;
      2: return random_range(state, 4, 31);
      3: return random_range(state, 32, 255);
      4: return random_range(state, 256, 2047);
      5: return random_range(state, 2048, 32767);
      default: return random_range(state, 16, 400);
    endcase
  endfunction

  function automatic void random_config(output txs_model_config_t configuration, inout longint unsigned state);
    /*verilator no_inline_task*/
    int base;
    configuration.dc_step = random_step(state);
    configuration.ac_step = random_step(state);
    case (random_range(state, 0, 5))
      0: configuration.lambda = 0;
      1: configuration.lambda = 'hff_ffff;
      2: configuration.lambda = random_range(state, 1, 255);
      3: configuration.lambda = random_range(state, 256, 65535);
      4: configuration.lambda = random_range(state, 0, 'hff_ffff);
      default: configuration.lambda = random_range(state, 200, 4000);
    endcase
    for (int entry = 0; entry < COST_ENTRIES; entry++) begin
      configuration.cost[entry] = random_range(state, 0, 4095);
    end
    if (random_range(state, 0, 99) < 60) begin
      for (int size = 0; size < 3; size++) begin
        base = random_range(state, 200, 1500);
        for (int level = 1; level < 16; level++) begin
          configuration.cost[16 * size + level] = (base + level * random_range(state, 50, 200)) % 4096;
        end
      end
    end
  endfunction

  function automatic void fill_costs(inout txs_model_config_t configuration, input int value);
    /*verilator no_inline_task*/
    for (int entry = 0; entry < COST_ENTRIES; entry++) begin
      configuration.cost[entry] = value;
    end
  endfunction

  // offset of set register index inside its set, and the value that a configuration gives it
  function automatic logic [11:0] set_register_offset(input int index);
    /*verilator no_inline_task*/
    case (index)
      0: return 12'h000;
      1: return 12'h004;
      2: return 12'h008;
      default: return 12'h040 + 12'(4 * (index - 3));
    endcase
  endfunction

  function automatic logic [31:0] set_register_value(input txs_model_config_t configuration, input int index);
    /*verilator no_inline_task*/
    logic [31:0] value;
    value = '0;
    case (index)
      0: value[14:0] = configuration.dc_step[14:0];
      1: value[14:0] = configuration.ac_step[14:0];
      2: value[23:0] = configuration.lambda[23:0];
      default: begin
        value[11:0] = configuration.cost[2 * (index - 3)][11:0];
        if (2 * (index - 3) + 1 < COST_ENTRIES) begin
          value[27:16] = configuration.cost[2 * (index - 3) + 1][11:0];
        end
      end
    endcase
    return value;
  endfunction

  function automatic bit zero_block(input txs_block_t block);
    /*verilator no_inline_task*/
    for (int row = 0; row < 16; row++) begin
      for (int column = 0; column < 16; column++) begin
        if (block[row][column] != 0) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic string result_text(input logic [95:0] word);
    /*verilator no_inline_task*/
    return $sformatf("cost %0d split16 %0d split8 %04b kernel %08h block %0d saturated %0d framing %0d set %0d top %02h",
                     word[39:0], word[40], word[44:41], word[76:45], word[84:77], word[85], word[86], word[87],
                     word[95:88]);
  endfunction

endpackage
