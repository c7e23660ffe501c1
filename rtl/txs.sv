// TXS, the inter transform-partition search unit of one encoder pipe.
// Residual blocks are queued, transformed at every size and kernel, priced, and the
// cheapest transform tree is returned on the result port. Firmware loads quantizer steps,
// lambda and the cost table over AXI4-Lite into one of two configuration sets.
module txs
  import txs_pkg::*;
(
  input  logic                 clk,
  input  logic                 axi_clk,
  input  logic                 rst_n,
  input  logic                 axi_rst_n,

  input  logic                 resid_valid,
  output logic                 resid_ready,
  input  logic [127:0]         resid_data,
  input  logic                 resid_last,

  output logic                 result_valid,
  input  logic                 result_ready,
  output logic [RESULT_W-1:0]  result_data,

  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [11:0]          s_axi_araddr,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,

  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  // Reset synchronizers. Their outputs change only at clock edges, so the ports below fall and
  // rise with the logic behind them and never between edges.
  logic core_rst_n_sync;
  logic axi_rst_n_sync;

  txs_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .rst_n_out   (core_rst_n_sync)
  );

  txs_reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .rst_n_in    (axi_rst_n),
    .rst_n_out   (axi_rst_n_sync)
  );

  // An AXI reset also flushes the core, because queued blocks would otherwise run with a
  // cleared configuration.
  logic core_rst;
  logic axi_rst;
  logic ports_live;

  assign core_rst = ~core_rst_n_sync | ~axi_rst_n_sync;
  assign axi_rst = ~axi_rst_n_sync;
  assign ports_live = core_rst_n_sync & axi_rst_n_sync;

  // register bus
  logic                bus_write;
  logic [11:2]         bus_write_address;
  logic [31:0]         bus_write_data;
  logic [3:0]          bus_write_strobe;
  logic [1:0]          bus_write_response;
  logic                bus_busy;
  logic                bus_read;
  logic [11:2]         bus_read_address;
  logic [31:0]         bus_read_data;
  logic [1:0]          bus_read_response;

  logic axil_awready;
  logic axil_wready;
  logic axil_bvalid;
  logic axil_arready;
  logic axil_rvalid;

  txs_axil u_axil (
    .axi_clk             (axi_clk),
    .rst                 (axi_rst),
    .scan_en             (scan_en),
    .awvalid             (s_axi_awvalid),
    .awready             (axil_awready),
    .awaddr              (s_axi_awaddr),
    .wvalid              (s_axi_wvalid),
    .wready              (axil_wready),
    .wdata               (s_axi_wdata),
    .wstrb               (s_axi_wstrb),
    .bvalid              (axil_bvalid),
    .bready              (s_axi_bready),
    .bresp               (s_axi_bresp),
    .arvalid             (s_axi_arvalid),
    .arready             (axil_arready),
    .araddr              (s_axi_araddr),
    .rvalid              (axil_rvalid),
    .rready              (s_axi_rready),
    .rdata               (s_axi_rdata),
    .rresp               (s_axi_rresp),
    .bus_write           (bus_write),
    .bus_write_address   (bus_write_address),
    .bus_write_data      (bus_write_data),
    .bus_write_strobe    (bus_write_strobe),
    .bus_write_response  (bus_write_response),
    .bus_busy            (bus_busy),
    .bus_read            (bus_read),
    .bus_read_address    (bus_read_address),
    .bus_read_data       (bus_read_data),
    .bus_read_response   (bus_read_response)
  );

  // AXI handshakes stop on the edge at which the synchronized AXI reset asserts
  assign s_axi_awready = axil_awready & axi_rst_n_sync;
  assign s_axi_wready = axil_wready & axi_rst_n_sync;
  assign s_axi_bvalid = axil_bvalid & axi_rst_n_sync;
  assign s_axi_arready = axil_arready & axi_rst_n_sync;
  assign s_axi_rvalid = axil_rvalid & axi_rst_n_sync;

  // registers and configuration sets
  logic                ctrl_enable;
  logic                ctrl_set;
  logic                clear_framing_toggle;
  logic                clear_saturated_toggle;
  txs_config_t [1:0]   config_set;

  logic                status_idle;
  logic                status_framing;
  logic                status_saturated;
  logic [1:0]          set_in_use;
  logic [4:0]          queued_blocks;
  logic [31:0]         results_count;

  txs_registers u_registers (
    .axi_clk                 (axi_clk),
    .rst                     (axi_rst),
    .scan_en                 (scan_en),
    .bus_write               (bus_write),
    .bus_write_address       (bus_write_address),
    .bus_write_data          (bus_write_data),
    .bus_write_strobe        (bus_write_strobe),
    .bus_write_response      (bus_write_response),
    .bus_busy                (bus_busy),
    .bus_read                (bus_read),
    .bus_read_address        (bus_read_address),
    .bus_read_data           (bus_read_data),
    .bus_read_response       (bus_read_response),
    .status_idle             (status_idle),
    .status_framing          (status_framing),
    .status_saturated        (status_saturated),
    .set_in_use              (set_in_use),
    .queued_blocks           (queued_blocks),
    .results_count           (results_count),
    .ctrl_enable             (ctrl_enable),
    .ctrl_set                (ctrl_set),
    .clear_framing_toggle    (clear_framing_toggle),
    .clear_saturated_toggle  (clear_saturated_toggle),
    .config_set              (config_set)
  );

  // residual queue
  logic                queue_ready;
  logic                head_valid;
  logic                head_set;
  logic                head_framing;
  logic [7:0]          head_number;
  logic                read_enable;
  logic [4:0]          read_word;
  logic                head_pop;
  logic [127:0]        read_data;
  logic                release_valid;
  logic                release_set;
  logic                queue_receiving;
  logic                framing_event;

  txs_queue u_queue (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .resid_valid     (resid_valid),
    .resid_ready     (queue_ready),
    .resid_accept    (resid_valid & resid_ready),
    .resid_data      (resid_data),
    .resid_last      (resid_last),
    .enable          (ctrl_enable),
    .set             (ctrl_set),
    .head_valid      (head_valid),
    .head_set        (head_set),
    .head_framing    (head_framing),
    .head_number     (head_number),
    .read_enable     (read_enable),
    .read_word       (read_word),
    .head_pop        (head_pop),
    .read_data       (read_data),
    .release_valid   (release_valid),
    .release_set     (release_set),
    .set_in_use      (set_in_use),
    .queued_blocks   (queued_blocks),
    .receiving       (queue_receiving),
    .framing_event   (framing_event)
  );

  assign resid_ready = queue_ready & ports_live;

  // sequencer, row transform, transpose and column transform
  logic                 credit_return;
  logic                 coef_valid;
  logic [LANES-1:0][COEF_W-1:0] coef_data;
  txs_coef_info_t       coef_info;
  logic                 transform_busy;

  txs_transform_engine u_transform_engine (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_set        (head_set),
    .head_framing    (head_framing),
    .head_number     (head_number),
    .read_enable     (read_enable),
    .read_word       (read_word),
    .head_pop        (head_pop),
    .read_data       (read_data),
    .credit_return   (credit_return),
    .coef_valid      (coef_valid),
    .coef_data       (coef_data),
    .coef_info       (coef_info),
    .busy            (transform_busy)
  );

  // quantizer, rate estimator and combiner
  logic                result_write;
  logic [RESULT_W-1:0] result_word;
  logic                saturated_event;
  logic                cost_busy;

  txs_cost_engine u_cost_engine (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .config_set       (config_set),
    .coef_valid       (coef_valid),
    .coef_data        (coef_data),
    .coef_info        (coef_info),
    .result_write     (result_write),
    .result_word      (result_word),
    .release_valid    (release_valid),
    .release_set      (release_set),
    .saturated_event  (saturated_event),
    .busy             (cost_busy)
  );

  // result buffer and port
  logic result_out_valid;
  logic result_busy;

  txs_result u_result (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .write          (result_write),
    .word           (result_word),
    .out_valid      (result_out_valid),
    .out_ready      (result_ready & ports_live),
    .out_data       (result_data),
    .credit_return  (credit_return),
    .results_count  (results_count),
    .busy           (result_busy)
  );

  assign result_valid = result_out_valid & ports_live;

  // sticky status in the core domain
  txs_status u_status (
    .clk                     (clk),
    .rst                     (core_rst),
    .scan_en                 (scan_en),
    .framing_event           (framing_event),
    .saturated_event         (saturated_event),
    .clear_framing_toggle    (clear_framing_toggle),
    .clear_saturated_toggle  (clear_saturated_toggle),
    .busy                    (queue_receiving | head_valid | transform_busy | cost_busy | result_busy),
    .framing                 (status_framing),
    .saturated               (status_saturated),
    .idle                    (status_idle)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // Commands from the AXI side are levels or toggles, so after a change each holds for the rest
  // of its axi_clk cycle and the core never sees a pulse shorter than one.
  logic [3:0] axi_commands;

  assign axi_commands = {ctrl_enable, ctrl_set, clear_framing_toggle, clear_saturated_toggle};

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) $changed(axi_commands) |=> $stable(axi_commands))
    else $error("a command from the AXI side changed in two consecutive core cycles");

endmodule
