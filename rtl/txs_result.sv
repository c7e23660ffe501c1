// Result buffer of two entries. Every result is written into the waiting entry and moves on to
// the port register as soon as that is free or accepted. Each accepted result returns a credit
// to the transform engine, which admits a block only against a credit, so a write always finds
// the waiting entry free or leaving.
module txs_result
  import txs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 write,
  input  logic [RESULT_W-1:0]  word,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [RESULT_W-1:0]  out_data,

  output logic                 credit_return,
  output logic [31:0]          results_count,
  output logic                 busy
);

  logic                 waiting_valid;
  logic [RESULT_W-1:0]  waiting_data;
  logic                 accept;
  logic                 advance;
  logic                 unit_clk;
  logic                 waiting_clk;

  assign accept = out_valid & out_ready;
  assign advance = waiting_valid & (accept | ~out_valid);
  assign credit_return = accept;
  assign busy = out_valid | waiting_valid;

  // The unit clock runs while a result is held or written. The port register loads through
  // its own enable, because a load on acceptance follows result_ready in the same cycle.
  txs_clock_gate u_unit_gate (
    .clk          (clk),
    .enable       (write | out_valid | waiting_valid | rst),
    .test_enable  (scan_en),
    .gated_clk    (unit_clk)
  );

  txs_clock_gate u_waiting_gate (
    .clk          (unit_clk),
    .enable       (write | rst),
    .test_enable  (scan_en),
    .gated_clk    (waiting_clk)
  );

  // waiting entry
  always_ff @(posedge waiting_clk) begin
    waiting_data <= word;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      waiting_valid <= 1'b0;
    end else begin
      out_valid <= waiting_valid | (out_valid & ~out_ready);
      waiting_valid <= write | (waiting_valid & ~advance);
    end
  end

  // port register
  always_ff @(posedge unit_clk) begin
    if (advance) begin
      out_data <= waiting_data;
    end
  end

  // results accepted since reset
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      results_count <= '0;
    end else if (accept) begin
      results_count <= results_count + 32'd1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write && waiting_valid && !advance))
    else $error("result written into a full buffer");

endmodule
