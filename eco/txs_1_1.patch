Release 1.1: the queue's unit clock gate opens on an accepted beat, not on resid_valid alone

diff --git a/doc/interface.rst b/doc/interface.rst
index a8e1a18..f3ff3e7 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -232,9 +232,11 @@ A unit has drained at the clock edge at which the last result is accepted (``res
 and ``result_ready`` high), or, for the registers, the last AXI response (``BVALID`` and
 ``BREADY``, or ``RVALID`` and ``RREADY`` high). From the number of core cycles after that edge
 given below, every clock-gate enable of the unit is low, the unit gate's and each group gate's,
-and it stays low until the unit has work again. New work is a beat offered on the residual port
-(``resid_valid`` high, whether or not it is accepted), a block admitted from the queue, or an
-AXI request.
+and it stays low until the unit has work again. New work is a beat accepted on the residual port
+(``resid_valid`` and ``resid_ready`` high), a block admitted from the queue, or an AXI request.
+While ``resid_ready`` is low, ``resid_valid`` opens no clock gate, so the bounds below hold
+whatever ``resid_valid`` does. A source may thus hold a beat on the port while ``ENABLE`` is
+clear, or at a block boundary while the queue is full, without starting the queue's clocks.
 
 .. list-table::
    :header-rows: 1
@@ -273,7 +275,7 @@ A reset opens every gate of its domain, and an AXI reset also those of the core.
 ``rst_n`` alone rises, every enable is low from one core cycle after the first core edge at
 which the input is high. After ``axi_rst_n`` rises, every enable is low from three core cycles
 after that edge, because its synchronizer steps on ``axi_clk``. At idle no gated clock has a
-rising edge.
+rising edge, also while a beat waits on the residual port with ``resid_ready`` low.
 
 Scan port
 ---------
diff --git a/rtl/txs_queue.sv b/rtl/txs_queue.sv
index 4a02839..febb154 100644
--- a/rtl/txs_queue.sv
+++ b/rtl/txs_queue.sv
@@ -49,12 +49,12 @@ module txs_queue
   logic [QUEUE_BLOCKS-1:0]  meta_strobe;
   logic                     read_pending;
 
-  // A beat may arrive in any cycle, so the unit gate opens on resid_valid itself; the
-  // accept term would add the ready logic to this enable, the earliest-clocked one.
+  // The gate opens on the accepting edge itself, because the capture flops that raise
+  // beat_valid sit on the unit clock. A beat held while resid_ready is low opens nothing.
   logic unit_enable;
   logic unit_clk;
 
