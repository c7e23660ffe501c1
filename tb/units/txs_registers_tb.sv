// Unit testbench of the AXI4-Lite slave, the registers, the divider and the core status,
// wired as in the top with both reset synchronizers. A register model written from the
// specification predicts every response, every read and, cycle by cycle, the configuration
// sets, ENABLE, SET and the clear toggles. The AXI rules (one write and one read open,
// AWREADY low while the divider runs, reads held off in the cycle after a write) are
// checked at the ports in every cycle, and the divider is checked for every step value.
module txs_registers_tb;
  import txs_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam int DIVIDE_CYCLES = 10;

  int unsigned transactions = 3000;

  // clocks with aligned rising edges, axi_clk at half the rate
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    #5;
    forever begin
      clk = 1'b1;
      #5;
      clk = 1'b0;
      #5;
    end
  end

  initial begin
    #5;
    forever begin
      axi_clk = 1'b1;
      #10;
      axi_clk = 1'b0;
      #10;
    end
  end

  // resets as in the top
  logic rst_n;
  logic axi_rst_n;
  logic core_rst_n_sync;
  logic axi_rst_n_sync;
  logic core_rst;
  logic axi_rst;

  txs_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .rst_n_out  (core_rst_n_sync)
  );

  txs_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_n_in   (axi_rst_n),
    .rst_n_out  (axi_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync | ~axi_rst_n_sync;
  assign axi_rst = ~axi_rst_n_sync;

  // AXI port
  logic        awvalid;
  logic        awready;
  logic [11:0] awaddr;
  logic        wvalid;
  logic        wready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bvalid;
  logic        bready;
  logic [1:0]  bresp;
  logic        arvalid;
  logic        arready;
  logic [11:0] araddr;
  logic        rvalid;
  logic        rready;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  // core side, driven by the testbench
  logic        framing_event;
  logic        framing_event_random;
  logic        framing_event_forced;
  logic        framing_with_clear;
  logic        saturated_event;
  logic        core_busy;
  logic [1:0]  set_in_use;
  logic [4:0]  queued_blocks;
  logic [31:0] results_count;

  // units under test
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
  logic                axil_awready;
  logic                axil_wready;
  logic                axil_bvalid;
  logic                axil_arready;
  logic                axil_rvalid;
  logic                ctrl_enable;
  logic                ctrl_set;
  logic                clear_framing_toggle;
  logic                clear_saturated_toggle;
  txs_config_t [1:0]   config_set;
  logic                status_idle;
  logic                status_framing;
  logic                status_saturated;

  txs_axil u_axil (
    .axi_clk             (axi_clk),
    .rst                 (axi_rst),
    .scan_en             (1'b0),
    .awvalid             (awvalid),
    .awready             (axil_awready),
    .awaddr              (awaddr),
    .wvalid              (wvalid),
    .wready              (axil_wready),
    .wdata               (wdata),
    .wstrb               (wstrb),
    .bvalid              (axil_bvalid),
    .bready              (bready),
    .bresp               (bresp),
    .arvalid             (arvalid),
    .arready             (axil_arready),
    .araddr              (araddr),
    .rvalid              (axil_rvalid),
    .rready              (rready),
    .rdata               (rdata),
    .rresp               (rresp),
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

  assign awready = axil_awready & axi_rst_n_sync;
  assign wready = axil_wready & axi_rst_n_sync;
  assign bvalid = axil_bvalid & axi_rst_n_sync;
  assign arready = axil_arready & axi_rst_n_sync;
  assign rvalid = axil_rvalid & axi_rst_n_sync;

  txs_registers u_registers (
    .axi_clk                 (axi_clk),
    .rst                     (axi_rst),
    .scan_en                 (1'b0),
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

  // an event in exactly the cycle in which the status sees a clear, when asked for
  assign framing_event = framing_event_random | framing_event_forced | (framing_with_clear & u_status.clear_framing);

  txs_status u_status (
    .clk                     (clk),
    .rst                     (core_rst),
    .scan_en                 (1'b0),
    .framing_event           (framing_event),
    .saturated_event         (saturated_event),
    .clear_framing_toggle    (clear_framing_toggle),
    .clear_saturated_toggle  (clear_saturated_toggle),
    .busy                    (core_busy),
    .framing                 (status_framing),
    .saturated               (status_saturated),
    .idle                    (status_idle)
  );

  int errors = 0;
  int axi_cycle = 0;

  function automatic void fail(string message);
    errors++;
    $error("AXI cycle %0d: %s", axi_cycle, message);
    if (errors >= 20) begin
      $fatal(1, "FAIL txs_registers_tb: stopped after %0d errors", errors);
    end
  endfunction

  always @(posedge axi_clk) begin
    if (axi_cycle > 1000000) begin
      $fatal(1, "FAIL txs_registers_tb: no end after %0d AXI cycles", axi_cycle);
    end
  end

  // ---------------------------------------------------------------------------------------
  // register model, from the specification

  typedef struct packed {
    logic                ctrl_enable;
    logic                ctrl_set;
    logic                framing_toggle;
    logic                saturated_toggle;
    txs_config_t [1:0]   sets;
  } model_t;

  model_t model;

  // reciprocal written by the divider, seen in the model from due_cycle on
  bit                 recip_pending = 1'b0;
  int                 recip_due;
  bit                 recip_set;
  bit                 recip_ac;
  logic [RECIP_W-1:0] recip_value;
  int                 busy_until = -1;

  function automatic logic [RECIP_W-1:0] reciprocal(logic [STEP_W-1:0] step);
    longint unsigned dividend = 64'd1 << 32;
    return RECIP_W'(dividend / longint'(step));
  endfunction

  function automatic logic [31:0] byte_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // decoded address: 0 unmapped, else a register kind
  typedef enum {UNMAPPED, CTRL, STATUS, CLEAR, RESULTS, ID, DC_STEP, AC_STEP, LAMBDA, COST} kind_t;

  function automatic kind_t decode(logic [11:0] address, output bit s, output int word);
    int page = int'(address[11:8]);
    int offset = int'(address[7:2]);
    s = address[9];
    word = offset - 16;
    if (page == 0) begin
      case (offset)
        0: return CTRL;
        1: return STATUS;
        2: return CLEAR;
        3: return RESULTS;
        4: return ID;
        default: return UNMAPPED;
      endcase
    end
    if (page == 1 || page == 2) begin
      if (offset == 0) begin
        return DC_STEP;
      end
      if (offset == 1) begin
        return AC_STEP;
      end
      if (offset == 2) begin
        return LAMBDA;
      end
      if (offset >= 16 && offset < 16 + COST_WORDS) begin
        return COST;
      end
    end
    return UNMAPPED;
  endfunction

  function automatic logic [31:0] cost_word(bit s, int word);
    logic [31:0] value = '0;
    value[11:0] = model.sets[s].cost[2 * word];
    if (2 * word + 1 < COST_ENTRIES) begin
      value[27:16] = model.sets[s].cost[2 * word + 1];
    end
    return value;
  endfunction

  // value of a register as read now
  function automatic logic [31:0] register_value(kind_t kind, bit s, int word, logic [31:0] status);
    case (kind)
      CTRL: return {30'b0, model.ctrl_set, model.ctrl_enable};
      STATUS: return status;
      RESULTS: return results_count;
      ID: return 32'h5458_5301;
      DC_STEP: return {17'b0, model.sets[s].dc_step};
      AC_STEP: return {17'b0, model.sets[s].ac_step};
      LAMBDA: return {8'b0, model.sets[s].lambda};
      COST: return cost_word(s, word);
      default: return '0;
    endcase
  endfunction

  // a write that takes place now: its response, and the model updated
  function automatic logic [1:0] model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] in_use, int cycle);
    bit          s;
    int          word;
    kind_t       kind = decode(address, s, word);
    logic [31:0] mask = byte_mask(strobe);
    logic [31:0] merged;
    bit          locked = in_use[s] || (model.ctrl_enable && model.ctrl_set == s);
    case (kind)
      UNMAPPED: return DECERR;
      STATUS, RESULTS, ID: return SLVERR;
      CTRL: begin
        merged = (register_value(CTRL, s, word, '0) & ~mask) | (data & mask);
        model.ctrl_enable = merged[0];
        model.ctrl_set = merged[1];
        return OKAY;
      end
      CLEAR: begin
        if (strobe[0]) begin
          model.framing_toggle ^= data[1];
          model.saturated_toggle ^= data[2];
        end
        return OKAY;
      end
      default: begin
        merged = (register_value(kind, s, word, '0) & ~mask) | (data & mask);
        if (locked) begin
          return SLVERR;
        end
        if ((kind == DC_STEP || kind == AC_STEP) && merged[STEP_W-1:0] < STEP_MIN) begin
          return SLVERR;
        end
        case (kind)
          DC_STEP: model.sets[s].dc_step = merged[STEP_W-1:0];
          AC_STEP: model.sets[s].ac_step = merged[STEP_W-1:0];
          LAMBDA: model.sets[s].lambda = merged[LAMBDA_W-1:0];
          default: begin
            model.sets[s].cost[2 * word] = merged[11:0];
            if (2 * word + 1 < COST_ENTRIES) begin
              model.sets[s].cost[2 * word + 1] = merged[27:16];
            end
          end
        endcase
        if (kind == DC_STEP || kind == AC_STEP) begin
          recip_pending = 1'b1;
          recip_set = s;
          recip_ac = kind == AC_STEP;
          recip_value = reciprocal(merged[STEP_W-1:0]);
          recip_due = cycle + DIVIDE_CYCLES - 1;
          busy_until = cycle + DIVIDE_CYCLES;
        end
        return OKAY;
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------
  // monitor at every AXI edge

  // what the outputs showed, two cycles late for the register flops
  model_t      seen [2];
  bit          address_taken = 1'b0;
  bit          data_taken = 1'b0;
  logic [11:0] taken_address;
  logic [31:0] taken_data;
  logic [3:0]  taken_strobe;
  bit          write_now = 1'b0;
  bit          write_before = 1'b0;
  bit          write_open_address = 1'b0;
  bit          write_open_data = 1'b0;
  bit          read_open = 1'b0;
  logic [1:0]  expected_bresp [$];
  logic [31:0] expected_rdata [$];
  logic [1:0]  expected_rresp [$];
  int          write_cycle_last = -100;

  // what was exercised
  int count_writes = 0;
  int count_reads = 0;
  int count_okay = 0;
  int count_slverr = 0;
  int count_decerr = 0;
  int count_locked = 0;
  int count_step_refused = 0;
  int count_same_cycle = 0;
  int count_same_register = 0;
  int count_address_first = 0;
  int count_data_first = 0;
  int count_together = 0;
  int count_address_held_off = 0;
  int count_recips = 0;
  int count_axi_resets = 0;
  int count_core_resets = 0;
  int count_event_with_clear = 0;

  function automatic void model_reset();
    model = '0;
    seen[0] = '0;
    seen[1] = '0;
    recip_pending = 1'b0;
    busy_until = -1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    write_now = 1'b0;
    write_before = 1'b0;
    write_open_address = 1'b0;
    write_open_data = 1'b0;
    read_open = 1'b0;
    expected_bresp.delete();
    expected_rdata.delete();
    expected_rresp.delete();
  endfunction

  always @(posedge axi_clk) begin
    bit          s;
    int          word;
    kind_t       kind;
    logic [1:0]  response;
    logic [31:0] status;
    bit          busy_expected;
    model_t      outputs;

    axi_cycle++;

    if (axi_rst_n_sync !== 1'b1) begin
      // No handshake in reset, and the model restarts. Before the first reset has passed the
      // synchronizer, the outputs are undefined.
      if (awready || wready || bvalid || arready || rvalid) begin
        fail("handshake output high in reset");
      end
      model_reset();
    end else begin

      // register flops two edges behind the model
      outputs.ctrl_enable = ctrl_enable;
      outputs.ctrl_set = ctrl_set;
      outputs.framing_toggle = clear_framing_toggle;
      outputs.saturated_toggle = clear_saturated_toggle;
      outputs.sets = config_set;
      if (outputs !== seen[1]) begin
        fail("registers differ from the model");
        for (int set_index = 0; set_index < 2; set_index++) begin
          $display("  set %0d: dc %0d/%0d ac %0d/%0d recips %h/%h %h/%h lambda %h/%h", set_index,
                   config_set[set_index].dc_step, seen[1].sets[set_index].dc_step,
                   config_set[set_index].ac_step, seen[1].sets[set_index].ac_step,
                   config_set[set_index].dc_recip, seen[1].sets[set_index].dc_recip,
                   config_set[set_index].ac_recip, seen[1].sets[set_index].ac_recip,
                   config_set[set_index].lambda, seen[1].sets[set_index].lambda);
        end
      end

      // divider busy for its fixed run after a step write
      busy_expected = axi_cycle <= busy_until && axi_cycle > busy_until - DIVIDE_CYCLES;
      if (bus_busy !== busy_expected) begin
        fail($sformatf("divider busy %b, expected %b", bus_busy, busy_expected));
      end
      if (busy_expected && awready) begin
        fail("AWREADY high while the divider runs");
      end
      if (busy_expected && awvalid && !awready) begin
        count_address_held_off++;
      end

      // one write and one read open
      if (write_open_address && awready) begin
        fail("AWREADY high with a write open");
      end
      if (write_open_data && wready) begin
        fail("WREADY high with a write open");
      end
      if (read_open && arready) begin
        fail("ARREADY high with a read open");
      end
      if (write_before && arready) begin
        fail("ARREADY high in the cycle after a write");
      end

      // responses
      if (bvalid && bready) begin
        if (expected_bresp.size() == 0) begin
          fail("response without a write");
        end else begin
          if (bresp !== expected_bresp[0]) begin
            fail($sformatf("BRESP %0d, expected %0d", bresp, expected_bresp[0]));
          end
          void'(expected_bresp.pop_front());
        end
        write_open_address = 1'b0;
        write_open_data = 1'b0;
      end
      if (rvalid && rready) begin
        if (expected_rdata.size() == 0) begin
          fail("read data without a read");
        end else begin
          if (rdata !== expected_rdata[0] || rresp !== expected_rresp[0]) begin
            fail($sformatf("read %h/%0d, expected %h/%0d", rdata, rresp, expected_rdata[0], expected_rresp[0]));
          end
          void'(expected_rdata.pop_front());
          void'(expected_rresp.pop_front());
        end
        read_open = 1'b0;
      end

      // the recent reciprocal enters the model
      if (recip_pending && axi_cycle >= recip_due) begin
        recip_pending = 1'b0;
        count_recips++;
        if (recip_ac) begin
          model.sets[recip_set].ac_recip = recip_value;
        end else begin
          model.sets[recip_set].dc_recip = recip_value;
        end
      end

      // a read in the last cycle sees the registers before a write of that cycle
      if (arvalid && arready) begin
        kind = decode(araddr, s, word);
        status = {19'b0, queued_blocks, 2'b0, set_in_use, bus_busy, status_saturated, status_framing, status_idle};
        expected_rdata.push_back(register_value(kind, s, word, status));
        expected_rresp.push_back((kind == UNMAPPED) ? DECERR : OKAY);
        read_open = 1'b1;
        count_reads++;
        if (write_now) begin
          count_same_cycle++;
          if (araddr[11:2] == taken_address[11:2]) begin
            count_same_register++;
          end
        end
      end

      // the write of the last cycle
      write_before = write_now;
      if (write_now) begin
        response = model_write(taken_address, taken_data, taken_strobe, set_in_use, axi_cycle);
        expected_bresp.push_back(response);
        count_writes++;
        count_okay += (response == OKAY);
        count_slverr += (response == SLVERR);
        count_decerr += (response == DECERR);
        kind = decode(taken_address, s, word);
        if (response == SLVERR && kind >= DC_STEP) begin
          if (set_in_use[s] || (model.ctrl_enable && model.ctrl_set == s)) begin
            count_locked++;
          end else begin
            count_step_refused++;
          end
        end
        write_now = 1'b0;
      end

      // handshakes at this edge; the write takes place once both are held
      if (awvalid && awready) begin
        taken_address = awaddr;
        address_taken = 1'b1;
        write_open_address = 1'b1;
        if (wvalid && wready) begin
          count_together++;
        end else if (!data_taken) begin
          count_address_first++;
        end
      end
      if (wvalid && wready) begin
        taken_data = wdata;
        taken_strobe = wstrb;
        write_open_data = 1'b1;
        if (!(awvalid && awready) && !address_taken) begin
          count_data_first++;
        end
        data_taken = 1'b1;
      end
      if (address_taken && data_taken) begin
        write_now = 1'b1;
        address_taken = 1'b0;
        data_taken = 1'b0;
        write_open_address = 1'b1;
        write_open_data = 1'b1;
      end

      seen[1] = seen[0];
      seen[0] = model;
    end
  end

  // ---------------------------------------------------------------------------------------
  // core status model at every core edge

  bit status_framing_model = 1'b0;
  bit status_saturated_model = 1'b0;
  bit status_idle_model = 1'b1;
  bit framing_toggle_copy = 1'b0;
  bit saturated_toggle_copy = 1'b0;

  always @(posedge clk) begin
    if (core_rst !== 1'b0) begin
      status_framing_model = 1'b0;
      status_saturated_model = 1'b0;
      status_idle_model = 1'b1;
      framing_toggle_copy = clear_framing_toggle;
      saturated_toggle_copy = clear_saturated_toggle;
    end else begin
      if (status_framing !== status_framing_model || status_saturated !== status_saturated_model || status_idle !== status_idle_model) begin
        fail($sformatf("status %b%b%b, expected %b%b%b", status_framing, status_saturated, status_idle,
                       status_framing_model, status_saturated_model, status_idle_model));
      end
      if (framing_event && clear_framing_toggle != framing_toggle_copy) begin
        count_event_with_clear++;
      end
      status_framing_model = framing_event || (status_framing_model && clear_framing_toggle == framing_toggle_copy);
      status_saturated_model = saturated_event || (status_saturated_model && clear_saturated_toggle == saturated_toggle_copy);
      status_idle_model = !core_busy;
      framing_toggle_copy = clear_framing_toggle;
      saturated_toggle_copy = clear_saturated_toggle;
    end
  end

  // random core activity
  int unsigned core_activity_percent = 5;
  bit          sets_free = 1'b0;

  always @(posedge clk) begin
    framing_event_random <= ($urandom_range(0, 999) < core_activity_percent);
    saturated_event <= ($urandom_range(0, 999) < core_activity_percent);
    if ($urandom_range(0, 99) < core_activity_percent) begin
      core_busy <= 1'($urandom_range(0, 1));
      queued_blocks <= 5'($urandom_range(0, QUEUE_BLOCKS));
      results_count <= results_count + 32'd1;
    end
    if (sets_free) begin
      set_in_use <= 2'b00;
    end else if ($urandom_range(0, 999) < core_activity_percent) begin
      set_in_use <= ($urandom_range(0, 1) == 0) ? 2'b00 : 2'($urandom_range(1, 3));
    end
  end

  // ---------------------------------------------------------------------------------------
  // AXI master

  int unsigned bready_percent = 70;
  int unsigned rready_percent = 70;

  always @(posedge axi_clk) begin
    bready <= ($urandom_range(0, 99) < bready_percent);
    rready <= ($urandom_range(0, 99) < rready_percent);
  end

  task automatic send_address(logic [11:0] address, int delay);
    repeat (delay) @(posedge axi_clk);
    #1;
    awvalid = 1'b1;
    awaddr = address;
    do begin
      @(posedge axi_clk);
    end while (!(awvalid && awready));
    #1;
    awvalid = 1'b0;
  endtask

  task automatic send_data(logic [31:0] data, logic [3:0] strobe, int delay);
    repeat (delay) @(posedge axi_clk);
    #1;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    do begin
      @(posedge axi_clk);
    end while (!(wvalid && wready));
    #1;
    wvalid = 1'b0;
  endtask

  // a write with each channel after its own delay; returns once both are accepted
  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int address_delay, int data_delay);
    fork
      send_address(address, address_delay);
      send_data(data, strobe, data_delay);
    join
  endtask

  task automatic read(logic [11:0] address, int delay);
    repeat (delay) @(posedge axi_clk);
    #1;
    arvalid = 1'b1;
    araddr = address;
    do begin
      @(posedge axi_clk);
    end while (!(arvalid && arready));
    #1;
    arvalid = 1'b0;
  endtask

  // Judged a step after the edge, because the model queues a write's response at the edge
  // after the write and a check in the same step could miss it.
  task automatic wait_quiet();
    do begin
      @(posedge axi_clk);
      #1;
    end while (awvalid || wvalid || arvalid || expected_bresp.size() > 0 || expected_rdata.size() > 0 || bus_busy);
    repeat (2) @(posedge axi_clk);
  endtask

  // address mostly of a mapped register, sometimes anywhere
  function automatic logic [11:0] random_address();
    int unsigned pick = $urandom_range(0, 99);
    logic [11:0] low_bits = 12'($urandom_range(0, 3));
    if (pick < 10) begin
      return (12'($urandom_range(0, 6)) << 2) | low_bits;
    end
    if (pick < 30) begin
      return 12'h100 + (12'($urandom_range(0, 1)) << 8) + (12'($urandom_range(0, 3)) << 2) + low_bits;
    end
    if (pick < 85) begin
      return 12'h140 + (12'($urandom_range(0, 1)) << 8) + (12'($urandom_range(0, COST_WORDS)) << 2) + low_bits;
    end
    return 12'($urandom_range(0, 4095));
  endfunction

  function automatic logic [31:0] random_data(logic [11:0] address);
    int unsigned pick = $urandom_range(0, 9);
    if (address[11:8] != 0 && address[7:2] < 2 && pick < 3) begin
      return 32'($urandom_range(0, 5));
    end
    if (address[11:2] == 0 && pick < 7) begin
      return 32'($urandom_range(0, 3));
    end
    return $urandom;
  endfunction

  function automatic logic [3:0] random_strobe();
    return ($urandom_range(0, 2) == 0) ? 4'($urandom_range(0, 15)) : 4'hf;
  endfunction

  // ---------------------------------------------------------------------------------------
  // every step value through a divider of its own

  logic                divider_check_rst = 1'b1;
  logic                divider_start = 1'b0;
  logic [STEP_W-1:0]   divider_step = STEP_MIN;
  logic                divider_busy;
  logic                divider_finishing;
  logic [RECIP_W-1:0]  divider_quotient;
  int                  divider_checked = 0;

  txs_divider u_divider_check (
    .clk        (axi_clk),
    .rst        (divider_check_rst),
    .scan_en    (1'b0),
    .start      (divider_start),
    .divisor    (divider_step),
    .busy       (divider_busy),
    .finishing  (divider_finishing),
    .quotient   (divider_quotient)
  );

  initial begin
    repeat (3) @(posedge axi_clk);
    #1;
    divider_check_rst = 1'b0;
    @(posedge axi_clk);
    check_every_step();
  end

  task automatic check_every_step();
    int cycles;
    for (int step = int'(STEP_MIN); step < (1 << STEP_W); step++) begin
      #1;
      divider_step = STEP_W'(step);
      divider_start = 1'b1;
      @(posedge axi_clk);
      #1;
      divider_start = 1'b0;
      cycles = 0;
      @(posedge axi_clk);
      while (divider_busy) begin
        cycles++;
        @(posedge axi_clk);
      end
      if (divider_quotient !== reciprocal(STEP_W'(step)) || cycles != 8) begin
        fail($sformatf("divider: step %0d gives %0d in %0d cycles, expected %0d", step, divider_quotient, cycles, reciprocal(STEP_W'(step))));
      end
      divider_checked++;
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // The synchronizer asserts on the second edge after the reset input falls. The handshake
  // outputs hold until then and are low after it.

  task automatic assert_axi_reset(int offset);
    logic [4:0] handshakes;
    repeat (offset) #1;
    handshakes = {awready, wready, bvalid, arready, rvalid};
    axi_rst_n = 1'b0;
    #1;
    if ({awready, wready, bvalid, arready, rvalid} !== handshakes) begin
      fail("handshake output changed when the AXI reset input fell");
    end
    @(posedge axi_clk);
    #1;
    if (axi_rst_n_sync !== 1'b1) begin
      fail("AXI reset asserted on the first edge");
    end
    @(posedge axi_clk);
    #1;
    if (axi_rst_n_sync !== 1'b0) begin
      fail("AXI reset not asserted on the second edge");
    end
    if (awready || wready || bvalid || arready || rvalid) begin
      fail("handshake output high after the synchronized AXI reset");
    end
    count_axi_resets++;
  endtask

  // the synchronizer releases on the second edge after the reset input rises
  task automatic release_axi_reset();
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
    @(posedge axi_clk);
    #1;
    if (axi_rst_n_sync !== 1'b0) begin
      fail("AXI reset released on the first edge");
    end
    @(posedge axi_clk);
    #1;
    if (axi_rst_n_sync !== 1'b1) begin
      fail("AXI reset not released on the second edge");
    end
  endtask

  // first cycle after the synchronizer releases: offer a read and a write at once
  task automatic access_after_release(logic [11:0] address, logic [31:0] data);
    @(posedge axi_rst_n_sync);
    #1;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = 4'hf;
    arvalid = 1'b1;
    araddr = 12'h010;
    @(posedge axi_clk);
    if (!(awready && wready && arready)) begin
      fail("access in the first cycle after the AXI reset not accepted");
    end
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
  endtask

  // unit clocks stop when nothing happens
  int idle_edges = 0;

  always @(posedge u_axil.unit_clk or posedge u_registers.unit_clk or posedge u_status.status_clk) begin
    idle_edges++;
  end

  // ---------------------------------------------------------------------------------------

  initial begin
    if ($value$plusargs("transactions=%d", transactions)) begin
      $display("transactions %0d", transactions);
    end
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    araddr = '0;
    bready = 1'b1;
    rready = 1'b1;
    framing_event_random = 1'b0;
    framing_event_forced = 1'b0;
    framing_with_clear = 1'b0;
    saturated_event = 1'b0;
    core_busy = 1'b0;
    set_in_use = '0;
    queued_blocks = '0;
    results_count = '0;
    model_reset();
    repeat (4) @(posedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);

    // no control output unknown after reset
    #1;
    if ($isunknown({awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp, bus_busy, ctrl_enable, ctrl_set,
                    clear_framing_toggle, clear_saturated_toggle, config_set, status_idle, status_framing, status_saturated})) begin
      fail("control output unknown after reset");
    end

    // register map after reset, every word of the three pages
    for (int address = 0; address < 12'h300; address += 4) begin
      read(12'(address), 0);
    end
    read(12'hffc, 0);
    wait_quiet();

    // address and data in each order and together, on every RW register
    for (int order = 0; order < 3; order++) begin
      for (int address = 0; address < 12'h300; address += 4) begin
        write(12'(address), random_data(12'(address)), 4'hf, (order == 0) ? 0 : 2, (order == 1) ? 0 : 2);
      end
    end
    wait_quiet();

    // each byte strobe alone and in pairs, on a register of every kind
    sets_free = 1'b1;
    write(12'h000, 32'h0, 4'hf, 0, 0);
    wait_quiet();
    for (int register_index = 0; register_index < 9; register_index++) begin
      automatic logic [11:0] address = (register_index == 0) ? 12'h000 : (register_index == 1) ? 12'h008 : (register_index == 2) ? 12'h100
                                     : (register_index == 3) ? 12'h204 : (register_index == 4) ? 12'h108 : (register_index == 5) ? 12'h140
                                     : (register_index == 6) ? 12'h1e8 : (register_index == 7) ? 12'h2e8 : 12'h25c;
      for (int strobe_index = 0; strobe_index < 7; strobe_index++) begin
        automatic logic [3:0] strobe = (strobe_index < 4) ? 4'(1 << strobe_index) : (strobe_index == 4) ? 4'h3 : (strobe_index == 5) ? 4'hc : 4'h0;
        write(address, (address == 12'h000) ? 32'hffff_fffc : $urandom | 32'h0000_0606, strobe, 0, 1);
        read(address, 0);
        read(12'h004, 0);
        wait_quiet();
      end
    end
    sets_free = 1'b0;

    // back-to-back step writes, then a set switch; the address waits for the divider
    write(12'h100, 32'd1234, 4'hf, 0, 0);
    write(12'h104, 32'd4, 4'hf, 0, 0);
    write(12'h200, 32'd32767, 4'hf, 0, 0);
    write(12'h204, 32'd5, 4'h1, 0, 0);
    write(12'h000, 32'd3, 4'hf, 0, 0);
    write(12'h100, 32'd77, 4'hf, 0, 0);
    write(12'h000, 32'd0, 4'hf, 0, 0);
    wait_quiet();

    // a step below 4 after the strobes is refused, one above is taken
    write(12'h100, 32'h0000_0300, 4'h2, 0, 0);
    write(12'h100, 32'h0000_0003, 4'h1, 0, 0);
    write(12'h100, 32'h0000_0000, 4'h2, 0, 0);
    write(12'h100, 32'h0000_0000, 4'h0, 0, 0);
    write(12'h104, 32'h0000_0002, 4'hf, 0, 0);
    wait_quiet();

    // a read and a write of one register in the same cycle
    for (int trial = 0; trial < 20; trial++) begin
      automatic logic [11:0] address = (trial % 4 == 0) ? 12'h000 : (trial % 4 == 1) ? 12'h108 : (trial % 4 == 2) ? 12'h150 : 12'h1e8;
      fork
        write(address, $urandom, 4'hf, 0, 0);
        read(address, 1);
      join
      wait_quiet();
    end

    // a framing event in the very cycle of its clear
    framing_with_clear = 1'b1;
    repeat (3) begin
      write(12'h008, 32'h6, 4'h1, 0, 0);
      wait_quiet();
      repeat (4) @(posedge axi_clk);
      read(12'h004, 0);
      wait_quiet();
    end
    framing_with_clear = 1'b0;

    // random traffic: writes and reads overlap, responses stall, locks change
    fork
      begin
        for (int count = 0; count < transactions; count++) begin
          automatic logic [11:0] address = random_address();
          write(address, random_data(address), random_strobe(), $urandom_range(0, 3), $urandom_range(0, 3));
        end
      end
      begin
        for (int count = 0; count < transactions / 2; count++) begin
          read(random_address(), $urandom_range(0, 6));
        end
      end
    join
    wait_quiet();

    // AXI reset alone in mid-transfer: address held, data held, response pending, read
    // pending, divider running; then an access in the first cycle after the release
    for (int point = 0; point < 6; point++) begin
      rst_n = 1'b1;
      write(12'h000, 32'h1, 4'hf, 0, 0);
      wait_quiet();
      case (point)
        0: fork send_address(12'h140, 0); join_none
        1: fork send_data(32'h123, 4'hf, 0); join_none
        2: begin
          bready_percent = 0;
          write(12'h240, 32'h0555_0444, 4'hf, 0, 0);
        end
        3: begin
          rready_percent = 0;
          read(12'h240, 0);
        end
        4: write(12'h200, 32'd999, 4'hf, 0, 0);
        default: write(12'h204, 32'd1000, 4'hf, 0, 0);
      endcase
      repeat (2) @(posedge axi_clk);
      assert_axi_reset(3 + point);
      disable fork;
      awvalid = 1'b0;
      wvalid = 1'b0;
      arvalid = 1'b0;
      bready_percent = 70;
      rready_percent = 70;
      repeat (3) @(posedge axi_clk);
      fork
        release_axi_reset();
        access_after_release(12'h000, 32'h3);
      join
      wait_quiet();
      if (ctrl_enable !== 1'b1 || ctrl_set !== 1'b1) begin
        fail("write in the first cycle after the AXI reset lost");
      end
      write(12'h000, 32'h0, 4'hf, 0, 0);
      wait_quiet();
    end

    // core reset alone keeps the registers and the clear toggles, and clears the status;
    // an odd number of clears leaves a toggle at one, which must not read as a clear
    write(12'h008, 32'h2, 4'h1, 0, 0);
    write(12'h104, 32'd300, 4'hf, 0, 0);
    wait_quiet();
    core_activity_percent = 0;
    repeat (2) begin
      @(posedge clk);
      #1;
      framing_event_forced = 1'b1;
      @(posedge clk);
      #1;
      framing_event_forced = 1'b0;
      repeat (2) @(posedge clk);
      #2;
      rst_n = 1'b0;
      count_core_resets++;
      @(posedge clk);
      #1;
      if (core_rst_n_sync !== 1'b1) begin
        fail("core reset asserted on the first edge");
      end
      @(posedge clk);
      #1;
      if (core_rst_n_sync !== 1'b0) begin
        fail("core reset not asserted on the second edge");
      end
      repeat (3) @(posedge axi_clk);
      @(negedge clk);
      rst_n = 1'b1;
      @(posedge clk);
      #1;
      if (core_rst_n_sync !== 1'b0) begin
        fail("core reset released on the first edge");
      end
      @(posedge core_rst_n_sync);
      if ($time % 10 != 5) begin
        fail("core reset released between edges");
      end
      @(posedge clk);
      #1;
      framing_event_forced = 1'b1;
      @(posedge clk);
      #1;
      framing_event_forced = 1'b0;
      repeat (6) @(posedge axi_clk);
      if (status_framing !== 1'b1) begin
        fail("framing event after a core reset lost");
      end
      read(12'h004, 0);
      read(12'h104, 0);
      wait_quiet();
    end
    write(12'h008, 32'h6, 4'h1, 0, 0);
    wait_quiet();

    // unit clocks at rest
    repeat (10) @(posedge axi_clk);
    idle_edges = 0;
    repeat (50) @(posedge axi_clk);
    if (idle_edges != 0) begin
      fail($sformatf("unit clocks ran %0d times at rest", idle_edges));
    end

    wait (divider_checked == (1 << STEP_W) - int'(STEP_MIN));
    wait_quiet();

    $display("writes %0d (okay %0d, slverr %0d of them locked %0d and step %0d, decerr %0d), reads %0d",
             count_writes, count_okay, count_slverr, count_locked, count_step_refused, count_decerr, count_reads);
    $display("address first %0d, data first %0d, together %0d, read with write %0d (same register %0d), address held off by the divider %0d cycles",
             count_address_first, count_data_first, count_together, count_same_cycle, count_same_register, count_address_held_off);
    $display("reciprocals %0d, divider checked for %0d steps, AXI resets %0d, core resets %0d, framing events with their clear %0d",
             count_recips, divider_checked, count_axi_resets, count_core_resets, count_event_with_clear);
    if (count_locked == 0 || count_step_refused == 0 || count_decerr == 0 || count_address_first == 0 || count_data_first == 0
        || count_together == 0 || count_same_register == 0 || count_address_held_off == 0 || count_event_with_clear == 0) begin
      fail("a case was not exercised");
    end
    if (errors == 0) begin
      $display("PASS txs_registers_tb");
    end else begin
      $fatal(1, "FAIL txs_registers_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
