// Monitors on the clock pins of every memory macro
bind txs_rf_64x64 txs_memory_clock_monitor #(.PIN("rclk")) u_read_clock_monitor (
  .clk        (clk),
  .macro_clk  (u_macro.rclk),
  .access     (u_macro.ren_in)
);

bind txs_rf_64x64 txs_memory_clock_monitor #(.PIN("wclk")) u_write_clock_monitor (
  .clk        (clk),
  .macro_clk  (u_macro.wclk),
  .access     (u_macro.wen_in)
);

bind txs_sram_256x128 txs_memory_clock_monitor #(.PIN("clk")) u_clock_monitor (
  .clk        (clk),
  .macro_clk  (u_macro.clk),
  .access     (u_macro.ce_in)
);