-  assign unit_enable = rst | resid_valid | beat_valid | (buffer_count != 2'd0) | written_final | complete_pending | (|meta_strobe) | framing_event | read_enable | read_pending | head_pop | release_valid;
+  assign unit_enable = rst | resid_accept | beat_valid | (buffer_count != 2'd0) | written_final | complete_pending | (|meta_strobe) | framing_event | read_enable | read_pending | head_pop | release_valid;
 
   txs_clock_gate u_unit_gate (
     .clk          (clk),
diff --git a/tb/txs_gating_tb.sv b/tb/txs_gating_tb.sv
index 99d671f..ecd05be 100644
--- a/tb/txs_gating_tb.sv
+++ b/tb/txs_gating_tb.sv
@@ -9,6 +9,7 @@ module txs_gating_tb;
 
   // units of the plan that share a unit gate, and the scopes of their gates below dut
   localparam int UNITS = 6;
+  localparam int QUEUE = 0;
   localparam int REGISTERS = 5;
   localparam string UNIT_NAME [UNITS] = '{"queue", "sequencer and transforms",
                                           "quantizer, rate estimator and combiner", "result", "status",
@@ -44,6 +45,15 @@ module txs_gating_tb;
   localparam int QUARTER_BLOCKS = 4;
   localparam int RESULT_TIMEOUT = 2000;
 
+  // Held-beat case: a beat waits on the port with resid_ready low, and no queue gated clock may
+  // run once the queue has drained. The source sends enough blocks to fill all 16 slots and still
+  // hold one after the blocks that the sequencer admits meanwhile.
+  localparam int QUEUE_SLOTS = 16;
+  localparam int HELD_BLOCKS = QUEUE_SLOTS + 12;
+  localparam int HELD_CYCLES = 2000;
+  localparam int HELD_EDGE_BOUND = 0;
+  localparam int QUIET_TIMEOUT = 20000;
+
   logic          clk;
   logic          axi_clk;
   logic          rst_n;
@@ -414,6 +424,122 @@ module txs_gating_tb;
     check_gates(event_name, DRAIN_RESULT, last_result_cycle, start);
   endtask
 
+  // blocks back to back, called a skew after an edge
+  task automatic send_blocks(input int count);
+    repeat (count) begin
+      send_block();
+    end
+  endtask
+
+  task automatic wait_results(input int count);
+    int failures_before;
+    while (results < count) begin
+      failures_before = failures;
+      wait_result(results + 1);
+      if (failures != failures_before) begin
+        return;
+      end
+    end
+  endtask
+
+  // source standing at a block boundary with the queue full, counted from start_beats
+  task automatic wait_queue_full(input string case_name, input longint start_beats);
+    longint taken;
+    int waited;
+    waited = 0;
+    forever begin
+      @(posedge clk);
+      taken = beats_accepted - start_beats;
+      if (taken >= QUEUE_SLOTS * 32 && taken % 32 == 0 && resid_valid === 1'b1 && resid_ready === 1'b0) begin
+        break;
+      end
+      waited++;
+      if (waited > QUIET_TIMEOUT) begin
+        fail($sformatf("held-beat %s: the queue did not fill", case_name));
+        return;
+      end
+    end
+  endtask
+
+  // Only the sequencer admits blocks from the queue, so the queue has drained once no beat has
+  // been taken and the sequencer's unit gate has been shut for SETTLE_CYCLES.
+  task automatic wait_queue_quiet(input string case_name);
+    int sequencer_gate;
+    longint accepted;
+    longint quiet_start;
+    int waited;
+    sequencer_gate = -1;
+    foreach (gate_name[index]) begin
+      if (gate_name[index] == "u_transform_engine.u_unit_gate") begin
+        sequencer_gate = index;
+      end
+    end
+    if (sequencer_gate < 0) begin
+      fail("the sequencer's unit gate is not found");
+      return;
+    end
+    accepted = beats_accepted;
+    quiet_start = cycle;
+    waited = 0;
+    while (cycle - quiet_start < SETTLE_CYCLES) begin
+      @(posedge clk);
+      if (beats_accepted != accepted || gates[sequencer_gate].high) begin
+        accepted = beats_accepted;
+        quiet_start = cycle;
+      end
+      waited++;
+      if (waited > QUIET_TIMEOUT) begin
+        fail($sformatf("held-beat %s: the queue did not drain", case_name));
+        return;
+      end
+    end
+  endtask
+
+  // edges of every queue gated clock over HELD_CYCLES, with the beat held throughout
+  int held_cases;
+
+  task automatic count_held(input string case_name);
+    int start_edges [$];
+    longint accepted;
+    int edges;
+    int queue_gates;
+    string running;
+    foreach (gates[index]) begin
+      start_edges.push_back(gates[index].edges);
+    end
+    accepted = beats_accepted;
+    if (resid_valid !== 1'b1 || resid_ready !== 1'b0) begin
+      fail($sformatf("held-beat %s: no beat waits on the port", case_name));
+    end
+    repeat (HELD_CYCLES) @(posedge clk);
+    if (resid_valid !== 1'b1 || beats_accepted != accepted) begin
+      fail($sformatf("held-beat %s: the beat was taken or withdrawn during the count", case_name));
+    end
+    edges = 0;
+    queue_gates = 0;
+    running = "";
+    foreach (gates[index]) begin
+      if (gate_unit[index] == QUEUE) begin
+        queue_gates++;
+        edges += gates[index].edges - start_edges[index];
+        if (gates[index].edges != start_edges[index]) begin
+          running = {running, (running.len() > 0) ? ", " : "", $sformatf("%s %0d", gate_name[index],
+                                                                         gates[index].edges - start_edges[index])};
+        end
+      end
+    end
+    if (running.len() > 0) begin
+      running = {" (", running, ")"};
+    end
+    held_cases++;
+    $display("GATING held-beat %s: %0d edges of %0d queue gated clocks over %0d cycles%s", case_name, edges,
+             queue_gates, HELD_CYCLES, running);
+    if (edges > HELD_EDGE_BOUND) begin
+      fail($sformatf("held-beat %s: %0d edges of %0d queue gated clocks over %0d cycles with a beat held, bound %0d%s",
+                     case_name, edges, queue_gates, HELD_CYCLES, HELD_EDGE_BOUND, running));
+    end
+  endtask
+
   // reset input dropped between edges once the armed count of beats has been accepted
   int reset_at_beats = -1;
   bit reset_axi;
@@ -467,6 +593,8 @@ module txs_gating_tb;
     longint release_cycle;
     longint start;
     longint idle_start;
+    longint start_beats;
+    int start_results;
     logic [31:0] status;
     int edges_before [$];
 
@@ -490,6 +618,7 @@ module txs_gating_tb;
     stop_residuals = 1'b0;
     beats_accepted = 0;
     results = 0;
+    held_cases = 0;
 
     // power-up reset of both domains
     repeat (10) @(posedge clk);
@@ -567,6 +696,68 @@ module txs_gating_tb;
       fail($sformatf("%0d results, expected %0d", results, QUARTER_BLOCKS + 2));
     end
 
+    // held beat with ENABLE clear, the block taken once ENABLE is set again
+    start = cycle;
+    start_beats = beats_accepted;
+    start_results = results;
+    axi_write(12'h000, 32'h0);
+    repeat (4) @(posedge clk);
+    #SKEW;
+    fork
+      send_block();
+    join_none
+    settle("the CTRL write that clears ENABLE in the held-beat enable-clear case", DRAIN_RESPONSE,
+           last_response_cycle, start);
+    count_held("enable-clear");
+    if (beats_accepted != start_beats) begin
+      fail("held-beat enable-clear: a beat taken with ENABLE clear");
+    end
+    axi_write(12'h000, 32'h1);
+    wait_results(start_results + 1);
+
+    // held beat at a full queue, filled at full load while the sequencer searches; the result
+    // port is then held so that the sequencer stops admitting blocks and the queue drains
+    @(posedge clk);
+    start_beats = beats_accepted;
+    start_results = results;
+    #SKEW;
+    fork
+      send_blocks(HELD_BLOCKS);
+    join_none
+    wait_queue_full("full-load", start_beats);
+    if (results == start_results) begin
+      fail("held-beat full-load: the queue filled before the sequencer returned a result");
+    end
+    @(posedge clk);
+    #SKEW;
+    result_ready = 1'b0;
+    wait_queue_quiet("full-load");
+    count_held("full-load");
+    @(posedge clk);
+    #SKEW;
+    result_ready = 1'b1;
+    wait_results(start_results + HELD_BLOCKS);
+
+    // held beat at a block boundary without a free slot, the result port held from the start
+    @(posedge clk);
+    start_beats = beats_accepted;
+    start_results = results;
+    #SKEW;
+    result_ready = 1'b0;
+    fork
+      send_blocks(HELD_BLOCKS);
+    join_none
+    wait_queue_full("boundary", start_beats);
+    wait_queue_quiet("boundary");
+    count_held("boundary");
+    @(posedge clk);
+    #SKEW;
+    result_ready = 1'b1;
+    wait_results(start_results + HELD_BLOCKS);
+    if (results != QUARTER_BLOCKS + 3 + 2 * HELD_BLOCKS) begin
+      fail($sformatf("%0d results, expected %0d", results, QUARTER_BLOCKS + 3 + 2 * HELD_BLOCKS));
+    end
+
     // A unit clock that never ran would mean a probe that sees nothing.
     for (int unit = 0; unit < UNITS; unit++) begin
       if (run_edges(unit) == 0) begin
@@ -585,8 +776,8 @@ module txs_gating_tb;
                idle_unit_edges[unit], idle_group_edges[unit], IDLE_CYCLES, IDLE_EDGE_BOUND, run_edges(unit), cycle);
     end
     if (failures == 0) begin
-      $display("GATING PASS: %0d clock gates, every enable low within its unit's bound after each of %0d drains, no gated clock edge in %0d idle cycles",
-               gates.size(), events_checked, IDLE_CYCLES);
+      $display("GATING PASS: %0d clock gates, every enable low within its unit's bound after each of %0d drains, no gated clock edge in %0d idle cycles, no queue gated clock edge with a beat held in %0d cases",
+               gates.size(), events_checked, IDLE_CYCLES, held_cases);
     end else begin
       $display("GATING FAIL: %0d failures", failures);
     end
diff --git a/tb/txs_tb.sv b/tb/txs_tb.sv
index 3428210..046cf24 100644
--- a/tb/txs_tb.sv
+++ b/tb/txs_tb.sv
@@ -1,7 +1,7 @@
 // Self-checking top-level testbench of TXS, written from the interface specification.
 // Every result is compared bit for bit with the reference model. The run is chosen with
 // +test=NAME (workload, quarter, idle, random, extremes, reset_core, reset_axi, axi,
-// framing, enable), +seed=N changes the random streams and +period_ns=P the core clock.
+// framing, enable, held), +seed=N changes the random streams and +period_ns=P the core clock.
 module txs_tb;
   timeunit 1ns;
   timeprecision 1ps;
@@ -2898,6 +2898,111 @@ module txs_tb;
     write_register(ADDRESS_CTRL, 32'h1);
   endtask
 
+  // source standing at a block boundary, refused, after the queue has taken at least 16 blocks
+  task automatic wait_held_at_boundary(input longint start_beats, input string what);
+    int timeout;
+    timeout = 0;
+    while (!(beats_accepted - start_beats >= longint'(QUEUE_BLOCKS * BEATS) && receive_count == 0 && presenting &&
+             resid_ready === 1'b0)) begin
+      @(posedge clk);
+      timeout++;
+      if (timeout > 20000) begin
+        fail($sformatf("%s: the queue never filled", what));
+        return;
+      end
+    end
+  endtask
+
+  // With the result port held the sequencer stops admitting blocks. Once no beat has been taken
+  // for 800 cycles, the queue is full and the first beat of the next block waits on the port.
+  task automatic hold_at_full_queue(input string what);
+    longint start_beats;
+    longint quiet_start;
+    start_beats = beats_accepted;
+    quiet_start = cycle;
+    while (cycle - quiet_start < 800) begin
+      @(posedge clk);
+      if (beats_accepted != start_beats) begin
+        start_beats = beats_accepted;
+        quiet_start = cycle;
+      end
+    end
+    check_status(32'h0000_1f01, QUEUE_BLOCKS << 8, what);
+    for (int index = 0; index < 1000; index++) begin
+      @(posedge clk);
+      if (!presenting || receive_count != 0 || resid_ready !== 1'b0) begin
+        fail($sformatf("%s: the first beat of the next block was not held with resid_ready low", what));
+        break;
+      end
+    end
+    if (beats_accepted != start_beats) begin
+      fail($sformatf("%s: a beat accepted while the queue was full", what));
+    end
+  endtask
+
+  // held: a beat waits on the port while the queue cannot take it, with ENABLE clear, at a full
+  // queue reached at full load, and at a block boundary without a free slot with the result
+  // port held throughout; every held block is taken and searched afterwards
+  task automatic test_held();
+    longint start_beats;
+    int start_results;
+    configure();
+    result_ready_level = 1'b1;
+    queue_random_blocks(1);
+    wait_drained();
+
+    // ENABLE cleared after the drain, then the next block's first beat offered and held
+    write_register(ADDRESS_CTRL, 32'h0);
+    wait_cycles(CTRL_LATENCY);
+    start_beats = beats_accepted;
+    queue_random_blocks(1);
+    wait_cycles(16);
+    check_status(32'h0000_1f31, 32'h0000_0001, "idle with a beat held and ENABLE clear");
+    wait_cycles(16);
+    $display("FIGURE load_start_ns %0d", $rtoi($realtime));
+    for (int index = 0; index < 3000; index++) begin
+      @(posedge clk);
+      if (!presenting || resid_valid !== 1'b1 || resid_ready !== 1'b0) begin
+        fail("the first beat was not held with resid_ready low while ENABLE was clear");
+        break;
+      end
+    end
+    $display("FIGURE load_end_ns %0d", $rtoi($realtime));
+    if (beats_accepted != start_beats) begin
+      fail("a beat accepted while ENABLE was clear");
+    end
+    check_status(32'h0000_1f31, 32'h0000_0001, "idle after the held window");
+    write_register(ADDRESS_CTRL, 32'h1);
+    wait_drained();
+
+    // full load until the queue is full while the sequencer searches, then the result port held
+    start_beats = beats_accepted;
+    start_results = results_total;
+    queue_random_blocks(QUEUE_BLOCKS + 12);
+    wait_held_at_boundary(start_beats, "full load");
+    if (results_total == start_results) begin
+      fail("the queue filled before the first result at full load");
+    end
+    result_ready_level = 1'b0;
+    hold_at_full_queue("queue full at full load");
+    result_ready_level = 1'b1;
+    wait_drained();
+
+    // the result port held before the first block, so the queue fills with the sequencer stalled
+    result_ready_level = 1'b0;
+    start_beats = beats_accepted;
+    queue_random_blocks(QUEUE_BLOCKS + 12);
+    wait_held_at_boundary(start_beats, "result port held");
+    hold_at_full_queue("block boundary without a free slot");
+    result_ready_level = 1'b1;
+    wait_drained();
+    if (results_total != 2 + 2 * (QUEUE_BLOCKS + 12)) begin
+      fail($sformatf("%0d results, expected %0d", results_total, 2 + 2 * (QUEUE_BLOCKS + 12)));
+    end
+    check_results_counter();
+    print_figures();
+  endtask
+
   // Each run is its own process, so the simulator builds each one as a separate function.
   bit run_started;
   bit run_finished;
@@ -2982,6 +3087,14 @@ module txs_tb;
     end
   end
 
+  initial begin : run_held
+    wait (run_started);
+    if (test_name == "held") begin
+      test_held();
+      run_finished = 1'b1;
+    end
+  end
+
   // watchdog
   initial begin : watchdog
     int limit;
@@ -3077,7 +3190,8 @@ module txs_tb;
     flush_core_tracking();
     start_up();
     case (test_name)
-      "workload", "quarter", "idle", "random", "extremes", "reset_core", "reset_axi", "axi", "framing", "enable": begin
+      "workload", "quarter", "idle", "random", "extremes", "reset_core", "reset_axi", "axi", "framing", "enable",
+      "held": begin
         run_started = 1'b1;
         wait (run_finished);
       end
