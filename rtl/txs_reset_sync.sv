// Reset synchronizer: two flops on the reset's own clock pass both the assertion and the release,
// so that every register, clock-gate enable and port handshake enters and leaves reset on one edge
module txs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic rst_n_meta;

  always_ff @(posedge clk) begin
    rst_n_meta <= rst_n_in;
    rst_n_out <= rst_n_meta;
  end

endmodule
