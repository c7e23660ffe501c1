// Combiner. Each transform block's cost J is compared with the best so far of its node, kept
// with its kernel in the node-cost register file (one half per block parity). When a node has
// seen all its kernels its best cost goes to the block's totals: the 16x16 cost, the kernels
// and, a cycle later, the sums of each quadrant's 4x4 costs. After the block's last node and
// the four split-flag costs, the quadrant entries are read back from the register file one a
// cycle and registered, the quadrants are decided, then the 16x16 node, and the result word is
// written.
module txs_combiner
  import txs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  cost_valid,
  input  logic                  split_valid,
  input  logic [COST_W-1:0]     cost,
  input  logic [1:0]            split_index,
  input  logic                  cost_block_last,
  input  logic [1:0]            cost_kernel,
  input  logic [4:0]            cost_node,
  input  logic                  cost_set,
  input  logic [7:0]            cost_number,
  input  logic                  cost_framing,
  input  logic                  cost_saturated,

  output logic                  result_write,
  output logic [RESULT_W-1:0]   result_word
);

  // F(x) of a 12-bit entry is below 2^32
  localparam int SPLIT_COST_W = 32;
  localparam int ENTRY_W = COST_W + 2;
  localparam logic [63:0] ENTRY_MASK = 64'((65'd1 << ENTRY_W) - 65'd1);

  // 40-bit saturating sum
  function automatic logic [COST_W-1:0] saturate_add(input logic [COST_W-1:0] left,
                                                     input logic [COST_W-1:0] right);
    logic [COST_W:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return sum[COST_W] ? COST_MAX : sum[COST_W-1:0];
  endfunction

  // quadrant of 4x4 position p: rows 8 (p / 8), columns 8 ((p mod 4) / 2)
  function automatic logic [1:0] quadrant_of(input logic [3:0] position);
    return {position[3], position[1]};
  endfunction

  // control state on the unit clock
  logic         valid_1;
  logic         valid_2;
  logic         write_valid;
  logic         write_valid_1;
  logic         parity;
  logic         block_open_0;
  logic         final_valid;
  logic [1:0]   final_index;
  logic         fetch_valid;
  logic         decide_valid;
  logic [1:0]   decide_index;
  logic         quadrant_valid;
  logic         total_valid;
  logic         result_valid;

  // clock gates
  logic clk_1;
  logic clk_2;
  logic clk_stored;
  logic clk_write;
  logic clk_write_1;
  logic clk_write_2;
  logic clk_node;
  logic clk_split;
  logic clk_decide;
  logic clk_quadrant;
  logic clk_total;
  logic clk_result;

  txs_clock_gate u_gate_1 (
    .clk          (clk),
    .enable       (cost_valid | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_1)
  );

  txs_clock_gate u_gate_2 (
    .clk          (clk),
    .enable       (valid_1 | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_2)
  );

  txs_clock_gate u_gate_stored (
    .clk          (clk),
    .enable       (valid_1 | fetch_valid | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_stored)
  );

  txs_clock_gate u_gate_write (
    .clk          (clk),
    .enable       (valid_2 | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_write)
  );

  txs_clock_gate u_gate_write_1 (
    .clk          (clk),
    .enable       (write_valid | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_write_1)
  );

  txs_clock_gate u_gate_write_2 (
    .clk          (clk),
    .enable       (write_valid_1 | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_write_2)
  );

  txs_clock_gate u_gate_node (
    .clk          (clk),
    .enable       (valid_2 | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_node)
  );

  txs_clock_gate u_gate_split (
    .clk          (clk),
    .enable       (split_valid | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_split)
  );

  txs_clock_gate u_gate_decide (
    .clk          (clk),
    .enable       (decide_valid | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_decide)
  );

  txs_clock_gate u_gate_quadrant (
    .clk          (clk),
    .enable       (quadrant_valid | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_quadrant)
  );

  txs_clock_gate u_gate_total (
    .clk          (clk),
    .enable       (total_valid | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_total)
  );

  txs_clock_gate u_gate_result (
    .clk          (clk),
    .enable       (result_valid | rst),
    .test_enable  (scan_en),
    .gated_clk    (clk_result)
  );

  // node-cost register file, word = {kernel, J}
  logic         block_last_2;
  logic [5:0]   node_address;
  logic         final_read;
  logic [4:0]   final_node;
  logic [5:0]   read_address;
  logic         read_enable;
  logic [63:0]  read_data;
  logic [5:0]   write_address;
  logic [ENTRY_W-1:0] write_entry;

  assign node_address = {parity, cost_node};

  // The quadrant entries of a finished block are read one a cycle, two cycles ahead of their
  // decision. Its parity has already turned over to the next block.
  assign final_read = (valid_2 & block_last_2) | (final_valid & (final_index != 2'd3));
  assign final_node = final_valid ? NODE_8 + 5'(final_index) + 5'd1 : NODE_8;
  assign read_address = final_read ? {~parity, final_node} : node_address;

  // A read of the address that is being written would return undefined data. It is skipped,
  // and the entry is taken from the write history two cycles later.
  assign read_enable = final_read | (cost_valid & ~(write_valid & (write_address == node_address)));

  txs_rf_64x64 u_node_costs (
    .clk            (clk),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .write_enable   (write_valid),
    .write_address  (write_address),
    .write_data     (64'(write_entry)),
    .write_mask     (ENTRY_MASK)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
      block_open_0 <= 1'b0;
    end else if (cost_valid) begin
      parity <= parity ^ cost_block_last;
      block_open_0 <= ~cost_block_last;
    end
  end

  // block information and the saturation of any of its transform blocks
  logic                block_saturated;
  logic                block_set;
  logic [7:0]          block_number;
  logic                block_framing;

  always_ff @(posedge clk_1) begin
    block_saturated <= (block_open_0 & block_saturated) | cost_saturated;
    if (cost_block_last) begin
      block_set <= cost_set;
      block_number <= cost_number;
      block_framing <= cost_framing;
    end
  end

  // stage 1: register file read
  logic [COST_W-1:0]  cost_1;
  logic [1:0]         kernel_1;
  logic [4:0]         node_1;
  logic [5:0]         address_1;
  logic               block_last_1;

  always_ff @(posedge clk_1) begin
    cost_1 <= cost;
    kernel_1 <= cost_kernel;
    node_1 <= cost_node;
    address_1 <= node_address;
    block_last_1 <= cost_block_last;
  end

  // stage 2: stored entry, registered beside the macro, also for the quadrant decisions
  // Transform blocks come at least two cycles apart. A node's entry written one transform
  // block earlier was not yet in the register file when this one was read, so it is taken
  // from the write history, one cycle back for a gap of two and two cycles back for three. The
  // address matches are found a stage early.
  logic [COST_W-1:0]   cost_2;
  logic [1:0]          kernel_2;
  logic [4:0]          node_2;
  logic [5:0]          address_2;
  logic                recent_hit_2;
  logic                older_hit_2;
  logic [ENTRY_W-1:0]  stored_2;
  logic [5:0]          write_address_1;

  always_ff @(posedge clk_2) begin
    cost_2 <= cost_1;
    kernel_2 <= kernel_1;
    node_2 <= node_1;
    address_2 <= address_1;
    block_last_2 <= block_last_1;
    recent_hit_2 <= write_valid & (write_address == address_1);
    older_hit_2 <= write_valid_1 & (write_address_1 == address_1);
  end

  always_ff @(posedge clk_stored) begin
    stored_2 <= read_data[ENTRY_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      write_valid <= 1'b0;
      write_valid_1 <= 1'b0;
    end else begin
      valid_1 <= cost_valid;
      valid_2 <= valid_1;
      write_valid <= valid_2;
      write_valid_1 <= write_valid;
    end
  end

  // best kernel of the node
  logic [ENTRY_W-1:0]  write_entry_1;
  logic [ENTRY_W-1:0]  write_entry_2;
  logic [ENTRY_W-1:0]  prior_2;
  logic [1:0]          node_count [NODES];
  logic                block_open;
  logic [1:0]          count_2;
  logic                seen_2;
  logic                better_2;
  logic [ENTRY_W-1:0]  best_2;
  logic                node_done_2;

  always_comb begin
    if (recent_hit_2) begin
      prior_2 = write_entry_1;
    end else if (older_hit_2) begin
      prior_2 = write_entry_2;
    end else begin
      prior_2 = stored_2;
    end
  end

  assign count_2 = (node_2 < 5'(NODES)) ? node_count[node_2] : 2'd0;
  assign seen_2 = count_2 != 2'd0;
  assign better_2 = {cost_2, kernel_2} < {prior_2[COST_W-1:0], prior_2[ENTRY_W-1:COST_W]};
  assign best_2 = (!seen_2 || better_2) ? {kernel_2, cost_2} : prior_2;
  assign node_done_2 = count_2 == ((node_2 == NODE_16) ? 2'd1 : 2'd3);

  // block start and finished 4x4 node, for the quadrant sums on the write stage
  logic        write_restart;
  logic        write_leaf;
  logic [1:0]  write_quadrant;

  always_ff @(posedge clk_write) begin
    write_address <= address_2;
    write_entry <= best_2;
    write_restart <= ~block_open;
    write_leaf <= node_done_2 & (node_2 >= NODE_4);
    write_quadrant <= quadrant_of(4'(node_2 - NODE_4));
  end

  always_ff @(posedge clk_write_1) begin
    write_address_1 <= write_address;
    write_entry_1 <= write_entry;
  end

  always_ff @(posedge clk_write_2) begin
    write_entry_2 <= write_entry_1;
  end

  // kernels seen per node, and the block's totals
  logic [COST_W-1:0]   cost_16;
  logic [1:0]          kernel_16;
  logic [COST_W-1:0]   children_8 [4];
  logic [1:0]          kernel_4 [16];

  always_ff @(posedge clk_node) begin
    if (rst) begin
      block_open <= 1'b0;
      for (int node = 0; node < NODES; node++) begin
        node_count[node] <= 2'd0;
      end
    end else if (valid_2) begin
      block_open <= ~block_last_2;
      node_count[node_2] <= node_done_2 ? 2'd0 : count_2 + 2'd1;
    end
  end

  always_ff @(posedge clk_node) begin
    if (valid_2 && node_done_2) begin
      if (node_2 == NODE_16) begin
        cost_16 <= best_2[COST_W-1:0];
        kernel_16 <= best_2[ENTRY_W-1:COST_W];
      end else if (node_2 >= NODE_4) begin
        kernel_4[4'(node_2 - NODE_4)] <= best_2[ENTRY_W-1:COST_W];
      end
    end
  end

  always_ff @(posedge clk_write_1) begin
    if (write_restart) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        children_8[quadrant] <= '0;
      end
    end
    if (write_leaf) begin
      children_8[write_quadrant] <=
        saturate_add(write_restart ? '0 : children_8[write_quadrant], write_entry[COST_W-1:0]);
    end
  end

  // F of the split-flag entries
  logic [SPLIT_COST_W-1:0] split_cost [4];

  always_ff @(posedge clk_split) begin
    split_cost[split_index] <= cost[SPLIT_COST_W-1:0];
  end

  // quadrant entries read one a cycle from the cycle after the block's last node, and decided
  // two cycles later
  logic [COST_W-1:0]  unsplit_8;
  logic [COST_W-1:0]  split_8;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
      final_index <= '0;
      fetch_valid <= 1'b0;
      decide_valid <= 1'b0;
      decide_index <= '0;
    end else begin
      if (valid_2 && block_last_2) begin
        final_valid <= 1'b1;
        final_index <= '0;
      end else if (final_valid) begin
        final_valid <= final_index != 2'd3;
        final_index <= final_index + 2'd1;
      end
      fetch_valid <= final_read;
      decide_valid <= final_valid;
      decide_index <= final_index;
    end
  end

  assign unsplit_8 = saturate_add(stored_2[COST_W-1:0], COST_W'(split_cost[0]));
  assign split_8 = saturate_add(children_8[decide_index], COST_W'(split_cost[1]));

  logic [COST_W-1:0]  quadrant_unsplit;
  logic [COST_W-1:0]  quadrant_split;
  logic [1:0]         quadrant_index;
  logic [1:0]         kernel_8 [4];

  always_ff @(posedge clk_decide) begin
    quadrant_unsplit <= unsplit_8;
    quadrant_split <= split_8;
    quadrant_index <= decide_index;
    kernel_8[decide_index] <= stored_2[ENTRY_W-1:COST_W];
  end

  // The four quadrant costs are summed wide and limited once, which equals the chain of
  // saturating sums because every term is positive.
  logic [COST_W+1:0]  children_16;
  logic [3:0]         split_8_flags;

  always_ff @(posedge clk_quadrant) begin
    split_8_flags[quadrant_index] <= quadrant_split < quadrant_unsplit;
    if (quadrant_split < quadrant_unsplit) begin
      children_16 <= ((quadrant_index == 2'd0) ? '0 : children_16) + (COST_W + 2)'(quadrant_split);
    end else begin
      children_16 <= ((quadrant_index == 2'd0) ? '0 : children_16) + (COST_W + 2)'(quadrant_unsplit);
    end
  end

  // 16x16 decision
  logic [COST_W+2:0]  split_16_wide;
  logic [COST_W-1:0]  unsplit_16;
  logic [COST_W-1:0]  total_split;
  logic [COST_W-1:0]  total_unsplit;

  assign split_16_wide = (COST_W + 3)'(children_16) + (COST_W + 3)'(split_cost[3]);
  assign unsplit_16 = saturate_add(cost_16, COST_W'(split_cost[2]));

  always_ff @(posedge clk_total) begin
    total_split <= (split_16_wide > (COST_W + 3)'(COST_MAX)) ? COST_MAX : split_16_wide[COST_W-1:0];
    total_unsplit <= unsplit_16;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quadrant_valid <= 1'b0;
      total_valid <= 1'b0;
      result_valid <= 1'b0;
      result_write <= 1'b0;
    end else begin
      quadrant_valid <= decide_valid;
      total_valid <= quadrant_valid & (quadrant_index == 2'd3);
      result_valid <= total_valid;
      result_write <= result_valid;
    end
  end

  // result word
  logic                split_16;
  logic [15:0][1:0]    leaf_kernel;

  assign split_16 = total_split < total_unsplit;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      if (!split_16) begin
        leaf_kernel[position] = kernel_16;
      end else if (!split_8_flags[quadrant_of(4'(position))]) begin
        leaf_kernel[position] = kernel_8[quadrant_of(4'(position))];
      end else begin
        leaf_kernel[position] = kernel_4[position];
      end
    end
  end

  always_ff @(posedge clk_result) begin
    result_word <= '0;
    result_word[RESULT_COST +: COST_W] <= split_16 ? total_split : total_unsplit;
    result_word[RESULT_SPLIT16] <= split_16;
    result_word[RESULT_SPLIT8 +: 4] <= split_16 ? split_8_flags : 4'd0;
    result_word[RESULT_KERNEL +: 32] <= leaf_kernel;
    result_word[RESULT_BLOCK +: 8] <= block_number;
    result_word[RESULT_SATURATED] <= block_saturated;
    result_word[RESULT_FRAMING] <= block_framing;
    result_word[RESULT_SET] <= block_set;
  end

  // checks of the input order
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(cost_valid && valid_1))
    else $error("transform block costs one cycle apart");

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !(read_enable && write_valid && read_address == write_address))
    else $error("node-cost read and write of one address");

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !((cost_valid || valid_1 || valid_2)
                     && (final_valid || fetch_valid || decide_valid || quadrant_valid
                         || total_valid || result_valid)))
    else $error("next block reached the combiner during a decision");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(final_read && cost_valid))
    else $error("node-cost read of a transform block during a decision");

  // every node has seen all its kernels when the block ends
  logic nodes_pending;

  always_comb begin
    nodes_pending = 1'b0;
    for (int node = 0; node < NODES; node++) begin
      nodes_pending = nodes_pending | (node_count[node] != 2'd0);
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !(decide_valid && decide_index == 2'd0 && nodes_pending))
    else $error("block ended with a node incomplete");

endmodule
