// Reset and clock crossing checks of csir_top
module reset_ports_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import csir_pkg::*;

  localparam int READOUT_BEATS = 160;
  localparam int SLOTS = 24;
  localparam int FILLS = 4;
  localparam int READOUT_SLOT = 3;
  localparam int SECOND_SLOT = 4;
  localparam int PASS_CUT_CYCLES = 400;
  localparam int LONG_RESET_CYCLES = 30;
  localparam int HEADER_WAIT = 4000;
  localparam int ROW_WAIT = 6000;
  localparam int READOUT_WAIT = 3000;
  localparam int READY_POLLS = 100;
  localparam int APB_WAIT = 64;
  localparam int ENABLE_WAIT = 300;
  localparam int FIGURE_BURSTS = 200;
  localparam int FIGURE_RESETS = 40;
  localparam int FIGURE_DROPS = 80;
  localparam int CYCLE_LIMIT = 4_000_000;
  localparam int SHOWN_VIOLATIONS = 3;
  localparam real APB_PERIOD = 10.0;
  localparam real APB_START = 2.137;
  localparam real SWEEP_SPAN = 40.0;
  localparam real APB_SHORT_RESET = 3.0;
  localparam int APB_LONG_RESET_CYCLES = 8;
  localparam real RELEASE_FIRST = -2.0;
  localparam real RELEASE_LAST = 2.0;
  localparam real RELEASE_STEP = 0.1;
  localparam real PULSE_SHIFT_FIRST = 0.5;
  localparam real PULSE_SHIFT_LAST = 3.5;
  localparam real PULSE_SHIFT_STEP = 1.0;
  localparam real PULSE_DELAY_FIRST = 0.0;
  localparam real PULSE_DELAY_LAST = 8.0;
  localparam real PULSE_DELAY_STEP = 0.5;
  localparam real CALL_SHIFT_FIRST = -1.0;
  localparam real CALL_SHIFT_LAST = 3.0;
  localparam real CALL_SHIFT_STEP = 0.1;
  localparam int CALL_WAIT = 200;

  // Rising edges of core_clk after core_rst_n falls from which the flags are
  // low, as the layout is timed. A beat that moves before is lost.
  localparam int FLAGS_CLEAR_EDGE = 3;
  localparam int METRIC_CLEAR_EDGE = 4;

  // The core leaves reset no earlier than this rising edge of core_clk after
  // core_rst_n rises, counting the synchronizer's first sample as edge 1
  localparam int LEAVE_RESET_EDGE = 18;

  // ERRORS may lag the core's count by this long, and reads 0 this long
  // after an APB reset. The figures show a lag of 6 APB cycles at most.
  localparam real ERRORS_WINDOW = 120.0;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_UNITS = 8'h04;
  localparam logic [7:0] ADDR_K0 = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_ERRORS = 8'h10;
  localparam logic [31:0] RESET_CTRL = 32'd1;
  localparam logic [31:0] RESET_UNITS = 32'd40;
  localparam logic [31:0] RESET_K0 = 32'd24;

  // Places of the vector files in the word store
  localparam int READOUT_FIRST = 0;
  localparam int READOUT_FIRST_ROW = 64;
  localparam int READOUT_SECOND = 128;
  localparam int READOUT_SECOND_ROW = 192;
  localparam int ENABLE_VECTORS = 256;
  localparam int ONE_BEAT = 320;
  localparam int BRINGUP = 384;
  localparam int PASS_REPORTS = 640;
  localparam int PASS_ROWS = 1664;
  localparam int RELEASE_VECTORS = 3072;
  localparam int RACE_VECTORS = 3200;
  localparam int WORDS = 3712;
  localparam int PRECODER_FIRST = 0;
  localparam int PRECODER_SECOND = READOUT_BEATS;
  localparam int PRECODER_EMPTY = 2 * READOUT_BEATS;
  localparam int PRECODER_PASS = 3 * READOUT_BEATS;
  localparam int PRECODERS = PRECODER_PASS + FILLS * SLOTS * READOUT_BEATS;

  // Rules of the interface specification and the integration guide
  localparam string RULE_QUIET = {"interface specification, Resets: a core reset drops any readout in progress, so ",
                                  "precoder_tvalid is low from the third rising edge until a new request is accepted"};
  localparam string RULE_CLEARED = "interface specification, Resets: a core reset alone clears every slot";
  localparam string RULE_ROWS = {"interface specification, Resets: a core reset drops any report and metric row in ",
                                 "progress, and the rows after it are those of the reports given after it"};
  localparam string RULE_READOUT = {"interface specification, Readout stream: 160 beats of the resident precoder, ",
                                    "zeros for a slot that is not resident"};
  localparam string RULE_REPLAY_WAIT = {"interface specification, Resets: once the core leaves reset, its ports stay not ",
                                        "ready until the replay of the APB registers has arrived"};
  localparam string RULE_REPLAY_WRITES = {"interface specification, Resets: the replay carries every APB write completed ",
                                          "before the core left reset"};
  localparam string RULE_ENABLE = {"interface specification, APB registers: reports are admitted only while ",
                                   "CTRL.ENABLE is 1 in the core"};
  localparam string RULE_ACCEPT = {"interface specification, Acceptance of a report: report_tready rises for a ",
                                   "header once every condition holds"};
  localparam string RULE_IDLE = {"interface specification, Readout stream: request_tready is high whenever the core ",
                                 "is out of reset, its configuration has been replayed, and no readout is waiting"};
  localparam string RULE_CORE_READY = {"interface specification, APB registers: STATUS.CORE_READY is 1 once the core ",
                                       "is out of reset and has its configuration"};
  localparam string RULE_SYNCED = {"interface specification, APB registers: STATUS.CONFIG_SYNCED is 1 only once every ",
                                   "APB write has reached the core"};
  localparam string RULE_RECOVERY = {"interface specification, Resets: after either reset every register is replayed ",
                                     "to the core and STATUS reads CORE_READY and CONFIG_SYNCED"};
  localparam string RULE_ERRORS = {"interface specification, APB registers: ERRORS counts the reports dropped since ",
                                   "the core reset"};
  localparam string RULE_ERRORS_READ = {"interface specification, APB registers: ERRORS returns a count that the core ",
                                        "held, never a mix of two"};
  localparam string RULE_REPLAY_APB = {"integration guide, Clocks and resets: the replay data stay stable while the APB ",
                                       "side waits for the acknowledge"};
  localparam string RULE_REPLAY_CORE = {"integration guide, Clocks and resets: the replay data stay stable while the core ",
                                        "side has a request to take"};
  localparam string RULE_ERRORS_CORE = {"integration guide, Clocks and resets: the held error count stays stable while the ",
                                        "core side waits for the acknowledge"};
  localparam string RULE_ERRORS_APB = {"integration guide, Clocks and resets: the held error count stays stable while the ",
                                       "APB side has a request to take"};
  localparam string RULE_KNOWN = {"interface specification, Resets: tvalid, tready and the APB outputs are known once ",
                                  "their domain has been reset"};
  localparam string RULE_PLACEMENT = {"testbench: the replay of the second UNITS value starts at the edge at which ",
                                      "the third write completes"};
  localparam string RULE_APB_AFTER_RELEASE = {"interface specification, Resets: the first report after a core reset ",
                                              "uses the values written before the core left reset, or the reset values ",
                                              "once an APB reset has followed"};
  localparam string RULE_APB_RESET = {"interface specification, Resets: an APB reset returns the registers to their ",
                                      "reset values"};
  localparam string RULE_RACE_PLACEMENT = {"testbench: the sample of the core's call is raised at a known APB edge, the ",
                                           "write completes at the edge that the scenario needs, and a late synchronizer ",
                                           "is late at least once"};
  localparam string RULE_PORTS_LOW = {"interface specification, Resets: report_tready, request_tready and ",
                                      "precoder_tvalid are low from the third rising edge of core_clk after core_rst_n ",
                                      "falls, metric_tvalid from the fourth"};

  // Clocks and resets, both resets low from power-up
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  real period_ns = 0.8138;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // Start the APB clock at a phase unrelated to the core clock
  initial begin
    #(APB_START);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0) apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // Ports
  logic [63:0] report_tdata = '0;
  logic report_tlast = 1'b0;
  logic report_tvalid = 1'b0;
  logic report_tready;
  logic [7:0] request_tdata = '0;
  logic request_tvalid = 1'b0;
  logic request_tready;
  logic [127:0] precoder_tdata;
  logic precoder_tlast;
  logic precoder_tvalid;
  logic precoder_hold = 1'b0;
  logic [63:0] metric_tdata;
  logic metric_tlast;
  logic metric_tvalid;
  logic metric_hold = 1'b0;
  logic [7:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  wire precoder_tready = !precoder_hold;
  wire metric_tready = !metric_hold;

  csir_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .report_tdata    (report_tdata),
    .report_tkeep    (8'hFF),
    .report_tlast    (report_tlast),
    .report_tvalid   (report_tvalid),
    .report_tready   (report_tready),
    .request_tdata   (request_tdata),
    .request_tvalid  (request_tvalid),
    .request_tready  (request_tready),
    .precoder_tdata  (precoder_tdata),
    .precoder_tlast  (precoder_tlast),
    .precoder_tvalid (precoder_tvalid),
    .precoder_tready (precoder_tready),
    .metric_tdata    (metric_tdata),
    .metric_tlast    (metric_tlast),
    .metric_tvalid   (metric_tvalid),
    .metric_tready   (metric_tready),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // Crossing internals, the only hierarchical references of the testbench
  // apart from the late synchronizer's count in the late run.
  // The replay data are 13 bits wide in older revisions, zero-extended here.
  wire        replay_request      = dut.u_config_crossing.replay_request;
  wire        replay_ack_sync     = dut.u_config_crossing.replay_ack_sync;
  wire        replay_request_sync = dut.u_config_crossing.replay_request_sync;
  wire        replay_ack          = dut.u_config_crossing.replay_ack;
  wire [13:0] replay_data         = dut.u_config_crossing.replay_data;
  wire        errors_request      = dut.u_config_crossing.errors_request;
  wire        errors_ack_sync     = dut.u_config_crossing.errors_ack_sync;
  wire        errors_request_sync = dut.u_config_crossing.errors_request_sync;
  wire        errors_ack          = dut.u_config_crossing.errors_ack;
  wire [15:0] errors_held         = dut.u_config_crossing.errors_held;
  wire [15:0] core_errors         = dut.u_config_crossing.core_errors;
  wire [15:0] apb_errors          = dut.u_config_crossing.apb_errors;
  wire        core_ready          = dut.u_config_crossing.core_ready;
  wire        apb_core_ready      = dut.u_config_crossing.apb_core_ready;
  wire [12:0] core_config         = {dut.u_config_crossing.core_enable, dut.u_config_crossing.core_units,
                                     dut.u_config_crossing.core_k0};
  wire        replay_want         = dut.u_config_crossing.replay_want;

  // Vectors from the reference model
  logic [63:0] words [WORDS];
  logic [127:0] precoders [PRECODERS];

  // Run state
  string run_name = "unnamed";
  int seed = 1;
  real sweep_step = 0.5;
  int cycle = 0;
  realtime last_edge_time = 0.0;
  string scenario = "power-up";
  int checks = 0;
  int failures = 0;
  int scenario_failures = 0;
  string failed_scenarios [$];
  int violations [string];

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // APB registers as written, back at their reset values after an APB reset
  logic [31:0] expected_ctrl = RESET_CTRL;
  logic [31:0] expected_units = RESET_UNITS;
  logic [31:0] expected_k0 = RESET_K0;
  realtime apb_reset_end = -1.0e9;

  always @(negedge apb_rst_n) begin
    expected_ctrl = RESET_CTRL;
    expected_units = RESET_UNITS;
    expected_k0 = RESET_K0;
  end

  always @(posedge apb_rst_n)
    apb_reset_end = $realtime;

  function automatic logic [12:0] expected_config();
    return {expected_ctrl[0], expected_units[5:0], expected_k0[5:0]};
  endfunction

  // Core reset bookkeeping: the edges after a fall are counted from fall_cycle,
  // which the k-th of them reads as fall_cycle + k - 1
  int fall_cycle = 0;
  bit core_watch = 1'b0;
  bit apb_watch = 1'b0;
  bit precoder_quiet = 1'b1;
  int stray_cycles = 0;
  int headers_since_reset = 0;
  realtime release_time = 0.0;
  int release_cycle = 0;
  int report_ready_cycle = -1;
  realtime report_ready_time = 0.0;
  int request_ready_cycle = -1;
  realtime request_ready_time = 0.0;

  always @(negedge core_rst_n) begin
    fall_cycle = cycle;
    precoder_quiet = 1'b1;
    stray_cycles = 0;
    headers_since_reset = 0;
  end

  always @(posedge core_rst_n) begin
    core_watch = 1'b1;
    release_time = $realtime;
    release_cycle = cycle;
    report_ready_cycle = -1;
    request_ready_cycle = -1;
  end

  always @(posedge apb_rst_n)
    apb_watch = 1'b1;

  // Pin events
  bit in_report = 1'b0;
  int headers = 0;
  int header_cycle = -1;
  realtime header_time = 0.0;
  logic [63:0] metric_seen [$];
  logic [63:0] metric_expected [$];
  int rows_ended = 0;
  logic [127:0] precoder_seen [$];
  int readout_ends = 0;

  // Reporting

  function automatic void check(bit ok, string what, string rule);
    checks++;
    if (ok) begin
      $display("  pass: %s", what);
    end else begin
      failures++;
      scenario_failures++;
      $display("  FAIL %s cycle %0d: %s", scenario, cycle, what);
      $display("       rule (%s)", rule);
    end
  endfunction

  // Count a rule broken in some cycle, and show the first few
  function automatic void violation(string what, string rule);
    if (!violations.exists(rule))
      violations[rule] = 0;
    violations[rule]++;
    if (violations[rule] <= SHOWN_VIOLATIONS)
      $display("  FAIL %s cycle %0d: %s", scenario, cycle, what);
  endfunction

  function automatic int broken(string rule);
    if (!violations.exists(rule))
      return 0;
    return violations[rule];
  endfunction

  function automatic void note(string text);
    $display("  cycle %0d: %s", cycle, text);
  endfunction

  // Rising edges of apb_clk in (from, to]
  function automatic int apb_edges(realtime from, realtime to);
    return int'($floor((to - APB_START) / APB_PERIOD + 1.0e-6)) - int'($floor((from - APB_START) / APB_PERIOD + 1.0e-6));
  endfunction

  // Monitor of the core ports, on the values before each edge
  always @(posedge core_clk) begin
    if (core_watch) begin
      if ($isunknown({report_tready, request_tready, precoder_tvalid, metric_tvalid, scan_out}))
        violation($sformatf("unknown port: report_tready %b, request_tready %b, precoder_tvalid %b, metric_tvalid %b",
                            report_tready, request_tready, precoder_tvalid, metric_tvalid), RULE_KNOWN);
      if (precoder_tvalid === 1'b1 && $isunknown({precoder_tlast, precoder_tdata}))
        violation("precoder beat with unknown bits", RULE_KNOWN);
      if (metric_tvalid === 1'b1 && $isunknown({metric_tlast, metric_tdata}))
        violation("metric beat with unknown bits", RULE_KNOWN);

      // Nothing leaves on the precoder stream once the flags have cleared
      if (precoder_quiet && cycle >= fall_cycle + FLAGS_CLEAR_EDGE && precoder_tvalid !== 1'b0) begin
        stray_cycles++;
        violation($sformatf("precoder_tvalid is %b at rising edge %0d after core_rst_n fell, with no request since",
                            precoder_tvalid, cycle - fall_cycle + 1), RULE_QUIET);
      end

      // First rise of each input stream's tready after a release
      if (report_ready_cycle < 0 && report_tready === 1'b1) begin
        report_ready_cycle = cycle;
        report_ready_time = last_edge_time;
      end
      if (request_ready_cycle < 0 && request_tready === 1'b1) begin
        request_ready_cycle = cycle;
        request_ready_time = last_edge_time;
      end

      // Report beats
      if (report_tvalid && report_tready === 1'b1) begin
        if (!in_report) begin
          headers++;
          header_cycle = cycle;
          header_time = $realtime;
          if (cycle >= fall_cycle + FLAGS_CLEAR_EDGE)
            headers_since_reset++;
        end
        in_report = !report_tlast;
      end

      // Requests
      if (request_tvalid && request_tready === 1'b1 && cycle >= fall_cycle + FLAGS_CLEAR_EDGE)
        precoder_quiet = 1'b0;

      // Precoder and metric beats
      if (precoder_tvalid === 1'b1 && precoder_tready) begin
        precoder_seen.push_back(precoder_tdata);
        if (precoder_tlast === 1'b1)
          readout_ends++;
      end
      if (metric_tvalid === 1'b1 && metric_tready) begin
        metric_seen.push_back(metric_tdata);
        if (metric_tlast === 1'b1)
          rows_ended++;
      end
    end
    last_edge_time = $realtime;
  end

  // Monitor of the APB outputs
  always @(posedge apb_clk)
    if (apb_watch) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        violation($sformatf("unknown APB output: apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr), RULE_KNOWN);
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && $isunknown(apb_prdata))
        violation("APB read returns unknown bits", RULE_KNOWN);
    end

  // The APB domain runs from the second rising edge of apb_clk after
  // apb_rst_n rises, through its two-stage synchronizer. A longer
  // synchronizer would only make the check below stricter.
  int apb_released_edges = 0;

  always @(posedge apb_clk or negedge apb_rst_n)
    if (!apb_rst_n)
      apb_released_edges = 0;
    else if (apb_released_edges < 2)
      apb_released_edges++;

  // Held data of the crossing. Each side may change its held data only on an
  // edge that raises a new request. The replay data must therefore stay put
  // while the APB side waits for the acknowledge (replay_request !=
  // replay_ack_sync) and while the core side has a request to take
  // (replay_request_sync != replay_ack). The held error count must stay put
  // while the core side waits for the acknowledge (errors_request !=
  // errors_ack_sync) and while the running APB side has a request to take
  // (errors_request_sync != errors_ack). The second of each pair matters
  // where a reset has cleared one end of a handshake but not the other. An
  // APB side held in reset samples nothing, although its synchronizer may
  // still show an old request against a cleared acknowledge.
  // Values are read before each edge, so a register that changed at an
  // edge is compared with the state in which that edge found the handshake.
  bit crossing_armed = 1'b0;
  bit apb_side_seen = 1'b0;
  bit core_side_seen = 1'b0;
  bit replay_waiting = 1'b0;
  logic [13:0] replay_data_apb;
  bit errors_waiting = 1'b0;
  bit errors_sampling = 1'b0;
  logic [15:0] errors_held_before;
  logic [13:0] replay_data_core;

  always @(posedge apb_clk) begin
    if (crossing_armed && apb_side_seen && replay_waiting && replay_data !== replay_data_apb)
      violation($sformatf("replay_data changed from %h to %h while replay_request != replay_ack_sync",
                          replay_data_apb, replay_data), RULE_REPLAY_APB);
    replay_waiting = replay_request !== replay_ack_sync;
    replay_data_apb = replay_data;
    apb_side_seen = crossing_armed;
  end

  always @(posedge core_clk) begin
    if (crossing_armed && core_side_seen) begin
      if (errors_waiting && errors_held !== errors_held_before)
        violation($sformatf("errors_held changed from %0d to %0d while errors_request != errors_ack_sync",
                            errors_held_before, errors_held), RULE_ERRORS_CORE);
      if (errors_sampling && errors_held !== errors_held_before)
        violation($sformatf("errors_held changed from %0d to %0d while errors_request_sync != errors_ack",
                            errors_held_before, errors_held), RULE_ERRORS_APB);
      if (replay_request_sync !== replay_ack && replay_data !== replay_data_core)
        violation($sformatf("replay_data changed from %h to %h while replay_request_sync != replay_ack",
                            replay_data_core, replay_data), RULE_REPLAY_CORE);
    end
    errors_waiting = errors_request !== errors_ack_sync;
    errors_sampling = apb_released_edges >= 2 && errors_request_sync !== errors_ack;
    errors_held_before = errors_held;
    replay_data_core = replay_data;
    core_side_seen = crossing_armed;
  end

  // Counts the core held, kept for as long as ERRORS may lag them
  typedef struct {
    realtime at;
    logic [15:0] value;
  } count_change_t;

  count_change_t count_history [$];
  int errors_reads = 0;

  always @(core_errors)
    if (crossing_armed) begin
      count_history.push_back('{$realtime, core_errors});
      while (count_history.size() > 1 && count_history[1].at < $realtime - ERRORS_WINDOW)
        void'(count_history.pop_front());
    end

  function automatic bit count_held(logic [15:0] value, realtime at);
    if (value == 16'd0 && at - apb_reset_end <= ERRORS_WINDOW)
      return 1'b1;
    foreach (count_history[i])
      if (count_history[i].value === value
          && (i == count_history.size() - 1 || count_history[i + 1].at >= at - ERRORS_WINDOW))
        return 1'b1;
    return 1'b0;
  endfunction

  // Watch the crossing once both domains have been through reset
  initial begin
    wait (core_watch && apb_watch);
    repeat (4) @(posedge apb_clk);
    count_history.push_back('{$realtime, core_errors});
    crossing_armed = 1'b1;
  end

  function automatic string count_list();
    string text;
    text = "";
    foreach (count_history[i])
      text = {text, $sformatf(" %0d", count_history[i].value)};
    return text;
  endfunction

  // Latency of STATUS.CORE_READY and ERRORS behind the core
  bit measure_follow = 1'b0;
  realtime ready_change_at;
  logic ready_target;
  bit ready_waiting = 1'b0;
  int ready_rise_edges = 0;
  int ready_fall_edges = 0;
  int ready_samples = 0;
  realtime count_change_at;
  logic [15:0] count_target;
  bit count_waiting = 1'b0;
  int count_edges = 0;
  int count_samples = 0;

  always @(core_ready)
    if (measure_follow) begin
      ready_change_at = $realtime;
      ready_target = core_ready;
      ready_waiting = 1'b1;
    end

  always @(apb_core_ready)
    if (measure_follow && ready_waiting && apb_core_ready === ready_target) begin
      int edges;
      edges = apb_edges(ready_change_at, $realtime);
      if (ready_target && edges > ready_rise_edges)
        ready_rise_edges = edges;
      if (!ready_target && edges > ready_fall_edges)
        ready_fall_edges = edges;
      ready_samples++;
      ready_waiting = 1'b0;
    end

  always @(core_errors)
    if (measure_follow) begin
      count_change_at = $realtime;
      count_target = core_errors;
      count_waiting = 1'b1;
    end

  always @(apb_errors)
    if (measure_follow && count_waiting && apb_errors === count_target) begin
      int edges;
      edges = apb_edges(count_change_at, $realtime);
      if (edges > count_edges)
        count_edges = edges;
      count_samples++;
      count_waiting = 1'b0;
    end

  // Watchdog
  always @(posedge core_clk)
    if (cycle > CYCLE_LIMIT) begin
      $display("  FAIL %s: the run exceeded %0d cycles", scenario, CYCLE_LIMIT);
      $display("RESET PORTS CHECK FAIL: watchdog");
      $fatal(1, "reset ports check exceeded %0d cycles", CYCLE_LIMIT);
    end

  // Vectors

  // Fill with ones first, because a two-state simulator reads a missing file as zeros
  function automatic bit load_vectors(string folder);
    for (int i = 0; i < WORDS; i++)
      words[i] = '1;
    for (int i = 0; i < PRECODERS; i++)
      precoders[i] = '1;
    $readmemh({folder, "/readout_first.hex"}, words, READOUT_FIRST);
    $readmemh({folder, "/readout_first_row.hex"}, words, READOUT_FIRST_ROW);
    $readmemh({folder, "/readout_second.hex"}, words, READOUT_SECOND);
    $readmemh({folder, "/readout_second_row.hex"}, words, READOUT_SECOND_ROW);
    $readmemh({folder, "/enable.hex"}, words, ENABLE_VECTORS);
    $readmemh({folder, "/one_beat.hex"}, words, ONE_BEAT);
    $readmemh({folder, "/bringup.hex"}, words, BRINGUP);
    $readmemh({folder, "/pass_reports.hex"}, words, PASS_REPORTS);
    $readmemh({folder, "/pass_rows.hex"}, words, PASS_ROWS);
    $readmemh({folder, "/release.hex"}, words, RELEASE_VECTORS);
    $readmemh({folder, "/race.hex"}, words, RACE_VECTORS);
    $readmemh({folder, "/readout_first_precoder.hex"}, precoders, PRECODER_FIRST);
    $readmemh({folder, "/readout_second_precoder.hex"}, precoders, PRECODER_SECOND);
    $readmemh({folder, "/readout_empty_precoder.hex"}, precoders, PRECODER_EMPTY);
    $readmemh({folder, "/pass_precoders.hex"}, precoders, PRECODER_PASS);
    return words[READOUT_FIRST] inside {[2 : 63]} && words[READOUT_SECOND] inside {[2 : 63]}
           && words[ONE_BEAT] == 1 && words[BRINGUP] inside {[1 : 8]} && words[ENABLE_VECTORS] inside {[2 : 63]}
           && words[PASS_REPORTS] inside {[2 : 63]} && words[PASS_ROWS] inside {[1 : 63]}
           && words[RELEASE_VECTORS] == 3 && words[RELEASE_VECTORS + 4] inside {[2 : 63]}
           && words[RACE_VECTORS] == 2 && words[RACE_VECTORS + 3] inside {[2 : 63]}
           && precoders[PRECODER_FIRST] !== '1 && precoders[PRECODER_EMPTY] === '0
           && precoders[PRECODERS - 1] !== '1;
  endfunction

  // Queue the report whose beat count is at place, and return the place after it
  logic [63:0] outgoing [$];

  function automatic int queue_report(int place);
    outgoing.delete();
    for (int i = 1; i <= int'(words[place]); i++)
      outgoing.push_back(words[place + i]);
    return place + int'(words[place]) + 1;
  endfunction

  function automatic int expect_row(int place);
    for (int i = 1; i <= int'(words[place]); i++)
      metric_expected.push_back(words[place + i]);
    return place + int'(words[place]) + 1;
  endfunction

  function automatic void clear_streams();
    metric_seen.delete();
    metric_expected.delete();
    rows_ended = 0;
    precoder_seen.delete();
    readout_ends = 0;
  endfunction

  // APB

  realtime apb_done_time;
  event apb_done;

  // A transfer made with apb_keep set leaves apb_psel high, so that the next
  // one, called at once, starts its setup phase with no idle cycle
  bit apb_keep = 1'b0;
  bit apb_chained = 1'b0;

  task automatic apb_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;
    if (!apb_chained)
      @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT);
    read_data = apb_prdata;
    if (apb_pready !== 1'b1)
      violation($sformatf("APB access to %h not completed in %0d cycles", address, APB_WAIT), RULE_RECOVERY);

    // Note the value written at once, since an APB reset may follow within the cycle
    if (write && apb_pready === 1'b1)
      case (address)
        ADDR_CTRL: expected_ctrl = data & 32'h1;
        ADDR_UNITS: expected_units = data & 32'h3F;
        ADDR_K0: expected_k0 = data & 32'h3F;
        default: ;
      endcase
    apb_done_time = $realtime;
    -> apb_done;
    @(negedge apb_clk);
    apb_chained = apb_keep;
    apb_psel = apb_keep;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, '0, data);
  endtask

  // Read ERRORS and hold the value against the counts the core held
  task automatic read_errors(output logic [31:0] data);
    apb_read(ADDR_ERRORS, data);
    errors_reads++;
    if (crossing_armed && !count_held(data[15:0], apb_done_time))
      violation($sformatf("ERRORS read %0d, which the core did not hold in the last %0.0f ns (held:%s)",
                          data[15:0], ERRORS_WINDOW, count_list()), RULE_ERRORS_READ);
  endtask

  // Poll STATUS until it reads CORE_READY and CONFIG_SYNCED
  task automatic wait_ready(output int polls, output bit ready);
    logic [31:0] status;
    status = '0;
    polls = 0;
    while (status[1:0] !== 2'b11 && polls < READY_POLLS) begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end
    ready = status[1:0] === 2'b11;
  endtask

  // Write a new value to one of the configuration registers
  task automatic write_new_value(input int register);
    logic [31:0] value;
    case (register)
      0: apb_write(ADDR_CTRL, expected_ctrl ^ 32'h1);
      1: begin
        do
          value = $urandom_range(40, 1);
        while (value == expected_units);
        apb_write(ADDR_UNITS, value);
      end
      default: begin
        do
          value = $urandom_range(63, 0);
        while (value == expected_k0);
        apb_write(ADDR_K0, value);
      end
    endcase
  endtask

  // Streams, driven on falling edges

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Present the queued report from now on, withdrawing a beat that waits
  // longer than limit cycles
  task automatic offer_report(input int limit, output bit accepted);
    int waited;
    bit moved;
    accepted = 1'b0;
    foreach (outgoing[index]) begin
      report_tdata = outgoing[index];
      report_tlast = index == outgoing.size() - 1;
      report_tvalid = 1'b1;
      waited = 0;
      do begin
        @(posedge core_clk);
        moved = report_tready === 1'b1;
        waited++;
      end while (!moved && waited < limit);
      @(negedge core_clk);
      if (!moved)
        break;
      if (index == 0)
        accepted = 1'b1;
    end
    report_tvalid = 1'b0;
    report_tlast = 1'b0;
  endtask

  task automatic send_queued(string what);
    bit accepted;
    offer_report(HEADER_WAIT, accepted);
    if (!accepted)
      check(1'b0, $sformatf("%s: header not accepted within %0d cycles", what, HEADER_WAIT), RULE_ACCEPT);
  endtask

  task automatic offer_request(input logic [4:0] slot, input int limit, output bit accepted);
    int waited;
    request_tdata = {3'd0, slot};
    request_tvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      accepted = request_tready === 1'b1;
      waited++;
    end while (!accepted && waited < limit);
    @(negedge core_clk);
    request_tvalid = 1'b0;
  endtask

  task automatic wait_rows(int rows);
    int waited;
    waited = 0;
    while (rows_ended < rows && waited < ROW_WAIT) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  // Read a slot alone and count the beats that differ from the expected precoder
  task automatic read_slot(input int slot, input int expected, output int wrong);
    bit accepted;
    int waited;
    precoder_seen.delete();
    readout_ends = 0;
    @(negedge core_clk);
    offer_request(slot[4:0], READOUT_WAIT, accepted);
    waited = 0;
    while (readout_ends == 0 && waited < READOUT_WAIT) begin
      @(negedge core_clk);
      waited++;
    end
    wrong = 0;
    if (!accepted || precoder_seen.size() != READOUT_BEATS) begin
      wrong = READOUT_BEATS;
    end else begin
      foreach (precoder_seen[i])
        if (precoder_seen[i] !== precoders[expected + i])
          wrong++;
    end
  endtask

  task automatic check_slot(int slot, int expected, string what, string rule);
    int wrong;
    read_slot(slot, expected, wrong);
    check(wrong == 0, $sformatf("slot %0d returns %s (%0d beats moved, %0d of %0d differ)", slot, what,
                               precoder_seen.size(), wrong, READOUT_BEATS), rule);
  endtask

  task automatic check_rows(string what, string rule);
    int wrong;
    wrong = 0;
    foreach (metric_expected[i])
      if (i >= metric_seen.size() || metric_seen[i] !== metric_expected[i])
        wrong++;
    check(wrong == 0 && metric_seen.size() == metric_expected.size(),
          $sformatf("%s: metric stream carried %0d beats, %0d expected, %0d differ", what, metric_seen.size(),
                    metric_expected.size(), wrong), rule);
  endtask

  task automatic check_errors(int expected, string what);
    logic [31:0] errors;
    read_errors(errors);
    check(errors == expected, $sformatf("ERRORS reads %0d %s, expected %0d", errors, what, expected), RULE_ERRORS);
  endtask

  // Pulse core_rst_n low for length periods, from a fraction of a period after the next rising edge
  task automatic core_pulse(real length, real after_edge);
    @(posedge core_clk);
    #(after_edge * period_ns);
    core_rst_n = 1'b0;
    in_report = 1'b0;
    #(length * period_ns);
    core_rst_n = 1'b1;
  endtask

  // Wait until the rising edges at which beats may still be lost with the last core reset have passed
  task automatic pass_lost_edges();
    while (cycle < fall_cycle + METRIC_CLEAR_EDGE) begin
      @(posedge core_clk);
      #0.001;
    end
  endtask

  // Scenario frame

  task automatic start(string name, string text);
    scenario = name;
    scenario_failures = 0;
    violations.delete();
    $display("");
    $display("scenario %s: %s", name, text);
  endtask

  task automatic finish();
    foreach (violations[rule]) begin
      checks++;
      failures++;
      scenario_failures++;
      $display("  FAIL %s: broken in %0d cycles or events", scenario, violations[rule]);
      $display("       rule (%s)", rule);
    end
    checks++;
    if (violations.num() == 0)
      $display("  pass: no cycle broke a monitored rule (held data, quiet precoder stream, known ports, ERRORS reads)");
    if (scenario_failures != 0)
      failed_scenarios.push_back(scenario);
    if (scenario_failures == 0)
      $display("scenario %s: pass", scenario);
    else
      $display("scenario %s: FAIL (%0d)", scenario, scenario_failures);
  endtask

  // Reset both domains and wait for the replay
  task automatic restart();
    int polls;
    bit ready;
    @(negedge core_clk);
    report_tvalid = 1'b0;
    request_tvalid = 1'b0;
    precoder_hold = 1'b0;
    metric_hold = 1'b0;
    in_report = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    clear_streams();
    wait_ready(polls, ready);
    check(ready, $sformatf("both domains reset, STATUS reads CORE_READY and CONFIG_SYNCED after %0d reads", polls),
          RULE_RECOVERY);
  endtask

  // Scenarios

  // Configure with the core in reset, release it and offer the report at once
  task automatic release_with_report(int variant, int units, int k0, int report_at, int row_at);
    bit accepted;
    int core_edges;
    int apb_edge_count;
    int polls;
    bit ready;
    if (variant == 0) begin
      repeat (4) @(negedge apb_clk);
      apb_rst_n = 1'b1;
      note("apb_rst_n released, core_rst_n held low since power-up");
    end else begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
    end
    apb_write(ADDR_UNITS, units);
    apb_write(ADDR_K0, k0);

    // Release mid-cycle, shortly after the second write completed
    #0.37;
    core_rst_n = 1'b1;
    note($sformatf("UNITS = %0d and K0 = %0d written with core_rst_n low, released %0.2f ns after the last write",
                   units, k0, $realtime - apb_done_time));
    clear_streams();
    void'(queue_report(report_at));
    void'(expect_row(row_at));
    offer_report(HEADER_WAIT, accepted);
    check(accepted, $sformatf("report offered at the release, header accepted at cycle %0d", header_cycle), RULE_ACCEPT);
    wait_rows(1);

    // Ports not ready before the replay could have made the round trip
    core_edges = report_ready_cycle - release_cycle;
    apb_edge_count = apb_edges(release_time, report_ready_time);
    $display("measured: release to report_tready (%s, run %s, seed %0d): %0d core_clk edges, %0d apb_clk edges, %0.1f ns",
             scenario, run_name, seed, core_edges, apb_edge_count, report_ready_time - release_time);
    check(report_ready_cycle >= 0 && report_ready_time - release_time >= 2.0 * APB_PERIOD,
          $sformatf("report_tready first high %0.1f ns after the release, at least two APB periods",
                    report_ready_time - release_time), RULE_REPLAY_WAIT);
    check(request_ready_cycle >= 0 && request_ready_time - release_time >= 2.0 * APB_PERIOD,
          $sformatf("request_tready first high %0.1f ns after the release, at least two APB periods",
                    request_ready_time - release_time), RULE_REPLAY_WAIT);
    check_rows($sformatf("row of the report at UNITS = %0d and K0 = %0d", units, k0), RULE_REPLAY_WRITES);
    check_errors(0, "after the report");
    wait_ready(polls, ready);
    check(ready, $sformatf("STATUS reads CORE_READY and CONFIG_SYNCED after %0d reads", polls), RULE_CORE_READY);
  endtask

  // Earlier epoch: write while the core runs, reset the core, send a report
  task automatic epoch_before(int epoch, int units, int k0, int report_at, int row_at);
    int polls;
    bit ready;
    apb_write(ADDR_UNITS, units);
    apb_write(ADDR_K0, k0);
    core_pulse(LONG_RESET_CYCLES, 0.5);
    note($sformatf("epoch %0d: UNITS = %0d and K0 = %0d written, core reset for %0d cycles", epoch, units, k0,
                   LONG_RESET_CYCLES));
    wait_ready(polls, ready);
    check(ready, $sformatf("STATUS reads CORE_READY and CONFIG_SYNCED after %0d reads", polls), RULE_RECOVERY);
    clear_streams();
    void'(queue_report(report_at));
    void'(expect_row(row_at));
    @(negedge core_clk);
    send_queued("epoch report");
    wait_rows(1);
    check_rows($sformatf("epoch %0d row at UNITS = %0d and K0 = %0d", epoch, units, k0), RULE_REPLAY_WRITES);
  endtask

  task automatic bringup(input int variant, inout int place);
    int epochs;
    epochs = int'(words[place]);
    place++;
    if (variant == 0)
      start("bringup", "power-up with both resets low, UNITS and K0 written while the core is held, a report at the release");
    else
      start($sformatf("bringup_after_%0d", variant),
            $sformatf("the bring-up after %0d earlier core resets with writes between", variant));
    if (variant != 0)
      restart();
    for (int epoch = 0; epoch < epochs; epoch++) begin
      int units;
      int k0;
      int report_at;
      int row_at;
      units = int'(words[place]);
      k0 = int'(words[place + 1]);
      report_at = place + 2;
      row_at = report_at + int'(words[report_at]) + 1;
      place = row_at + int'(words[row_at]) + 1;
      if (epoch < epochs - 1)
        epoch_before(epoch, units, k0, report_at, row_at);
      else
        release_with_report(variant, units, k0, report_at, row_at);
    end
    finish();
  endtask

  // ENABLE written 0 while the core is in reset
  task automatic enable_in_reset(bit late);
    bit accepted;
    int row_at;
    int headers_before;
    logic [31:0] status;
    realtime enabled_at;
    start(late ? "enable_in_reset_late" : "enable_in_reset_early",
          {"CTRL.ENABLE written 0 while core_rst_n is low, released ", late ? "at once" : "50 APB cycles later",
           ", a report offered at the release"});
    restart();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    apb_write(ADDR_CTRL, 32'd0);
    if (!late)
      repeat (50) @(negedge apb_clk);
    #0.37;
    core_rst_n = 1'b1;
    clear_streams();
    headers_before = headers;
    row_at = queue_report(ENABLE_VECTORS);
    void'(expect_row(row_at));
    fork
      offer_report(HEADER_WAIT + ENABLE_WAIT * 13, accepted);
      begin
        repeat (ENABLE_WAIT) @(posedge apb_clk);
        check(report_ready_cycle < 0 && headers == headers_before,
              $sformatf("report_tready stayed low for %0d APB cycles after the release with ENABLE 0", ENABLE_WAIT),
              RULE_ENABLE);
        check(request_ready_cycle >= 0, "request_tready high while ENABLE is 0, so the replay has arrived", RULE_IDLE);
        apb_read(ADDR_STATUS, status);
        check(status[0] === 1'b1, $sformatf("STATUS reads %h with ENABLE 0, CORE_READY set", status), RULE_CORE_READY);
        apb_write(ADDR_CTRL, 32'd1);
        enabled_at = apb_done_time;
      end
    join
    if (!accepted)
      check(1'b0, "header not accepted after ENABLE was written 1", RULE_ACCEPT);
    else if (header_time > enabled_at)
      check(1'b1, $sformatf("header accepted %0.1f ns after ENABLE was written 1", header_time - enabled_at), RULE_ENABLE);
    else
      check(1'b0, $sformatf("header accepted %0.1f ns before ENABLE was written 1", enabled_at - header_time), RULE_ENABLE);
    wait_rows(1);
    check_rows("row of the report admitted after ENABLE", RULE_ROWS);
    check_errors(0, "after the report");
    finish();
  endtask

  // Readouts of slot 3 cut by a core reset. A cut 40 beats in lands where
  // the first partitions have handed over to the third, which hides a
  // reset that leaves the far partitions behind, so the cut is also made
  // inside a partition's share of the beats.
  int cut_points [3] = '{40, 61, 100};

  task automatic readout_cut(int cut, real length);
    bit accepted;
    int waited;
    int wrong;
    restart();
    void'(queue_report(READOUT_FIRST));
    void'(expect_row(READOUT_FIRST_ROW));
    @(negedge core_clk);
    send_queued("first report");
    wait_rows(1);
    check_rows("first report's row", RULE_ROWS);
    check_slot(READOUT_SLOT, PRECODER_FIRST, "the first report's precoder", RULE_READOUT);

    // Start the readout again and cut it between two rising edges
    precoder_seen.delete();
    readout_ends = 0;
    @(negedge core_clk);
    offer_request(5'(READOUT_SLOT), READOUT_WAIT, accepted);
    waited = 0;
    while (precoder_seen.size() < cut && waited < READOUT_WAIT) begin
      @(posedge core_clk);
      #0.001;
      waited++;
    end
    #(0.3 * period_ns - 0.001);
    core_rst_n = 1'b0;
    #(length * period_ns);
    core_rst_n = 1'b1;
    pass_lost_edges();
    note($sformatf("core_rst_n low for %0.3f ns after %0d of %0d beats", length * period_ns, precoder_seen.size(),
                   READOUT_BEATS));
    clear_streams();

    // Offer a request of the cleared slot and the second report at once
    void'(queue_report(READOUT_SECOND));
    void'(expect_row(READOUT_SECOND_ROW));
    fork
      begin
        offer_request(5'(READOUT_SLOT), READOUT_WAIT, accepted);
        waited = 0;
        while (readout_ends == 0 && waited < READOUT_WAIT) begin
          @(negedge core_clk);
          waited++;
        end
      end
      send_queued("second report");
    join
    check(stray_cycles == 0, $sformatf("cut at %0d: precoder_tvalid low from the third edge after the reset to the next request (%0d cycles high)",
                                       cut, stray_cycles), RULE_QUIET);
    wrong = 0;
    foreach (precoder_seen[i])
      if (precoder_seen[i] !== precoders[PRECODER_EMPTY + i])
        wrong++;
    check(accepted && precoder_seen.size() == READOUT_BEATS && wrong == 0,
          $sformatf("cut at %0d: slot %0d requested at once returns zeros (%0d beats moved, %0d not zero)", cut,
                    READOUT_SLOT, precoder_seen.size(), wrong), RULE_CLEARED);
    wait_rows(1);
    check_rows($sformatf("cut at %0d: second report's row, with no resident left from before the reset", cut), RULE_CLEARED);
    check_slot(SECOND_SLOT, PRECODER_SECOND, "the second report's precoder", RULE_READOUT);
    check_slot(READOUT_SLOT, PRECODER_EMPTY, "zeros once the second report is in", RULE_CLEARED);
  endtask

  task automatic readout_reset(string label, real length);
    start($sformatf("readout_reset_%s", label),
          $sformatf("core_rst_n low for %0.2f core periods after %0d, %0d and %0d beats of a readout of slot %0d", length,
                    cut_points[0], cut_points[1], cut_points[2], READOUT_SLOT));
    foreach (cut_points[i])
      readout_cut(cut_points[i], length);
    finish();
  endtask

  // Pass of a rank-2 report cut by a core reset, then a new fill
  int pass_report_place = PASS_REPORTS;
  int pass_row_place = PASS_ROWS;

  task automatic send_fill(int fill);
    for (int user = 0; user < SLOTS; user++) begin
      pass_report_place = queue_report(pass_report_place);
      pass_row_place = expect_row(pass_row_place);
      @(negedge core_clk);
      send_queued($sformatf("fill %0d report of user %0d", fill, user));
    end
    wait_rows(SLOTS);
  endtask

  task automatic check_fill(int fill, string rule);
    int wrong_slots;
    int wrong;
    check_rows($sformatf("rows of fill %0d", fill), rule);
    wrong_slots = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_slot(slot, PRECODER_PASS + (fill * SLOTS + slot) * READOUT_BEATS, wrong);
      if (wrong != 0) begin
        wrong_slots++;
        if (wrong_slots <= SHOWN_VIOLATIONS)
          note($sformatf("slot %0d: %0d beats moved, %0d differ", slot, precoder_seen.size(), wrong));
      end
    end
    check(wrong_slots == 0, $sformatf("readouts of all %0d slots after fill %0d (%0d wrong)", SLOTS, fill, wrong_slots),
          RULE_READOUT);
  endtask

  task automatic pass_reset(string label, real length, int fill);
    int tag;
    int tag_beats;
    int polls;
    bit ready;
    int cut_at;
    start($sformatf("pass_reset_%s", label),
          $sformatf("core_rst_n low for %0.2f core periods %0d cycles into a rank-2 pass, then fill %0d", length,
                    PASS_CUT_CYCLES, fill + 1));
    if (fill == 0) begin
      restart();
      clear_streams();
      send_fill(0);
      check_fill(0, RULE_ROWS);
    end

    // Rank-2 report of user 5 into slots 5 and 6
    tag = int'(words[pass_report_place + 1][27:20]);
    pass_report_place = queue_report(pass_report_place);
    @(negedge core_clk);
    send_queued("rank-2 report");
    cut_at = header_cycle + PASS_CUT_CYCLES;
    while (cycle < cut_at)
      @(negedge core_clk);
    core_pulse(length, 0.3);
    pass_lost_edges();
    clear_streams();
    note($sformatf("rank-2 header (tag %0d) accepted at %0d, core_rst_n low for %0.3f ns from cycle %0d", tag,
                   header_cycle, length * period_ns, fall_cycle));
    wait_ready(polls, ready);
    check(ready, $sformatf("STATUS reads CORE_READY and CONFIG_SYNCED after %0d reads", polls), RULE_RECOVERY);

    // Refill and compare with the model started from reset
    send_fill(fill + 1);
    tag_beats = 0;
    foreach (metric_seen[i])
      if (int'(metric_seen[i][62:55]) == tag)
        tag_beats++;
    check(tag_beats == 0, $sformatf("no metric beat with the dropped report's tag %0d after the reset (%0d)", tag, tag_beats),
          RULE_ROWS);
    check_fill(fill + 1, RULE_ROWS);
    finish();
  endtask

  // Background source of one-beat reports, each dropped by the core
  bit dropping = 1'b0;
  bit drop_busy = 1'b0;
  int drop_gap_low = 4;
  int drop_gap_high = 40;

  initial forever begin
    @(negedge core_clk);
    if (dropping) begin
      drop_busy = 1'b1;
      report_tdata = words[ONE_BEAT + 1];
      report_tlast = 1'b1;
      report_tvalid = 1'b1;
      do
        @(posedge core_clk);
      while (report_tready !== 1'b1 && dropping);
      @(negedge core_clk);
      report_tvalid = 1'b0;
      report_tlast = 1'b0;
      repeat ($urandom_range(drop_gap_high, drop_gap_low)) @(negedge core_clk);
      drop_busy = 1'b0;
    end
  end

  task automatic stop_dropping();
    dropping = 1'b0;
    wait (!drop_busy);
    wait_cycles(200);
  endtask

  // Reset kinds of the sweep
  string kind_names [4] = '{"core_short", "core_long", "apb_short", "apb_long"};
  string anchor_names [2] = '{"a write", "an error count request"};

  task automatic pulse(int kind);
    case (kind)
      0: begin
        core_rst_n = 1'b0;
        in_report = 1'b0;
        #(period_ns / 3.0);
        core_rst_n = 1'b1;
      end
      1: begin
        core_rst_n = 1'b0;
        in_report = 1'b0;
        #(LONG_RESET_CYCLES * period_ns);
        core_rst_n = 1'b1;
      end
      2: begin
        apb_rst_n = 1'b0;
        #(APB_SHORT_RESET);
        apb_rst_n = 1'b1;
      end
      default: begin
        apb_rst_n = 1'b0;
        #(APB_LONG_RESET_CYCLES * APB_PERIOD);
        apb_rst_n = 1'b1;
      end
    endcase
  endtask

  // Wait for the core side to raise its next error count request
  task automatic wait_errors_request(output bit found);
    logic last;
    int waited;
    last = errors_request;
    waited = 0;
    do begin
      @(posedge core_clk);
      #0.001;
      waited++;
    end while (errors_request === last && waited < 400);
    found = errors_request !== last;
  endtask

  // Trial with one write, or two back to back so that the second lands while
  // the first one's replay is out
  task automatic sweep_trial(int kind, int anchor, real offset, bit pair);
    logic [31:0] errors;
    int polls;
    bit ready;
    bit found;
    fork
      begin
        if (anchor == 0) begin
          apb_keep = pair;
          write_new_value(1);
          apb_keep = 1'b0;
          if (pair)
            write_new_value(2);
        end
        if (kind < 2)
          repeat (3) read_errors(errors);
      end
      begin
        if (anchor == 0) begin
          @(apb_done);
          #(offset);
        end else begin
          wait_errors_request(found);
          if (!found)
            violation("errors_request did not toggle within 400 cycles", RULE_ERRORS);
          if (offset > 0.001)
            #(offset - 0.001);
        end
        pulse(kind);
      end
    join
    wait_ready(polls, ready);
    if (!ready)
      violation($sformatf("%s reset: STATUS never read CORE_READY and CONFIG_SYNCED", kind_names[kind]), RULE_RECOVERY);
    if (core_config !== expected_config())
      violation($sformatf("%s reset: the core holds configuration %h, the APB registers %h", kind_names[kind],
                          core_config, expected_config()), RULE_REPLAY_WRITES);
    read_errors(errors);
  endtask

  task automatic crossing_sweep();
    int trials;
    int expected_errors;
    logic [31:0] errors;
    start("crossing_sweep", $sformatf(
          "core and APB resets, short and long, swept over %0.1f ns from a write (or the first of two) or an error count request in %0.2f ns steps",
          SWEEP_SPAN, sweep_step));
    restart();
    dropping = 1'b1;
    trials = 0;
    for (int kind = 0; kind < 4; kind++)
      for (int anchor = 0; anchor < 2; anchor++) begin
        int before_replay;
        int before_errors;
        int before_recovery;
        int before_reads;
        int group;
        before_replay = broken(RULE_REPLAY_APB) + broken(RULE_REPLAY_CORE);
        before_errors = broken(RULE_ERRORS_CORE) + broken(RULE_ERRORS_APB);
        before_recovery = broken(RULE_RECOVERY) + broken(RULE_REPLAY_WRITES);
        before_reads = broken(RULE_ERRORS_READ);
        group = 0;
        for (int step = 0; step * sweep_step < SWEEP_SPAN; step++) begin
          sweep_trial(kind, anchor, step * sweep_step, step % 2 == 1);
          group++;
        end
        trials += group;
        $display("  cycle %0d: %s resets after %s: %0d trials, faults: replay data %0d, error count %0d, recovery %0d, ERRORS reads %0d",
                 cycle, kind_names[kind], anchor_names[anchor], group,
                 broken(RULE_REPLAY_APB) + broken(RULE_REPLAY_CORE) - before_replay,
                 broken(RULE_ERRORS_CORE) + broken(RULE_ERRORS_APB) - before_errors,
                 broken(RULE_RECOVERY) + broken(RULE_REPLAY_WRITES) - before_recovery,
                 broken(RULE_ERRORS_READ) - before_reads);
      end
    stop_dropping();
    expected_errors = headers_since_reset;
    check_errors(expected_errors, "once the sweep is over, the one-beat reports since the last core reset");
    check(1'b1, $sformatf("%0d trials, %0d ERRORS reads held against the core's counts", trials, errors_reads),
          RULE_ERRORS_READ);
    finish();
  endtask

  // Figures: write to core, write to CONFIG_SYNCED, core to STATUS and ERRORS
  task automatic figure_writes();
    int core_most;
    int synced_most;
    realtime core_most_ns;
    realtime synced_most_ns;
    int early;
    int lost;
    core_most = 0;
    synced_most = 0;
    core_most_ns = 0.0;
    synced_most_ns = 0.0;
    early = 0;
    lost = 0;
    for (int burst = 0; burst < FIGURE_BURSTS; burst++) begin
      int order [3];
      int count;
      realtime written;
      realtime in_force;
      realtime synced;
      bit forced;
      bit seen;

      // Write one to three different registers, so that the last value is
      // new to the core, back to back or with idle cycles between
      order = '{0, 1, 2};
      for (int i = 2; i > 0; i--) begin
        int other;
        int kept;
        other = $urandom_range(i, 0);
        kept = order[i];
        order[i] = order[other];
        order[other] = kept;
      end
      count = $urandom_range(3, 1);
      repeat ($urandom_range(6, 0)) @(negedge core_clk);
      for (int i = 0; i < count; i++) begin
        apb_keep = i < count - 1 ? $urandom_range(1, 0) == 1 : burst % 3 == 0;
        write_new_value(order[i]);
        if (!apb_chained && i < count - 1)
          repeat ($urandom_range(2, 0)) @(negedge apb_clk);
      end
      written = apb_done_time;
      fork
        begin
          int waited;
          waited = 0;
          while (core_config !== expected_config() && waited < 4000) begin
            @(posedge core_clk);
            #0.001;
            waited++;
          end
          forced = core_config === expected_config();
          in_force = $realtime - 0.001;
        end
        begin
          logic [31:0] status;
          int polls;
          polls = 0;
          seen = 1'b0;
          while (!seen && polls < READY_POLLS) begin
            apb_keep = 1'b1;
            apb_read(ADDR_STATUS, status);
            polls++;
            seen = status[1] === 1'b1;
            if (seen && core_config !== expected_config()) begin
              early++;
              violation($sformatf("STATUS.CONFIG_SYNCED read 1 while the core holds %h, not %h", core_config,
                                  expected_config()), RULE_SYNCED);
            end
          end
          synced = apb_done_time;
          apb_keep = 1'b0;
          apb_chained = 1'b0;
          apb_psel = 1'b0;
        end
      join
      if (!forced || !seen)
        lost++;
      if (apb_edges(written, in_force) > core_most)
        core_most = apb_edges(written, in_force);
      if (in_force - written > core_most_ns)
        core_most_ns = in_force - written;
      if (apb_edges(written, synced) > synced_most)
        synced_most = apb_edges(written, synced);
      if (synced - written > synced_most_ns)
        synced_most_ns = synced - written;
    end
    apb_write(ADDR_CTRL, 32'd1);
    check(lost == 0, $sformatf("the last write of each of %0d bursts reached the core and STATUS.CONFIG_SYNCED (%0d lost)",
                               FIGURE_BURSTS, lost), RULE_SYNCED);
    check(early == 0, "STATUS.CONFIG_SYNCED never read 1 before the core held every value written", RULE_SYNCED);
    $display("measured: write to core (run %s, seed %0d, %0d bursts): at most %0d apb_clk cycles (%0.1f ns) from the APB write's completing edge until the value is in force in the core",
             run_name, seed, FIGURE_BURSTS, core_most, core_most_ns);
    $display("measured: write to CONFIG_SYNCED (run %s, seed %0d, %0d bursts): at most %0d apb_clk cycles (%0.1f ns) from the APB write's completing edge until a STATUS read completes with CONFIG_SYNCED 1",
             run_name, seed, FIGURE_BURSTS, synced_most, synced_most_ns);
  endtask

  task automatic figure_follow();
    int polls;
    bit ready;
    ready_rise_edges = 0;
    ready_fall_edges = 0;
    ready_samples = 0;
    count_edges = 0;
    count_samples = 0;
    measure_follow = 1'b1;

    // Core resets of random length at random phases
    for (int i = 0; i < FIGURE_RESETS; i++) begin
      @(negedge core_clk);
      #($urandom_range(999, 0) * period_ns / 1000.0);
      core_rst_n = 1'b0;
      in_report = 1'b0;
      #($urandom_range(40, 1) * period_ns);
      core_rst_n = 1'b1;
      wait_ready(polls, ready);
      repeat ($urandom_range(9, 3)) @(negedge apb_clk);
    end

    // One-beat reports far apart
    drop_gap_low = 150;
    drop_gap_high = 400;
    dropping = 1'b1;
    for (int waited = 0; count_samples < FIGURE_DROPS && waited < FIGURE_DROPS * 600; waited++)
      @(negedge core_clk);
    stop_dropping();
    drop_gap_low = 4;
    drop_gap_high = 40;
    measure_follow = 1'b0;
    check(ready_samples >= FIGURE_RESETS && count_samples >= FIGURE_DROPS,
          $sformatf("STATUS.CORE_READY followed %0d changes of the core, ERRORS %0d", ready_samples, count_samples),
          RULE_CORE_READY);
    $display("measured: core to STATUS.CORE_READY (run %s, seed %0d, %0d resets): at most %0d apb_clk cycles to rise, %0d to fall",
             run_name, seed, FIGURE_RESETS, ready_rise_edges, ready_fall_edges);
    $display("measured: core to ERRORS (run %s, seed %0d, %0d counts): at most %0d apb_clk cycles", run_name, seed,
             count_samples, count_edges);
  endtask

  // First rising edge after core_rst_n falls at which each port is low
  int clear_edge [4];
  string port_names [4] = '{"report_tready", "request_tready", "precoder_tvalid", "metric_tvalid"};

  function automatic logic [3:0] port_levels();
    return {metric_tvalid, precoder_tvalid, request_tready, report_tready};
  endfunction

  task automatic figure_clear(bit busy, real phase);
    logic [3:0] high;
    logic [3:0] low;
    int edge_index [4];
    int waited;
    bit accepted;
    restart();
    if (busy) begin
      void'(queue_report(READOUT_FIRST));
      @(negedge core_clk);
      send_queued("first report");
      wait_rows(1);

      // Hold a row and a readout at the pins
      metric_hold = 1'b1;
      precoder_hold = 1'b1;
      void'(queue_report(READOUT_SECOND));
      send_queued("second report");
      offer_request(5'(READOUT_SLOT), READOUT_WAIT, accepted);
      waited = 0;
      while (!(metric_tvalid === 1'b1 && precoder_tvalid === 1'b1) && waited < ROW_WAIT) begin
        @(negedge core_clk);
        waited++;
      end
    end else begin
      waited = 0;
      while (!(report_tready === 1'b1 && request_tready === 1'b1) && waited < ROW_WAIT) begin
        @(negedge core_clk);
        waited++;
      end
    end
    @(posedge core_clk);
    #(phase * period_ns);
    high = port_levels();
    core_rst_n = 1'b0;
    in_report = 1'b0;
    #0.001;
    low = ~port_levels();
    for (int i = 0; i < 4; i++)
      edge_index[i] = low[i] === 1'b1 ? 0 : -1;
    for (int edge_number = 1; edge_number <= 8; edge_number++) begin
      @(posedge core_clk);
      #0.001;
      low = ~port_levels();
      for (int i = 0; i < 4; i++)
        if (edge_index[i] < 0 && low[i] === 1'b1)
          edge_index[i] = edge_number;
    end
    #(LONG_RESET_CYCLES * period_ns);
    core_rst_n = 1'b1;
    metric_hold = 1'b0;
    precoder_hold = 1'b0;
    for (int i = 0; i < 4; i++)
      if (high[i] === 1'b1) begin
        check(edge_index[i] >= 0 && edge_index[i] <= (i == 3 ? METRIC_CLEAR_EDGE : FLAGS_CLEAR_EDGE),
              $sformatf("%s setup, fall at %0.1f of a period: %s low from rising edge %0d", busy ? "busy" : "idle",
                        phase, port_names[i], edge_index[i]), RULE_PORTS_LOW);
        if (edge_index[i] < 0 || edge_index[i] > clear_edge[i])
          clear_edge[i] = edge_index[i] < 0 ? 99 : edge_index[i];
      end
  endtask

  task automatic figures();
    real phases [3] = '{0.1, 0.5, 0.9};
    start("figures", "latencies of the crossing and the rising edge at which each port clears");
    restart();
    figure_writes();
    figure_follow();
    for (int i = 0; i < 4; i++)
      clear_edge[i] = -1;
    foreach (phases[i])
      figure_clear(1'b0, phases[i]);
    foreach (phases[i])
      figure_clear(1'b1, phases[i]);
    for (int i = 0; i < 4; i++)
      $display("measured: %s clears (run %s, seed %0d): at rising edge %0d of core_clk after core_rst_n falls, the latest of its setups",
               port_names[i], run_name, seed, clear_edge[i]);
    finish();
  endtask

  // Core release against a replay that misses the last write
  realtime replay_started_at = -1.0;
  logic replay_request_before;

  // Read the request just after each APB edge. Verilator ran a block that
  // waited on this reference alone only once, at the start of the run.
  always @(posedge apb_clk) begin
    #0.001;
    if (replay_request !== replay_request_before)
      replay_started_at = $realtime - 0.001;
    replay_request_before = replay_request;
  end

  function automatic bit row_is(int place);
    if (metric_seen.size() != int'(words[place]))
      return 1'b0;
    foreach (metric_seen[i])
      if (metric_seen[i] !== words[place + 1 + i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Write UNITS three times back to back with the core in reset. The first
  // write starts a replay and the second sets pending while it is out, so the
  // replay of the second value starts at the edge at which the third write
  // completes and misses it. The core is released shift ns after the time
  // that makes it leave reset at that edge.
  task automatic release_trial(input real shift, output realtime left_after, output int row_units);
    int last_row;
    int carried_row;
    realtime written;
    realtime left;
    realtime since_edge;
    bit accepted;
    int polls;
    bit ready;

    @(negedge core_clk);
    core_rst_n = 1'b0;
    in_report = 1'b0;
    repeat (2) @(negedge apb_clk);
    clear_streams();
    last_row = queue_report(RELEASE_VECTORS + 4);
    carried_row = last_row + int'(words[last_row]) + 1;
    accepted = 1'b0;
    fork
      begin
        apb_keep = 1'b1;
        apb_write(ADDR_UNITS, words[RELEASE_VECTORS + 1]);
        apb_write(ADDR_UNITS, words[RELEASE_VECTORS + 2]);
        apb_keep = 1'b0;
        apb_write(ADDR_UNITS, words[RELEASE_VECTORS + 3]);
        written = apb_done_time;
        if (replay_started_at != written)
          violation($sformatf("the replay started %0.1f ns after the write of UNITS = %0d completed, not at its edge",
                              replay_started_at - written, words[RELEASE_VECTORS + 3]), RULE_PLACEMENT);
      end
      begin
        // Chained writes complete two APB cycles apart
        @(apb_done);
        #(4.0 * APB_PERIOD - (LEAVE_RESET_EDGE - 1) * period_ns + shift);

        // Keep the release 20 ps clear of a core_clk edge, where the
        // synchronizer and this count could take different edges as the first
        since_edge = $realtime - last_edge_time;
        if (since_edge < 0.005 || since_edge > period_ns - 0.005)
          #0.02;
        core_rst_n = 1'b1;
        fork
          begin
            repeat (LEAVE_RESET_EDGE) @(posedge core_clk);
            left = $realtime;
          end
          offer_report(HEADER_WAIT, accepted);
        join
      end
    join
    left_after = left - written;
    if (!accepted)
      violation($sformatf("header offered at the release not accepted within %0d cycles", HEADER_WAIT), RULE_ACCEPT);
    wait_rows(1);

    row_units = -1;
    if (row_is(last_row))
      row_units = int'(words[RELEASE_VECTORS + 3]);
    else if (row_is(carried_row))
      row_units = int'(words[RELEASE_VECTORS + 2]);
    wait_ready(polls, ready);
    if (!ready)
      violation("STATUS never read CORE_READY and CONFIG_SYNCED after the release", RULE_RECOVERY);
  endtask

  task automatic release_at_replay();
    int last_units;
    int carried_units;
    int steps [4];
    int last_rows [4];
    int carried_rows [4];
    string group_names [4] = '{"before the write", "at the first edge after it", "at the second edge",
                               "at the third edge or later"};
    last_units = int'(words[RELEASE_VECTORS + 3]);
    carried_units = int'(words[RELEASE_VECTORS + 2]);
    start("release_at_replay", $sformatf(
          "UNITS written %0d, %0d and %0d with core_rst_n low, released %0.1f to %0.1f ns from %0d core periods before the last write's edge in %0.1f ns steps, a report offered at the release",
          words[RELEASE_VECTORS + 1], carried_units, last_units, RELEASE_FIRST, RELEASE_LAST, LEAVE_RESET_EDGE - 1,
          RELEASE_STEP));
    restart();
    for (int i = 0; i < 4; i++) begin
      steps[i] = 0;
      last_rows[i] = 0;
      carried_rows[i] = 0;
    end

    // Group the steps by the core_clk edge after the last write at which the core left reset
    for (int step = 0; RELEASE_FIRST + step * RELEASE_STEP <= RELEASE_LAST + 1.0e-6; step++) begin
      real shift;
      realtime left_after;
      int row_units;
      int group;
      shift = RELEASE_FIRST + step * RELEASE_STEP;
      release_trial(shift, left_after, row_units);
      group = left_after <= 0.0 ? 0 : int'($ceil(left_after / period_ns - 1.0e-6));
      if (group > 3)
        group = 3;
      steps[group]++;
      if (row_units == last_units)
        last_rows[group]++;
      if (row_units == carried_units)
        carried_rows[group]++;

      // Require the last value once the write completed before the core left reset
      if (left_after > 0.0 && row_units != last_units)
        violation($sformatf("release shifted %0.1f ns: the core left reset %0.2f ns after UNITS = %0d was written, but the first row is %s",
                            shift, left_after, last_units,
                            row_units < 0 ? "neither expected row" : $sformatf("that of UNITS = %0d", row_units)),
                  RULE_REPLAY_WRITES);
      if (left_after <= 0.0 && row_units < 0)
        violation($sformatf("release shifted %0.1f ns: the core left reset %0.2f ns before UNITS = %0d was written, and the first row is that of neither UNITS = %0d nor %0d",
                            shift, -left_after, last_units, carried_units, last_units), RULE_REPLAY_WRITES);
    end
    for (int i = 0; i < 4; i++)
      note($sformatf("core left reset %s: %0d steps, rows of UNITS = %0d: %0d, of UNITS = %0d: %0d", group_names[i],
                     steps[i], last_units, last_rows[i], carried_units, carried_rows[i]));
    check(steps[1] > 0 && steps[2] > 0,
          $sformatf("the core left reset at the first edge after the write in %0d steps and at the second in %0d",
                    steps[1], steps[2]), RULE_PLACEMENT);
    finish();
  endtask

  // Races of the crossing after a core reset. The report and its rows at
  // the written value, the held value and the reset values follow the two
  // UNITS values in the race vectors.
  localparam int RACE_HELD = RACE_VECTORS + 1;
  localparam int RACE_WRITTEN = RACE_VECTORS + 2;
  localparam int RACE_REPORT = RACE_VECTORS + 3;

  function automatic string race_row();
    int place;
    string kinds [3] = '{"written", "held", "reset"};
    place = RACE_REPORT + int'(words[RACE_REPORT]) + 1;
    foreach (kinds[i]) begin
      if (row_is(place))
        return kinds[i];
      place += int'(words[place]) + 1;
    end
    return "none";
  endfunction

  function automatic string race_row_text(string kind);
    case (kind)
      "written": return $sformatf("that of UNITS = %0d", words[RACE_WRITTEN]);
      "held": return $sformatf("that of UNITS = %0d", words[RACE_HELD]);
      "reset": return "that of the reset values";
      default: return "none of the expected rows";
    endcase
  endfunction

  // Put the held value in force, with the handshake idle and the request low
  task automatic hold_race_value(output bit ready);
    int polls;
    apb_write(ADDR_UNITS, 32'(words[RACE_HELD]));
    wait_ready(polls, ready);
    if (replay_request === 1'b1) begin
      apb_write(ADDR_UNITS, 32'(words[RACE_HELD]));
      wait_ready(polls, ready);
    end
    if (!ready || replay_request !== 1'b0)
      violation($sformatf("UNITS = %0d not in force with the request low", words[RACE_HELD]), RULE_RACE_PLACEMENT);
  endtask

  function automatic bit near(realtime first, realtime second);
    return first - second < 0.01 && second - first < 0.01;
  endfunction

  // Release the core at release_at and offer the report until it is taken.
  // With pulse_delay zero or more, pulse apb_rst_n that long after the core
  // left reset.
  task automatic release_with_race_report(input realtime release_at, input real pulse_delay, output realtime left,
                                          output bit accepted);
    realtime since_edge;
    #(release_at - $realtime);
    since_edge = $realtime - last_edge_time;
    if (since_edge < 0.005 || since_edge > period_ns - 0.005)
      #0.02;
    core_rst_n = 1'b1;
    fork
      begin
        repeat (LEAVE_RESET_EDGE) @(posedge core_clk);
        left = $realtime;
        if (pulse_delay >= 0.0) begin
          #(pulse_delay);
          apb_rst_n = 1'b0;
          #(APB_SHORT_RESET);
          apb_rst_n = 1'b1;
        end
      end
      offer_report(HEADER_WAIT, accepted);
    join
  endtask

  // A core reset as the sample of the core's call is raised, so that the
  // core acknowledges it in reset, and UNITS written two APB cycles later
  // while the request is still open. The core leaves reset release_shift
  // after that write, and apb_rst_n falls pulse_delay after that.
  task automatic pulse_trial(input real release_shift, input real pulse_delay, output realtime left_after,
                             output string row_kind);
    realtime sampled;
    realtime written;
    realtime left;
    realtime last_start;
    logic [31:0] value;
    bit ready;
    bit accepted;
    int polls;
    int waited;

    hold_race_value(ready);

    // Reset the core and wait for the sample that answers its call
    core_pulse(LONG_RESET_CYCLES, 0.5);
    last_start = replay_started_at;
    waited = 0;
    do begin
      @(posedge apb_clk);
      #0.002;
      waited++;
    end while (replay_started_at == last_start && waited < APB_WAIT);
    sampled = replay_started_at;
    if (replay_started_at == last_start || replay_request !== 1'b1 || replay_data[13] !== 1'b1)
      violation("no sample with the call mark raised the request after the core reset", RULE_RACE_PLACEMENT);

    clear_streams();
    void'(queue_report(RACE_REPORT));
    fork
      begin
        apb_write(ADDR_UNITS, 32'(words[RACE_WRITTEN]));
        written = apb_done_time;
      end
      begin
        #0.3;
        core_rst_n = 1'b0;
        in_report = 1'b0;
        release_with_race_report(sampled + 2.0 * APB_PERIOD - (LEAVE_RESET_EDGE - 1) * period_ns + release_shift,
                                 pulse_delay, left, accepted);
      end
    join
    left_after = left - written;
    if (!near(written, sampled + 2.0 * APB_PERIOD) || left_after <= 0.0)
      violation($sformatf("write completed %0.1f ns after the sample and %0.2f ns before the core left reset",
                          written - sampled, left_after), RULE_RACE_PLACEMENT);
    if (!accepted)
      violation($sformatf("header offered at the release not accepted within %0d cycles", HEADER_WAIT), RULE_ACCEPT);
    wait_rows(1);

    row_kind = race_row();
    if (row_kind != "written" && row_kind != "reset")
      violation($sformatf("core left reset %0.2f ns after UNITS = %0d was written, apb_rst_n fell %0.1f ns later, but the first row is %s",
                          left_after, words[RACE_WRITTEN], pulse_delay, race_row_text(row_kind)),
                RULE_APB_AFTER_RELEASE);

    wait_ready(polls, ready);
    if (!ready)
      violation("STATUS never read CORE_READY and CONFIG_SYNCED after the APB reset", RULE_RECOVERY);
    apb_read(ADDR_UNITS, value);
    if (value !== RESET_UNITS)
      violation($sformatf("UNITS reads %0d after the APB reset", value), RULE_APB_RESET);
    apb_read(ADDR_K0, value);
    if (value !== RESET_K0)
      violation($sformatf("K0 reads %0d after the APB reset", value), RULE_APB_RESET);
  endtask

  task automatic apb_pulse_after_release();
    int steps;
    int written_rows;
    int reset_rows;
    int held_rows;
    start("apb_pulse_after_release", $sformatf(
          "UNITS = %0d in force, a core reset as the sample of its call is raised, UNITS = %0d written two APB cycles later, the core leaving reset %0.1f to %0.1f ns after that write in %0.1f ns steps, apb_rst_n low for %0.1f ns from %0.1f to %0.1f ns after that in %0.1f ns steps, a report offered at the release",
          words[RACE_HELD], words[RACE_WRITTEN], PULSE_SHIFT_FIRST, PULSE_SHIFT_LAST, PULSE_SHIFT_STEP, APB_SHORT_RESET,
          PULSE_DELAY_FIRST, PULSE_DELAY_LAST, PULSE_DELAY_STEP));
    restart();
    steps = 0;
    for (int shift_step = 0; PULSE_SHIFT_FIRST + shift_step * PULSE_SHIFT_STEP <= PULSE_SHIFT_LAST + 1.0e-6;
         shift_step++) begin
      real shift;
      realtime left_most;
      shift = PULSE_SHIFT_FIRST + shift_step * PULSE_SHIFT_STEP;
      written_rows = 0;
      reset_rows = 0;
      held_rows = 0;
      left_most = 0.0;
      for (int delay_step = 0; PULSE_DELAY_FIRST + delay_step * PULSE_DELAY_STEP <= PULSE_DELAY_LAST + 1.0e-6;
           delay_step++) begin
        realtime left_after;
        string row_kind;
        pulse_trial(shift, PULSE_DELAY_FIRST + delay_step * PULSE_DELAY_STEP, left_after, row_kind);
        steps++;
        if (row_kind == "written")
          written_rows++;
        if (row_kind == "reset")
          reset_rows++;
        if (row_kind == "held")
          held_rows++;
        if (left_after > left_most)
          left_most = left_after;
      end
      note($sformatf("core left reset up to %0.2f ns after the write: rows of UNITS = %0d: %0d, of the reset values: %0d, of UNITS = %0d: %0d",
                     left_most, words[RACE_WRITTEN], written_rows, reset_rows, words[RACE_HELD], held_rows));
    end
    check(broken(RULE_RACE_PLACEMENT) == 0, $sformatf(
          "in each of %0d steps the call's sample raised the request and the core left reset after the write", steps),
          RULE_RACE_PLACEMENT);
    finish();
  endtask

  // The core's call seen on one APB edge alone, so that the APB side samples
  // for it at the edge at which its view of the call drops, as a write
  // completes. The core is released so that it leaves reset shift after
  // that edge.
  task automatic call_trial(input real shift, output realtime left_after, output string row_kind);
    realtime captured;
    realtime written;
    realtime sampled;
    realtime left;
    bit ready;
    bit accepted;
    bit mark;
    int polls;
    int waited;

    hold_race_value(ready);

    // Reset the core and wait for its call
    core_pulse(LONG_RESET_CYCLES, 0.5);
    waited = 0;
    while (replay_want !== 1'b1 && waited < CALL_WAIT) begin
      @(posedge core_clk);
      #0.001;
      waited++;
    end
    if (replay_want !== 1'b1)
      violation($sformatf("no call for a replay within %0d cycles of the release", CALL_WAIT), RULE_RACE_PLACEMENT);
    @(posedge apb_clk);
    captured = $realtime;

    clear_streams();
    void'(queue_report(RACE_REPORT));
    fork
      begin
        apb_write(ADDR_UNITS, 32'(words[RACE_WRITTEN]));
        written = apb_done_time;
        sampled = replay_started_at;
        mark = replay_data[13];
      end
      begin
        #0.5;
        core_rst_n = 1'b0;
        in_report = 1'b0;
        release_with_race_report(captured + 2.0 * APB_PERIOD - (LEAVE_RESET_EDGE - 1) * period_ns + shift, -1.0,
                                 left, accepted);
      end
    join
    left_after = left - written;
    if (!near(written, captured + 2.0 * APB_PERIOD) || !near(sampled, written) || mark !== 1'b1)
      violation($sformatf("write completed %0.1f ns after the call was taken, the sample %0s at that edge",
                          written - captured, !near(sampled, written) ? "not raised" :
                          mark !== 1'b1 ? "raised without the call mark" : "raised"), RULE_RACE_PLACEMENT);
    if (!accepted)
      violation($sformatf("header offered at the release not accepted within %0d cycles", HEADER_WAIT), RULE_ACCEPT);
    wait_rows(1);

    row_kind = race_row();
    if (left_after > 0.0 && row_kind != "written")
      violation($sformatf("release shifted %0.1f ns: the core left reset %0.2f ns after UNITS = %0d was written, but the first row is %s",
                          shift, left_after, words[RACE_WRITTEN], race_row_text(row_kind)), RULE_REPLAY_WRITES);
    if (left_after <= 0.0 && row_kind != "written" && row_kind != "held")
      violation($sformatf("release shifted %0.1f ns: the core left reset %0.2f ns before UNITS = %0d was written, and the first row is %s",
                          shift, -left_after, words[RACE_WRITTEN], race_row_text(row_kind)), RULE_REPLAY_WRITES);
    wait_ready(polls, ready);
    if (!ready)
      violation("STATUS never read CORE_READY and CONFIG_SYNCED after the release", RULE_RECOVERY);
  endtask

  task automatic release_at_call_drop();
    int steps [4];
    int written_rows [4];
    int held_rows [4];
    string group_names [4] = '{"before the write", "at the first edge after it", "at the second edge",
                               "at the third edge or later"};
    start("release_at_call_drop", $sformatf(
          "UNITS = %0d in force, the core's call cut by a core reset after one APB edge, so that its sample is raised as UNITS = %0d is written and the APB side's view of the call drops, the core leaving reset %0.1f to %0.1f ns from that edge in %0.1f ns steps, a report offered at the release",
          words[RACE_HELD], words[RACE_WRITTEN], CALL_SHIFT_FIRST, CALL_SHIFT_LAST, CALL_SHIFT_STEP));
    restart();
    for (int i = 0; i < 4; i++) begin
      steps[i] = 0;
      written_rows[i] = 0;
      held_rows[i] = 0;
    end
    for (int step = 0; CALL_SHIFT_FIRST + step * CALL_SHIFT_STEP <= CALL_SHIFT_LAST + 1.0e-6; step++) begin
      realtime left_after;
      string row_kind;
      int group;
      call_trial(CALL_SHIFT_FIRST + step * CALL_SHIFT_STEP, left_after, row_kind);
      group = left_after <= 0.0 ? 0 : int'($ceil(left_after / period_ns - 1.0e-6));
      if (group > 3)
        group = 3;
      steps[group]++;
      if (row_kind == "written")
        written_rows[group]++;
      if (row_kind == "held")
        held_rows[group]++;
    end
    for (int i = 0; i < 4; i++)
      note($sformatf("core left reset %s: %0d steps, rows of UNITS = %0d: %0d, of UNITS = %0d: %0d", group_names[i],
                     steps[i], words[RACE_WRITTEN], written_rows[i], words[RACE_HELD], held_rows[i]));
    check(steps[1] > 0 && steps[2] > 0 && broken(RULE_RACE_PLACEMENT) == 0, $sformatf(
          "the sample was raised at the write's edge in every step, and the core left reset at the first edge after it in %0d steps and at the second in %0d",
          steps[1], steps[2]), RULE_RACE_PLACEMENT);
`ifdef SYNC_CELL_LATE
    check(dut.u_config_crossing.u_request_sync.late_changes > 0, $sformatf(
          "the request's synchronizer resolved %0d of %0d changes one edge late",
          dut.u_config_crossing.u_request_sync.late_changes, dut.u_config_crossing.u_request_sync.changes),
          RULE_RACE_PLACEMENT);
`endif
    finish();
  endtask

  // Scenario groups named in +scenarios=NAME,NAME, or all of them
  string scenario_choice = "";

  function automatic bit chosen(string name);
    string list;
    string wanted;
    if (scenario_choice == "")
      return 1'b1;
    list = {",", scenario_choice, ","};
    wanted = {",", name, ","};
    for (int i = 0; i + wanted.len() <= list.len(); i++)
      if (list.substr(i, i + wanted.len() - 1) == wanted)
        return 1'b1;
    return 1'b0;
  endfunction

  // Run every scenario
  initial begin
    string folder;
    int place;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/checks/reset_ports/vectors";
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep_step_ns=%f", sweep_step));
    void'($value$plusargs("scenarios=%s", scenario_choice));
    void'($urandom(seed));
    $display("reset ports check: run %s, seed %0d, vectors from %s, core period %0.4f ns, APB period %0.1f ns", run_name,
             seed, folder, period_ns, APB_PERIOD);
    if (scenario_choice != "")
      $display("reset ports check: scenarios %s alone", scenario_choice);
    if (!load_vectors(folder)) begin
      $display("RESET PORTS CHECK FAIL: vectors missing or short in %s", folder);
      $fatal(1, "no vectors in %s", folder);
    end

    if (chosen("bringup")) begin
      place = BRINGUP + 1;
      for (int variant = 0; variant < int'(words[BRINGUP]); variant++)
        bringup(variant, place);
    end
    if (chosen("enable_in_reset")) begin
      enable_in_reset(1'b1);
      enable_in_reset(1'b0);
    end

    if (chosen("readout_reset")) begin
      readout_reset("third", 1.0 / 3.0);
      readout_reset("1p6", 1.6);
      readout_reset("2p5", 2.5);
      readout_reset("5", 5.0);
      readout_reset("9", 9.0);
      readout_reset("30", 30.0);
    end

    if (chosen("pass_reset")) begin
      pass_reset("third", 1.0 / 3.0, 0);
      pass_reset("2p5", 2.5, 1);
      pass_reset("5", 5.0, 2);
    end

    if (chosen("crossing_sweep"))
      crossing_sweep();
    if (chosen("figures"))
      figures();
    if (chosen("release_at_replay"))
      release_at_replay();
    if (chosen("apb_pulse_after_release"))
      apb_pulse_after_release();
    if (chosen("release_at_call_drop"))
      release_at_call_drop();

    $display("");
    if (checks == 0) begin
      $display("RESET PORTS CHECK FAIL: no scenario matches %s", scenario_choice);
      $fatal(1, "no scenario run");
    end else if (failures == 0) begin
      $display("RESET PORTS CHECK PASS: %0d checks", checks);
      $finish;
    end else begin
      $display("RESET PORTS CHECK FAIL: %0d of %0d checks, in%s", failures, checks, scenario_list());
      $fatal(1, "reset ports check failed");
    end
  end

  function automatic string scenario_list();
    string text;
    text = "";
    foreach (failed_scenarios[i])
      text = {text, " ", failed_scenarios[i]};
    return text;
  endfunction

endmodule
