// Four-state check that no control output of txs is unknown once reset has acted, before and after traffic
module txs_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESULT_TIMEOUT = 2000;
  localparam logic [31:0] ID_VALUE = 32'h5458_5301;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  logic          resid_valid;
  logic          resid_ready;
  logic [127:0]  resid_data;
  logic          resid_last;
  logic          result_valid;
  logic          result_ready;
  logic [95:0]   result_data;

  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;

  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  txs dut (.*);

  // clocks, axi_clk rising with every second clk edge
  initial begin
    clk = 1'b1;
    forever #0.5 clk = ~clk;
  end

  initial begin
    axi_clk = 1'b0;
    forever #1.0 axi_clk = ~axi_clk;
  end

  // unknown outputs
  int errors = 0;
  int checked_cycles = 0;
  logic checking = 1'b0;

  task automatic expect_known(input string name, input logic [127:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10) begin
        $error("%s is unknown at %0t: %h", name, $time, value);
      end
    end
  endtask

  // A run with many unknown values stops early, since the handshakes it waits for may never come.
  always @(negedge clk) begin
    if (errors >= 100) begin
      $display("BENCH FAIL: %0d unknown or wrong values, run stopped", errors);
      $finish;
    end
    if (checking) begin
      checked_cycles++;
      expect_known("resid_ready", resid_ready);
      expect_known("result_valid", result_valid);
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      if (result_valid === 1'b1) begin
        expect_known("result_data", result_data);
      end
      if (s_axi_bvalid === 1'b1) begin
        expect_known("s_axi_bresp", s_axi_bresp);
      end
      if (s_axi_rvalid === 1'b1) begin
        expect_known("s_axi_rdata", s_axi_rdata);
        expect_known("s_axi_rresp", s_axi_rresp);
      end
    end
  end

  // register access
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;

    @(posedge axi_clk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hf;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1;
        s_axi_wvalid <= 1'b0;
      end
    end

    s_axi_bready <= 1'b1;
    do @(posedge axi_clk); while (!s_axi_bvalid);
    s_axi_bready <= 1'b0;
    if (s_axi_bresp !== 2'd0) begin
      errors++;
      $error("write of %h to %h answered %b", data, address, s_axi_bresp);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    do @(posedge axi_clk); while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b1;
    do @(posedge axi_clk); while (!s_axi_rvalid);
    data = s_axi_rdata;
    s_axi_rready <= 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      errors++;
      $error("read of %h gave %h, expected %h", address, data, expected);
    end
  endtask

  // one block of residuals, samples of a ramp
  task automatic send_block();
    for (int beat = 0; beat < 32; beat++) begin
      @(posedge clk);
      resid_valid <= 1'b1;
      resid_last <= beat == 31;
      for (int sample = 0; sample < 8; sample++) begin
        resid_data[16 * sample +: 16] <= 16'(beat * 24 + sample * 7 - 300);
      end
      do @(posedge clk); while (!resid_ready);
      resid_valid <= 1'b0;
    end
  endtask

  initial begin
    #100us;
    $error("time-out");
    $display("BENCH FAIL: time-out");
    $finish;
  end

  int core_reset_cycles;
  int axi_reset_cycles;
  int unknown_valid_cycles;
  int waited;

  initial begin
    // Reset lengths are in cycles of each reset's clock. With +axi_reset_cycles=0 the AXI reset is never
    // asserted, so the AXI outputs stay unknown and the bench must fail.
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      core_reset_cycles = 4;
    end
    if (!$value$plusargs("axi_reset_cycles=%d", axi_reset_cycles)) begin
      axi_reset_cycles = 4;
    end

    // With +unknown_valid_cycles=N resid_valid is unknown for N cycles once the unit is enabled.
    // That reaches the queue's state and resid_ready, so the bench must fail.
    if (!$value$plusargs("unknown_valid_cycles=%d", unknown_valid_cycles)) begin
      unknown_valid_cycles = 0;
    end

    resid_valid = 1'b0;
    resid_data = '0;
    resid_last = 1'b0;
    result_ready = 1'b1;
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

    // Resets from power-up, with every register unknown. The outputs are defined once two edges
    // of each clock have passed with its reset low, and checked from then on.
    rst_n = core_reset_cycles == 0;
    axi_rst_n = axi_reset_cycles == 0;
    #0.1;
    fork
      begin
        fork
          repeat (2) @(posedge clk);
          repeat (2) @(posedge axi_clk);
        join
        checking = 1'b1;
      end
      begin
        repeat (core_reset_cycles) @(posedge clk);
        #0.1 rst_n = 1'b1;
      end
      begin
        repeat (axi_reset_cycles) @(posedge axi_clk);
        #0.1 axi_rst_n = 1'b1;
      end
    join
    repeat (20) @(posedge axi_clk);

    // registers
    expect_read(12'h010, ID_VALUE);
    axi_write(12'h100, 32'd48);
    axi_write(12'h104, 32'd60);
    axi_write(12'h108, 32'h0000_0280);
    for (int word = 0; word < 43; word++) begin
      axi_write(12'h140 + 12'(4 * word), {4'd0, 12'(300 + 40 * word), 4'd0, 12'(280 + 40 * word)});
    end
    expect_read(12'h108, 32'h0000_0280);
    axi_write(12'h000, 32'd1);

    if (unknown_valid_cycles > 0) begin
      @(posedge clk);
      resid_valid <= 1'bx;
      repeat (unknown_valid_cycles) @(posedge clk);
      resid_valid <= 1'b0;
    end

    // one block and its result
    send_block();
    waited = 0;
    while (result_valid !== 1'b1 && waited < RESULT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (result_valid !== 1'b1) begin
      errors++;
      $error("no result within %0d cycles of the last beat", RESULT_TIMEOUT);
    end
    expect_known("result_data", result_data);
    repeat (50) @(posedge axi_clk);
    expect_read(12'h00c, 32'd1);

    $display("FIGURE xcheck_checked_cycles %0d", checked_cycles);
    $display("FIGURE xcheck_unknown_values %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d unknown or wrong values", errors);
    end
    $finish;
  end

endmodule
