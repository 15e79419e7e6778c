// Self-checking top-level testbench of douai_rop, driven by tests/cases/<test>.case
module douai_rop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Bench limits
  localparam int STALL_CYCLES = 20000;
  localparam int RUN_CYCLES = 4000000;
  localparam int CHECK_START_CYCLE = 4;
  localparam int ALARM_SETTLE_CYCLES = 8;
  localparam int RELEASE_QUIET_EDGES = 4;
  localparam int RELEASE_ACCEPT_EDGES = 8;
  localparam int END_DRAIN_CYCLES = 200;
  localparam int END_WAIT_CYCLES = 2000;
  localparam int IDLE_POLL_CYCLES = 4;
  localparam int SENSOR_PERIOD_PS = 10000;
  localparam int SENSOR_OFFSET_PS = 3300;
  localparam int SENSOR_RESET_OFFSET_PS = 3000;
  localparam int SENSOR_BOUND_CYCLES = 64;
  localparam int AXI_READY_PCT = 75;

  // Measurements
  localparam int MEASURE_NONE = 0;
  localparam int MEASURE_OPAQUE = 1;
  localparam int MEASURE_BLEND = 2;
  localparam int MEASURE_LATENCY = 3;
  localparam int WINDOW_CYCLES = 1000;
  localparam int BLEND_WARMUP_QUADS = 8;
  localparam int BLEND_MIN_QUADS = 24;
  localparam int LATENCY_HORIZON = 64;
  localparam int LATENCY_QUIET = 16;

  // Reset domains
  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_AXI = 1;
  localparam int DOMAIN_SENS = 2;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SENSOR_CTRL = 12'h020;
  localparam int STATUS_SENSOR_BUSY = 3;
  localparam logic [31:0] ID_VALUE = 32'h524F_5001;

  typedef struct {
    bit [303:0] data;
    int kind;
    int line;
    int after_axi;
    int axi_ticket;
  } quad_entry_t;

  typedef struct {
    bit write;
    bit [31:0] addr;
    bit [255:0] data;
    int line;
  } expect_entry_t;

  // Ports
  logic         clk_core;
  logic         clk_axi;
  logic         clk_sens;
  logic         rst_core_n;
  logic         rst_axi_n;
  logic         rst_sens_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         frag_valid;
  logic         frag_ready;
  logic [303:0] frag_data;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic         l2_req_write;
  logic [31:0]  l2_req_addr;
  logic [255:0] l2_req_data;
  logic         l2_fill_valid;
  logic         l2_fill_ready;
  logic [255:0] l2_fill_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         therm_alarm;

  douai_rop dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .clk_sens      (clk_sens),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .rst_sens_n    (rst_sens_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_data     (frag_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_write  (l2_req_write),
    .l2_req_addr   (l2_req_addr),
    .l2_req_data   (l2_req_data),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_data  (l2_fill_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .therm_alarm   (therm_alarm)
  );

  // Run settings
  string test_name = "";
  string case_path = "";
  int period_ps = 909;
  int edge_offset_ps = 272;
  int l2_req_ready_pct = 100;
  int l2_fill_gap = 0;
  int frag_gap_pct = 0;
  int axi_skew = 0;
  int unsigned random_state = 32'h1;

  // Case position
  int current_line = 0;
  string current_text = "";

  // Cycle and progress
  int cycle = 0;
  int progress_cycle = 0;
  bit checks_on = 1'b0;

  // Fragment driver
  quad_entry_t frag_queue[$];
  bit frag_presenting = 1'b0;
  bit frag_fire = 1'b0;
  int quads_accepted = 0;
  int last_accept_cycle = 0;
  int measure_kind = MEASURE_NONE;

  // Reset control
  bit hold_presentation = 1'b0;
  bit core_reset_at_edge = 1'b0;
  bit core_reset_before = 1'b0;
  bit core_release_noted = 1'b1;
  bit core_release_presenting = 1'b0;
  bit core_release_late = 1'b0;
  int core_release_cycle = 0;
  int core_quiet_edges = 0;
  int axi_quiet_edges = 0;
  int axi_cycle = 0;
  int axi_release_cycle = 0;
  bit unchecked_after_line [int];
  bit ends_on_response [int];

  // Reset pulses that hold no clock edge, and core resets that cut an AXI access
  bit frag_hold_through_reset = 1'b0;
  bit cut_armed = 1'b0;
  bit cut_running = 1'b0;
  int cut_w_edge = 0;
  int cut_fall_edge = 0;
  int cut_offset_ps = 0;
  int cut_low_cycles = 0;

  // L2 slave
  bit [255:0] l2_memory [bit [31:0]];
  expect_entry_t expect_queue[$];
  bit [255:0] fill_queue[$];
  int expects_matched = 0;
  bit l2_unchecked = 1'b0;
  int unchecked_requests = 0;
  bit l2_req_fire = 1'b0;
  bit fill_fire = 1'b0;
  bit fill_presenting = 1'b0;
  int fill_gap_left = 0;
  bit l2_req_waiting = 1'b0;
  bit l2_waiting_write = 1'b0;
  bit [31:0] l2_waiting_addr = '0;
  bit [255:0] l2_waiting_data = '0;

  // AXI master
  bit axi_start = 1'b0;
  bit axi_busy = 1'b0;
  bit axi_polling = 1'b0;
  int axi_completed = 0;
  bit axi_request_write = 1'b0;
  bit axi_request_read = 1'b0;
  bit axi_request_together = 1'b0;
  int axi_request_w_edge = -1;
  bit [11:0] axi_request_waddr = '0;
  bit [31:0] axi_request_wdata = '0;
  bit [3:0] axi_request_wstrb = '0;
  bit [11:0] axi_request_raddr = '0;
  int axi_aw_cycle = 0;
  int axi_w_cycle = 0;
  bit axi_aw_done = 1'b0;
  bit axi_w_done = 1'b0;
  bit axi_ar_done = 1'b0;
  bit axi_b_done = 1'b0;
  bit axi_r_done = 1'b0;
  bit axi_aw_delayed = 1'b0;
  int axi_w_wait = 0;
  bit [1:0] axi_got_bresp = '0;
  bit [31:0] axi_got_rdata = '0;
  bit [1:0] axi_got_rresp = '0;
  bit axi_aw_fire = 1'b0;
  bit axi_w_fire = 1'b0;
  bit axi_ar_fire = 1'b0;
  bit axi_b_fire = 1'b0;
  bit axi_r_fire = 1'b0;
  bit [1:0] axi_sampled_bresp = '0;
  bit [31:0] axi_sampled_rdata = '0;
  bit [1:0] axi_sampled_rresp = '0;
  bit axi_b_waiting = 1'b0;
  bit axi_r_waiting = 1'b0;
  int axi_started = 0;
  int axi_start_cycle = 0;
  realtime axi_done_time = 0.0;

  // STATUS bit 3: once read 0, it stays 0 until a start is written. A core
  // reset clears what was seen, and an access that a core reset met is not
  // counted.
  int core_resets = 0;
  bit sensor_idle_seen = 1'b0;

  // Sensor alarm monitor
  logic alarm_seen = 1'b0;
  int alarm_change_cycle = 0;

  // SRAM writes
  int unsigned seen_write_count = 0;
  int last_write_edge = 0;

  // Opaque and blended streams
  int stream_kind = MEASURE_NONE;
  int stream_start = 0;
  int stream_accepts[$];
  int opaque_streams = 0;
  int opaque_min = 0;
  int blend_streams = 0;
  int blend_cycles_per_kquad = 0;
  bit opaque_requested = 1'b0;
  bit blend_requested = 1'b0;
  bit latency_requested = 1'b0;

  // Latency
  bit latency_open = 1'b0;
  int latency_accept = 0;
  int latency_last_write = 0;
  int latency_line = 0;
  bit latency_blended = 1'b0;
  int latency_quads = 0;
  int latency_blended_quads = 0;
  int latency_max = 0;

  // Report a mismatch and stop
  task automatic fail(input string reason);
    $display("at case line %0d: %s", current_line, current_text);
    $display("at clk_core cycle %0d, time %0.3f ns", cycle, $realtime);
    $error("BENCH FAIL %s (case line %0d)", reason, current_line);
    $finish;
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Clocks: clk_axi rises on every second clk_core rising edge
  task automatic run_core_clocks();
    int high_ps;
    int low_ps;
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk_core = 1'b1;
      clk_axi = !clk_axi;
      #(high_ps * 1ps);
      clk_core = 1'b0;
    end
  endtask

  task automatic run_sensor_clock();
    #(SENSOR_OFFSET_PS * 1ps);
    forever begin
      clk_sens = 1'b1;
      #((SENSOR_PERIOD_PS / 2) * 1ps);
      clk_sens = 1'b0;
      #((SENSOR_PERIOD_PS / 2) * 1ps);
    end
  endtask

  // Opaque window: fewest acceptances in any 1,000-cycle window of the stream
  task automatic close_opaque_stream();
    int span;
    int count;
    int fewest;
    int hits[];
    span = stream_accepts[stream_accepts.size() - 1] - stream_start + 1;
    if (span < WINDOW_CYCLES) begin
      $display("MEASURE opaque_window: a stream of %0d quads spans %0d cycles, under one window", stream_accepts.size(), span);
      return;
    end
    hits = new[span];
    foreach (hits[i]) hits[i] = 0;
    foreach (stream_accepts[i]) hits[stream_accepts[i] - stream_start] = 1;
    count = 0;
    for (int i = 0; i < WINDOW_CYCLES; i++) count += hits[i];
    fewest = count;
    for (int i = WINDOW_CYCLES; i < span; i++) begin
      count += hits[i] - hits[i - WINDOW_CYCLES];
      if (count < fewest) fewest = count;
    end
    $display("MEASURE opaque_window: %0d quads over %0d cycles, fewest %0d in a window", stream_accepts.size(), span, fewest);
    if (opaque_streams == 0 || fewest < opaque_min) opaque_min = fewest;
    opaque_streams++;
  endtask

  // Blend rate: steady state, after the skid buffer and pipeline have filled
  task automatic close_blend_stream();
    int quads;
    int cycles;
    int per_kquad;
    quads = stream_accepts.size() - 1 - BLEND_WARMUP_QUADS;
    if (stream_accepts.size() < BLEND_MIN_QUADS) begin
      $display("MEASURE blend_rate: a stream of %0d quads is too short to measure", stream_accepts.size());
      return;
    end
    cycles = stream_accepts[stream_accepts.size() - 1] - stream_accepts[BLEND_WARMUP_QUADS];
    per_kquad = (1000 * cycles + quads / 2) / quads;
    $display("MEASURE blend_rate: %0d quads, %0d cycles for the last %0d", stream_accepts.size(), cycles, quads);
    if (per_kquad > blend_cycles_per_kquad) blend_cycles_per_kquad = per_kquad;
    blend_streams++;
  endtask

  task automatic close_stream();
    if (stream_kind == MEASURE_OPAQUE && stream_accepts.size() > 0) close_opaque_stream();
    if (stream_kind == MEASURE_BLEND && stream_accepts.size() > 0) close_blend_stream();
    stream_kind = MEASURE_NONE;
    stream_accepts.delete();
  endtask

  task automatic close_latency();
    int latency;
    latency_open = 1'b0;
    if (latency_last_write <= latency_accept) begin
      current_line = latency_line;
      fail($sformatf("MEASURE latency: the quad of line %0d made no SRAM write within %0d cycles (last write edge %0d, %0d writes)",
                     latency_line, LATENCY_HORIZON, last_write_edge, seen_write_count));
    end
    latency = latency_last_write - latency_accept;
    latency_quads++;
    if (latency_blended) latency_blended_quads++;
    if (latency > latency_max) latency_max = latency;
  endtask

  // Quad accepted at this edge
  task automatic accept_quad();
    quad_entry_t entry;
    entry = frag_queue.pop_front();
    frag_presenting = 1'b0;
    frag_hold_through_reset = 1'b0;
    quads_accepted++;
    last_accept_cycle = cycle;
    progress_cycle = cycle;
    if (!core_release_noted) begin
      core_release_noted = 1'b1;
      $display("RESET core: first quad accepted on edge %0d after the release", cycle - core_release_cycle);
      if (!core_release_late && cycle - core_release_cycle > RELEASE_ACCEPT_EDGES) begin
        fail($sformatf("the first quad after the core reset was accepted on edge %0d after the release", cycle - core_release_cycle));
      end
    end
    if (latency_open) close_latency();
    if (entry.kind == MEASURE_LATENCY) begin
      latency_open = 1'b1;
      latency_accept = cycle;
      latency_last_write = 0;
      latency_line = entry.line;
      latency_blended = entry.data[295];
    end
    if (entry.kind == MEASURE_BLEND && !entry.data[295]) begin
      current_line = entry.line;
      fail("MEASURE blend_rate: an opaque quad in the blended stream");
    end
    if (entry.kind == MEASURE_OPAQUE || entry.kind == MEASURE_BLEND) stream_accepts.push_back(cycle);
  endtask

  // L2 memory: a read sees every earlier accepted write
  task automatic perform_l2_request();
    if (l2_req_write) begin
      l2_memory[l2_req_addr] = l2_req_data;
    end else if (l2_memory.exists(l2_req_addr)) begin
      fill_queue.push_back(l2_memory[l2_req_addr]);
    end else begin
      fill_queue.push_back('0);
    end
  endtask

  // L2 request accepted at this edge
  task automatic accept_l2_request();
    expect_entry_t expected;
    progress_cycle = cycle;

    // Between the last IDLE and a core reset the number of requests depends on timing
    if (l2_unchecked) begin
      unchecked_requests++;
      perform_l2_request();
      return;
    end

    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected L2 request %0d: write %0d addr %08h data %064h",
                     expects_matched + 1, l2_req_write, l2_req_addr, l2_req_data));
    end
    expected = expect_queue.pop_front();
    if (expected.write !== l2_req_write || expected.addr !== l2_req_addr || expected.data !== l2_req_data) begin
      $display("expected (case line %0d): write %0d addr %08h data %064h", expected.line, expected.write, expected.addr, expected.data);
      $display("received:                 write %0d addr %08h data %064h", l2_req_write, l2_req_addr, l2_req_data);
      fail($sformatf("L2 request %0d does not match EXPECT of case line %0d", expects_matched + 1, expected.line));
    end
    expects_matched++;
    perform_l2_request();
  endtask

  function automatic string reset_state_text(input logic level);
    if (level) return "released within four edges";
    return "asserted";
  endfunction

  // Port samples, half a clk_core period before the edge they decide
  task automatic sample_core_ports();
    if (rop_sram_probe_pkg::write_count != seen_write_count) begin
      seen_write_count = rop_sram_probe_pkg::write_count;
      last_write_edge = cycle;
      if (latency_open && cycle <= latency_accept + LATENCY_HORIZON) latency_last_write = cycle;
    end

    frag_fire = frag_valid && frag_ready;
    l2_req_fire = l2_req_valid && l2_req_ready;
    fill_fire = l2_fill_valid && l2_fill_ready;
    core_reset_at_edge = !rst_core_n;

    // No transfer from the reset assertion through the fourth edge after the release
    if (checks_on && (!rst_core_n || core_quiet_edges > 0) && (frag_ready !== 1'b0 || l2_req_valid !== 1'b0 || l2_fill_ready !== 1'b0)) begin
      fail($sformatf("rst_core_n %s, yet frag_ready %b l2_req_valid %b l2_fill_ready %b",
                     reset_state_text(rst_core_n), frag_ready, l2_req_valid, l2_fill_ready));
    end

    // Request valid and payload hold until accepted
    if (checks_on && rst_core_n && l2_req_waiting) begin
      if (l2_req_valid !== 1'b1 || l2_req_write !== l2_waiting_write || l2_req_addr !== l2_waiting_addr || l2_req_data !== l2_waiting_data) begin
        fail("l2_req_valid or its payload changed before the request was accepted");
      end
    end
    l2_req_waiting = rst_core_n && l2_req_valid && !l2_req_ready;
    if (l2_req_waiting) begin
      l2_waiting_write = l2_req_write;
      l2_waiting_addr = l2_req_addr;
      l2_waiting_data = l2_req_data;
    end

    // Alarm follows the sensor in every reset state
    if (therm_sensor_env_pkg::alarm_level !== alarm_seen) begin
      alarm_seen = therm_sensor_env_pkg::alarm_level;
      alarm_change_cycle = cycle;
    end
    if (cycle > alarm_change_cycle + ALARM_SETTLE_CYCLES && therm_alarm !== alarm_seen) begin
      fail($sformatf("therm_alarm is %b, %0d cycles after the sensor alarm became %b", therm_alarm, cycle - alarm_change_cycle, alarm_seen));
    end

    if (!clk_axi) sample_axi_ports();
  endtask

  // AXI samples, before a clk_axi rising edge
  task automatic sample_axi_ports();
    axi_aw_fire = s_axi_awvalid && s_axi_awready;
    axi_w_fire = s_axi_wvalid && s_axi_wready;
    axi_ar_fire = s_axi_arvalid && s_axi_arready;
    axi_b_fire = s_axi_bvalid && s_axi_bready;
    axi_r_fire = s_axi_rvalid && s_axi_rready;

    if (checks_on && (!rst_axi_n || axi_quiet_edges > 0)) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail($sformatf("rst_axi_n %s, yet awready %b wready %b arready %b bvalid %b rvalid %b",
                       reset_state_text(rst_axi_n), s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end

    // Responses hold until taken
    if (checks_on && rst_axi_n && axi_b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_sampled_bresp)) begin
      fail("s_axi_bvalid or s_axi_bresp changed before the response was taken");
    end
    if (checks_on && rst_axi_n && axi_r_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== axi_sampled_rdata || s_axi_rresp !== axi_sampled_rresp)) begin
      fail("s_axi_rvalid, s_axi_rdata or s_axi_rresp changed before the response was taken");
    end
    axi_b_waiting = rst_axi_n && s_axi_bvalid && !s_axi_bready;
    axi_r_waiting = rst_axi_n && s_axi_rvalid && !s_axi_rready;
    axi_sampled_bresp = s_axi_bresp;
    axi_sampled_rdata = s_axi_rdata;
    axi_sampled_rresp = s_axi_rresp;
  endtask

  // Transfers of a clk_axi rising edge, then the next values
  task automatic update_axi_ports();
    axi_cycle++;
    if (rst_axi_n && axi_quiet_edges > 0) axi_quiet_edges--;
    if (axi_aw_fire || axi_w_fire || axi_ar_fire || axi_b_fire || axi_r_fire) begin
      if (!axi_polling) progress_cycle = cycle;
    end
    if (axi_b_fire) begin
      if (!axi_busy || axi_b_done || !axi_aw_done || !axi_w_done) fail("write response without an accepted write");
      axi_b_done = 1'b1;
      axi_got_bresp = axi_sampled_bresp;
    end
    if (axi_r_fire) begin
      if (!axi_busy || axi_r_done || !axi_ar_done) fail("read response without an accepted read");
      axi_r_done = 1'b1;
      axi_got_rdata = axi_sampled_rdata;
      axi_got_rresp = axi_sampled_rresp;
    end
    if (axi_aw_fire) begin
      axi_aw_cycle = axi_cycle;
      axi_aw_done = 1'b1;
      s_axi_awvalid <= 1'b0;
    end
    if (axi_w_fire) begin
      axi_w_cycle = axi_cycle;
      axi_w_done = 1'b1;
      s_axi_wvalid <= 1'b0;
    end
    if (axi_ar_fire) begin
      axi_ar_done = 1'b1;
      s_axi_arvalid <= 1'b0;
    end

    if (axi_busy && axi_aw_done && axi_w_done && axi_ar_done && axi_b_done && axi_r_done) begin
      axi_busy = 1'b0;
      axi_completed++;
      axi_done_time = $realtime;
    end

    // Second half of a skewed write
    if (axi_busy && axi_w_wait > 0) begin
      axi_w_wait--;
      if (axi_w_wait == 0) s_axi_wvalid <= 1'b1;
    end
    if (axi_busy && axi_aw_delayed) begin
      axi_aw_delayed = 1'b0;
      s_axi_awvalid <= 1'b1;
    end

    // New access
    if (axi_start && !axi_busy) begin
      axi_start = 1'b0;
      axi_busy = 1'b1;
      axi_started++;
      axi_start_cycle = cycle;
      axi_aw_done = !axi_request_write;
      axi_w_done = !axi_request_write;
      axi_b_done = !axi_request_write;
      axi_ar_done = !axi_request_read;
      axi_r_done = !axi_request_read;
      if (axi_request_write) begin
        s_axi_awaddr <= axi_request_waddr;
        s_axi_wdata <= axi_request_wdata;
        s_axi_wstrb <= axi_request_wstrb;
        if (axi_request_w_edge > 0) begin
          // W on the given clk_axi edge after AW (CUT)
          s_axi_awvalid <= 1'b1;
          axi_w_wait = axi_request_w_edge;
        end else if (axi_request_together || axi_skew == 0 || axi_request_w_edge == 0) begin
          s_axi_awvalid <= 1'b1;
          s_axi_wvalid <= 1'b1;
        end else if (axi_skew == 1) begin
          s_axi_awvalid <= 1'b1;
          axi_w_wait = 1;
        end else begin
          s_axi_wvalid <= 1'b1;
          axi_aw_delayed = 1'b1;
        end
      end
      if (axi_request_read) begin
        s_axi_araddr <= axi_request_raddr;
        s_axi_arvalid <= 1'b1;
      end
    end

    s_axi_bready <= chance(AXI_READY_PCT);
    s_axi_rready <= chance(AXI_READY_PCT);
  endtask

  // Transfers of a clk_core rising edge, then the next values
  task automatic update_core_ports();
    if (cycle - progress_cycle > STALL_CYCLES) begin
      if (expect_queue.size() > 0) $display("%0d EXPECT lines not yet seen, the next one at case line %0d", expect_queue.size(), expect_queue[0].line);
      $display("%0d quads still queued, %0d fill beats pending", frag_queue.size(), fill_queue.size());
      fail($sformatf("no progress for %0d cycles", STALL_CYCLES));
    end
    if (cycle > RUN_CYCLES) fail($sformatf("run longer than %0d cycles", RUN_CYCLES));

    if (rst_core_n && core_quiet_edges > 0) core_quiet_edges--;

    if (frag_fire) accept_quad();
    if (l2_req_fire) accept_l2_request();
    if (fill_fire) begin
      progress_cycle = cycle;
      void'(fill_queue.pop_front());
      fill_presenting = 1'b0;
      fill_gap_left = (l2_fill_gap > 0) ? int'(next_random() % (l2_fill_gap + 1)) : 0;
    end
    if (latency_open && cycle > latency_accept + LATENCY_HORIZON) close_latency();

    // The L2 slice is reset with rst_core_n and drops fill beats in flight
    if (core_reset_at_edge) begin
      fill_queue.delete();
      fill_presenting = 1'b0;
      fill_gap_left = 0;
    end

    // Quads not accepted before a core reset are withdrawn, so the traffic after it does not depend on timing;
    // the quad of a PULSE core line is held through the pulse
    if (core_reset_at_edge && !core_reset_before && frag_queue.size() > 0 && !frag_hold_through_reset) begin
      $display("RESET core: %0d queued quads withdrawn at cycle %0d", frag_queue.size(), cycle);
      frag_queue.delete();
      frag_presenting = 1'b0;
    end

    // Fill channel
    if (!fill_presenting && fill_queue.size() > 0) begin
      if (fill_gap_left > 0 && !hold_presentation) begin
        fill_gap_left--;
      end else begin
        fill_presenting = 1'b1;
        l2_fill_data <= fill_queue[0];
      end
    end
    l2_fill_valid <= fill_presenting;

    l2_req_ready <= core_reset_at_edge || hold_presentation || chance(l2_req_ready_pct);

    // Fragment link
    if (!frag_presenting && frag_queue.size() > 0) begin
      if (frag_queue[0].after_axi > 0 && !hold_presentation && !core_reset_at_edge) begin
        // QW: from the given edge after the next AXI access is presented
        frag_presenting = axi_started > frag_queue[0].axi_ticket && cycle >= axi_start_cycle + frag_queue[0].after_axi;
      end else if (frag_queue[0].kind == MEASURE_OPAQUE || frag_queue[0].kind == MEASURE_BLEND || hold_presentation || core_reset_at_edge) begin
        frag_presenting = 1'b1;
      end else if (frag_queue[0].kind == MEASURE_LATENCY) begin
        frag_presenting = cycle >= last_accept_cycle + LATENCY_HORIZON && cycle >= last_write_edge + LATENCY_QUIET;
      end else begin
        frag_presenting = !chance(frag_gap_pct);
      end
      if (frag_presenting) begin
        frag_data <= frag_queue[0].data;
        if (!core_release_noted && !core_release_presenting) begin
          core_release_presenting = 1'b1;
          core_release_late = cycle > core_release_cycle + 1;
        end
      end
    end
    frag_valid <= frag_presenting;

    // Measured streams end when the link has no quad of theirs to present
    if (stream_kind != MEASURE_NONE && !(frag_presenting && frag_queue[0].kind == stream_kind)) close_stream();
    if (frag_presenting && stream_kind == MEASURE_NONE && (frag_queue[0].kind == MEASURE_OPAQUE || frag_queue[0].kind == MEASURE_BLEND)) begin
      stream_kind = frag_queue[0].kind;
      stream_start = cycle + 1;
    end

    core_reset_before = core_reset_at_edge;

    if (clk_axi) update_axi_ports();
  endtask

  // Port processes. Verilator makes nonblocking assignments in initial blocks blocking,
  // which would race the design's flops, so the drivers run in always blocks.
  always @(negedge clk_core) begin
    sample_core_ports();
  end

  always @(posedge clk_core) begin
    cycle++;
    if (cycle >= CHECK_START_CYCLE) checks_on = 1'b1;
    update_core_ports();
  end

  // One AXI access through the master; blocks until every response is taken
  task automatic axi_access(input bit do_write, input bit [11:0] waddr, input bit [31:0] wdata, input bit [3:0] wstrb,
                            input bit do_read, input bit [11:0] raddr, input bit together, input bit polling);
    int ticket;
    int resets_at_start;
    ticket = axi_completed + 1;
    resets_at_start = core_resets;
    axi_request_write = do_write;
    axi_request_waddr = waddr;
    axi_request_wdata = wdata;
    axi_request_wstrb = wstrb;
    axi_request_read = do_read;
    axi_request_raddr = raddr;
    axi_request_together = together;
    axi_polling = polling;
    axi_start = 1'b1;
    // Before an RPULSE line the access ends on the edge that takes its response
    if (ends_on_response.exists(current_line)) wait (axi_completed == ticket);
    else while (axi_completed != ticket) @(posedge clk_core);
    if (core_resets == resets_at_start) check_sensor_busy(do_write, waddr, wdata, do_read, raddr);
  endtask

  // STATUS bit 3 rises only on a start written after it read 0; the write of
  // an access goes before its read
  task automatic check_sensor_busy(input bit do_write, input bit [11:0] waddr, input bit [31:0] wdata,
                                   input bit do_read, input bit [11:0] raddr);
    if (do_write && waddr == ADDR_SENSOR_CTRL && wdata[0] && axi_got_bresp == RESP_OKAY) sensor_idle_seen = 1'b0;
    if (do_read && raddr == ADDR_STATUS && axi_got_rresp == RESP_OKAY) begin
      if (axi_got_rdata[STATUS_SENSOR_BUSY] && sensor_idle_seen) begin
        fail($sformatf("STATUS %08h: bit 3 reads 1 after it read 0, with no start written since", axi_got_rdata));
      end
      if (!axi_got_rdata[STATUS_SENSOR_BUSY]) sensor_idle_seen = 1'b1;
    end
  endtask

  // A response field is a digit, or x where either response is allowed
  task automatic check_response_field(input string name, input bit [1:0] response, input string response_text);
    int value;
    if (response_text == "x") return;
    if (response_text.len() != 1 || $sscanf(response_text, "%d", value) != 1) fail("malformed response field");
    if (response !== value[1:0]) fail($sformatf("%s %0d, expected %s", name, response, response_text));
  endtask

  task automatic check_write_response(input string response_text);
    check_response_field("BRESP", axi_got_bresp, response_text);
  endtask

  task automatic check_read_response(input string data_text, input string response_text);
    bit [31:0] rdata;
    check_response_field("RRESP", axi_got_rresp, response_text);
    if (data_text == "xxxxxxxx") return;
    if (response_text == "x" && axi_got_rresp != RESP_OKAY) return;
    if (data_text.len() != 8 || $sscanf(data_text, "%h", rdata) != 1) fail("malformed read data field");
    if (axi_got_rdata !== rdata) fail($sformatf("RDATA %08h, expected %s", axi_got_rdata, data_text));
  endtask

  task automatic wait_queue_empty();
    while (frag_queue.size() != 0) @(posedge clk_core);
  endtask

  task automatic wait_idle();
    wait_queue_empty();
    forever begin
      axi_access(1'b0, '0, '0, '0, 1'b1, ADDR_STATUS, 1'b0, 1'b1);
      if (!axi_got_rdata[0]) break;
      repeat (IDLE_POLL_CYCLES) @(posedge clk_core);
    end
    // Once busy reads 0, every L2 request of the work has been accepted
    if (l2_req_valid !== 1'b0) fail("STATUS reads idle while an L2 request is still offered");
  endtask

  // Read STATUS back to back until bit 3 reads 0; reads answered SLVERR are
  // skipped. Bit 3 falls within 64 clk_sens cycles of a start's response or a
  // reset's release, all of which come before this line.
  task automatic wait_sensor_idle();
    realtime limit;
    limit = $realtime + SENSOR_BOUND_CYCLES * SENSOR_PERIOD_PS / 1000.0;
    forever begin
      axi_access(1'b0, '0, '0, '0, 1'b1, ADDR_STATUS, 1'b0, 1'b1);
      if (axi_got_rresp == RESP_OKAY && !axi_got_rdata[STATUS_SENSOR_BUSY]) break;
      if ($realtime > limit) fail($sformatf("STATUS bit 3 still reads 1 (rresp %0d) %0d clk_sens cycles after the line began",
                                            axi_got_rresp, SENSOR_BOUND_CYCLES));
    end
  endtask

  // Resets change a fraction of a period after an edge of their clock
  task automatic after_edge(input int domain);
    if (domain == DOMAIN_CORE) @(posedge clk_core);
    if (domain == DOMAIN_AXI) @(posedge clk_axi);
    if (domain == DOMAIN_SENS) @(posedge clk_sens);
    if (domain == DOMAIN_SENS) #(SENSOR_RESET_OFFSET_PS * 1ps);
    else #(edge_offset_ps * 1ps);
  endtask

  task automatic set_reset(input int domain, input logic level);
    after_edge(domain);
    drive_reset(domain, level);
  endtask

  // Drive a reset input now. Every release starts the check that no port of
  // the domain transfers on the first four edges after it (rst_sens_n gates
  // no port: clk_sens has none)
  task automatic drive_reset(input int domain, input logic level);
    if (domain == DOMAIN_CORE && !level) begin
      core_resets++;
      sensor_idle_seen = 1'b0;
    end
    if (domain == DOMAIN_CORE) rst_core_n = level;
    if (domain == DOMAIN_AXI) rst_axi_n = level;
    if (domain == DOMAIN_SENS) rst_sens_n = level;
    if (domain == DOMAIN_CORE && !level) l2_unchecked = 1'b0;
    if (domain == DOMAIN_CORE && level) begin
      core_release_cycle = cycle;
      core_release_noted = 1'b0;
      core_release_presenting = frag_presenting;
      core_release_late = 1'b0;
      core_quiet_edges = RELEASE_QUIET_EDGES;
    end
    if (domain == DOMAIN_AXI && level) begin
      axi_release_cycle = axi_cycle;
      axi_quiet_edges = RELEASE_QUIET_EDGES;
    end
  endtask

  function automatic logic reset_level(input int domain);
    if (domain == DOMAIN_CORE) return rst_core_n;
    if (domain == DOMAIN_AXI) return rst_axi_n;
    return rst_sens_n;
  endfunction

  task automatic wait_domain_cycles(input int domain, input int cycles);
    repeat (cycles) begin
      if (domain == DOMAIN_CORE) @(posedge clk_core);
      if (domain == DOMAIN_AXI) @(posedge clk_axi);
      if (domain == DOMAIN_SENS) @(posedge clk_sens);
      progress_cycle = cycle;
    end
  endtask

  // Assert a reset with valid held on every channel that has traffic
  task automatic assert_reset(input int domain);
    if (!reset_level(domain)) fail("reset already asserted");
    hold_presentation = 1'b1;
    repeat (2) @(posedge clk_core);
    set_reset(domain, 1'b0);
    hold_presentation = 1'b0;
  endtask

  // Core reset pulse placed against the last AXI response: it falls the edge
  // offset after the n-th clk_core rising edge after the one that took the
  // response, and rises the edge offset after the m-th rising edge it holds
  task automatic pulse_core_reset(input int after, input int cycles);
    realtime fall;
    if (!rst_core_n) fail("reset already asserted");
    if (axi_busy || axi_start) fail("RPULSE with an AXI access open");
    fall = axi_done_time + (after * period_ps + edge_offset_ps) / 1000.0;
    if ($realtime > fall) fail($sformatf("RPULSE: the line begins %0.3f ns after the time it names", $realtime - fall));
    #(fall - $realtime);
    drive_reset(DOMAIN_CORE, 1'b0);
    repeat (cycles) @(posedge clk_core);
    #(edge_offset_ps * 1ps);
    drive_reset(DOMAIN_CORE, 1'b1);
  endtask

  // AXI reset in mid-access: the access is presented before the reset and completes after it
  task automatic reset_axi(input int cycles);
    int ticket;
    bit core_in_reset;
    if (!rst_axi_n) fail("reset already asserted");
    ticket = axi_completed + 1;
    core_in_reset = !rst_core_n;
    axi_request_write = 1'b1;
    axi_request_waddr = ADDR_ID;
    axi_request_wdata = '0;
    axi_request_wstrb = 4'hF;
    axi_request_read = 1'b1;
    axi_request_raddr = ADDR_ID;
    axi_request_together = 1'b1;
    axi_polling = 1'b0;
    axi_start = 1'b1;
    wait (axi_busy);
    #(edge_offset_ps * 1ps);
    rst_axi_n = 1'b0;
    wait_domain_cycles(DOMAIN_AXI, cycles);
    set_reset(DOMAIN_AXI, 1'b1);
    while (axi_completed != ticket) @(posedge clk_core);
    // The read may wait for the write, which goes first
    if (axi_aw_cycle - axi_release_cycle > RELEASE_ACCEPT_EDGES || axi_w_cycle - axi_release_cycle > RELEASE_ACCEPT_EDGES) begin
      fail($sformatf("the write held through the AXI reset was accepted on edges %0d and %0d (AW, W) after the release",
                     axi_aw_cycle - axi_release_cycle, axi_w_cycle - axi_release_cycle));
    end
    check_write_response(core_in_reset ? "2" : "0");
    check_read_response(core_in_reset ? "00000000" : "524f5001", core_in_reset ? "2" : "0");
  endtask

  function automatic int domain_period_ps(input int domain);
    if (domain == DOMAIN_CORE) return period_ps;
    if (domain == DOMAIN_AXI) return 2 * period_ps;
    return SENSOR_PERIOD_PS;
  endfunction

  // A reset pulse that holds no rising edge of its clock: it falls offset_ps
  // after the edge just passed and rises width_ps later
  task automatic pulse_reset(input int domain, input int offset_ps, input int width_ps);
    #(offset_ps * 1ps);
    drive_reset(domain, 1'b0);
    #(width_ps * 1ps);
    drive_reset(domain, 1'b1);
  endtask

  // PULSE <domain> <offset ps> <width ps> [traffic]: a reset pulse that holds
  // no rising edge of the domain's clock, after the next rising edge or after
  // the edge on which the held traffic is presented. Its release is checked
  // as every other: no port transfers on the first four edges after it.
  //
  // PULSE core with a quad: the quad is presented on the clk_core edge that
  // the offset counts from, held through the pulse and never withdrawn
  task automatic pulse_core_with_quad(input bit [303:0] quad, input int offset_ps, input int width_ps);
    quad_entry_t entry;
    if (frag_queue.size() != 0) fail("PULSE core with a quad while quads are queued");
    entry.data = quad;
    entry.kind = MEASURE_NONE;
    entry.line = current_line;
    entry.after_axi = 0;
    entry.axi_ticket = 0;
    hold_presentation = 1'b1;
    frag_hold_through_reset = 1'b1;
    frag_queue.push_back(entry);
    wait (frag_presenting);
    hold_presentation = 1'b0;
    pulse_reset(DOMAIN_CORE, offset_ps, width_ps);
  endtask

  // PULSE axi with a write: AW and W are presented together on the clk_axi
  // edge that the offset counts from and held through the pulse
  task automatic pulse_axi_with_write(input bit [11:0] waddr, input bit [31:0] wdata, input bit [3:0] wstrb,
                                      input string response_text, input int offset_ps, input int width_ps);
    int ticket;
    if (axi_busy || axi_start) fail("PULSE axi while an AXI access is open");
    ticket = axi_completed + 1;
    axi_request_write = 1'b1;
    axi_request_waddr = waddr;
    axi_request_wdata = wdata;
    axi_request_wstrb = wstrb;
    axi_request_read = 1'b0;
    axi_request_together = 1'b1;
    axi_polling = 1'b0;
    axi_start = 1'b1;
    wait (axi_busy);
    pulse_reset(DOMAIN_AXI, offset_ps, width_ps);
    while (axi_completed != ticket) @(posedge clk_core);
    if (axi_aw_cycle - axi_release_cycle > RELEASE_ACCEPT_EDGES || axi_w_cycle - axi_release_cycle > RELEASE_ACCEPT_EDGES) begin
      fail($sformatf("the write held through the AXI reset pulse was accepted on edges %0d and %0d (AW, W) after the release",
                     axi_aw_cycle - axi_release_cycle, axi_w_cycle - axi_release_cycle));
    end
    check_write_response(response_text);
  endtask

  task automatic run_pulse(input string text);
    string name;
    string field0;
    string field1;
    string field2;
    string field3;
    int fields;
    int domain;
    int offset_ps;
    int width_ps;
    bit [303:0] quad;
    bit [11:0] waddr;
    bit [31:0] wdata;
    bit [3:0] wstrb;
    // Fields after the word PULSE (Verilator's $sscanf gives -1 when the text ends before the format)
    fields = word_count(text) - 1;
    if (fields == 3) check_fields($sscanf(text, "PULSE %s %d %d", name, offset_ps, width_ps), 3);
    else if (fields == 4) check_fields($sscanf(text, "PULSE %s %d %d %s", name, offset_ps, width_ps, field0), 4);
    else if (fields == 7) check_fields($sscanf(text, "PULSE %s %d %d %s %s %s %s", name, offset_ps, width_ps, field0, field1, field2, field3), 7);
    else fail("malformed line");
    domain = domain_of(name);
    if (domain < 0 || offset_ps < 1 || width_ps < 1) fail("malformed line");
    if (offset_ps + width_ps >= domain_period_ps(domain)) fail("malformed line: the pulse holds a rising edge of its clock");
    if (!reset_level(domain)) fail("reset already asserted");
    if (domain == DOMAIN_CORE && fields == 4) begin
      if (field0.len() != 76) fail("malformed line");
      check_fields($sscanf(field0, "%h", quad), 1);
      pulse_core_with_quad(quad, offset_ps, width_ps);
    end else if (domain == DOMAIN_AXI && fields == 7) begin
      check_fields($sscanf(field0, "%h", waddr), 1);
      check_fields($sscanf(field1, "%h", wdata), 1);
      check_fields($sscanf(field2, "%h", wstrb), 1);
      pulse_axi_with_write(waddr, wdata, wstrb, field3, offset_ps, width_ps);
    end else if (fields == 3) begin
      if (domain == DOMAIN_CORE) @(posedge clk_core);
      if (domain == DOMAIN_AXI) @(posedge clk_axi);
      if (domain == DOMAIN_SENS) @(posedge clk_sens);
      pulse_reset(domain, offset_ps, width_ps);
    end else begin
      fail("malformed line");
    end
    // The line ends after the fourth edge after the release, so that a port
    // that transfers early fails on this line
    while (core_quiet_edges > 0 || axi_quiet_edges > 0) @(posedge clk_core);
  endtask

  // CUT: a core reset during the AXI access of the next line. The access's
  // AW (and AR) are presented on clk_axi edge E0 and W on the cut_w_edge-th
  // clk_axi edge after it; rst_core_n falls cut_offset_ps after the
  // cut_fall_edge-th clk_core edge after E0 and rises cut_offset_ps after the
  // cut_low_cycles-th clk_core edge after that. The access must be in
  // progress (AW taken) when the reset falls.
  task automatic cut_core_reset();
    wait (axi_busy);
    repeat (cut_fall_edge) @(posedge clk_core);
    #(cut_offset_ps * 1ps);
    if (!axi_aw_done) fail("CUT: AW not yet taken when rst_core_n falls");
    $display("CUT: rst_core_n falls at clk_core cycle %0d with AW %0d W %0d AR %0d taken, low for %0d cycles",
             cycle, axi_aw_done, axi_w_done, axi_request_read && axi_ar_done, cut_low_cycles);
    drive_reset(DOMAIN_CORE, 1'b0);
    repeat (cut_low_cycles) @(posedge clk_core);
    #(cut_offset_ps * 1ps);
    drive_reset(DOMAIN_CORE, 1'b1);
    cut_running = 1'b0;
  endtask

  task automatic start_cut();
    if (!cut_armed) return;
    if (!rst_core_n) fail("CUT while rst_core_n is asserted");
    cut_armed = 1'b0;
    cut_running = 1'b1;
    axi_request_w_edge = cut_w_edge;
    fork
      cut_core_reset();
    join_none
  endtask

  task automatic finish_cut(input bit was_cut);
    if (!was_cut) return;
    axi_request_w_edge = -1;
    wait (!cut_running);
    if (axi_request_read) $display("CUT: BRESP %0d, RRESP %0d", axi_got_bresp, axi_got_rresp);
    else $display("CUT: BRESP %0d", axi_got_bresp);
  endtask

  function automatic int domain_of(input string name);
    if (name == "core") return DOMAIN_CORE;
    if (name == "axi") return DOMAIN_AXI;
    if (name == "sens") return DOMAIN_SENS;
    return -1;
  endfunction

  // Line without its comment, line end and trailing spaces
  function automatic string clean_line(input string text);
    int length;
    length = text.len();
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "#") begin
        length = i;
        break;
      end
    end
    while (length > 0 && (text[length - 1] == " " || text[length - 1] == "\n" || text[length - 1] == "\r" || text[length - 1] == "\t")) length--;
    return (length == 0) ? "" : text.substr(0, length - 1);
  endfunction

  function automatic int word_count(input string text);
    int count;
    count = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != " " && (i == 0 || text[i - 1] == " ")) count++;
    end
    return count;
  endfunction

  function automatic string first_word(input string text);
    string word;
    word = "";
    void'($sscanf(text, "%s", word));
    return word;
  endfunction

  task automatic check_fields(input int found, input int wanted);
    if (found != wanted) fail("malformed line");
  endtask

  task automatic check_length(input string text, input int wanted);
    if (text.len() != wanted) fail($sformatf("malformed line: %0d characters, expected %0d", text.len(), wanted));
  endtask

  // Settings take effect from their line on
  task automatic apply_setting(input string text);
    string key;
    int value;
    check_fields($sscanf(text, "CFG %s %d", key, value), 2);
    if (key == "l2_req_ready_pct") l2_req_ready_pct = value;
    else if (key == "l2_fill_gap") l2_fill_gap = value;
    else if (key == "frag_gap_pct") frag_gap_pct = value;
    else if (key == "axi_skew") axi_skew = value;
    else if (key == "seed") random_state = (value == 0) ? 32'h1 : value;
    else fail($sformatf("unknown CFG key %s", key));
  endtask

  // First pass: syntax, initial L2 memory and expected requests
  task automatic read_settings(input int file);
    string text;
    string word;
    string key;
    int value;
    int write_flag;
    bit [31:0] addr;
    bit [255:0] data;
    expect_entry_t entry;
    int last_idle_line;
    int last_line;
    last_idle_line = 0;
    last_line = 0;
    current_line = 0;
    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) == 0) break;
      current_line++;
      text = clean_line(text);
      current_text = text;
      if (text == "") continue;
      word = first_word(text);
      if (word == "RPULSE") ends_on_response[last_line] = 1'b1;
      last_line = current_line;
      if (word == "CFG") begin
        apply_setting(text);
      end else if (word == "L2") begin
        check_length(text, 76);
        check_fields($sscanf(text, "L2 %h %h", addr, data), 2);
        l2_memory[addr] = data;
      end else if (word == "EXPECT") begin
        check_length(text, 82);
        check_fields($sscanf(text, "EXPECT %d %h %h", write_flag, addr, data), 3);
        entry.write = write_flag[0];
        entry.addr = addr;
        entry.data = data;
        entry.line = current_line;
        expect_queue.push_back(entry);
      end else if (word == "Q") begin
        check_length(text, 78);
      end else if (word == "QW") begin
        check_fields($sscanf(text, "QW %d %s", value, key), 2);
        if (value < 1 || key.len() != 76) fail("malformed line");
      end else if (word == "IDLE") begin
        last_idle_line = current_line;
      end else if ((word == "RESET" || word == "RHOLD" || word == "RPULSE") && $sscanf(text, "%s %s", word, key) == 2 && key == "core") begin
        unchecked_after_line[last_idle_line] = 1'b1;
      end else if (word != "WAITQ" && word != "IDLE" && word != "W" && word != "R" && word != "WR"
                   && word != "RESET" && word != "RHOLD" && word != "RRELEASE" && word != "TEMP" && word != "ALARM"
                   && word != "WAIT" && word != "MEASURE" && word != "SIDLE" && word != "PULSE" && word != "CUT") begin
        fail($sformatf("unknown line %s", word));
      end
    end
  endtask

  // Second pass: traffic, in order
  task automatic run_line(input string text);
    string word;
    string name;
    string data_text;
    int value;
    int cycles;
    string response_text;
    string read_response_text;
    bit [11:0] waddr;
    bit [31:0] wdata;
    bit [3:0] wstrb;
    bit [11:0] raddr;
    bit [303:0] quad;
    bit was_cut;
    quad_entry_t entry;
    word = first_word(text);
    if (cut_armed && word != "W" && word != "WR") fail("a CUT line must be followed by a W or WR line");
    case (word)
      "CFG": apply_setting(text);
      "Q": begin
        check_length(text, 78);
        check_fields($sscanf(text, "Q %h", quad), 1);
        entry.data = quad;
        entry.kind = measure_kind;
        entry.line = current_line;
        entry.after_axi = 0;
        entry.axi_ticket = 0;
        frag_queue.push_back(entry);
      end
      "QW": begin
        check_fields($sscanf(text, "QW %d %h", value, quad), 2);
        if (value < 1) fail("malformed line");
        entry.data = quad;
        entry.kind = measure_kind;
        entry.line = current_line;
        entry.after_axi = value;
        entry.axi_ticket = axi_started;
        frag_queue.push_back(entry);
      end
      "WAITQ": wait_queue_empty();
      "IDLE": begin
        wait_idle();
        measure_kind = MEASURE_NONE;
        if (unchecked_after_line.exists(current_line)) l2_unchecked = 1'b1;
      end
      "W": begin
        check_fields($sscanf(text, "W %h %h %h %s", waddr, wdata, wstrb, response_text), 4);
        was_cut = cut_armed;
        start_cut();
        axi_access(1'b1, waddr, wdata, wstrb, 1'b0, '0, 1'b0, 1'b0);
        finish_cut(was_cut);
        check_write_response(response_text);
      end
      "R": begin
        check_fields($sscanf(text, "R %h %s %s", raddr, data_text, read_response_text), 3);
        axi_access(1'b0, '0, '0, '0, 1'b1, raddr, 1'b0, 1'b0);
        check_read_response(data_text, read_response_text);
      end
      "WR": begin
        check_fields($sscanf(text, "WR %h %h %h %s %h %s %s", waddr, wdata, wstrb, response_text, raddr, data_text, read_response_text), 7);
        was_cut = cut_armed;
        start_cut();
        axi_access(1'b1, waddr, wdata, wstrb, 1'b1, raddr, 1'b1, 1'b0);
        finish_cut(was_cut);
        check_write_response(response_text);
        check_read_response(data_text, read_response_text);
      end
      "RESET": begin
        check_fields($sscanf(text, "RESET %s %d", name, value), 2);
        if (domain_of(name) < 0 || value < 1) fail("malformed line");
        if (domain_of(name) == DOMAIN_AXI) begin
          reset_axi(value);
        end else begin
          assert_reset(domain_of(name));
          wait_domain_cycles(domain_of(name), value);
          set_reset(domain_of(name), 1'b1);
        end
      end
      "RPULSE": begin
        check_fields($sscanf(text, "RPULSE %s %d %d", name, value, cycles), 3);
        if (name != "core" || value < 0 || cycles < 1) fail("malformed line");
        pulse_core_reset(value, cycles);
      end
      "SIDLE": wait_sensor_idle();
      "PULSE": run_pulse(text);
      "CUT": begin
        check_fields($sscanf(text, "CUT %d %d %d %d", cut_w_edge, cut_fall_edge, cut_offset_ps, cut_low_cycles), 4);
        if (cut_w_edge < 0 || cut_fall_edge < 0 || cut_offset_ps < 1 || cut_offset_ps >= period_ps || cut_low_cycles < 1) begin
          fail("malformed line");
        end
        cut_armed = 1'b1;
      end
      "RHOLD": begin
        check_fields($sscanf(text, "RHOLD %s", name), 1);
        if (domain_of(name) < 0) fail("malformed line");
        assert_reset(domain_of(name));
      end
      "RRELEASE": begin
        check_fields($sscanf(text, "RRELEASE %s", name), 1);
        if (domain_of(name) < 0) fail("malformed line");
        if (reset_level(domain_of(name))) fail("reset not asserted");
        set_reset(domain_of(name), 1'b1);
      end
      "TEMP": begin
        check_fields($sscanf(text, "TEMP %h", value), 1);
        therm_sensor_env_pkg::temperature_code = value[9:0];
      end
      "ALARM": begin
        check_fields($sscanf(text, "ALARM %d", value), 1);
        therm_sensor_env_pkg::alarm_level = value[0];
      end
      "WAIT": begin
        check_fields($sscanf(text, "WAIT %d", value), 1);
        wait_domain_cycles(DOMAIN_CORE, value);
      end
      "MEASURE": begin
        check_fields($sscanf(text, "MEASURE %s", name), 1);
        if (name == "opaque_window") measure_kind = MEASURE_OPAQUE;
        else if (name == "blend_rate") measure_kind = MEASURE_BLEND;
        else if (name == "latency") measure_kind = MEASURE_LATENCY;
        else if (name == "none") measure_kind = MEASURE_NONE;
        else fail($sformatf("unknown measurement %s", name));
        opaque_requested |= measure_kind == MEASURE_OPAQUE;
        blend_requested |= measure_kind == MEASURE_BLEND;
        latency_requested |= measure_kind == MEASURE_LATENCY;
      end
      default: begin
      end
    endcase
  endtask

  task automatic run_case();
    int file;
    string text;

    file = $fopen(case_path, "r");
    if (file == 0) fail($sformatf("cannot open %s", case_path));
    read_settings(file);
    $fclose(file);

    // Settings of the first pass were only checked
    l2_req_ready_pct = 100;
    l2_fill_gap = 0;
    frag_gap_pct = 0;
    axi_skew = 0;
    random_state = 32'h1;

    // Power-on reset of every domain
    current_line = 0;
    current_text = "(power-on reset)";
    #(edge_offset_ps * 1ps);
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_sens_n = 1'b0;
    wait_domain_cycles(DOMAIN_SENS, 4);
    set_reset(DOMAIN_SENS, 1'b1);
    set_reset(DOMAIN_AXI, 1'b1);
    set_reset(DOMAIN_CORE, 1'b1);
    core_release_noted = 1'b1;
    repeat (8) @(posedge clk_core);

    file = $fopen(case_path, "r");
    if (file == 0) fail($sformatf("cannot open %s", case_path));
    current_line = 0;
    if (unchecked_after_line.exists(0)) l2_unchecked = 1'b1;
    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) == 0) break;
      current_line++;
      text = clean_line(text);
      current_text = text;
      progress_cycle = cycle;
      if (text != "") run_line(text);
    end
    $fclose(file);
    current_text = "(end of case)";
    if (cut_armed) fail("a CUT line must be followed by a W or WR line");

    // Drain
    measure_kind = MEASURE_NONE;
    wait_queue_empty();
    while ((expect_queue.size() != 0 || fill_queue.size() != 0) && cycle - progress_cycle < END_WAIT_CYCLES) @(posedge clk_core);
    if (expect_queue.size() != 0) fail($sformatf("%0d EXPECT lines never matched, the first at case line %0d", expect_queue.size(), expect_queue[0].line));
    if (fill_queue.size() != 0) fail($sformatf("%0d fill beats never taken", fill_queue.size()));
    repeat (END_DRAIN_CYCLES) @(posedge clk_core);
    if (axi_busy || axi_start) fail("AXI access still open at the end");
    if (stream_kind != MEASURE_NONE) close_stream();
    if (latency_open) close_latency();
    if (rst_core_n !== 1'b1 || rst_axi_n !== 1'b1 || rst_sens_n !== 1'b1) fail("a reset is still held at the end");

    if (opaque_requested && opaque_streams == 0) fail("MEASURE opaque_window: no stream spans a whole window");
    if (blend_requested && blend_streams == 0) fail("MEASURE blend_rate: no stream long enough");
    if (latency_requested && latency_quads == 0) fail("MEASURE latency: no quad measured");

    // Figures
    $display("bench: %0d quads accepted, %0d L2 requests matched, %0d unchecked before a core reset, %0d cycles",
             quads_accepted, expects_matched, unchecked_requests, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (opaque_streams > 0) $display("FIGURE opaque_quads_per_kcycle %0d", opaque_min);
    if (blend_streams > 0) begin
      $display("FIGURE blend_cycles_per_kquad %0d", blend_cycles_per_kquad);
      // The lane count is the design's own setting; the goal multiplies it by the measured rate
      $display("FIGURE blend_lanes %0d", rop_pkg::BLEND_LANES);
    end
    if (latency_quads > 0) begin
      $display("MEASURE latency: %0d quads, %0d of them blended", latency_quads, latency_blended_quads);
      $display("FIGURE hit_latency_cycles %0d", latency_max);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    real period_ns;
    clk_core = 1'b0;
    clk_axi = 1'b0;
    clk_sens = 1'b0;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_sens_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    frag_valid = 1'b0;
    frag_data = '0;
    l2_req_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    seen_write_count = rop_sram_probe_pkg::write_count;

    period_ns = 0.909;
    if (!$value$plusargs("period_ns=%f", period_ns)) $display("bench: no +period_ns, using %0.3f ns", period_ns);
    period_ps = int'(period_ns * 1000.0);
    edge_offset_ps = period_ps * 3 / 10;
    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME");
    case_path = {"tests/cases/", test_name, ".case"};
    $display("bench: case %s, clk_core period %0d ps", case_path, period_ps);

    fork
      run_core_clocks();
      run_sensor_clock();
      run_case();
    join_none
  end

endmodule
