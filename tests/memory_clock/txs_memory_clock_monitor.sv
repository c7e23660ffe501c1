// Accesses against clock edges at one memory macro clock pin
module txs_memory_clock_monitor #(
  parameter string PIN = "clk"
) (
  input logic clk,
  input logic macro_clk,
  input logic access
);
  timeunit 1ns;
  timeprecision 1ps;

  string run;
  string port;
  string path;
  int last_dot;

  // totals over the run
  longint cycles;
  longint accesses;
  longint edges;
  longint edges_without_access;
  longint accesses_without_edge;
  longint unknown_cycles;
  longint late_unknown_cycles;

  // cycle in hand
  bit cycle_open;
  bit cycle_unknown;
  bit cycle_access;
  int cycle_edges;

  // The block declares nothing, so that %m names the monitor and not a block scope in every simulator.
  initial begin
    run = "workload";
    void'($value$plusargs("test=%s", run));
    path = $sformatf("%m");
    last_dot = -1;
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == ".") begin
        last_dot = index;
      end
    end
    port = {path.substr(0, last_dot), "u_macro.", PIN};
    cycles = 0;
    accesses = 0;
    edges = 0;
    edges_without_access = 0;
    accesses_without_edge = 0;
    unknown_cycles = 0;
    late_unknown_cycles = 0;
    cycle_open = 1'b0;
    cycle_unknown = 1'b0;
    cycle_access = 1'b0;
    cycle_edges = 0;
  end

  // The enable is read before any flop of this edge has updated, so it is the value that the
  // macro samples at the same edge. An unknown wrapper clock or enable (before the power-up
  // reset has acted) makes the cycle unknown, and it is counted apart.
  always @(posedge clk) begin
    cycle_open = 1'b1;
    cycle_unknown = (clk !== 1'b1) || $isunknown(access);
    cycle_access = (access === 1'b1);
  end

  // An unknown level at the macro pin is taken as an edge, as the macro model takes it.
  always @(posedge macro_clk) begin
    cycle_edges++;
  end

  // A gated macro clock rises only with the wrapper clock, so every edge of a cycle has come by
  // the wrapper clock's falling edge.
  always @(negedge clk) begin
    close_cycle();
  end

  function automatic void close_cycle();
    if (cycle_open && cycle_unknown) begin
      unknown_cycles++;
      if (cycles > 0) begin
        late_unknown_cycles++;
      end
    end else if (cycle_open) begin
      cycles++;
      accesses += cycle_access;
      edges += cycle_edges;
      if (cycle_edges > 0 && !cycle_access) begin
        edges_without_access++;
      end
      if (cycle_edges == 0 && cycle_access) begin
        accesses_without_edge++;
      end
    end else if (cycle_edges > 0) begin
      edges += cycle_edges;
      edges_without_access++;
    end
    cycle_open = 1'b0;
    cycle_unknown = 1'b0;
    cycle_access = 1'b0;
    cycle_edges = 0;
  endfunction

  function automatic string percent(input longint part, input longint whole);
    if (whole == 0) begin
      return "-";
    end
    return $sformatf("%0.1f%%", 100.0 * real'(part) / real'(whole));
  endfunction

  final begin
    close_cycle();
    $display("MEMCLK %s %s cycles %0d accesses %0d edges %0d edges_without_access %0d accesses_without_edge %0d access_share %s accesses_per_edge %s unknown_cycles %0d late_unknown_cycles %0d",
             run, port, cycles, accesses, edges, edges_without_access, accesses_without_edge,
             percent(accesses, cycles), percent(accesses, edges), unknown_cycles, late_unknown_cycles);
  end

endmodule
