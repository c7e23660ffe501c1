// Scan shift of the netlist: every chain flushed with a pattern longer than itself
`timescale 1ns/10ps

module txs_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int LEADER = 16;
  localparam realtime PERIOD = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  string chain_clock [CHAINS];
  int length [CHAINS];
  int inversions [CHAINS];
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit known [CHAINS];

  // Both clocks share one waveform, since the shift mode runs them at one period with edges aligned.
  always #(PERIOD / 2) clk = ~clk;

  // Both resets stay released. A reset turns every clock gate on, which would hide a gate that
  // ignores scan_en.
  txs dut (
    .clk           (clk),
    .axi_clk       (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .resid_valid   (1'b0),
    .resid_ready   (),
    .resid_data    ('0),
    .resid_last    (1'b0),
    .result_valid  (),
    .result_ready  (1'b0),
    .result_data   (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chain file: one line a chain, then its flops
  task automatic read_chains();
    string path;
    string line;
    string port_in;
    string port_out;
    string clock;
    int file;
    int index;
    int flops;
    int inverting;
    int found = 0;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain file given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain file %s", path);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %s %s %d %d", index, port_in, port_out, clock, flops, inverting) != 6) begin
        continue;
      end
      if (index != found || port_in != $sformatf("scan_in[%0d]", index)
          || port_out != $sformatf("scan_out[%0d]", index) || flops < 1) begin
        $fatal(1, "chain file line not understood: %s", line);
      end
      chain_clock[index] = clock;
      length[index] = flops;
      inversions[index] = inverting;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "%0d chains in %s, expected %0d", found, path, CHAINS);
    end
  endtask

  // pattern: 0011 repeated, then random bits, each chain its own
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < length[chain] + MARGIN; bit_index++) begin
        pattern[chain].push_back(bit_index < LEADER ? bit_index % 4 >= 2 : $urandom_range(1));
      end
    end
  endtask

  initial begin
    int cycles;
    bit failed;

    read_chains();
    cycles = 0;
    failed = 0;
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = length[chain] + pattern[chain].size() > cycles ? length[chain] + pattern[chain].size() : cycles;
      scan_in[chain] = pattern[chain][0];
      first_mismatch[chain] = -1;
    end

    // Bit k enters at rising edge k + 1 and leaves a chain of n flops after edge k + n. The port
    // is read and driven at the falling edges, half a period away from both.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int bit_index = edge_count - length[chain];
        if (bit_index >= 0 && bit_index < pattern[chain].size()) begin
          automatic logic expected = pattern[chain][bit_index] ^ inversions[chain][0];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = bit_index;
            end
          end
          known[chain] |= !$isunknown(scan_out[chain]);
        end
        scan_in[chain] = edge_count < pattern[chain].size() ? pattern[chain][edge_count] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      failed |= mismatches[chain] != 0;
      $display("chain %0d on %s: %0d flops, %0d inversions, %0d bits out, %0d wrong%s", chain, chain_clock[chain],
               length[chain], inversions[chain], pattern[chain].size(), mismatches[chain],
               mismatches[chain] == 0 ? "" : $sformatf(" (first at bit %0d%s)", first_mismatch[chain],
                                                       known[chain] ? "" : ", output never known"));
    end
    if (failed) begin
      $display("SCAN FAIL: a chain did not return its pattern");
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains flushed in %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
