module apatite_tts_tb;

  import apatite_frame_pkg::*;
  import apatite_model_pkg::*;
  import apatite_register_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 1;
  logic reg_rst_n = 1;
  wire  lane_rst_n;
  int   period_ps = 13333;
  real  reg_clk_half = 20.0;     // ns
  int   cycle = 0;

  // DUT PINS
  logic        rx_valid [PORTS];
  logic [31:0] rx_data [PORTS];
  logic [1:0]  rx_end [PORTS];
  logic [2:0]  rx_vc [PORTS];
  wire  [7:0]  rx_credit [PORTS];
  wire         tx_valid [PORTS];
  wire  [31:0] tx_data [PORTS];
  wire  [1:0]  tx_end [PORTS];
  wire  [2:0]  tx_vc [PORTS];
  logic [7:0]  tx_credit [PORTS];
  logic        tc_valid = 0;
  logic [5:0]  tc_value = 0;
  logic        reg_req = 0;
  logic        reg_we = 0;
  logic [9:0]  reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [8:0]  scan_in = 0;
  wire  [8:0]  scan_out;

  apatite_tts dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_rst_n (lane_rst_n),
    .rx0_valid  (rx_valid[0]),
    .rx0_data   (rx_data[0]),
    .rx0_end    (rx_end[0]),
    .rx0_vc     (rx_vc[0]),
    .rx0_credit (rx_credit[0]),
    .rx1_valid  (rx_valid[1]),
    .rx1_data   (rx_data[1]),
    .rx1_end    (rx_end[1]),
    .rx1_vc     (rx_vc[1]),
    .rx1_credit (rx_credit[1]),
    .rx2_valid  (rx_valid[2]),
    .rx2_data   (rx_data[2]),
    .rx2_end    (rx_end[2]),
    .rx2_vc     (rx_vc[2]),
    .rx2_credit (rx_credit[2]),
    .rx3_valid  (rx_valid[3]),
    .rx3_data   (rx_data[3]),
    .rx3_end    (rx_end[3]),
    .rx3_vc     (rx_vc[3]),
    .rx3_credit (rx_credit[3]),
    .tx0_valid  (tx_valid[0]),
    .tx0_data   (tx_data[0]),
    .tx0_end    (tx_end[0]),
    .tx0_vc     (tx_vc[0]),
    .tx0_credit (tx_credit[0]),
    .tx1_valid  (tx_valid[1]),
    .tx1_data   (tx_data[1]),
    .tx1_end    (tx_end[1]),
    .tx1_vc     (tx_vc[1]),
    .tx1_credit (tx_credit[1]),
    .tx2_valid  (tx_valid[2]),
    .tx2_data   (tx_data[2]),
    .tx2_end    (tx_end[2]),
    .tx2_vc     (tx_vc[2]),
    .tx2_credit (tx_credit[2]),
    .tx3_valid  (tx_valid[3]),
    .tx3_data   (tx_data[3]),
    .tx3_end    (tx_end[3]),
    .tx3_vc     (tx_vc[3]),
    .tx3_credit (tx_credit[3]),
    .tc_valid   (tc_valid),
    .tc_value   (tc_value),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // BENCH STATE
  apatite_model   model;
  string          test_name = "";
  int             errors = 0;
  int unsigned    random_state = 32'h1234_5678;
  int             next_frame_id = 1;
  bit             checks_enabled = 0;        // outputs are judged once a reset has acted
  bit             core_reset_pending = 0;
  bit             core_held = 0;             // rst_n seen low, release not yet seen
  int             release_cycle = 0;
  bit             inject_in_reset = 0;       // words and time codes offered while rst_n is low
  bit             background = 0;            // forked stimulus runs while set
  bit             background_paused = 0;     // no new background frames while set
  realtime        watchdog_limit = 1ms;
  bit             test_started = 0;          // pins set and resets asserted

  // LANES
  apatite_frame   lane_queue [PORTS][$];
  bit             lane_interleave [PORTS];
  int             lane_idle [PORTS];         // percent of cycles left idle
  bit             lane_pace [PORTS];         // one cycle in six left idle, 1.2 cycles a word
  int             downstream_backlog [PORTS][VCS];
  bit             downstream_return [PORTS][VCS];
  int             downstream_rate [PORTS];   // percent of cycles a pending credit is returned
  int             lane_credits [CHANNELS];   // credits each lane has received and not used
  int             lane_given [PORTS][VCS];   // credits each downstream lane has given and not seen used
  bit             lanes_released = 0;        // lane_rst_n seen high
  bit             lanes_active = 0;          // lanes out of reset for one edge, so they may drive
  int             lane_release_cycle = -1000;
  int             first_return_cycle = -1000;  // first txP_credit pulse after the lanes leave reset
  bit             interrupted_words [logic [31:0]];  // payload words dropped by a lane reset
  apatite_frame   credit_frame = null;       // its header sets off one credit pulse
  int             credit_delay = 0;
  int             credit_output = 0;
  int             credit_vc = 0;
  int             credit_cycle = -1;

  // TIME CODES
  logic [5:0]     time_code_queue [$];
  int             time_codes_sent = 0;
  int             last_time_code = -1000;
  bit             time_code_overlap = 0;     // time codes may meet schedule writes
  apatite_frame   time_code_frame = null;    // its header sets off a time code
  int             time_code_delay = 0;
  logic [5:0]     time_code_after = 0;
  int             time_code_cycle = -1;

  // REGISTER PORT HOST
  register_access register_queue [$];
  register_access register_current = null;
  read_result_t   read_results [$];
  bit             register_checks = 0;
  bit             register_reset_seen = 0;
  bit             register_core_reset_seen = 0;
  bit             register_host_reset_seen = 0;
  int             core_reset_edges = 100;    // reg_clk rising edges since rst_n fell
  bit             previous_ack = 0;
  logic [31:0]    previous_rdata = 0;
  int             ack_rises = 0;             // rising edges of reg_ack

  // MEASUREMENT
  int             measure_from = -1;         // throughput window, counted in the clocked block
  int             measure_to = -1;
  int             rx_words [PORTS];
  int             tx_words [PORTS];
  realtime        measure_start = 0;
  realtime        measure_end = 0;
  bit             tracing = 0;
  int             rx_trace [PORTS][$];       // cycles of valid words while tracing
  int             tx_trace [PORTS][$];

  // RANDOM NUMBERS
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // REPORTING
  // fail() only queues its message for one process to print. It is inlined at every check, and printing
  // there would add much of the bench's build time.
  string          failures [$];
  event           failed;

  function automatic void fail(string message);
    failures.push_back(message);
    -> failed;
  endfunction

  function automatic void print_failures();
    while (failures.size() > 0) begin
      errors++;
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, failures.pop_front());
      if (errors >= 20) begin
        $display("BENCH FAIL %s: too many errors", test_name);
        $finish;
      end
    end
  endfunction

  always @(failed)
    print_failures();

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // CLOCK GENERATION
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps / 2) / 1000.0);
      clk = 1;
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(reg_clk_half);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge rst_n)
    core_reset_pending = 1;

  always @(negedge rst_n or negedge reg_rst_n)
    register_reset_seen = 1;

  always @(negedge rst_n)
    register_core_reset_seen = 1;

  always @(negedge reg_rst_n)
    register_host_reset_seen = 1;

  always @(negedge rst_n)
    core_reset_edges = 0;

  always @(posedge reg_clk)
    if (core_reset_edges < 100)
      core_reset_edges++;

  // RESET TIMING
  realtime clk_rise = 0;
  realtime reg_clk_rise = 0;
  realtime core_reset_fell = 0;
  realtime host_reset_fell = 0;
  realtime host_reset_rose = -1.0e6;

  always @(posedge clk)
    clk_rise = $realtime;

  always @(posedge reg_clk)
    reg_clk_rise = $realtime;

  // host rules of the interface, so that the bench never drives a reset that the block need not handle
  always @(negedge rst_n)
    core_reset_fell = $realtime;

  always @(posedge rst_n)
    if ($realtime - core_reset_fell < 2 * reg_clk_half - 0.001)
      fail($sformatf("bench held rst_n low for %0.1f ns, under one reg_clk period", $realtime - core_reset_fell));

  always @(negedge reg_rst_n) begin
    host_reset_fell = $realtime;
    if ($realtime - host_reset_rose < 10 * reg_clk_half - 0.001)
      fail($sformatf("bench pulsed reg_rst_n again %0.1f ns after its release", $realtime - host_reset_rose));
  end

  always @(posedge reg_rst_n) begin
    host_reset_rose = $realtime;
    if ($realtime - host_reset_fell < 2 * reg_clk_half - 0.001)
      fail($sformatf("bench held reg_rst_n low for %0.1f ns, under one reg_clk period", $realtime - host_reset_fell));
  end

  // lane_rst_n falls with rst_n and rises only just after a clk edge
  always @(posedge lane_rst_n)
    if (checks_enabled && $realtime != clk_rise)
      fail($sformatf("lane_rst_n rose %0.3f ns after a clk edge", $realtime - clk_rise));

  always @(negedge lane_rst_n)
    if (checks_enabled && rst_n !== 1'b0)
      fail("lane_rst_n fell while rst_n was high");

  // reg_rst_n clears reg_ack at once, and nothing else moves it between reg_clk edges
  always @(reg_ack)
    if (register_checks && reg_rst_n === 1'b1 && $realtime != reg_clk_rise)
      fail($sformatf("reg_ack changed to %b %0.3f ns after a reg_clk edge", reg_ack, $realtime - reg_clk_rise));

  always @(negedge reg_rst_n)
    if (register_checks) begin
      #0.5;
      if (reg_ack !== 1'b0)
        fail("reg_ack still high 0.5 ns after reg_rst_n fell");
    end

  // FRAMES
  function automatic apatite_frame make_frame(int port, int vc, logic [7:0] address, int length,
                                              logic [1:0] last_end = 2'b01);
    apatite_frame f;
    f = new(next_frame_id, port, vc);
    f.words.push_back({next_frame_id[23:0], address});
    next_frame_id++;
    for (int i = 1; i < length; i++) begin
      logic [31:0] word;
      word = random32();
      if (word == 0)
        word = 32'h0000_0001;
      f.words.push_back(word);
    end
    f.last_end = last_end;
    return f;
  endfunction

  function automatic apatite_frame send_frame(int port, int vc, logic [7:0] address, int length,
                                              logic [1:0] last_end = 2'b01);
    apatite_frame f;
    f = make_frame(port, vc, address, length, last_end);
    lane_queue[port].push_back(f);
    return f;
  endfunction

  // INGRESS LANES
  function automatic void drive_lane(int p);
    int candidates[$];
    bit [VCS-1:0] seen;
    apatite_frame f;
    int pick;
    int channel;
    int index;

    rx_valid[p] = 0;
    rx_data[p] = random32();
    rx_end[p] = random32() % 4;
    rx_vc[p] = random32() % 8;
    if (!rst_n) begin
      if (inject_in_reset && random_range(0, 1) == 1)
        rx_valid[p] = 1;
      return;
    end
    if (!lanes_active)
      return;
    if (lane_idle[p] > 0 && random_range(0, 99) < lane_idle[p])
      return;
    if (lane_pace[p] && cycle % 6 == 5)
      return;

    seen = '0;
    foreach (lane_queue[p][i]) begin
      f = lane_queue[p][i];
      if (seen[f.vc])
        continue;
      seen[f.vc] = 1;
      channel = p * VCS + f.vc;
      if ((f.no_credit ? lane_credits[channel] == 0 : lane_credits[channel] > 0)
          && cycle >= f.next_rx_cycle)
        candidates.push_back(i);
      if (!lane_interleave[p])
        break;
    end
    if (candidates.size() == 0)
      return;

    pick = candidates[random_range(0, candidates.size() - 1)];
    f = lane_queue[p][pick];
    channel = p * VCS + f.vc;
    index = f.rx_count;
    rx_valid[p] = 1;
    rx_data[p] = f.words[index];
    rx_end[p] = f.rx_end(index);
    rx_vc[p] = f.vc;
    if (index == 0 && f == time_code_frame)
      time_code_cycle = cycle + time_code_delay;
    if (index == 0 && f == credit_frame)
      credit_cycle = cycle + credit_delay;
    if (f.no_credit) begin
      if (index == 0) begin
        model.overrun_sent(p, cycle);
        f.state = FRAME_DISCARDED;
      end
      f.rx_cycles.push_back(cycle);
    end else begin
      if (index == 0)
        model.header_sent(f, cycle);
      model.word_sent(f, index, cycle);
      model.ingress_take(channel);
      lane_credits[channel]--;
    end
    f.rx_count++;
    f.next_rx_cycle = cycle + 1 + f.gap;
    if (f.rx_count == f.length())
      lane_queue[p].delete(pick);
    if (cycle > measure_from && cycle <= measure_to)
      rx_words[p]++;
    if (tracing)
      rx_trace[p].push_back(cycle);
  endfunction

  // EGRESS LANES
  function automatic void drive_downstream(int o);
    logic [7:0] pulses;
    pulses = '0;
    if (o == credit_output && cycle == credit_cycle)
      downstream_backlog[o][credit_vc]++;
    if (lanes_active)
      for (int v = 0; v < VCS; v++)
        if (downstream_backlog[o][v] > 0
            && (downstream_rate[o] >= 100 || random_range(0, 99) < downstream_rate[o])) begin
          pulses[v] = 1;
          downstream_backlog[o][v]--;
          lane_given[o][v]++;
          model.egress_pulse(o, v);
        end
    if (pulses != 0 && first_return_cycle < lane_release_cycle)
      first_return_cycle = cycle;
    tx_credit[o] = pulses;
  endfunction

  // TIME CODES
  function automatic void drive_time_code();
    bit defer;
    tc_valid = 0;
    tc_value = random32() % 64;
    if (!rst_n) begin
      if (inject_in_reset && random_range(0, 7) == 0)
        tc_valid = 1;
      return;
    end
    defer = model.write_busy && model.write_address >= ADDRESS_SCHED && model.write_address <= ADDRESS_CTRL
            && !time_code_overlap;
    if (cycle == time_code_cycle) begin
      tc_valid = 1;
      tc_value = time_code_after;
      model.time_code(cycle, tc_value);
      last_time_code = cycle;
      time_codes_sent++;
    end else if (time_code_queue.size() > 0 && !defer && lanes_active) begin
      tc_valid = 1;
      tc_value = time_code_queue.pop_front();
      model.time_code(cycle, tc_value);
      last_time_code = cycle;
      time_codes_sent++;
    end
  endfunction

  // LANE RESET
  // While lane_rst_n is low each lane drops the rest of the frames it was sending and forgets the credits it
  // holds. A downstream lane forgets the credits it has given, so it gives that space again once it leaves
  // reset. Frames not yet started stay queued, and their headers are the first words after the reset.
  function automatic void reset_lanes();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = lane_queue[p].size() - 1; i >= 0; i--)
        if (lane_queue[p][i].rx_count > 0) begin
          lane_queue[p][i].state = FRAME_DISCARDED;
          lane_queue[p].delete(i);
        end
      for (int v = 0; v < VCS; v++) begin
        lane_credits[p * VCS + v] = 0;
        downstream_backlog[p][v] += lane_given[p][v];
        lane_given[p][v] = 0;
      end
    end
  endfunction

  // A VC has one read pointer, so a frame starts only after the frame ahead of it on its VC has ended,
  // at whatever output.
  function automatic void check_channel_order(int o, int channel);
    foreach (model.channel_queue[channel][i]) begin
      apatite_frame f;
      f = model.channel_queue[channel][i];
      if (f.state == FRAME_SENDING && f.output_port != o)
        fail($sformatf("output %0d started a frame of input %0d vc %0d while %s was still open at output %0d", o,
                       channel / VCS, channel % VCS, f.name(), f.output_port));
    end
  endfunction

  function automatic void observe();
    string message;
    int started;
    if (!test_mode && scan_out != 0)
      fail($sformatf("scan_out is %b in functional mode", scan_out));

    if (!rst_n && lane_rst_n !== 1'b0)
      fail($sformatf("lane_rst_n is %b while rst_n is low", lane_rst_n));
    if (rst_n && !core_held && cycle >= release_cycle + 4 && lane_rst_n !== 1'b1)
      fail($sformatf("lane_rst_n is %b %0d cycles after rst_n rose", lane_rst_n, cycle - release_cycle));

    // a lane in reset would lose a word or a credit
    if (!rst_n || lane_rst_n !== 1'b1) begin
      for (int p = 0; p < PORTS; p++) begin
        if (tx_valid[p])
          fail($sformatf("tx%0d_valid high while %0s is low", p, rst_n ? "lane_rst_n" : "rst_n"));
        if (rx_credit[p] != 0)
          fail($sformatf("rx%0d_credit is %b while %0s is low", p, rx_credit[p], rst_n ? "lane_rst_n" : "rst_n"));
      end
      return;
    end

    // initial credits, one a cycle on every VC from the edge that raises lane_rst_n
    if (cycle - lane_release_cycle < VC_ENTRIES)
      for (int p = 0; p < PORTS; p++)
        if (rx_credit[p] != 8'((1 << VC_COUNT) - 1))
          fail($sformatf("rx%0d_credit is %b %0d cycles after lane_rst_n rose, expected an initial credit on every vc",
                         p, rx_credit[p], cycle - lane_release_cycle));

    for (int o = 0; o < PORTS; o++) begin
      started = model.header_log[o].size();
      message = model.tx_observe(o, tx_valid[o], tx_data[o], tx_end[o], tx_vc[o], cycle);
      if (message != "")
        fail(message);
      if (model.header_log[o].size() > started)
        check_channel_order(o, model.header_log[o][$]);
      if (tx_valid[o]) begin
        if (lane_given[o][tx_vc[o]] > 0)
          lane_given[o][tx_vc[o]]--;
        if (downstream_return[o][tx_vc[o]])
          downstream_backlog[o][tx_vc[o]]++;
        if (interrupted_words.exists(tx_data[o]))
          fail($sformatf("output %0d sent 0x%08h, a word of a frame that a core reset cut short", o, tx_data[o]));
        if (cycle > measure_from && cycle <= measure_to)
          tx_words[o]++;
        if (tracing)
          tx_trace[o].push_back(cycle);
      end
    end
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < VCS; v++)
        if (rx_credit[p][v]) begin
          lane_credits[p * VCS + v]++;
          model.ingress_pulse(p * VCS + v);
        end
    message = model.ingress_check(cycle);
    if (message != "")
      fail(message);
  endfunction

  function automatic void check_reads();
    while (read_results.size() > 0) begin
      read_result_t result;
      string message;
      if (read_results[0].ack_cycle + 12 > cycle)
        break;
      result = read_results.pop_front();
      message = model.check_read(result.address, result.value, result.request_cycle, result.ack_cycle);
      if (message != "")
        fail(message);
    end
  endfunction

  always @(negedge clk) begin
    if (core_reset_pending) begin
      core_reset_pending = 0;
      core_held = 1;
      model.core_reset(cycle);
      time_code_queue.delete();
    end
    if (core_held && rst_n) begin
      core_held = 0;
      release_cycle = cycle;
    end

    // The lanes sample lane_rst_n high first at edge r + 1, and drive from that edge.
    if (lane_rst_n !== 1'b1) begin
      reset_lanes();
      lanes_released = 0;
      lanes_active = 0;
    end else if (!lanes_released) begin
      lanes_released = 1;
      lane_release_cycle = cycle;
    end else begin
      lanes_active = 1;
    end

    if (cycle == measure_from)
      measure_start = $realtime;
    if (cycle == measure_to)
      measure_end = $realtime;
    if (checks_enabled)
      observe();
    check_reads();

    for (int p = 0; p < PORTS; p++)
      drive_lane(p);
    for (int o = 0; o < PORTS; o++)
      drive_downstream(o);
    drive_time_code();
  end

  // REGISTER PORT
  function automatic void register_idle_pins();
    reg_req = 0;
    reg_we = random32() % 2;
    reg_addr = random32() % 1024;
    reg_wdata = random32();
  endfunction

  function automatic void register_step();
    bit ack;
    bit in_reset;
    bit host_reset;
    register_access access;
    read_result_t result;

    ack = reg_ack;
    host_reset = !reg_rst_n || register_host_reset_seen;
    in_reset = !rst_n || host_reset || register_reset_seen;
    register_host_reset_seen = 0;
    access = register_current;

    // rst_n reaches the reg_clk side through a synchronizer, so reg_ack may stay high, or rise for an access
    // that the core had finished, up to the third reg_clk edge after rst_n falls.
    if (register_checks) begin
      if (in_reset && ack && (host_reset || core_reset_edges > 3))
        fail("reg_ack high while a reset is asserted");
      if (ack && !previous_ack && !reg_req)
        fail("reg_ack rose while reg_req was low");
      if (access == null) begin
        if (ack)
          fail("reg_ack high with no access");
      end else if (ack && previous_ack && !access.write && reg_rdata != previous_rdata) begin
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", previous_rdata, reg_rdata));
      end
    end
    previous_ack = ack;
    previous_rdata = reg_rdata;

    if (access == null) begin
      bit start;
      start = 0;
      if (register_queue.size() > 0)
        start = (rst_n && reg_rst_n && !register_reset_seen) || register_queue[0].in_reset;
      if (start) begin
        access = register_queue.pop_front();
        register_current = access;
        register_core_reset_seen = !rst_n;
        reg_req = 1;
        reg_we = access.write;
        reg_addr = access.address;
        reg_wdata = access.data;
        access.request_cycle = cycle;
        if (access.write)
          model.write_start(access.address, access.data);
      end
      register_reset_seen = 0;
      return;
    end

    if (reg_req && !access.acked) begin
      if (in_reset && !access.abandoned) begin
        access.abandoned = 1;
        access.core_reset = register_core_reset_seen;
      end
      if (host_reset)
        access.core_reset = 0;
      if (ack && !access.abandoned) begin
        access.acked = 1;
        access.ack_cycle = cycle;
        access.read_data = reg_rdata;
        reg_req = 0;
        if (access.write) begin
          model.write_done(access.address, access.data, access.request_cycle, access.ack_cycle);
        end else if (!access.checked_here) begin
          result.address = access.address;
          result.value = reg_rdata;
          result.request_cycle = access.request_cycle;
          result.ack_cycle = access.ack_cycle;
          read_results.push_back(result);
        end
      end else if (ack && access.core_reset && reg_rst_n) begin
        // Done before rst_n when acknowledged by its third reg_clk edge, else done once after it. A write
        // done before is cleared by the reset, but the schedule SRAM keeps its rows.
        access.acked = 1;
        access.ack_cycle = cycle;
        access.read_data = reg_rdata;
        access.after_reset = core_reset_edges > 3;
        reg_req = 0;
        if (access.in_reset && !access.after_reset)
          fail("reg_ack by the third reg_clk edge after rst_n fell, for a request raised after it fell");
        if (access.write) begin
          if (!access.after_reset && !(access.address >= ADDRESS_SCHED && access.address < ADDRESS_CTRL))
            model.write_busy = 0;
          else
            model.write_done(access.address, access.data, access.request_cycle, access.ack_cycle);
        end else if (!access.checked_here && access.after_reset) begin
          result.address = access.address;
          result.value = reg_rdata;
          result.request_cycle = access.request_cycle;
          result.ack_cycle = access.ack_cycle;
          read_results.push_back(result);
        end
      end else if (ack) begin
        fail("reg_ack for an access abandoned by a reset");
      end else if (access.abandoned) begin
        if (rst_n && reg_rst_n) begin
          access.held++;
          if (access.held == 1) begin
            reg_addr = access.late_address;
            reg_wdata = access.late_data;
          end
          if (access.held > access.hold) begin
            reg_req = 0;
            access.waited = 0;
            // The schedule SRAM keeps a row that the core wrote before rst_n, acknowledged or not.
            if (access.write) begin
              if (access.core_reset && access.address >= ADDRESS_SCHED && access.address < ADDRESS_CTRL)
                model.write_abandoned(access.address, access.data);
              else if (access.core_reset || access.in_reset || register_core_reset_seen)
                model.write_busy = 0;
              else
                model.write_abandoned(access.address, access.data);
            end
          end
        end
      end else begin
        access.waited++;
        if (access.waited > 30) begin
          fail($sformatf("no reg_ack for %s of 0x%03h", access.write ? "write" : "read", access.address));
          reg_req = 0;
          access.abandoned = 1;
          access.waited = 0;
          model.write_busy = 0;
        end
      end
      register_reset_seen = 0;
      return;
    end

    // wait for reg_ack to fall
    register_reset_seen = 0;
    if (!ack) begin
      access.done = 1;
      register_current = null;
      register_idle_pins();
    end else begin
      access.waited++;
      if (access.waited > 12) begin
        fail("reg_ack stays high after reg_req fell");
        access.done = 1;
        register_current = null;
        register_idle_pins();
      end
    end
  endfunction

  always @(negedge reg_clk)
    register_step();

  always @(posedge reg_ack)
    ack_rises++;

  // REGISTER ACCESS TASKS
  task automatic register_run(register_access access);
    register_queue.push_back(access);
    while (!access.done)
      @(negedge reg_clk);
  endtask

  task automatic register_write(logic [9:0] address, logic [31:0] data);
    register_access access;
    access = new(1, address, data);
    register_run(access);
  endtask

  task automatic register_read(logic [9:0] address, output logic [31:0] data);
    register_access access;
    access = new(0, address, '0);
    register_run(access);
    data = access.read_data;
  endtask

  // read whose value the model checks
  task automatic register_check(logic [9:0] address);
    logic [31:0] ignored;
    register_read(address, ignored);
  endtask

  // read whose value the caller checks
  task automatic register_read_here(logic [9:0] address, output logic [31:0] data);
    register_access access;
    access = new(0, address, '0);
    access.checked_here = 1;
    register_run(access);
    data = access.read_data;
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(int target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic send_time_code(logic [5:0] value);
    int sent;
    sent = time_codes_sent;
    time_code_queue.push_back(value);
    while (time_codes_sent == sent)
      @(negedge clk);
  endtask

  task automatic wait_frame(apatite_frame f, int limit);
    int start;
    start = cycle;
    while (f.state inside {FRAME_QUEUED, FRAME_WAITING, FRAME_SENDING} && cycle < start + limit)
      @(negedge clk);
    if (f.state inside {FRAME_QUEUED, FRAME_WAITING, FRAME_SENDING})
      fail($sformatf("%s not delivered within %0d cycles", f.name(), limit));
  endtask

  function automatic bit traffic_done();
    for (int p = 0; p < PORTS; p++) begin
      if (lane_queue[p].size() > 0)
        return 0;
      if (model.open_frame[p] != null)
        return 0;
    end
    return model.frames_pending() == 0;
  endfunction

  task automatic wait_traffic(int limit);
    int start;
    start = cycle;
    while (!traffic_done() && cycle < start + limit)
      @(negedge clk);
    if (!traffic_done()) begin
      fail($sformatf("traffic not drained within %0d cycles, %0d frames pending", limit, model.frames_pending()));
      for (int p = 0; p < PORTS; p++) begin
        if (lane_queue[p].size() > 0)
          $display("  input %0d: %s not sent", p, lane_queue[p][0].name());
        if (model.open_frame[p] != null)
          $display("  output %0d: %s open", p, model.open_frame[p].name());
      end
    end
  endtask

  // header latency
  function automatic int frame_latency(apatite_frame f);
    if (f.state != FRAME_DONE || f.rx_cycles.size() == 0)
      return -1;
    return f.tx_header_cycle - f.rx_cycles[0];
  endfunction

  // COMMON SEQUENCES
  task automatic reset_core_and_port();
    rst_n = 0;
    reg_rst_n = 0;
    wait_cycles(6);
    checks_enabled = 1;
    register_checks = 1;
    wait_cycles(2);
    reg_rst_n = 1;
    @(posedge clk);
    #2.0;
    rst_n = 1;
    check_initial_credits();
  endtask

  // initial credits
  // The observer checks every pulse from the edge that raises lane_rst_n. Lanes with frames queued may have
  // spent some already.
  task automatic check_initial_credits();
    bit idle;
    wait_cycles(2);
    wait_until(release_cycle + 4 + VC_ENTRIES);
    check(lanes_released && lane_release_cycle > release_cycle,
          $sformatf("lane_rst_n not released after rst_n rose in cycle %0d", release_cycle));
    idle = model.frames_pending() == 0;
    for (int p = 0; p < PORTS; p++)
      idle &= lane_queue[p].size() == 0;
    if (idle)
      for (int channel = 0; channel < CHANNELS; channel++)
        check(model.ingress_outstanding[channel] == idle_credits(channel),
              $sformatf("input %0d vc %0d gave %0d initial credits", channel / VCS, channel % VCS,
                        model.ingress_outstanding[channel]));
  endtask

  task automatic downstream_all(int credits);
    for (int o = 0; o < PORTS; o++)
      for (int v = 0; v < VCS; v++) begin
        downstream_return[o][v] = 1;
        downstream_backlog[o][v] += credits;
      end
  endtask

  task automatic set_slot_timing(int slot_length, int guard_band, int frame_time);
    register_write(ADDRESS_SLOT_LEN, slot_length);
    register_write(ADDRESS_GUARD, guard_band);
    for (int v = 0; v < VCS; v++)
      register_write(ADDRESS_MAXTIME + v, frame_time);
  endtask

  task automatic write_rows(int first, int count, logic [31:0] gates);
    for (int r = first; r < first + count; r++)
      register_write(ADDRESS_SCHED + r, gates);
  endtask

  // every gate open in slots 0 to 3 of bank 0
  task automatic open_schedule();
    write_rows(0, 4, '1);
    register_write(ADDRESS_CTRL, 32'h1);
  endtask

  task automatic finish_test();
    wait_traffic(4000);
    wait_cycles(40);
    begin
      string message;
      message = model.drain_check();
      if (message != "")
        fail(message);
    end
    if (rst_n)
      for (int channel = 0; channel < CHANNELS; channel++)
        check(model.ingress_outstanding[channel] == idle_credits(channel),
              $sformatf("input %0d vc %0d holds %0d credits when idle", channel / VCS, channel % VCS,
                        model.ingress_outstanding[channel]));
    register_check(ADDRESS_STATUS);
    for (int p = 0; p < PORTS; p++) begin
      register_check(ADDRESS_DISCARD + p);
      register_check(ADDRESS_CUT + p);
    end
    wait_cycles(20);
    foreach (read_results[i])
      fail($sformatf("read of 0x%03h acknowledged in cycle %0d left unchecked", read_results[i].address,
                     read_results[i].ack_cycle));
    $display("%s: %0d frames delivered, %0d cut, %0d discarded, %0d cycles", test_name, model.frames_delivered,
             model.frames_cut, model.frames_discarded, cycle);
    print_failures();
    if (errors > 0)
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // TESTS

  // WORKLOAD
  // Each input streams long frames to its own output in one slot with every gate open. The register
  // port rewrites the shadow bank during the window, and slot changes and a swap follow it.
  task automatic test_workload();
    int start;
    real slowest;
    reset_core_and_port();
    downstream_all(24);
    for (int p = 0; p < PORTS; p++)
      register_write(ADDRESS_ROUTE + 10'h40 + p, {29'b0, 1'b1, 2'((p + 1) % PORTS)});
    set_slot_timing(2400, 8, 90);
    open_schedule();
    send_time_code(0);
    start = last_time_code;

    for (int p = 0; p < PORTS; p++) begin
      int words;
      int o;
      words = 0;
      o = (p + 1) % PORTS;
      while (words < 2500) begin
        int length;
        length = random_range(24, 64);
        void'(send_frame(p, random_range(0, VC_COUNT - 1), random_range(0, 1) ? 8'(o + 1) : 8'(8'h40 + p), length));
        words += length;
      end
    end

    measure_from = start + 300;
    measure_to = start + 1900;
    write_rows(64, 4, '1);
    for (int r = 68; r < 128 && cycle < measure_to; r++)
      register_write(ADDRESS_SCHED + r, 32'hFFFF_FFFF ^ (32'h1 << (r % 32)));
    wait_until(measure_to + 1);

    register_write(ADDRESS_SLOT_LEN, 600);
    register_write(ADDRESS_CTRL, 32'h3);
    register_check(ADDRESS_CTRL);
    wait_until(start + 2402);
    for (int s = 1; s <= 3; s++) begin
      int slot_start;
      send_time_code(s);
      slot_start = last_time_code;
      register_check(ADDRESS_CTRL);
      register_check(ADDRESS_SLOT);
      register_check(ADDRESS_ROUTE + 10'h40 + s);
      register_check(ADDRESS_SCHED + 64 + s);
      register_check(ADDRESS_STATUS);
      wait_until(slot_start + 602);
    end

    slowest = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      real rx_rate;
      real tx_rate;
      rx_rate = rx_words[p] * 32.0 / (measure_end - measure_start) * 1000.0;
      tx_rate = tx_words[p] * 32.0 / (measure_end - measure_start) * 1000.0;
      $display("port %0d: rx %0d words, tx %0d words, %0.2f and %0.2f Mbit/s", p, rx_words[p], tx_words[p],
               rx_rate, tx_rate);
      if (rx_rate < slowest)
        slowest = rx_rate;
      if (tx_rate < slowest)
        slowest = tx_rate;
    end
    $display("FIGURE port_mbps %0.2f", slowest);
    finish_test();
  endtask

  // LATENCY
  // One frame at a time from every input to every output, by path and by table, with the gate
  // open, credit available, the output idle and the VC empty.
  task automatic test_latency();
    int latency_min;
    int latency_max;
    latency_min = 1000;
    latency_max = 0;
    reset_core_and_port();
    downstream_all(16);
    for (int o = 0; o < PORTS; o++)
      register_write(ADDRESS_ROUTE + 10'h80 + o, {29'b0, 1'b1, 2'(o)});
    set_slot_timing(60000, 4, 40);
    open_schedule();
    send_time_code(0);
    wait_cycles(8);

    for (int p = 0; p < PORTS; p++)
      for (int o = 0; o < PORTS; o++)
        for (int k = 0; k < 3; k++) begin
          apatite_frame f;
          int latency;
          case (k)
            0: f = send_frame(p, (p + o) % VC_COUNT, 8'(o + 1), 4);
            1: f = send_frame(p, (p + o + 1) % VC_COUNT, 8'(8'h80 + o), 1);
            default: f = send_frame(p, (p + 2 * o + 2) % VC_COUNT, 8'(8'h80 + o), 17, 2'b10);
          endcase
          wait_frame(f, 100);
          wait_cycles(2);
          latency = frame_latency(f);
          check(latency == LATENCY, $sformatf("%s to output %0d: latency %0d", f.name(), o, latency));
          if (latency >= 0 && latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
        end

    // two headers of one input
    for (int p = 0; p < PORTS; p++)
      for (int gap = 1; gap <= 4; gap += 3) begin
        apatite_frame pair[2];
        pair[0] = send_frame(p, 1, 8'((p + 1) % PORTS + 1), gap);
        pair[1] = send_frame(p, 2, 8'((p + 2) % PORTS + 1), 3);
        for (int i = 0; i < 2; i++) begin
          int latency;
          wait_frame(pair[i], 100);
          latency = frame_latency(pair[i]);
          check(latency == LATENCY, $sformatf("%s after a header of its input: latency %0d", pair[i].name(), latency));
          if (latency >= 0 && latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
        end
        wait_cycles(4);
      end

    // A fresh header and a frame of the same input waiting on a closed gate are granted together,
    // on two outputs, when the time code sent the cycle after the header opens that gate.
    write_rows(5, 1, '1);
    for (int p = 0; p < PORTS; p++)
      for (int variant = 0; variant < 2; variant++) begin
        apatite_frame waiting;
        apatite_frame fresh;
        int latency;
        write_rows(4, 1, ~(32'h1 << (8 * ((p + 1) % PORTS) + variant)));
        send_time_code(4);
        wait_cycles(10);
        waiting = send_frame(p, variant, 8'((p + 1) % PORTS + 1), 4);
        wait_cycles(20);
        check(waiting.tx_count == 0, $sformatf("%s left on a closed gate", waiting.name()));
        fresh = make_frame(p, variant + 2, 8'((p + 2) % PORTS + 1), 3);
        time_code_frame = fresh;
        time_code_delay = 1;
        time_code_after = 5;
        lane_queue[p].push_back(fresh);
        wait_frame(fresh, 100);
        wait_frame(waiting, 100);
        time_code_frame = null;
        latency = frame_latency(fresh);
        check(latency == LATENCY, $sformatf("%s granted beside a frame of its input: latency %0d", fresh.name(), latency));
        if (latency >= 0 && latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
      end

    // A fresh header that follows the last word of its VC's open frame to the same output is granted as that
    // word is read. A frame of its input waiting on one credit at another output is granted with it when
    // the pulse comes a cycle after the fresh header, and the fresh header must still be read first.
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < VC_COUNT; v++) begin
        int reached;
        reached = 0;
        for (int delay = 0; delay < 3; delay++) begin
          apatite_frame held;
          apatite_frame open;
          apatite_frame fresh;
          int o;
          int k;
          int u;
          o = (p + v + 1) % PORTS;
          k = (o + 1 + delay) % PORTS;
          u = (v + 1) % VC_COUNT;
          set_output_credit(o, v, 12);
          set_output_credit(k, u, 1);
          held = send_frame(p, u, 8'(k + 1), 2);
          open = send_frame(p, v, 8'(o + 1), 4);
          fresh = send_frame(p, v, 8'(o + 1), 3);
          credit_frame = fresh;
          credit_output = k;
          credit_vc = u;
          credit_delay = delay;
          wait_frame(fresh, 100);
          wait_frame(held, 100);
          credit_frame = null;
          if (open.state == FRAME_DONE && open.tx_cycles[$] - open.rx_cycles[$] == LATENCY
              && fresh.rx_cycles[0] == open.rx_cycles[$] + 1) begin
            int latency;
            reached++;
            latency = frame_latency(fresh);
            check(latency == LATENCY, $sformatf("%s granted as the last word of its VC was read: latency %0d",
                                                fresh.name(), latency));
            if (latency >= 0 && latency < latency_min)
              latency_min = latency;
            if (latency > latency_max)
              latency_max = latency;
          end
        end
        check(reached > 0, $sformatf("input %0d vc %0d: the last word before the fresh header was delayed in every case",
                                     p, v));
      end
    downstream_all(16);

    // A header of input p waits for output p, busy with a frame of the next input whose last word comes
    // late. A fresh header of input p for an idle output arrives around that word, so that its grant and
    // the waiting header's grant fall on one edge at some offset. The fresh header must be read first,
    // whichever output input p read last before.
    for (int p = 0; p < PORTS; p++) begin
      int reached;
      reached = 0;
      for (int trial = 0; trial < 5 * PORTS; trial++) begin
        apatite_frame earlier;
        apatite_frame ahead;
        apatite_frame behind;
        apatite_frame fresh;
        int offset;
        int start;
        int last;
        int latency;
        offset = trial / PORTS - 1;
        earlier = send_frame(p, (p + offset + 3) % VC_COUNT, 8'(trial % PORTS + 1), 1);
        wait_frame(earlier, 40);
        ahead = make_frame((p + 1) % PORTS, offset & 1, 8'(p + 1), 2);
        ahead.gap = 20;
        lane_queue[(p + 1) % PORTS].push_back(ahead);
        while (ahead.rx_count == 0)
          @(negedge clk);
        start = ahead.rx_cycles[0];
        behind = send_frame(p, (p + offset + 1) % VC_COUNT, 8'(p + 1), 3);
        fresh = make_frame(p, (p + offset + 2) % VC_COUNT, 8'((p + 2) % PORTS + 1), 3);
        fresh.next_rx_cycle = start + 21 + offset;
        lane_queue[p].push_back(fresh);
        wait_frame(ahead, 100);
        wait_frame(fresh, 100);
        wait_frame(behind, 100);
        latency = frame_latency(fresh);
        check(latency == LATENCY, $sformatf("%s granted with a header of its input waiting on a busy output: latency %0d",
                                            fresh.name(), latency));
        if (latency >= 0 && latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (ahead.state == FRAME_DONE && behind.state == FRAME_DONE && fresh.state == FRAME_DONE) begin
          last = ahead.tx_cycles[$];
          if (fresh.tx_header_cycle + behind.tx_header_cycle == 2 * last + 3
              && (fresh.tx_header_cycle == last + 1 || fresh.tx_header_cycle == last + 2))
            reached++;
        end
        wait_cycles(4);
      end
      $display("input %0d: %0d of %0d trials granted the fresh and the waiting header on one edge", p, reached, 5 * PORTS);
      check(reached > 0, $sformatf("input %0d: no offset granted the fresh and the waiting header on one edge", p));
    end

    $display("FIGURE latency_max %0d", latency_max);
    $display("FIGURE latency_min %0d", latency_min);
    finish_test();
  endtask

  // STREAMS
  function automatic bit contiguous(int trace[$]);
    for (int i = 1; i < trace.size(); i++)
      if (trace[i] != trace[i - 1] + 1)
        return 0;
    return 1;
  endfunction

  // back-to-back stream, frame lengths drawn from shortest to longest
  task automatic stream(string label, int p, int o, int frames, int shortest, int longest, int first_vc, bit vary_vc);
    apatite_frame last;
    int words;
    for (int i = 0; i < PORTS; i++) begin
      rx_trace[i].delete();
      tx_trace[i].delete();
    end
    tracing = 1;
    words = 0;
    for (int i = 0; i < frames; i++) begin
      last = send_frame(p, vary_vc ? (first_vc + i) % VC_COUNT : first_vc, 8'(o + 1), random_range(shortest, longest));
      words += last.length();
    end
    wait_frame(last, 40 * words);
    wait_cycles(2);
    tracing = 0;
    check(rx_trace[p].size() == words && contiguous(rx_trace[p]),
          $sformatf("%s: input %0d sent %0d of %0d words with gaps for want of credit", label, p, rx_trace[p].size(),
                    words));
    check(tx_trace[o].size() == words && contiguous(tx_trace[o]),
          $sformatf("%s: output %0d sent %0d of %0d words with idle cycles", label, o, tx_trace[o].size(), words));
    check(tx_trace[o].size() > 0 && rx_trace[p].size() > 0 && tx_trace[o][0] - rx_trace[p][0] == LATENCY,
          $sformatf("%s: first header out %0d cycles after it came in", label,
                    tx_trace[o].size() > 0 && rx_trace[p].size() > 0 ? tx_trace[o][0] - rx_trace[p][0] : -1));
  endtask

  // A frame for an idle output behind a frame of its VC for output o leaves after the last word of that
  // frame, and no earlier. The bench's order check flags it if it leaves while the frame ahead is open.
  task automatic behind_on_vc(int p, int o, int v, int ahead_length, int behind_length);
    apatite_frame ahead;
    apatite_frame behind;
    ahead = send_frame(p, v, 8'(o + 1), ahead_length);
    behind = send_frame(p, v, 8'((o + 1) % PORTS + 1), behind_length);
    wait_frame(ahead, 100);
    wait_frame(behind, 100);
    if (ahead.state == FRAME_DONE && behind.state == FRAME_DONE)
      check(behind.tx_header_cycle > ahead.tx_cycles[$],
            $sformatf("%s left output %0d in cycle %0d, before the last word of %s at output %0d in cycle %0d",
                      behind.name(), (o + 1) % PORTS, behind.tx_header_cycle, ahead.name(), o, ahead.tx_cycles[$]));
  endtask

  // one pass in channel order
  function automatic bit round_robin_order(int order[$], int expected);
    int descents;
    if (order.size() < expected)
      return 0;
    descents = 0;
    for (int i = 0; i < expected; i++)
      if (order[(i + 1) % expected] <= order[i])
        descents++;
    return descents == 1;
  endfunction

  // DEPTH SWEEP
  // Each list is filled to one depth behind a closed gate, then drained while as many more frames arrive,
  // so end words meet the list at that depth with and without a pop, and headers meet pops near it.
  task automatic depth_sweep();
    for (int v = 0; v < VC_COUNT; v++)
      for (int depth = 1; depth <= VC_ENTRIES; depth++) begin
        int start;

        send_time_code(0);
        for (int p = 0; p < PORTS; p++)
          for (int i = 0; i < depth; i++)
            void'(send_frame(p, v, 8'((p + depth + v) % PORTS + 1), random_range(1, 4),
                             random_range(0, 1) == 0 ? 2'b01 : 2'b10));
        start = cycle;
        while ((lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size() > 0)
               && cycle < start + 200)
          wait_cycles(1);
        wait_cycles(random_range(2, 6));

        send_time_code(4);
        for (int p = 0; p < PORTS; p++)
          for (int i = 0; i < depth + 4; i++)
            void'(send_frame(p, v, 8'((p + depth + v) % PORTS + 1), random_range(1, 5),
                             random_range(0, 1) == 0 ? 2'b01 : 2'b10));
        wait_traffic(2000);
      end
  endtask

  // PUSH BESIDE POP
  // A list holds one-word frames behind a closed gate, and one more header is timed to be stored in the cycle
  // that the head frame is read, as the frame behind the head is granted. The frames then leave back to back,
  // and the new one as soon as its latency allows. At depth 2 the new frame goes once to the same output and
  // once to another, so a request posted for it from a stale entry shows as an idle cycle or as a frame at
  // the wrong output.
  task automatic push_beside_pop();
    int open_delay;
    int read_lead;

    // A header is stored 2 cycles after it is sampled, and a word leaves 4 cycles after its read.
    read_lead = 6;

    write_rows(5, 1, 32'h0000_0000);
    write_rows(6, 1, '1);

    // The streams run ends in slot 4, whose row 5 was prefetched before the write above, and a written row
    // takes effect the next time it is read. A time code for slot 6 first makes slot 5 unexpected, so that
    // row 5 is read again as written.
    send_time_code(6);
    wait_cycles(8);

    // time code to the head word at its output
    begin
      apatite_frame probe;
      send_time_code(5);
      probe = send_frame(0, 0, 8'd1, 1);
      wait_cycles(12);
      send_time_code(6);
      wait_frame(probe, 100);
      open_delay = probe.tx_header_cycle - last_time_code;
      $display("push beside pop: head word out %0d cycles after the time code", open_delay);
    end

    for (int channel = 0; channel < PORTS * VC_COUNT; channel++)
      for (int depth = 1; depth < VC_ENTRIES; depth++)
        for (int variant = 0; variant < (depth == 2 ? 2 : 1); variant++) begin
          apatite_frame stored[$];
          apatite_frame fresh;
          int p;
          int v;
          int o;
          int start;
          int opening;
          int follow;

          p = channel / VC_COUNT;
          v = channel % VC_COUNT;
          o = (channel + depth) % PORTS;
          send_time_code(5);
          for (int i = 0; i < depth; i++)
            stored.push_back(send_frame(p, v, 8'(o + 1), 1, i % 2 == 0 ? 2'b01 : 2'b10));
          start = cycle;
          while (lane_queue[p].size() > 0 && cycle < start + 100)
            wait_cycles(1);
          wait_cycles(6);

          // gate opening and new header at planned cycles
          opening = cycle + 4;
          time_code_after = 6;
          time_code_cycle = opening;
          fresh = make_frame(p, v, 8'((o + variant) % PORTS + 1), 1);
          fresh.next_rx_cycle = opening + open_delay - read_lead;
          lane_queue[p].push_back(fresh);
          wait_frame(fresh, 100);
          foreach (stored[i])
            wait_frame(stored[i], 100);
          if (fresh.state != FRAME_DONE || stored[0].state != FRAME_DONE)
            continue;

          check(fresh.rx_cycles[0] + read_lead == stored[0].tx_cycles[$],
                $sformatf("depth %0d: %s stored %0d cycles from the read of %s", depth, fresh.name(),
                          fresh.rx_cycles[0] + read_lead - stored[0].tx_cycles[$], stored[0].name()));
          foreach (stored[i])
            check(stored[i].state == FRAME_DONE && stored[i].tx_header_cycle == stored[0].tx_header_cycle + i,
                  $sformatf("depth %0d: %s left %0d cycles after the head of its list, not %0d", depth,
                            stored[i].name(), stored[i].tx_header_cycle - stored[0].tx_header_cycle, i));

          // one cycle later at another output
          follow = stored[0].tx_header_cycle + depth + variant;
          if (follow < fresh.rx_cycles[0] + LATENCY)
            follow = fresh.rx_cycles[0] + LATENCY;
          check(fresh.tx_header_cycle == follow,
                $sformatf("depth %0d: %s left %0d cycles after the head of its list, not %0d", depth, fresh.name(),
                          fresh.tx_header_cycle - stored[0].tx_header_cycle, follow - stored[0].tx_header_cycle));
        end
  endtask

  task automatic test_streams();
    reset_core_and_port();
    downstream_all(24);
    set_slot_timing(60000, 4, 80);
    write_rows(0, 1, 32'h0000_0000);
    write_rows(1, 1, 32'h0000_00FF);
    write_rows(2, 1, 32'h0000_FFFF);
    write_rows(3, 1, 32'h00FF_FFFF);
    write_rows(4, 1, '1);
    register_write(ADDRESS_CTRL, 32'h1);
    send_time_code(0);

    // Every frame list is filled while the gates are closed. Channel c sends its frames to outputs
    // c, c + 1, c + 2 and so on, and slots 1 to 4 open outputs 0 to 3 in turn, so a quarter, half,
    // three quarters and all of the channels wait on the output that opens, with credit to spare. End
    // codes alternate along each list, and the second fill swaps them, so every entry holds both.
    for (int p = 0; p < PORTS; p++)
      lane_interleave[p] = 1;
    for (int k = 0; k < VC_ENTRIES; k++)
      for (int channel = 0; channel < CHANNELS; channel++)
        if (channel % VCS < VC_COUNT)
          void'(send_frame(channel / VCS, channel % VCS, 8'((channel + k) % PORTS + 1), random_range(1, 3),
                           (channel + k) % 2 == 0 ? 2'b01 : 2'b10));
    wait_cycles(400);
    for (int channel = 0; channel < CHANNELS; channel++)
      check(model.ingress_outstanding[channel] == 0,
            $sformatf("input %0d vc %0d gave %0d credits beyond its 12 frame entries", channel / VCS, channel % VCS,
                      model.ingress_outstanding[channel]));
    for (int o = 0; o < PORTS; o++) begin
      int waiting;
      waiting = 0;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (channel % VCS < VC_COUNT && channel % PORTS <= o)
          waiting++;
      model.header_log[o].delete();
      send_time_code(o + 1);
      for (int i = 0; i < 300 && model.header_log[o].size() < waiting; i++)
        wait_cycles(1);
      check(round_robin_order(model.header_log[o], waiting),
            $sformatf("output %0d did not serve its %0d waiting channels round-robin", o, waiting));
    end
    for (int k = 0; k < 4; k++)
      for (int channel = 0; channel < CHANNELS; channel++)
        if (channel % VCS < VC_COUNT)
          void'(send_frame(channel / VCS, channel % VCS, 8'(random_range(1, 4)), random_range(1, 3)));
    wait_traffic(2000);

    // full lists again, each entry now holding another output
    send_time_code(0);
    for (int k = 0; k < VC_ENTRIES; k++)
      for (int channel = 0; channel < CHANNELS; channel++)
        if (channel % VCS < VC_COUNT)
          void'(send_frame(channel / VCS, channel % VCS, 8'((channel + k + 2) % PORTS + 1), random_range(1, 3),
                           (channel + k) % 2 == 0 ? 2'b10 : 2'b01));
    wait_cycles(400);
    send_time_code(4);
    wait_traffic(2000);
    for (int p = 0; p < PORTS; p++)
      lane_interleave[p] = 0;

    depth_sweep();

    stream("back-to-back on one vc", 0, 1, 10, 6, 6, 2, 0);
    stream("back-to-back across vcs", 1, 2, 16, 5, 5, 0, 1);
    stream("one-word frames on one vc", 2, 3, 150, 1, 1, 1, 0);
    stream("two-word frames on one vc", 3, 0, 40, 2, 2, 3, 0);

    // Every frame list has its own decode of a push beside a pop, so short frames stream on every channel.
    for (int channel = 0; channel < PORTS * VC_COUNT; channel++) begin
      int p;
      int v;
      p = channel / VC_COUNT;
      v = channel % VC_COUNT;
      stream($sformatf("one-word frames on vc %0d", v), p, (channel + 3) % PORTS, 24, 1, 1, v, 0);
      stream($sformatf("one- and two-word frames on vc %0d", v), p, channel % PORTS, 30, 1, 2, v, 0);
    end
    for (int i = 0; i < 2 * PORTS; i++)
      behind_on_vc(i % PORTS, 0, i % VC_COUNT, 2 + i % 5, 1 + i % 3);

    // interleaved VCs, shared output
    lane_interleave[3] = 1;
    for (int i = 0; i < 12; i++) begin
      void'(send_frame(3, i % VC_COUNT, 8'd1, random_range(1, 12)));
      void'(send_frame(0, VC_COUNT - 1, 8'd1, random_range(1, 12)));
    end
    wait_traffic(1000);

    // every input to one output
    for (int i = 0; i < 10; i++)
      for (int p = 0; p < PORTS; p++)
        void'(send_frame(p, random_range(0, VC_COUNT - 1), 8'd3, random_range(1, 8)));
    wait_traffic(1000);
    lane_interleave[3] = 0;

    push_beside_pop();
    finish_test();
  endtask

  // SHARED INPUTS AND EGRESS CREDIT
  task automatic downstream_hold(int o, int v, int credits);
    downstream_return[o][v] = 0;
    downstream_backlog[o][v] = credits;
  endtask

  task automatic downstream_release(int o, int v, int credits);
    downstream_return[o][v] = 1;
    downstream_backlog[o][v] += credits;
  endtask

  // Returns on the pair are stopped, and surplus credit is spent by a frame from input o. Nothing else may
  // be in flight on the pair.
  task automatic set_output_credit(int o, int v, int value);
    int spare;
    downstream_return[o][v] = 0;
    while (downstream_backlog[o][v] > 0)
      @(negedge clk);
    spare = model.egress_credit[o][v] - value;
    if (spare < 0)
      downstream_backlog[o][v] = -spare;
    if (spare > 0) begin
      apatite_frame f;
      f = send_frame(o, v, 8'(o + 1), spare);
      wait_frame(f, 100 + 4 * spare);
    end
    wait_cycles(8);
  endtask

  task automatic test_sharing();
    apatite_frame a;
    apatite_frame b;
    apatite_frame c;
    apatite_frame d;
    apatite_frame e;
    apatite_frame g;
    apatite_frame h;
    apatite_frame frames[$];
    int sent;

    reset_core_and_port();
    downstream_all(24);
    downstream_hold(1, 3, 2);
    downstream_hold(3, 1, 0);
    downstream_hold(2, 3, 5);
    downstream_hold(0, 3, 0);
    for (int o = 0; o < PORTS; o++)
      downstream_hold(o, 2, 0);
    set_slot_timing(60000, 4, 100);
    open_schedule();
    send_time_code(0);
    wait_cycles(8);

    // two outputs reading one input
    lane_interleave[0] = 1;
    a = send_frame(0, 0, 8'd2, 64);
    wait_cycles(12);
    b = send_frame(0, 1, 8'd3, 6);
    wait_frame(b, 200);
    check(frame_latency(b) == LATENCY, $sformatf("%s beside a streaming frame: latency %0d", b.name(), frame_latency(b)));
    wait_frame(a, 300);
    lane_interleave[0] = 0;

    // frame stalled on credit
    a = send_frame(0, 3, 8'd2, 40);
    wait_cycles(40);
    check(a.tx_count == 1, $sformatf("%s sent %0d words with 2 credits", a.name(), a.tx_count));
    b = send_frame(0, 1, 8'd3, 6);
    wait_frame(b, 100);
    check(frame_latency(b) == LATENCY, $sformatf("%s beside a stalled frame: latency %0d", b.name(), frame_latency(b)));

    // stalled output beside a free one
    c = send_frame(1, 1, 8'd4, 10);
    wait_cycles(4);
    d = send_frame(1, 0, 8'd1, 10);
    e = send_frame(2, 1, 8'd4, 3);
    wait_cycles(4);
    g = send_frame(2, 3, 8'd4, 3);
    wait_frame(d, 100);
    wait_frame(g, 100);
    check(frame_latency(d) == LATENCY, $sformatf("%s beside a stalled output: latency %0d", d.name(), frame_latency(d)));
    check(frame_latency(g) == LATENCY, $sformatf("%s at an output with a stalled VC: latency %0d", g.name(), frame_latency(g)));
    wait_cycles(20);
    check(c.tx_count == 0 && e.tx_count == 0, "frames left output 3 on vc 1 without credit");
    downstream_release(1, 3, 40);
    downstream_release(3, 1, 24);
    wait_frame(a, 200);
    wait_frame(c, 200);
    wait_frame(e, 200);

    // end reserve
    g = send_frame(3, 3, 8'd3, 8);
    wait_cycles(40);
    check(g.tx_count == 4, $sformatf("%s sent %0d words with 5 credits", g.name(), g.tx_count));
    downstream_backlog[2][3] += 1;
    wait_cycles(30);
    check(g.tx_count == 5, $sformatf("%s sent %0d words with 6 credits", g.name(), g.tx_count));
    downstream_backlog[2][3] += 3;
    wait_frame(g, 40);

    // two credits to start
    h = send_frame(3, 3, 8'd3, 1);
    wait_cycles(40);
    check(h.tx_count == 0, "one-word frame started with one credit");
    downstream_backlog[2][3] += 1;
    wait_frame(h, 40);
    downstream_backlog[2][3] += 1;
    h = send_frame(3, 3, 8'd3, 2);
    wait_frame(h, 40);
    h = send_frame(3, 3, 8'd3, 1);
    wait_cycles(40);
    check(h.tx_count == 0, "one-word frame started with no credit");
    downstream_backlog[2][3] += 1;
    wait_cycles(40);
    check(h.tx_count == 0, "one-word frame started with one credit");
    downstream_backlog[2][3] += 1;
    wait_frame(h, 40);

    // second frame on one VC
    downstream_backlog[2][3] += 2;
    g = send_frame(3, 3, 8'd3, 3);
    h = send_frame(3, 3, 8'd3, 2);
    wait_frame(g, 60);
    wait_cycles(30);
    check(h.tx_count == 0, $sformatf("%s started with %0d credits", h.name(), model.egress_credit[2][3]));
    downstream_backlog[2][3] += 2;
    wait_frame(h, 40);
    downstream_release(2, 3, 8);

    // end reserve on every pair
    for (int round = 0; round < PORTS; round++) begin
      apatite_frame pair[PORTS];
      for (int p = 0; p < PORTS; p++) begin
        downstream_backlog[(p + round) % PORTS][2] += 5;
        pair[p] = send_frame(p, 2, 8'((p + round) % PORTS + 1), 8);
      end
      wait_cycles(40);
      // three more credits carry the last four words, the end word on the last credit
      for (int p = 0; p < PORTS; p++) begin
        check(pair[p].tx_count == 4, $sformatf("%s sent %0d words with 5 credits", pair[p].name(), pair[p].tx_count));
        downstream_backlog[(p + round) % PORTS][2] += 3;
      end
      for (int p = 0; p < PORTS; p++)
        wait_frame(pair[p], 40);
    end

    // credit counter saturation
    downstream_backlog[0][3] = 300;
    wait_cycles(310);
    for (int i = 0; i < 9; i++)
      frames.push_back(send_frame(2, 3, 8'd1, 32));
    wait_cycles(450);
    sent = 0;
    foreach (frames[i])
      sent += frames[i].tx_count;
    check(sent == 254, $sformatf("%0d words sent on 255 saturated credits, expected 254", sent));
    downstream_release(0, 3, 40);

    // A frame stalled on credit at output 0 holds the next frame of its VC, although that one is bound
    // for output 1, which is idle and has credit.
    for (int p = 0; p < PORTS; p++) begin
      downstream_backlog[0][2] += 4 - model.egress_credit[0][2];
      downstream_backlog[1][2] += 4;
      wait_cycles(8);
      a = send_frame(p, 2, 8'd1, 8);
      b = send_frame(p, 2, 8'd2, 3);
      wait_cycles(40);
      check(a.tx_count == 3 && b.tx_count == 0,
            $sformatf("%s sent %0d words with 4 credits, and %s behind it on its VC %0d", a.name(), a.tx_count, b.name(),
                      b.tx_count));
      downstream_backlog[0][2] += 5;
      wait_frame(a, 60);
      wait_frame(b, 60);
      if (a.state == FRAME_DONE && b.state == FRAME_DONE)
        check(b.tx_header_cycle > a.tx_cycles[$],
              $sformatf("%s left in cycle %0d, before the last word of %s in cycle %0d", b.name(), b.tx_header_cycle,
                        a.name(), a.tx_cycles[$]));
    end
    finish_test();
  endtask

  // ROUTING
  task automatic test_routing();
    logic [7:0] addresses[$];
    apatite_frame f;
    apatite_frame frames[$];
    int route_out;

    reset_core_and_port();

    // every route entry, cleared by reset and then with every bit set
    for (int a = 0; a < 256; a++)
      register_check(ADDRESS_ROUTE + 10'(a));
    for (int a = 0; a < 256; a++)
      register_write(ADDRESS_ROUTE + 10'(a), 32'h7);
    for (int a = 0; a < 256; a++)
      register_check(ADDRESS_ROUTE + 10'(a));
    addresses = '{8'h07, 8'h21, 8'h80, 8'hFE};
    foreach (addresses[i])
      register_write(ADDRESS_ROUTE + 10'(addresses[i]), 32'h0);

    downstream_all(24);
    downstream_hold(3, 0, 0);
    set_slot_timing(60000, 4, 80);
    open_schedule();
    send_time_code(0);

    // word without credit
    for (int i = 0; i < VC_ENTRIES; i++)
      frames.push_back(send_frame(0, 0, 8'd4, 1));
    wait_cycles(60);
    check(model.ingress_outstanding[0] == 0,
          $sformatf("input 0 vc 0 holds %0d credits with 12 frames waiting", model.ingress_outstanding[0]));
    f = make_frame(0, 0, 8'd4, 1);
    f.no_credit = 1;
    lane_queue[0].push_back(f);
    wait_cycles(20);
    register_check(ADDRESS_STATUS);
    downstream_release(3, 0, 24);
    wait_traffic(300);
    wait_cycles(20);
    register_check(ADDRESS_STATUS);
    register_write(ADDRESS_STATUS, 32'h0000_0010);

    // a VC the core is not built with gets no credit, so its words are overruns
    if (VC_COUNT < VCS) begin
      f = make_frame(1, VC_COUNT, 8'd2, 1);
      f.no_credit = 1;
      lane_queue[1].push_back(f);
      wait_cycles(20);
      register_check(ADDRESS_STATUS);
      register_write(ADDRESS_STATUS, 32'h0000_0020);
    end

    // register fields and unlisted addresses
    register_write(ADDRESS_ROUTE + 10'h10, 32'hFFFF_FFFE);
    register_check(ADDRESS_ROUTE + 10'h10);
    register_write(ADDRESS_ROUTE + 10'h11, 32'h5);
    register_write(ADDRESS_ROUTE + 10'hFF, 32'h7);
    register_write(ADDRESS_ROUTE + 10'h00, 32'h4);
    register_write(ADDRESS_ROUTE + 10'h20, 32'h3);
    register_write(ADDRESS_ROUTE + 10'h05, 32'h5);
    register_write(ADDRESS_ROUTE + 10'h06, 32'h7);
    register_write(ADDRESS_ROUTE + 10'h08, 32'h7);
    register_write(ADDRESS_ROUTE + 10'h09, 32'h3);
    register_check(ADDRESS_ROUTE + 10'hFF);
    register_check(ADDRESS_ROUTE + 10'h20);
    register_check(ADDRESS_ROUTE + 10'h21);
    register_write(10'h185, 32'hFFFF_FFFF);
    register_check(10'h185);
    register_check(10'h198);
    register_check(10'h3FF);
    register_write(ADDRESS_SLOT, 32'h15);
    register_check(ADDRESS_SLOT);
    register_write(ADDRESS_CTRL, 32'hFFFF_FFFD);
    register_check(ADDRESS_CTRL);
    register_write(ADDRESS_GUARD, 32'hFFFF_0004);
    register_check(ADDRESS_GUARD);
    register_check(ADDRESS_MAXTIME + 3);

    // table, path and unroutable addresses
    addresses = '{8'h10, 8'h11, 8'hFF, 8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09,
                  8'h20, 8'h80, 8'hFE};
    for (int p = 0; p < PORTS; p++) begin
      lane_interleave[p] = p % 2;
      foreach (addresses[i])
        void'(send_frame(p, (p + i) % VC_COUNT, addresses[i], random_range(1, 9)));
    end
    wait_traffic(1500);
    for (int p = 0; p < PORTS; p++)
      register_check(ADDRESS_DISCARD + p);
    register_write(ADDRESS_DISCARD + 1, 32'h0);
    register_check(ADDRESS_DISCARD + 1);
    register_check(ADDRESS_DISCARD + 2);

    // end codes 10 and 11
    void'(send_frame(0, 1, 8'd2, 5, 2'b10));
    void'(send_frame(1, 2, 8'd3, 1, 2'b11));
    void'(send_frame(2, 3, 8'h10, 4, 2'b11));
    void'(send_frame(3, 0, 8'h20, 3, 2'b11));
    wait_traffic(500);
    wait_cycles(20);
    register_check(ADDRESS_STATUS);
    register_write(ADDRESS_STATUS, 32'h0000_0200);
    register_check(ADDRESS_STATUS);
    register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    register_check(ADDRESS_STATUS);

    // route writes against lookups
    register_write(ADDRESS_ROUTE + 10'h33, 32'h4);
    for (int step = 0; step < 4; step++) begin
      for (int i = 0; i < 40; i++)
        void'(send_frame(1, 3, 8'h33, 2));
      wait_cycles(20);
      case (step)
        0: route_out = 32'h6;
        1: route_out = 32'h0;
        2: route_out = 32'h7;
        default: route_out = 32'h5;
      endcase
      register_write(ADDRESS_ROUTE + 10'h33, route_out);
      wait_traffic(400);
    end
    for (int p = 0; p < PORTS; p++)
      lane_interleave[p] = 0;
    finish_test();
  endtask

  // SLOT SCHEDULE
  task automatic test_schedule();
    apatite_frame a;
    apatite_frame b;
    apatite_frame c;
    int start;

    reset_core_and_port();
    downstream_all(24);
    write_rows(0, 1, '1);
    write_rows(1, 1, 32'h0303_0303);
    write_rows(2, 1, 32'h0C0C_0C0C);
    write_rows(3, 1, 32'h0000_0000);
    write_rows(4, 1, 32'h0000_FF00);
    write_rows(5, 3, '1);
    set_slot_timing(400, 4, 60);

    // closed until enabled and a time code
    send_time_code(0);
    a = send_frame(0, 0, 8'd2, 4);
    wait_cycles(60);
    check(a.tx_count == 0, "frame left before the schedule was enabled");
    register_write(ADDRESS_CTRL, 32'h1);
    wait_cycles(30);
    check(a.tx_count == 0, "frame left before the first time code after enable");
    send_time_code(1);
    start = last_time_code;
    wait_frame(a, 20);
    check(a.tx_header_cycle <= start + 7 + 2, $sformatf("%s left %0d cycles after the time code", a.name(), a.tx_header_cycle - start));

    // gates of slots 1 to 4
    a = send_frame(0, 2, 8'd3, 4);
    b = send_frame(1, 1, 8'd3, 4);
    wait_frame(b, 40);
    wait_cycles(20);
    check(a.tx_count == 0, "vc 2 frame left in a slot closed to it");
    send_time_code(2);
    wait_frame(a, 20);
    c = send_frame(2, 1, 8'd4, 4);
    wait_cycles(30);
    send_time_code(3);
    wait_cycles(30);
    send_time_code(4);
    wait_cycles(30);
    check(c.tx_count == 0, "vc 1 frame left output 3 in slots closed to it");
    send_time_code(5);
    start = last_time_code;
    wait_frame(c, 20);

    // frame that no longer fits
    wait_until(start + 2 + 400 - 64 + 6);
    a = send_frame(3, 3, 8'd1, 4);
    wait_until(start + 400);
    check(a.tx_count == 0, "frame started without MAXTIME + GUARD remaining");
    wait_until(start + 402);
    send_time_code(6);
    start = last_time_code;
    wait_frame(a, 20);
    check(a.tx_header_cycle <= start + 7 + 2, $sformatf("%s left %0d cycles after the time code", a.name(), a.tx_header_cycle - start));

    // unexpected time code
    send_time_code(3);
    a = send_frame(2, 0, 8'd1, 4);
    wait_cycles(30);
    check(a.tx_count == 0, "frame left in a closed slot after an unexpected time code");
    register_check(ADDRESS_SLOT);
    register_check(ADDRESS_STATUS);
    send_time_code(0);
    start = last_time_code;
    wait_frame(a, 30);
    check(a.tx_header_cycle <= start + 7 + 6, $sformatf("%s left %0d cycles after an unexpected time code", a.name(), a.tx_header_cycle - start));
    register_write(ADDRESS_STATUS, 32'h2);
    register_check(ADDRESS_STATUS);

    // SCHED_EN cleared
    for (int i = 0; i < 30; i++)
      void'(send_frame(1, 1, 8'd3, 4));
    wait_cycles(30);
    register_write(ADDRESS_CTRL, 32'h0);
    wait_cycles(60);
    check(model.frames_pending() > 0, "frames kept leaving after SCHED_EN was cleared");
    register_write(ADDRESS_CTRL, 32'h1);
    wait_cycles(20);
    send_time_code(1);
    wait_traffic(400);

    // swap and refused write
    write_rows(64, 8, 32'hFF00_0000);
    register_write(ADDRESS_CTRL, 32'h3);
    register_check(ADDRESS_CTRL);
    register_write(ADDRESS_SCHED + 66, 32'h1234_5678);
    register_check(ADDRESS_SCHED + 66);
    register_check(ADDRESS_STATUS);
    a = send_frame(0, 1, 8'd1, 3);
    b = send_frame(1, 1, 8'd4, 3);
    send_time_code(2);
    register_check(ADDRESS_CTRL);
    wait_frame(b, 40);
    wait_cycles(20);
    check(a.tx_count == 0, "frame left on a gate closed in the new bank");
    register_write(ADDRESS_STATUS, 32'h1);
    register_write(ADDRESS_CTRL, 32'h3);
    send_time_code(5);
    register_check(ADDRESS_CTRL);
    wait_frame(a, 60);

    // writes meeting the prefetch
    write_rows(0, 7, 32'h0000_0001);
    write_rows(7, 1, '1);
    time_code_overlap = 1;
    for (int k = 0; k < 8; k++) begin
      register_access access;
      send_time_code(0);
      access = new(1, ADDRESS_SCHED + 2, (k % 2 == 0) ? 32'h0000_0101 : 32'h0000_0202);
      fork
        register_run(access);
      join_none
      while (register_current != access)
        @(negedge clk);
      wait_cycles(k * 3);
      send_time_code(1);
      while (!access.done)
        @(negedge clk);
      a = send_frame(k % 4, 3, 8'd2, 2);
      send_time_code(2);
      wait_cycles(30);
      check(a.tx_count == 0, "frame left on a gate open in no written row");
      register_check(ADDRESS_SCHED + 2);
      send_time_code(7);
      wait_frame(a, 40);
    end
    time_code_overlap = 0;

    // round-robin after the last grant, with every channel waiting and with a few
    write_rows(3, 1, 32'h0000_0000);
    write_rows(4, 1, '1);
    for (int round = 0; round < 3 * PORTS; round++) begin
      int o;
      int last;
      bit [CHANNELS-1:0] waiting;
      int expected[$];
      o = round % PORTS;
      waiting = (round < PORTS) ? '1 : (random32() & random32());
      waiting[random_range(0, CHANNELS - 1)] = 1;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (channel % VCS >= VC_COUNT)
          waiting[channel] = 0;
      waiting[random_range(0, PORTS - 1) * VCS + random_range(0, VC_COUNT - 1)] = 1;
      send_time_code(4);
      last = random_range(0, PORTS - 1) * VCS + random_range(0, VC_COUNT - 1);
      a = send_frame(last / VCS, last % VCS, 8'(o + 1), 1);
      wait_frame(a, 40);
      send_time_code(3);
      model.header_log[o].delete();
      for (int i = 1; i <= CHANNELS; i++)
        if (waiting[(last + i) % CHANNELS])
          expected.push_back((last + i) % CHANNELS);
      for (int channel = 0; channel < CHANNELS; channel++)
        if (waiting[channel])
          void'(send_frame(channel / VCS, channel % VCS, 8'(o + 1), random_range(1, 2)));
      wait_cycles(40);
      send_time_code(4);
      for (int i = 0; i < 300 && model.header_log[o].size() < expected.size(); i++)
        wait_cycles(1);
      check(model.header_log[o] == expected,
            $sformatf("output %0d served %p after channel %0d, expected %p", o, model.header_log[o], last, expected));
    end

    swap_sweep();
    finish_test();
  endtask

  // SWAP AROUND A TIME CODE
  // Slot 10 is closed in both banks. Row 11 of bank 0 opens VN 0 at output 2 and closes VN 1 there, and row
  // 11 of bank 1 does the opposite. Time code 11 comes at every offset from three cycles before reg_req
  // rises for a swap to three cycles after reg_ack, with a frame of each VN waiting for output 2. In slot 11
  // only the frame that the active bank opens may leave, and CTRL must show either that bank with no swap
  // pending or the old bank with the swap still pending. A time code sampled before reg_req rises keeps
  // the old bank.
  task automatic swap_sweep();
    int ack_delay;
    int taken;
    int runs;

    write_rows(10, 1, 32'h0);
    write_rows(74, 1, 32'h0);
    write_rows(11, 1, ~(32'h1 << 17));
    write_rows(75, 1, ~(32'h1 << 16));
    write_rows(12, 1, '1);
    write_rows(76, 1, '1);
    time_code_overlap = 1;
    ack_delay = 16;
    taken = 0;
    runs = 0;
    for (int k = -3; k <= ack_delay + 3; k++) begin
      register_access request;
      apatite_frame waiting[2];
      logic [31:0] control;
      bit old_bank;
      bit active;
      bit must_swap;
      bit must_keep;
      int raised;
      int time_code_at;

      send_time_code(10);
      register_write(ADDRESS_STATUS, 32'h2);
      waiting[0] = send_frame((k + 4) % 2, 0, 8'd3, 3);
      waiting[1] = send_frame(3, 1, 8'd3, 3);
      wait_cycles(20);
      check(waiting[0].tx_count == 0 && waiting[1].tx_count == 0, "frame left output 2 in slot 10, closed in both banks");
      old_bank = model.active_bank;

      request = new(1, ADDRESS_CTRL, 32'h3);
      if (k < 0) begin
        send_time_code(11);
        time_code_at = last_time_code;
        wait_cycles(-k - 1);
      end
      fork
        register_run(request);
      join_none
      while (register_current != request)
        @(negedge clk);
      raised = request.request_cycle;
      if (k >= 0) begin
        wait_cycles(k);
        send_time_code(11);
        time_code_at = last_time_code;
      end

      // The model takes a swap only once reg_ack is seen. Before that either bank may serve slot 11,
      // and the checks below judge which one did. The time code is sampled on the edge after the cycle
      // that drives it.
      must_swap = model.active_bank != old_bank;
      must_keep = time_code_at + 1 <= raised;
      if (!must_swap && !must_keep)
        model.slot_states[$].gates |= model.row_gates(64 * !old_bank + 11);
      while (!request.done)
        @(negedge clk);
      if (k == 0) begin
        ack_delay = request.ack_cycle - raised;
        $display("swap sweep: reg_ack seen %0d cycles after reg_req rose", ack_delay);
      end
      wait_until(time_code_at + 20);
      register_read_here(ADDRESS_CTRL, control);
      active = control[2];
      check(control[0] && control[1] == (active == old_bank),
            $sformatf("CTRL read 0x%08h in slot 11, time code %0d cycles after reg_req, bank %0d active before",
                      control, time_code_at - raised, old_bank));
      check(!must_swap || active != old_bank,
            $sformatf("swap acknowledged before time code 11 left bank %0d active", old_bank));
      check(!must_keep || active == old_bank,
            $sformatf("time code 11 sampled before reg_req rose for the swap took bank %0d", active));
      check(k >= 0 || must_keep, "bench: time code 11 not sampled before reg_req rose");
      check(waiting[!active].tx_count == 0,
            $sformatf("%s left output 2 in slot 11 with its gate closed in active bank %0d, time code %0d cycles after reg_req",
                      waiting[!active].name(), active, time_code_at - raised));
      check(waiting[active].tx_count > 0,
            $sformatf("%s held in slot 11 with its gate open in active bank %0d, time code %0d cycles after reg_req",
                      waiting[active].name(), active, time_code_at - raised));
      runs++;
      if (active != old_bank)
        taken++;
      if (active != model.active_bank) begin
        model.active_bank = active;
        model.swap_pending = 0;
        model.ctrl_history.push_back('{cycle: cycle, value: model.ctrl_value()});
      end
      register_check(ADDRESS_STATUS);

      send_time_code(12);
      wait_frame(waiting[0], 60);
      wait_frame(waiting[1], 60);
      register_read_here(ADDRESS_CTRL, control);
      check(control[2:0] == {!old_bank, 2'b01},
            $sformatf("CTRL read 0x%08h after the time code that follows a swap requested in bank %0d", control, old_bank));
    end
    time_code_overlap = 0;
    $display("swap sweep: %0d of %0d time codes took the swap", taken, runs);
    check(taken > 0 && taken < runs, "swap sweep did not reach both sides of the request");
  endtask

  // CUT AT SLOT END
  task automatic test_cut();
    apatite_frame f;
    apatite_frame g;
    int slot;

    reset_core_and_port();
    downstream_all(24);
    downstream_hold(3, 2, 6);
    set_slot_timing(300, 0, 0);
    write_rows(0, 8, '1);
    register_write(ADDRESS_CTRL, 32'h1);
    send_time_code(0);
    slot = 0;

    // cut with words still arriving
    f = make_frame(0, 1, 8'd3, 40);
    f.gap = 3;
    lane_queue[0].push_back(f);
    g = send_frame(0, 1, 8'd3, 5);
    wait_cycles(60);
    check(f.state == FRAME_SENDING, $sformatf("%s not in progress", f.name()));
    slot++;
    send_time_code(slot);
    wait_frame(f, 20);
    check(f.state == FRAME_CUT, $sformatf("%s not cut at the time code", f.name()));
    wait_frame(g, 400);
    register_check(ADDRESS_CUT + 2);

    // cut on the reserved credit
    f = send_frame(1, 2, 8'd4, 20);
    wait_cycles(40);
    check(f.tx_count == 5, $sformatf("%s sent %0d words with 6 credits", f.name(), f.tx_count));
    slot++;
    send_time_code(slot);
    wait_frame(f, 20);
    check(f.state == FRAME_CUT && model.egress_credit[3][2] == 0,
          $sformatf("%s not cut with its last credit", f.name()));
    downstream_release(3, 2, 24);

    // cut beside another open frame
    lane_interleave[2] = 1;
    downstream_hold(1, 0, 3);
    f = send_frame(2, 0, 8'd2, 30);
    g = send_frame(2, 1, 8'd1, 30);
    wait_cycles(25);
    slot++;
    send_time_code(slot);
    wait_frame(g, 80);
    downstream_release(1, 0, 24);
    wait_frame(f, 80);
    lane_interleave[2] = 0;

    // time codes around a grant
    for (int pair = 0; pair < PORTS * PORTS; pair++)
      for (int k = 1; k <= 5; k++) begin
        f = send_frame(pair / PORTS, (pair + k) % VC_COUNT, 8'(pair % PORTS + 1), 6);
        while (f.rx_count == 0)
          @(negedge clk);
        wait_cycles(k);
        slot = (slot + 1) % 8;
        send_time_code(slot);
        wait_frame(f, 60);
        wait_cycles(6);
      end

    // cuts on every input, output and VC
    for (int round = 0; round < VC_COUNT; round++) begin
      apatite_frame pair[PORTS];
      for (int p = 0; p < PORTS; p++) begin
        pair[p] = make_frame(p, (2 * p + round) % VC_COUNT, 8'((p + round) % PORTS + 1), 24);
        pair[p].gap = 2;
        lane_queue[p].push_back(pair[p]);
      end
      wait_cycles(25);
      slot = (slot + 1) % 8;
      send_time_code(slot);
      for (int p = 0; p < PORTS; p++) begin
        wait_frame(pair[p], 20);
        check(pair[p].state == FRAME_CUT, $sformatf("%s not cut at the time code", pair[p].name()));
      end
      wait_cycles(60);
    end

    // Slot end at the grant of a fresh header while a frame of the same input, waiting behind
    // another input's frame, is granted on a second output, so one of the two header reads waits.
    for (int p = 0; p < PORTS; p++)
      for (int offset = -1; offset <= 2; offset++) begin
        apatite_frame ahead;
        apatite_frame behind;
        apatite_frame fresh;
        int start;
        ahead = make_frame((p + 1) % PORTS, 0, 8'(p + 1), 2);
        ahead.gap = 20;
        lane_queue[(p + 1) % PORTS].push_back(ahead);
        while (ahead.rx_count == 0)
          @(negedge clk);
        start = ahead.rx_cycles[0];
        behind = send_frame(p, 1, 8'(p + 1), 3);
        fresh = make_frame(p, 2, 8'((p + 2) % PORTS + 1), 3);
        fresh.next_rx_cycle = start + 21 + offset;
        slot = (slot + 1) % 8;
        time_code_frame = fresh;
        time_code_delay = 3;
        time_code_after = slot;
        lane_queue[p].push_back(fresh);
        wait_frame(ahead, 100);
        wait_frame(fresh, 100);
        wait_frame(behind, 100);
        time_code_frame = null;
        wait_cycles(10);
      end

    // cuts at every output
    for (int p = 0; p < PORTS; p++) begin
      f = make_frame(p, VC_COUNT - 1, 8'((p + 2) % 4 + 1), 30);
      f.gap = p;
      lane_queue[p].push_back(f);
    end
    wait_cycles(30);
    slot = (slot + 1) % 8;
    send_time_code(slot);
    wait_traffic(400);

    interleaved_fit(slot, 2);
    interleaved_fit(slot, 1);
    finish_test();
  endtask

  // MAXTIME of a VN whose longest frame has the given words, with that many VCs sending on its input and
  // that many outputs able to take frames from it at once. One output sees a word in 1.2 cycles per
  // sending VC, and two or more share the input's reads, one in 6 cycles per output.
  function automatic int frame_time(int words, int senders, int outputs);
    if (outputs > 1)
      return 6 * outputs * words + 4;
    return (words * 12 * senders + 9) / 10 + 4;
  endfunction

  // INTERLEAVED FRAMES AND THE FIT CHECK
  // Input 0 sends a 40-word frame on VC 0 and one on VC 1, word by word at lane pace, so that each frame
  // gets a word every 2.4 cycles. They go to outputs 0 and 1, or both to output 0. Their headers arrive
  // with a given number of cycles left in the slot, from enough for MAXTIME down to the interleaved
  // time and below. A frame that starts must end in its slot, and one that does not fit waits.
  task automatic interleaved_fit(inout int slot, input int outputs);
    int left[6] = '{0, 150, 100, 96, 94, 90};
    int frame_cycles;
    int slot_length;
    int guard_band;
    int started;

    frame_cycles = frame_time(40, VC_COUNT, outputs);
    guard_band = 10;
    slot_length = frame_cycles + guard_band + 60;
    if (slot_length < 300)
      slot_length = 300;
    left[0] = slot_length - 30;
    set_slot_timing(slot_length, guard_band, frame_cycles);
    lane_interleave[0] = 1;
    lane_pace[0] = 1;
    foreach (left[i]) begin
      apatite_frame pair[2];
      int start;
      slot = (slot + 1) % 8;
      send_time_code(slot);
      start = last_time_code;
      for (int v = 0; v < 2; v++) begin
        pair[v] = make_frame(0, v, 8'((outputs > 1 ? v : 0) + 1), 40);
        pair[v].gap = 1;
        pair[v].next_rx_cycle = start + slot_length - 1 - left[i];
        lane_queue[0].push_back(pair[v]);
      end
      wait_until(start + slot_length + 1);
      started = pair[0].tx_count + pair[1].tx_count;
      slot = (slot + 1) % 8;
      send_time_code(slot);
      $display("interleaved frames for %0d outputs with %0d cycles left: %0s", outputs, left[i],
               started > 0 ? "started" : "waited");
      for (int v = 0; v < 2; v++) begin
        wait_frame(pair[v], slot_length);
        check(pair[v].state == FRAME_DONE,
              $sformatf("%s cut with MAXTIME %0d, header in with %0d cycles left, interleaved with another VC",
                        pair[v].name(), frame_cycles, left[i]));
      end
      wait_until(last_time_code + slot_length + 1);
    end
    lane_interleave[0] = 0;
    lane_pace[0] = 0;
  endtask

  // RESETS
  task automatic configure_traffic();
    for (int p = 0; p < PORTS; p++)
      register_write(ADDRESS_ROUTE + 10'h40 + p, {29'b0, 1'b1, 2'((p + 2) % PORTS)});
    register_write(ADDRESS_SLOT_LEN, 5000);
    register_write(ADDRESS_MAXTIME + 0, 70);
    register_write(ADDRESS_CTRL, 32'h1);
    send_time_code(0);
  endtask

  function automatic void random_frames(int count, int longest);
    for (int i = 0; i < count; i++) begin
      int p;
      p = random_range(0, PORTS - 1);
      void'(send_frame(p, random_range(0, VC_COUNT - 1),
                       random_range(0, 2) == 0 ? 8'(8'h40 + p) : 8'(random_range(1, 4)), random_range(1, longest)));
    end
  endfunction

  // rst_n rises 2 ns after a clk edge, at least one reg_clk period after it fell
  task automatic release_core_reset();
    @(posedge clk);
    while ($realtime + 2.0 - core_reset_fell < 2 * reg_clk_half)
      @(posedge clk);
    #2.0;
    rst_n = 1;
  endtask

  task automatic pulse_core_reset(int low_cycles);
    rst_n = 0;
    wait_cycles(low_cycles);
    release_core_reset();
  endtask

  // reset in reg_clk cycle k of an access
  task automatic reset_during_access(bit core, register_access access, int k);
    fork
      register_run(access);
    join_none
    while (register_current != access)
      @(negedge reg_clk);
    repeat (k)
      @(negedge reg_clk);
    #((k * 7 % 19) + 0.5);
    if (core) begin
      pulse_core_reset(3);
    end else begin
      reg_rst_n = 0;
      #(2 * reg_clk_half);
      reg_rst_n = 1;
    end
    while (!access.done)
      @(negedge reg_clk);
  endtask

  // rst_n alone, offset ns into reg_clk cycle k of an access that the host holds until reg_ack
  task automatic hold_across_core_reset(bit write, int k, real offset, int number);
    register_access access;
    string kind;
    string label;
    logic [31:0] value;
    real half_period;
    int rises;

    register_write(ADDRESS_SLOT_LEN, 32'h500 + number);
    register_write(ADDRESS_GUARD, 32'h600 + number);
    access = new(write, write ? ADDRESS_GUARD : ADDRESS_SLOT_LEN, write ? 32'h700 + number : 32'h0);
    access.hold = 20;
    access.checked_here = 1;
    kind = "read";
    if (write)
      kind = "write";
    label = $sformatf("%s of 0x%03h with rst_n %0.1f ns into reg_clk cycle %0d", kind, access.address, offset, k);

    // reset in mid-access
    // reg_clk runs at its stated 40 ns through the access, and at the caller's period between accesses, so
    // that each access meets clk at another phase.
    half_period = reg_clk_half;
    reg_clk_half = 20.0;
    fork
      register_run(access);
    join_none
    wait (register_current == access);
    rises = ack_rises;
    repeat (k)
      @(negedge reg_clk);
    #(offset);
    rst_n = 0;
    #80.0;
    rst_n = 1;
    while (!access.done)
      @(negedge reg_clk);
    repeat (8)
      @(negedge reg_clk);
    rises = ack_rises - rises;
    reg_clk_half = half_period;

    // one acknowledge, after the reset
    if (!access.acked) begin
      fail($sformatf("no reg_ack within %0d reg_clk cycles after rst_n rose, for a %s", access.hold, label));
    end else if (rises != 1) begin
      fail($sformatf("reg_ack rose %0d times for a %s", rises, label));
    end else if (!access.after_reset) begin
      fail($sformatf("reg_ack by the third reg_clk edge after rst_n fell, for a %s", label));
    end else if (!write) begin
      check(access.read_data == 32'h0,
            $sformatf("%s returned 0x%08h, not the value after the reset", label, access.read_data));
    end else begin
      register_read_here(ADDRESS_GUARD, value);
      check(value == access.data, $sformatf("GUARD read 0x%08h, not 0x%08h, after a %s", value, access.data, label));
    end
    check_initial_credits();
    register_check(ADDRESS_SLOT_LEN);
    register_check(ADDRESS_GUARD);
  endtask

  // payload words that a core would route if it took them for headers
  function automatic void routable_payload(apatite_frame f);
    for (int i = 1; i < f.length(); i++)
      f.words[i][7:0] = 8'(i % PORTS + 1);
  endfunction

  // CORE RESET IN MID-FRAME
  // Inputs 0 and 1 stream frames through outputs 2 and 3, and inputs 2 and 3 have frames stalled for want
  // of credit at outputs 0 and 1, with more of their frames arriving behind. Each output o also has VC
  // o + 1, whose lane has given exactly 8 credits that nothing uses, and the lanes hold unused credits on
  // every other VC. After the reset the lanes fill every frame list while the schedule is off, and then
  // every VC in both directions must carry traffic on the credits that the lanes give again.
  task automatic reset_mid_frame();
    apatite_frame arriving[PORTS];
    apatite_frame stalled[2];
    apatite_frame exact[PORTS];
    apatite_frame extra[PORTS];
    apatite_frame frames[$];
    logic [31:0] status;
    int start;

    register_write(ADDRESS_SLOT_LEN, 5000);
    send_time_code(1);
    for (int o = 0; o < PORTS; o++)
      set_output_credit(o, (o + 1) % VC_COUNT, 8);
    set_output_credit(0, 3, 6);
    set_output_credit(1, 0, 6);

    // stalled at the outputs after 5 words
    for (int q = 0; q < 2; q++) begin
      stalled[q] = make_frame(q + 2, (q + 3) % VC_COUNT, 8'(q + 1), 30);
      routable_payload(stalled[q]);
      lane_queue[q + 2].push_back(stalled[q]);
    end
    start = cycle;
    while ((stalled[0].tx_count < 5 || stalled[1].tx_count < 5) && cycle < start + 100)
      @(negedge clk);
    wait_cycles(10);
    for (int q = 0; q < 2; q++)
      check(stalled[q].tx_count == 5, $sformatf("%s sent %0d words with 6 credits", stalled[q].name(),
                                                stalled[q].tx_count));

    // in mid-frame at every input
    for (int p = 0; p < PORTS; p++) begin
      lane_interleave[p] = 1;
      arriving[p] = make_frame(p, p % VC_COUNT, 8'((p + 2) % PORTS + 1), 40);
      arriving[p].gap = 4;
      routable_payload(arriving[p]);
      lane_queue[p].push_back(arriving[p]);
    end
    start = cycle;
    while ((arriving[0].tx_count < 4 || arriving[1].tx_count < 4 || arriving[2].rx_count < 8
            || arriving[3].rx_count < 8) && cycle < start + 100)
      @(negedge clk);
    for (int p = 0; p < PORTS; p++)
      check(arriving[p].state == (p < 2 ? FRAME_SENDING : FRAME_WAITING) && arriving[p].rx_count < 20,
            $sformatf("%s not in mid-frame before the reset", arriving[p].name()));

    // reset, with new frames queued on every VC of every input
    #3.3;
    rst_n = 0;
    foreach (arriving[p])
      for (int i = 1; i < arriving[p].length(); i++)
        interrupted_words[arriving[p].words[i]] = 1;
    foreach (stalled[q])
      for (int i = 1; i < stalled[q].length(); i++)
        interrupted_words[stalled[q].words[i]] = 1;
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < VC_COUNT; v++)
        for (int i = 0; i < VC_ENTRIES; i++) begin
          int o;
          o = (p + v + i) % PORTS;
          if (v == (o + 1) % VC_COUNT)
            o = (o + 1) % PORTS;
          frames.push_back(send_frame(p, v, 8'(o + 1), 1));
        end
    wait_cycles(5);
    release_core_reset();

    // every frame list full, nothing draining
    wait_cycles(2);
    wait_until(release_cycle + 4 + 80);
    check(first_return_cycle == lane_release_cycle + 1,
          $sformatf("bench: first credit returned %0d cycles after lane_rst_n rose", first_return_cycle - lane_release_cycle));
    for (int channel = 0; channel < CHANNELS; channel++)
      check(lane_credits[channel] == 0 && lane_queue[channel / VCS].size() == 0,
            $sformatf("input %0d vc %0d holds %0d credits after the reset, with %0d frames not sent", channel / VCS,
                      channel % VCS, lane_credits[channel], lane_queue[channel / VCS].size()));
    register_read_here(ADDRESS_STATUS, status);
    check(status[7:4] == 0, $sformatf("STATUS read 0x%08h with full frame lists after a core reset in mid-frame", status));

    // traffic on every VC of every input, and on all but one VC of every output
    register_write(ADDRESS_SLOT_LEN, 5000);
    register_write(ADDRESS_CTRL, 32'h1);
    send_time_code(0);
    downstream_release(0, 3, 5);
    downstream_release(1, 0, 5);
    wait_traffic(2000);
    foreach (frames[i])
      check(frames[i].state == FRAME_DONE, $sformatf("%s not delivered after a core reset in mid-frame", frames[i].name()));

    // the last VC of every output, on exactly the credits its lane gave again
    for (int o = 0; o < PORTS; o++)
      exact[o] = send_frame((o + 2) % PORTS, (o + 1) % VC_COUNT, 8'(o + 1), 8);
    for (int o = 0; o < PORTS; o++) begin
      wait_frame(exact[o], 100);
      extra[o] = send_frame((o + 2) % PORTS, (o + 1) % VC_COUNT, 8'(o + 1), 1);
    end
    wait_cycles(40);
    for (int o = 0; o < PORTS; o++) begin
      check(extra[o].tx_count == 0, $sformatf("%s left output %0d after the 8 credits its lane gave again", extra[o].name(),
                                              o));
      downstream_release(o, (o + 1) % VC_COUNT, 24);
    end
    wait_traffic(400);
    register_read_here(ADDRESS_STATUS, status);
    check(status[7:4] == 0, $sformatf("STATUS read 0x%08h after traffic on every VC that a core reset met", status));
    register_check(ADDRESS_STATUS);
    for (int p = 0; p < PORTS; p++)
      register_check(ADDRESS_DISCARD + p);
    interrupted_words.delete();
  endtask

  // reg_clk runs 0.75% slow in the reset runs, so that its phase against clk turns a full clk cycle every
  // 44 reg_clk cycles.
  task automatic test_core_reset();
    int outcomes[3];              // done before rst_n, done after it, abandoned

    reg_clk_half = 20.15;
    reset_core_and_port();
    downstream_all(24);
    write_rows(0, 4, '1);
    configure_traffic();
    for (int p = 0; p < PORTS; p++)
      lane_interleave[p] = 1;
    random_frames(60, 24);
    wait_cycles(150);

    // core reset in mid-traffic
    #3.3;
    inject_in_reset = 1;
    rst_n = 0;
    wait_cycles(5);
    inject_in_reset = 0;
    wait_cycles(1);
    @(posedge clk);
    #2.0;
    rst_n = 1;
    check_initial_credits();
    register_check(ADDRESS_ROUTE + 10'h41);
    register_check(ADDRESS_CTRL);
    register_check(ADDRESS_SLOT_LEN);
    register_check(ADDRESS_MAXTIME + 0);
    register_check(ADDRESS_SLOT);
    register_check(ADDRESS_STATUS);
    register_check(ADDRESS_DISCARD + 0);
    register_check(ADDRESS_CUT + 0);
    register_check(ADDRESS_SCHED + 2);

    // traffic after reconfiguration
    downstream_all(24);
    configure_traffic();
    random_frames(40, 16);
    wait_traffic(2000);
    reset_mid_frame();
    for (int p = 0; p < PORTS; p++)
      lane_interleave[p] = 0;

    // rst_n in every access cycle
    // An access that waits across rst_n is done after it, so the host keeps its request and data up long enough
    // to see that acknowledge.
    outcomes = '{0, 0, 0};
    for (int k = 0; k < 14; k++)
      for (int kind = 0; kind < 2; kind++) begin
        register_access access;
        register_write(ADDRESS_SLOT_LEN, 32'h100 + k);
        access = new(kind == 0, ADDRESS_SLOT_LEN, 32'h200 + k);
        access.hold = 20;
        access.checked_here = 1;
        reset_during_access(1, access, k);
        if (access.acked && !access.write)
          check(access.read_data == (access.after_reset ? 32'h0 : 32'h100 + k),
                $sformatf("read acknowledged across rst_n, %0s it, returned 0x%08h",
                          access.after_reset ? "done after" : "done before", access.read_data));
        outcomes[!access.acked ? 2 : access.after_reset ? 1 : 0]++;
        check_initial_credits();
        register_check(ADDRESS_SLOT_LEN);
      end
    $display("rst_n in every access cycle: %0d accesses done before it, %0d after it, %0d abandoned", outcomes[0],
             outcomes[1], outcomes[2]);
    check(outcomes[2] == 0, "an access held up across rst_n was abandoned");

    // request held across rst_n
    // rst_n falls before the fourth rising edge of reg_clk, too early for an acknowledge from before the reset to
    // reach the host, so exactly one reg_ack must come, after the reset. In the fourth cycle the core has already
    // taken the access, and does it again after the reset.
    for (int k = 0; k < 4; k++)
      for (int late = 0; late < 2; late++)
        for (int kind = 0; kind < 2; kind++)
          hold_across_core_reset(kind == 1, k, late ? 19.5 : 0.5, 4 * k + 2 * late + kind);

    // requests raised while rst_n is low
    // rst_n falls at four phases of a reg_clk cycle, and reg_req rises one to three cycles later. Every request
    // waits, and is done once after the reset.
    outcomes = '{0, 0, 0};
    for (int lead = 0; lead < 3; lead++)
      for (int phase = 0; phase < 4; phase++)
        for (int kind = 0; kind < 2; kind++) begin
          register_access access;
          register_write(ADDRESS_SLOT_LEN, 32'h300 + lead);
          access = new(kind == 0, ADDRESS_SLOT_LEN, 32'h400 + 4 * lead + phase);
          access.hold = 20;
          access.checked_here = 1;
          access.in_reset = 1;
          @(negedge reg_clk);
          #(3.0 + 11.0 * phase);
          rst_n = 0;
          repeat (lead)
            @(negedge reg_clk);
          #1.0;
          register_queue.push_back(access);
          while (register_current != access)
            @(negedge reg_clk);
          release_core_reset();
          while (!access.done)
            @(negedge reg_clk);
          if (access.acked && !access.write)
            check(access.read_data == 32'h0,
                  $sformatf("read raised in rst_n and done after it returned 0x%08h", access.read_data));
          outcomes[!access.acked ? 2 : access.after_reset ? 1 : 0]++;
          check_initial_credits();
          register_check(ADDRESS_SLOT_LEN);
        end
    $display("requests raised in rst_n: %0d done after it, %0d abandoned", outcomes[1], outcomes[2]);
    check(outcomes[1] > 0 && outcomes[2] == 0, "a request raised in rst_n and held up was abandoned");

    // access right after rst_n
    for (int k = 0; k < 3; k++) begin
      register_access access;
      @(negedge reg_clk);
      #(5.0 + 11.0 * k);
      rst_n = 0;
      access = new(1, ADDRESS_GUARD, 32'h70 + k);
      register_queue.push_back(access);
      wait_cycles(3);
      release_core_reset();
      while (!access.done)
        @(negedge reg_clk);
      check(access.acked, "write in the first cycle after rst_n was not acknowledged");
      register_check(ADDRESS_GUARD);
      check_initial_credits();
    end

    // In capture mode the synchronized resets follow the reset pins, so the core leaves reset with rst_n.
    // test_mode changes only while rst_n is low.
    for (int mode = 1; mode >= 0; mode--) begin
      wait_cycles(20);
      #3.3;
      rst_n = 0;
      wait_cycles(3);
      // Away from the negative edge, at which the bench samples scan_out against test_mode.
      #3.3;
      test_mode = mode;
      wait_cycles(3);
      @(posedge clk);
      #2.0;
      rst_n = 1;
      check_initial_credits();
      register_check(ADDRESS_SLOT_LEN);
    end
    finish_test();
  endtask

  // HOST RESET AROUND CORE-SIDE WRITES
  // reg_rst_n falls at every half clk cycle through a write, 0.4 ns or 6.9 ns before a clk edge, while
  // traffic runs. The host shows another address and other data as the reset falls and keeps reg_req up.
  // The written entry or row must then hold its old or its new value whole, the other address must be
  // untouched, and traffic must follow what the entry holds.
  task automatic host_reset_write(logic [9:0] address, logic [9:0] other, int step, inout int outcomes[3]);
    register_access access;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    string message;
    bit route;

    route = address < ADDRESS_SCHED;
    old_value = model.static_value(address);
    new_value = route ? {29'b0, ~old_value[2:0]} : ~old_value;
    access = new(1, address, new_value);
    access.late_address = other;
    access.late_data = route ? {29'b0, old_value[2:0] ^ 3'b011} : old_value ^ 32'h00FF_FF00;
    access.hold = 6;
    fork
      register_run(access);
    join_none
    while (register_current != access)
      @(negedge clk);
    repeat (step / 2 + 1)
      @(posedge clk);
    #(period_ps / 1000.0 - (step % 2 == 0 ? 0.4 : 6.9));
    reg_rst_n = 0;
    if (reg_req && !access.acked) begin
      reg_addr = access.late_address;
      reg_wdata = access.late_data;
    end
    #(2 * reg_clk_half);
    reg_rst_n = 1;
    while (!access.done)
      @(negedge reg_clk);

    register_read_here(address, value);
    check(value == old_value || value == new_value,
          $sformatf("0x%03h read 0x%08h after reg_rst_n %0d half cycles into a write of 0x%08h over 0x%08h", address,
                    value, step, new_value, old_value));
    message = model.check_read(address, value, 0, 0);
    if (message != "")
      fail($sformatf("%s, reg_rst_n %0d half cycles into the write", message, step));
    register_check(other);
    outcomes[access.acked ? 0 : value == new_value ? 1 : 2]++;

    // traffic to the entry from every input
    if (route) begin
      apatite_frame f[PORTS];
      for (int p = 0; p < PORTS; p++)
        f[p] = send_frame(p, (p + step) % VC_COUNT, address[7:0], 2);
      for (int p = 0; p < PORTS; p++) begin
        wait_frame(f[p], 400);
        if (value[2])
          check(f[p].state == FRAME_DONE && f[p].output_port == value[1:0],
                $sformatf("%s to entry 0x%02h holding 0x%0h left output %0d", f[p].name(), address[7:0], value,
                          f[p].output_port));
        else
          check(f[p].state == FRAME_DISCARDED,
                $sformatf("%s to invalid entry 0x%02h not discarded", f[p].name(), address[7:0]));
      end
    end

    // a frame on every gate of the row, in its slot
    if (!route) begin
      apatite_frame g[PORTS][VC_COUNT];
      background_paused = 1;
      wait_traffic(2000);
      send_time_code(address - ADDRESS_SCHED);
      wait_cycles(8);
      for (int o = 0; o < PORTS; o++)
        for (int v = 0; v < VC_COUNT; v++)
          g[o][v] = send_frame((o + v) % PORTS, v, 8'(o + 1), 2);
      wait_cycles(60);
      for (int o = 0; o < PORTS; o++)
        for (int v = 0; v < VC_COUNT; v++)
          check(g[o][v].tx_count == (value[8 * o + v] ? 2 : 0),
                $sformatf("%s sent %0d words in slot %0d, whose row holds 0x%08h", g[o][v].name(), g[o][v].tx_count,
                          address - ADDRESS_SCHED, value));
      send_time_code(8);
      wait_traffic(1000);
      background_paused = 0;
    end
  endtask

  task automatic host_reset_sweep();
    int outcomes[3];              // done and acknowledged, done without reg_ack, not done

    register_write(ADDRESS_SLOT_LEN, 60000);
    write_rows(6, 1, 32'h9C3A_61E5);
    write_rows(7, 1, 32'h0F0F_0F0F);
    write_rows(8, 1, '1);
    send_time_code(8);
    register_write(ADDRESS_ROUTE + 10'h5A, 32'h5);
    register_write(ADDRESS_ROUTE + 10'h5B, 32'h6);

    outcomes = '{0, 0, 0};
    for (int step = 0; step < 44; step++)
      host_reset_write(ADDRESS_ROUTE + 10'h5A, ADDRESS_ROUTE + 10'h5B, step, outcomes);
    $display("reg_rst_n around a route write: %0d done and acknowledged, %0d done without reg_ack, %0d not done",
             outcomes[0], outcomes[1], outcomes[2]);
    check(outcomes[0] > 0 && outcomes[2] > 0, "reg_rst_n sweep did not reach both sides of the route write");

    outcomes = '{0, 0, 0};
    for (int step = 0; step < 44; step++)
      host_reset_write(ADDRESS_SCHED + 6, ADDRESS_SCHED + 7, step, outcomes);
    $display("reg_rst_n around a SCHED write: %0d done and acknowledged, %0d done without reg_ack, %0d not done",
             outcomes[0], outcomes[1], outcomes[2]);
    check(outcomes[0] > 0 && outcomes[2] > 0, "reg_rst_n sweep did not reach both sides of the SCHED write");
  endtask

  task automatic test_reg_reset();
    reg_clk_half = 20.15;
    reset_core_and_port();
    downstream_all(24);
    write_rows(0, 4, '1);
    configure_traffic();
    register_write(ADDRESS_GUARD, 3);
    for (int p = 0; p < PORTS; p++) begin
      lane_interleave[p] = 1;
      lane_idle[p] = 30;
    end

    // background traffic
    background = 1;
    fork
      while (background) begin
        if (!background_paused && model.frames_pending() < 8)
          random_frames(4, 20);
        wait_cycles(10);
      end
    join_none

    // reg_rst_n in every access cycle
    for (int k = 0; k < 14; k++)
      for (int kind = 0; kind < 2; kind++) begin
        register_access access;
        register_write(ADDRESS_SLOT_LEN, 32'h100 + k);
        access = new(kind == 0, ADDRESS_SLOT_LEN, 32'h200 + k);
        access.late_data = 32'hBAD0 + k;
        access.hold = 6;
        access.checked_here = 1;
        reset_during_access(0, access, k);
        if (access.acked && !access.write)
          check(access.read_data == 32'h100 + k, $sformatf("read acknowledged across reg_rst_n returned 0x%08h", access.read_data));
        register_check(ADDRESS_SLOT_LEN);
      end

    // request raised in reset
    begin
      register_access access;
      @(negedge reg_clk);
      reg_rst_n = 0;
      access = new(1, ADDRESS_SLOT_LEN, 32'hDEAD);
      access.in_reset = 1;
      access.hold = 6;
      register_queue.push_back(access);
      repeat (4)
        @(negedge reg_clk);
      #7.0;
      reg_rst_n = 1;
      while (!access.done)
        @(negedge reg_clk);
      check(!access.acked, "request raised in reset was acknowledged");
      register_check(ADDRESS_SLOT_LEN);
    end

    // access right after reg_rst_n
    for (int k = 0; k < 3; k++) begin
      register_access access;
      @(negedge reg_clk);
      #(3.0 + 13.0 * k);
      reg_rst_n = 0;
      access = new(1, ADDRESS_GUARD, 32'h40 + k);
      register_queue.push_back(access);
      repeat (2)
        @(negedge reg_clk);
      #(9.0 * k + 1.0);
      reg_rst_n = 1;
      while (!access.done)
        @(negedge reg_clk);
      check(access.acked, "write in the first cycle after reg_rst_n was not acknowledged");
      register_check(ADDRESS_GUARD);
    end

    host_reset_sweep();

    // core configuration kept
    register_check(ADDRESS_ROUTE + 10'h42);
    register_check(ADDRESS_MAXTIME + 0);
    register_check(ADDRESS_CTRL);
    background = 0;
    for (int p = 0; p < PORTS; p++) begin
      lane_interleave[p] = 0;
      lane_idle[p] = 0;
    end
    finish_test();
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    int slot_length;
    logic [7:0] addresses[$];

    reset_core_and_port();
    for (int o = 0; o < PORTS; o++) begin
      downstream_rate[o] = random_range(40, 100);
      for (int v = 0; v < VCS; v++) begin
        downstream_return[o][v] = 1;
        downstream_backlog[o][v] = random_range(2, 5);
      end
    end
    for (int a = 8'h10; a < 8'h18; a++) begin
      register_write(ADDRESS_ROUTE + a, random32() % 8);
      addresses.push_back(8'(a));
    end
    addresses.push_back(8'd1);
    addresses.push_back(8'd2);
    addresses.push_back(8'd3);
    addresses.push_back(8'd4);
    addresses.push_back(8'hE0);
    write_rows(0, 1, '1);
    for (int r = 1; r < 8; r++)
      write_rows(r, 1, random32() | random32());
    for (int r = 64; r < 72; r++)
      write_rows(r, 1, random32() | random32() | random32());
    slot_length = random_range(300, 700);
    register_write(ADDRESS_SLOT_LEN, slot_length);
    register_write(ADDRESS_GUARD, random_range(0, 10));
    for (int v = 0; v < VCS; v++)
      register_write(ADDRESS_MAXTIME + v, random_range(10, 60));
    register_write(ADDRESS_CTRL, 32'h1);
    for (int p = 0; p < PORTS; p++) begin
      lane_interleave[p] = random_range(0, 1);
      lane_idle[p] = random_range(0, 40);
    end
    send_time_code(0);

    background = 1;

    // time codes
    fork
      while (background) begin
        int wait_length;
        logic [5:0] value;
        wait_length = slot_length + random_range(-80, 20);
        wait_cycles(wait_length < 20 ? 20 : wait_length);
        value = (model.slot + 1) % 8;
        if (random_range(0, 9) == 0)
          value = random_range(0, 7);
        send_time_code(value);
      end
    join_none

    // register reads, swaps and shadow writes
    fork
      while (background) begin
        case (random_range(0, 9))
          0: register_write(ADDRESS_CTRL, 32'h3);
          1: register_write(ADDRESS_SCHED + 64 * !model.active_bank + random_range(1, 7), random32() | random32());
          2: register_check(ADDRESS_CTRL);
          3: register_check(ADDRESS_SLOT);
          4: register_check(ADDRESS_STATUS);
          5: register_check(ADDRESS_ROUTE + random_range(8'h10, 8'h17));
          6: register_check(ADDRESS_SCHED + random_range(0, 7));
          7: register_check(ADDRESS_DISCARD + random_range(0, 3));
          8: register_check(ADDRESS_CUT + random_range(0, 3));
          default: register_check(ADDRESS_MAXTIME + random_range(0, 7));
        endcase
        wait_cycles(random_range(0, 40));
      end
    join_none

    repeat (60) begin
      for (int i = 0; i < 6; i++) begin
        int p;
        logic [1:0] last_end;
        p = random_range(0, PORTS - 1);
        last_end = 2'b01;
        if (random_range(0, 15) == 0)
          last_end = 2'b10;
        if (random_range(0, 15) == 0)
          last_end = 2'b11;
        void'(send_frame(p, random_range(0, VC_COUNT - 1), addresses[random_range(0, addresses.size() - 1)],
                         random_range(0, 3) == 0 ? random_range(10, 40) : random_range(1, 8), last_end));
      end
      wait_cycles(random_range(20, 90));
    end

    // drain with every gate open
    background = 0;
    wait_cycles(60);
    while (register_current != null || register_queue.size() > 0)
      @(negedge clk);
    write_rows(0, 8, '1);
    write_rows(64, 8, '1);
    for (int p = 0; p < PORTS; p++) begin
      lane_idle[p] = 0;
      downstream_rate[p] = 100;
    end
    for (int i = 0; i < 8 && !traffic_done(); i++) begin
      send_time_code((model.slot + 1) % 8);
      wait_cycles(slot_length);
    end
    finish_test();
  endtask

  // EVENT COUNTERS
  function automatic int fewest_discards();
    int fewest;
    fewest = model.discard_events[0].items.size();
    for (int p = 1; p < PORTS; p++)
      if (model.discard_events[p].items.size() < fewest)
        fewest = model.discard_events[p].items.size();
    return fewest;
  endfunction

  task automatic test_counters();
    int slot;
    int reads;

    watchdog_limit = 2ms;
    reset_core_and_port();
    downstream_all(24);
    set_slot_timing(300, 0, 0);
    write_rows(0, 8, '1);
    register_write(ADDRESS_CTRL, 32'h1);
    send_time_code(0);
    slot = 0;

    // one cut per output, every counter read after each
    for (int o = 0; o < PORTS; o++) begin
      apatite_frame f;
      f = make_frame((o + 1) % PORTS, o % VC_COUNT, 8'(o + 1), 30);
      f.gap = 2;
      lane_queue[(o + 1) % PORTS].push_back(f);
      wait_cycles(25);
      slot++;
      send_time_code(slot);
      wait_frame(f, 40);
      check(f.state == FRAME_CUT, $sformatf("%s not cut at the time code", f.name()));
      wait_cycles(10);
      for (int i = 0; i < PORTS; i++) begin
        register_check(ADDRESS_CUT + i);
        register_check(ADDRESS_DISCARD + i);
      end
    end

    // clear by any write
    for (int o = 0; o < PORTS; o++) begin
      register_write(ADDRESS_CUT + o, o == 0 ? 32'h0 : random32());
      for (int i = 0; i < PORTS; i++)
        register_check(ADDRESS_CUT + i);
    end

    // Every input discards one-word frames, one per cycle, until its counter has saturated. The route table
    // is still clear from reset, so every address outside 1 to 4 is unrouted.
    for (int p = 0; p < PORTS; p++)
      lane_interleave[p] = 1;
    background = 1;
    fork
      while (background) begin
        for (int p = 0; p < PORTS; p++)
          while (lane_queue[p].size() < 8)
            void'(send_frame(p, random_range(0, VC_COUNT - 1), 8'(random_range(5, 255)), 1));
        wait_cycles(4);
      end
    join_none
    reads = 0;
    while (fewest_discards() < COUNTER_LIMIT + 64) begin
      register_check(ADDRESS_DISCARD + reads % PORTS);
      reads++;
      wait_cycles(1500);
    end
    background = 0;
    wait_traffic(100);
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++)
      register_check(ADDRESS_DISCARD + p);

    // clear after saturation, then count again
    for (int p = 0; p < PORTS; p++) begin
      register_write(ADDRESS_DISCARD + p, p == 1 ? 32'h0 : random32());
      for (int i = 0; i < PORTS; i++)
        register_check(ADDRESS_DISCARD + i);
    end
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i <= p; i++)
        void'(send_frame(p, i % VC_COUNT, 8'h80, 3));
    wait_traffic(200);
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++)
      register_check(ADDRESS_DISCARD + p);
    for (int p = 0; p < PORTS; p++)
      lane_interleave[p] = 0;
    finish_test();
  endtask

  // WATCHDOG
  initial begin
    while ($realtime < watchdog_limit)
      #10us;
    $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
    $finish;
  end

  // MAIN
  initial begin
    int seed;
    model = new();
    for (int p = 0; p < PORTS; p++) begin
      rx_valid[p] = 0;
      rx_data[p] = 0;
      rx_end[p] = 0;
      rx_vc[p] = 0;
      tx_credit[p] = 0;
      lane_interleave[p] = 0;
      lane_idle[p] = 0;
      lane_pace[p] = 0;
      downstream_rate[p] = 100;
      rx_words[p] = 0;
      tx_words[p] = 0;
      for (int v = 0; v < VCS; v++) begin
        downstream_backlog[p][v] = 0;
        downstream_return[p][v] = 0;
        lane_given[p][v] = 0;
        lane_credits[p * VCS + v] = 0;
      end
    end
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    #1.0;
    rst_n = 0;
    reg_rst_n = 0;
    if (!(test_name inside {"workload", "latency", "streams", "sharing", "routing", "schedule", "cut", "core_reset",
                            "reg_reset", "random", "counters"})) begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
    test_started = 1;
  end

  // Each test runs in a process of its own, so that the simulator's code for the tests compiles in parallel.
  initial begin
    wait (test_started);
    if (test_name == "workload")
      test_workload();
  end

  initial begin
    wait (test_started);
    if (test_name == "latency")
      test_latency();
  end

  initial begin
    wait (test_started);
    if (test_name == "streams")
      test_streams();
  end

  initial begin
    wait (test_started);
    if (test_name == "sharing")
      test_sharing();
  end

  initial begin
    wait (test_started);
    if (test_name == "routing")
      test_routing();
  end

  initial begin
    wait (test_started);
    if (test_name == "schedule")
      test_schedule();
  end

  initial begin
    wait (test_started);
    if (test_name == "cut")
      test_cut();
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset")
      test_core_reset();
  end

  initial begin
    wait (test_started);
    if (test_name == "reg_reset")
      test_reg_reset();
  end

  initial begin
    wait (test_started);
    if (test_name == "random")
      test_random();
  end

  initial begin
    wait (test_started);
    if (test_name == "counters")
      test_counters();
  end

endmodule
