// Self-checking top-level testbench of gayal_dpc
module gayal_dpc_tb;
  import gayal_dpc_model_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int TAPS = 2;
  localparam int LANES = 4;
  localparam longint CORE_ORIGIN_PS = 1000;
  localparam longint LANE_ORIGIN_PS = 3000;
  localparam longint DRIVE_DELAY_PS = 1500;
  localparam longint PIN_DELAY_PS = 100;
  localparam longint DOUBLE_EDGE_PS = 110;
  localparam longint UNSEEN_PULSE_PS = 40;
  localparam int FLAG_BOUND = 12;
  localparam int FLAG_LAG = 4;
  localparam int MUTE_BOUND = 8;
  localparam int LANE_HOLD = 32;
  localparam int MISSING_CYCLES = 288;
  localparam int STANDBY_CYCLES = 4096;

  // Word 1 or word 2 may be the first shown after a lock, as the lock term of muted can clear
  // before or after the edge that reads word 0. It must be the same after every lock.
  localparam int FIRST_WORD_REQUIRED = 2;
  localparam int MAX_ERRORS = 10;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // ports

  logic core_clk = 0;
  logic rst_core_n = 0;
  logic lane_clk[LANES] = '{0, 0, 0, 0};
  logic [49:0] lane_data[LANES] = '{50'h0, 50'h0, 50'h0, 50'h0};
  logic [3:0] lane_rst_n = 4'h0;
  logic mute = 0;
  logic scan_en = 0;
  logic [11:0] scan_in = 12'h0;
  wire [191:0] dac_code;
  wire dac_frame;
  wire stat_locked;
  wire stat_muted;
  wire [3:0] stat_lane_fault;
  wire stat_crc_err;
  wire stat_parity_err;
  wire [11:0] scan_out;

  gayal_dpc dut (
      .core_clk(core_clk),
      .rst_core_n(rst_core_n),
      .lane_clk0(lane_clk[0]),
      .lane_clk1(lane_clk[1]),
      .lane_clk2(lane_clk[2]),
      .lane_clk3(lane_clk[3]),
      .lane_data0(lane_data[0]),
      .lane_data1(lane_data[1]),
      .lane_data2(lane_data[2]),
      .lane_data3(lane_data[3]),
      .lane_rst_n0(lane_rst_n[0]),
      .lane_rst_n1(lane_rst_n[1]),
      .lane_rst_n2(lane_rst_n[2]),
      .lane_rst_n3(lane_rst_n[3]),
      .dac_code(dac_code),
      .dac_frame(dac_frame),
      .mute(mute),
      .stat_locked(stat_locked),
      .stat_muted(stat_muted),
      .stat_lane_fault(stat_lane_fault),
      .stat_crc_err(stat_crc_err),
      .stat_parity_err(stat_parity_err),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  // run control

  string test_name = "workload";
  real period_ps = 941.176;
  longint seed = 1;
  longint watchdog_cycles = 20000;
  int errors = 0;
  string first_error = "";
  bit finished = 0;

  dpc_model model;

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= MAX_ERRORS) $display("ERROR edge %0d (%0d ns): %s", cycle, $time / 1000, message);
    if (errors >= MAX_ERRORS) finish_run();
  endfunction

  function automatic void note(string message);
    $display("[%0d ns] %s: %s", $time / 1000, test_name, message);
  endfunction

  // deterministic source, independent of $urandom so every start repeats it
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic int random_sign();
    return (random_next() % 2 == 0) ? 1 : -1;
  endfunction

  // core clock

  longint cycle = -1;

  function automatic longint core_time(longint edge_index);
    return CORE_ORIGIN_PS + longint'(real'(edge_index) * period_ps);
  endfunction

  task automatic wait_until(longint time_ps);
    if (time_ps > $time) #(time_ps - $time);
  endtask

  initial begin : core_clock
    #0;
    forever begin
      wait_until(core_time(cycle + 1));
      cycle = cycle + 1;
      if (model != null) model.pin(cycle, mute);
      core_clk = 1;
      wait_until(core_time(cycle) + longint'(period_ps / 2.0));
      core_clk = 0;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // drive a core_clk input just after an edge, so the next edge samples it
  task automatic after_edge();
    @(posedge core_clk);
    #(PIN_DELAY_PS);
  endtask

  // lane sources

  real lane_phase[LANES] = '{0.0, 0.0, 0.0, 0.0};
  real lane_wander[LANES] = '{0.0, 0.0, 0.0, 0.0};
  real wander_target[LANES] = '{0.0, 0.0, 0.0, 0.0};
  real wander_step_ps = 30.0;
  int lane_delay[LANES] = '{0, 0, 0, 0};
  bit lane_running[LANES] = '{1, 1, 1, 1};
  bit double_edge[LANES] = '{0, 0, 0, 0};
  longint lane_edge[LANES] = '{-1, -1, -1, -1};
  int edges_since_release[LANES] = '{0, 0, 0, 0};

  // words written since the lane side last left reset, which is the buffer's write count
  longint written_run[LANES] = '{0, 0, 0, 0};

  // The lane side as the buffer has it: its reset synchronizer on the lane clock and its write
  // count after each lane edge. The buffer keeps writing for two lane edges after the port
  // reset falls and applies the reset late when the clock stops inside it.
  bit side_first[LANES] = '{0, 0, 0, 0};
  bit side_released[LANES] = '{0, 0, 0, 0};
  bit side_clearing[LANES] = '{0, 0, 0, 0};
  int side_count[LANES] = '{0, 0, 0, 0};
  int side_cleared_from[LANES] = '{-1, -1, -1, -1};
  longint side_applied_ps[LANES] = '{-1, -1, -1, -1};
  longint side_released_ps[LANES] = '{-1, -1, -1, -1};
  longint count_times[LANES][$];
  int count_values[LANES][$];

  // a port reset that changed on a lane edge leaves the lane side's state unknown to the bench
  bit side_unsure[LANES] = '{0, 0, 0, 0};
  longint rst_change_ps[LANES] = '{-1, -1, -1, -1};
  longint rst_fall_ps[LANES] = '{-1, -1, -1, -1};
  longint rst_rise_ps[LANES] = '{-1, -1, -1, -1};

  function automatic void set_lane_reset(int lane, logic value);
    if (lane_rst_n[lane] === value) return;
    lane_rst_n[lane] = value;
    rst_change_ps[lane] = $time;
    if (value) rst_rise_ps[lane] = $time;
    else rst_fall_ps[lane] = $time;
  endfunction

  // Words sampled by real rising edges are counted per lane, so a stopped clock shifts the
  // position of every later word, as it does in the lane buffer.
  longint lane_sample[LANES] = '{0, 0, 0, 0};
  longint driven_host[LANES] = '{0, 0, 0, 0};
  longint sample_time[longint];
  longint sample_host[longint];

  // host words, keyed index << 2 | lane
  logic [49:0] host_words[longint];
  logic [47:0] symbol_override[longint];
  longint host_count = 0;
  int alphabet[$] = '{0, 1, 2, 3};

  // host words of a lane whose marker bit is withheld, first and last index
  longint hidden_from[LANES] = '{-1, -1, -1, -1};
  longint hidden_until[LANES] = '{-2, -2, -2, -2};

  // host words whose marker bit is inverted
  bit marker_flips[longint];

  logic [63:0] frame_packets[longint];
  longint next_packet_frame = 0;
  longint lane0_host_presented = -1;

  function automatic longint lane_key(longint index, int lane);
    return (index <<< 2) | longint'(lane);
  endfunction

  function automatic longint lane_time(int lane, longint edge_index);
    return LANE_ORIGIN_PS + longint'(real'(edge_index) * 4.0 * period_ps + lane_phase[lane]
                                     + lane_wander[lane]);
  endfunction

  function automatic void generate_host(longint index);
    logic [49:0] word;
    for (int n = 0; n < LANES; n++) begin
      word = '0;
      for (int k = 0; k < SLOTS; k++) begin
        word[2*k+:2] = 2'(alphabet[random_next() % alphabet.size()]);
      end
      if (symbol_override.exists(lane_key(index, n))) word[47:0] = symbol_override[lane_key(index, n)];
      word[48] = (index % FRAME_WORDS) == 0 && !(index >= hidden_from[n] && index <= hidden_until[n]);
      if (marker_flips.exists(lane_key(index, n))) word[48] = !word[48];
      if (n == 0) begin
        if (frame_packets.exists(index / FRAME_WORDS)) begin
          word[49] = frame_packets[index/FRAME_WORDS][63-(index%FRAME_WORDS)];
        end
      end else begin
        word[49] = random_next() % 2;
      end
      host_words[lane_key(index, n)] = word;
    end
  endfunction

  function automatic logic [49:0] host_word(int lane, longint index);
    if (index < 0) return '0;
    while (host_count <= index) begin
      generate_host(host_count);
      host_count++;
    end
    return host_words[lane_key(index, lane)];
  endfunction

  function automatic void lane_rising_edge(int lane, longint edge_time);
    longint sample;
    bit written;
    if (!lane_rst_n[lane]) edges_since_release[lane] = 0;
    else if (edges_since_release[lane] < 3) edges_since_release[lane]++;
    written = lane_rst_n[lane] && edges_since_release[lane] >= 3;
    written_run[lane] = written ? written_run[lane] + 1 : 0;
    sample = lane_sample[lane];
    sample_time[lane_key(sample, lane)] = edge_time;
    sample_host[lane_key(sample, lane)] = driven_host[lane];
    if (model != null) model.present(lane, sample, lane_data[lane], written);
    lane_sample[lane] = sample + 1;
    lane_side_edge(lane, sample, edge_time);
    if (lane == 0 && written) lane0_sample(sample);
  endfunction

  task automatic lane_process(int lane);
    longint edge_index;
    longint edge_time;
    edge_index = 0;
    driven_host[lane] = -lane_delay[lane];
    lane_data[lane] = host_word(lane, driven_host[lane]);
    forever begin
      edge_time = lane_time(lane, edge_index);
      if (edge_time > $time) begin
        wait_until(edge_time);
        if (lane_running[lane]) begin
          lane_clk[lane] = 1;
          lane_rising_edge(lane, edge_time);
        end
        lane_edge[lane] = edge_index;

        // A second rising edge shortly after the first writes the next host word too, so the lane
        // moves one word earlier and its pointer steps twice within one core cycle.
        if (lane_running[lane] && double_edge[lane]) begin
          double_edge[lane] = 0;
          wait_until(edge_time + DOUBLE_EDGE_PS);
          lane_clk[lane] = 0;
          lane_delay[lane] = lane_delay[lane] - 1;
          driven_host[lane] = edge_index - lane_delay[lane];
          lane_data[lane] = host_word(lane, driven_host[lane]);
          wait_until(edge_time + 2 * DOUBLE_EDGE_PS);
          lane_clk[lane] = 1;
          lane_rising_edge(lane, edge_time + 2 * DOUBLE_EDGE_PS);
        end

        // next word, then the falling edge
        wait_until(edge_time + DRIVE_DELAY_PS);
        if (rst_change_ps[lane] == edge_time) side_unsure[lane] = 1;
        driven_host[lane] = edge_index + 1 - lane_delay[lane];
        lane_data[lane] = host_word(lane, driven_host[lane]);
        wait_until(edge_time + longint'(2.0 * period_ps));
        lane_clk[lane] = 0;
      end
      if (lane_wander[lane] < wander_target[lane]) begin
        lane_wander[lane] = lane_wander[lane] + wander_step_ps;
        if (lane_wander[lane] > wander_target[lane]) lane_wander[lane] = wander_target[lane];
      end else if (lane_wander[lane] > wander_target[lane]) begin
        lane_wander[lane] = lane_wander[lane] - wander_step_ps;
        if (lane_wander[lane] < wander_target[lane]) lane_wander[lane] = wander_target[lane];
      end
      edge_index++;
    end
  endtask

  for (genvar n = 0; n < LANES; n++) begin : lane_source
    initial begin
      #0;
      lane_process(n);
    end
  end

  function automatic void set_alphabet(int symbols[$]);
    alphabet = symbols;
  endfunction

  // configuration packets

  function automatic longint reserve_frame(logic [63:0] packet);
    longint frame;
    frame = (host_count + FRAME_WORDS - 1) / FRAME_WORDS;
    if (frame < next_packet_frame) frame = next_packet_frame;
    frame_packets[frame] = packet;
    next_packet_frame = frame + 1;
    return frame;
  endfunction

  task automatic wait_frame_sent(longint frame);
    longint timeout;
    timeout = cycle + 4 * FRAME_WORDS * (frame + 2) - 4 * host_count + 2000;
    while (lane0_host_presented < FRAME_WORDS * frame + FRAME_WORDS - 1 && cycle < timeout) begin
      @(posedge core_clk);
    end
    if (cycle >= timeout) fail($sformatf("frame %0d never reached lane 0", frame));
  endtask

  task automatic send_raw(logic [63:0] packet);
    wait_frame_sent(reserve_frame(packet));
  endtask

  task automatic send(logic [7:0] command, logic [15:0] address, logic [31:0] data);
    send_raw(make_packet(command, address, data));
  endtask

  // scoreboard state

  bit checking = 0;
  bit core_held = 1;
  bit locked_seen = 0;
  bit episode_live = 0;
  bit config_live = 0;
  bit loss_expected = 0;
  int episodes = 0;
  int overrun_lane = -1;
  int fault_episode = 0;
  longint episode_lock_cycle = 0;
  longint episode_frame = 0;
  longint episode_samples[LANES];
  longint episode_latency_ps = 0;
  longint reference_latency_ps = -1;
  bit aligned = 0;
  longint align_word = 0;
  longint align_cycle = 0;
  longint lenient_cycle = NEVER;
  longint lenient_word = NEVER;
  longint last_locked_word = NEVER;
  longint mute_deadline = NEVER;
  longint lock_drop_deadline = NEVER;
  longint lock_hold_until = -1;
  bit lock_forbidden = 0;
  longint lock_barred_until = -1;
  string lock_barred_reason = "";
  longint core_release_edge = 0;

  // Lanes are skewed past the 4-word budget, so a lock may drop again with a fault on any lane.
  bit beyond_budget = 0;
  longint last_packet_cycle = -1000;
  longint first_word_after_lock = -1;

  // throughput window of the workload
  bit window_open = 0;
  longint window_matches = 0;

  // standby window, muted by the pin
  bit standby_open = 0;

  function automatic longint stream_at(longint port_edge);
    return align_word + (port_edge - align_cycle);
  endfunction

  function automatic longint g_of(longint s);
    return model.g_origin + s;
  endfunction

  // sticky flags: 0..3 lane faults, 4 CRC, 5 parity
  localparam int FLAG_CRC = 4;
  localparam int FLAG_PARITY = 5;
  localparam int FLAGS = 6;

  typedef struct {
    int flag;
    longint may_from;
    longint must_from;
    longint allowed_until;
    longint required_until;
  } flag_window_t;

  flag_window_t flag_windows[$];
  logic [FLAGS-1:0] flag_samples[longint];
  logic muted_samples[longint];
  bit live_samples[longint];
  bit shown_samples[longint];

  // Exact lock fall. For every lane the bench keeps the earliest and latest edge at which the
  // causes it has put on the lane drop lock, from the interface's table. The two differ only
  // where a lane edge meets a core edge, inside the synchronizer's aperture.
  bit exact_episode = 0;
  longint exact_g0 = 0;
  longint exact_next_edge = 0;
  longint fall_early[LANES] = '{NEVER, NEVER, NEVER, NEVER};
  longint fall_late[LANES] = '{NEVER, NEVER, NEVER, NEVER};
  string fall_cause[LANES] = '{"", "", "", ""};
  bit still_locked_reported = 0;
  longint fallen_at = NEVER;
  longint fallen_show_until = NEVER;
  longint fallen_mute_edge = NEVER;
  logic [3:0] fallen_lanes = 4'h0;
  string fallen_cause[LANES] = '{"", "", "", ""};
  bit fallen_certain[LANES] = '{0, 0, 0, 0};

  // core reset: the edge after which rst_core_n fell, with the status seen one edge later
  longint reset_edge = NEVER;
  logic [FLAGS-1:0] reset_flags = '0;
  logic reset_locked = 0;

  // frames whose packet counts or is cut by a lock fall that the bench places on purpose
  bit frame_verdict[longint];
  bit frame0_packet_expected = 0;

  function automatic void flag_cause(int flag, longint may_from, longint must_from);
    flag_window_t window;
    window.flag = flag;
    window.may_from = may_from;
    window.must_from = must_from;
    window.allowed_until = NEVER;
    window.required_until = NEVER;
    flag_windows.push_back(window);
  endfunction

  // windows opened before the clear end with it
  function automatic void flag_clear(int flag, longint first_clear, longint last_clear);
    foreach (flag_windows[i]) begin
      if (flag_windows[i].flag == flag && flag_windows[i].may_from < last_clear) begin
        if (flag_windows[i].allowed_until > last_clear - 1) flag_windows[i].allowed_until = last_clear - 1;
        if (flag_windows[i].required_until > first_clear - 1) flag_windows[i].required_until = first_clear - 1;
      end
    end
  endfunction

  function automatic void flag_judge(int flag, longint sample_cycle, logic value);
    bit allowed;
    bit required;
    allowed = 0;
    required = 0;
    foreach (flag_windows[i]) begin
      if (flag_windows[i].flag == flag) begin
        if (sample_cycle >= flag_windows[i].may_from && sample_cycle <= flag_windows[i].allowed_until) allowed = 1;
        if (sample_cycle >= flag_windows[i].must_from && sample_cycle <= flag_windows[i].required_until) required = 1;
      end
    end
    if (value === 1'b1 && !allowed) begin
      fail($sformatf("%s set at edge %0d with no cause", flag_name(flag), sample_cycle));
    end
    if (value !== 1'b1 && required) fail($sformatf("%s not set at edge %0d", flag_name(flag), sample_cycle));
  endfunction

  function automatic string flag_name(int flag);
    if (flag < 4) return $sformatf("stat_lane_fault[%0d]", flag);
    if (flag == FLAG_CRC) return "stat_crc_err";
    return "stat_parity_err";
  endfunction

  // A failed lock attempt may set the bit of any lane while the block searches.
  function automatic void search_starts(longint from_cycle);
    for (int n = 0; n < LANES; n++) flag_cause(n, from_cycle, NEVER);
  endfunction

  function automatic void search_ends(longint at_cycle);
    foreach (flag_windows[i]) begin
      if (flag_windows[i].flag < LANES && flag_windows[i].must_from == NEVER &&
          flag_windows[i].allowed_until == NEVER && stat_lane_fault[flag_windows[i].flag] !== 1'b1) begin
        flag_windows[i].allowed_until = at_cycle + FLAG_LAG;
      end
    end
  endfunction

  // episodes

  function automatic longint latest_sample_of_host(int lane, longint host_index, longint before_ps);
    for (longint q = lane_sample[lane] - 1; q >= 0 && q > lane_sample[lane] - 400; q--) begin
      if (sample_time[lane_key(q, lane)] < before_ps && sample_host[lane_key(q, lane)] == host_index) return q;
    end
    return -1;
  endfunction

  function automatic void start_episode(longint port_edge);
    longint lock_ps;
    longint marker_edge;
    logic [49:0] word;
    lock_ps = core_time(port_edge);
    if (port_edge < lock_hold_until) fail($sformatf("stat_locked rose while a lane reset was held (until edge %0d)", lock_hold_until));
    if (lock_forbidden) fail("stat_locked rose while a lane clock was stopped");
    if (port_edge < lock_barred_until) fail($sformatf("stat_locked rose at edge %0d, %s", port_edge, lock_barred_reason));
    marker_edge = -1;
    for (longint q = lane_sample[0] - 1; q >= 0 && q > lane_sample[0] - 400; q--) begin
      if (sample_time[lane_key(q, 0)] < lock_ps && model.lane_word(0, q, word) && word[48]) begin
        marker_edge = q;
        break;
      end
    end
    if (marker_edge < 0) begin
      fail("stat_locked rose with no lane 0 marker word written before it");
      return;
    end
    episode_frame = sample_host[lane_key(marker_edge, 0)] / FRAME_WORDS;
    episode_samples[0] = marker_edge;
    for (int n = 1; n < LANES; n++) begin
      episode_samples[n] = latest_sample_of_host(n, FRAME_WORDS * episode_frame, lock_ps);
      if (episode_samples[n] < 0) fail($sformatf("stat_locked rose before lane %0d showed its marker", n));
    end
    model.lock(episode_frame, episode_samples);
    if (frame0_packet_expected && !frame_packets.exists(episode_frame)) begin
      fail($sformatf("bench: frame 0 of this lock (host frame %0d) carries no packet", episode_frame));
    end
    frame0_packet_expected = 0;
    episodes++;
    episode_live = 1;
    config_live = 1;
    loss_expected = 0;
    aligned = 0;
    episode_lock_cycle = port_edge;
    lenient_cycle = NEVER;
    lenient_word = NEVER;
    last_locked_word = NEVER;
    mute_deadline = NEVER;
    lock_drop_deadline = NEVER;
    search_ends(port_edge);

    // exact edges, from G(0) one edge before stat_locked rose
    exact_episode = !beyond_budget;
    for (int n = 0; n < LANES; n++) begin
      if (side_unsure[n]) exact_episode = 0;
      fall_early[n] = NEVER;
      fall_late[n] = NEVER;
      fall_cause[n] = "";
    end
    exact_g0 = port_edge - 1;
    exact_next_edge = exact_g0;
    still_locked_reported = 0;
    fallen_at = NEVER;
    fallen_show_until = NEVER;
    for (int n = 0; n < LANES; n++) begin
      for (longint q = episode_samples[n] + 8; q < lane_sample[n]; q++) overflow_check(n, q);
    end
    if (beyond_budget) begin
      loss_expected = 1;
      lenient_cycle = port_edge;
      fault_episode = episodes;
      config_live = 0;
      for (int n = 0; n < LANES; n++) flag_cause(n, port_edge, NEVER);
    end
  endfunction

  function automatic void end_episode(longint port_edge);
    episode_live = 0;
    config_live = 0;
    model.unlock(port_edge);
    if (!core_held) search_starts(port_edge);
  endfunction

  // fault injection bookkeeping

  function automatic void guard_packets();
    if (cycle - last_packet_cycle < 64) fail("bench: fault injected while a packet could still be in flight");
  endfunction

  function automatic void time_fault(longint at_cycle);
    fault_episode = episodes;
    lenient_cycle = at_cycle;
    if (mute_deadline > at_cycle + MUTE_BOUND) mute_deadline = at_cycle + MUTE_BOUND;
    if (episode_live) begin
      loss_expected = 1;
      lock_drop_deadline = at_cycle + FLAG_BOUND;
    end
    config_live = 0;
  endfunction

  // Fault found when stream word s is read. The faulty word does not count as read while
  // locked, so neither it nor word s - 1 reaches the port.
  function automatic void word_fault(longint s, longint injected_cycle);
    longint detect;
    detect = aligned ? g_of(s) : injected_cycle + 300;
    fault_episode = episodes;
    lenient_word = s - PORT_DELAY;
    last_locked_word = s - 1;
    if (aligned && mute_deadline > g_of(s - 1) + PORT_DELAY) mute_deadline = g_of(s - 1) + PORT_DELAY;
    loss_expected = 1;
    lock_drop_deadline = detect + FLAG_BOUND;
    config_live = 0;
  endfunction

  function automatic longint stream_of_sample(int lane, longint sample);
    return 4 * (FRAME_WORDS * episode_frame + (sample - episode_samples[lane])) + lane;
  endfunction

  // lane 0 frames

  function automatic void lane0_sample(longint sample);
    longint position;
    frame_result_t result;
    longint read_edge;
    longint frame;
    lane0_host_presented = sample_host[lane_key(sample, 0)];
    if (!episode_live) return;
    position = sample - episode_samples[0];
    if (position < 0 || position % FRAME_WORDS != FRAME_WORDS - 1) return;
    frame = episode_frame + position / FRAME_WORDS;
    if (frame_verdict.exists(frame) ? !frame_verdict[frame] : !config_live) return;
    result = model.frame_end(frame);
    if (result.kind == FRAME_IDLE) return;
    last_packet_cycle = cycle;
    read_edge = g_of(result.last_word);
    if (result.kind == FRAME_CRC_ERROR) begin
      if (aligned) flag_cause(FLAG_CRC, read_edge, read_edge + FLAG_BOUND);
      else flag_cause(FLAG_CRC, cycle, cycle + 60);
    end else if (result.packet[63:56] == COMMAND_CLEAR) begin
      for (int flag = 0; flag < FLAGS; flag++) begin
        if (aligned) flag_clear(flag, read_edge + CLEAR_EDGE_DELAY, read_edge + CLEAR_EDGE_DELAY);
        else flag_clear(flag, cycle, cycle + 60);
      end
    end
  endfunction

  // core edges

  function automatic longint edge_at_or_after(longint time_ps);
    longint n;
    n = longint'($floor(real'(time_ps - CORE_ORIGIN_PS) / period_ps)) - 1;
    while (core_time(n) < time_ps) n++;
    return n;
  endfunction

  // edge at which a core_clk flop first holds a change made at a time, one later on a tie
  function automatic void capture_edges(longint time_ps, output longint early, output longint late);
    early = edge_at_or_after(time_ps);
    late = core_time(early) == time_ps ? early + 1 : early;
  endfunction

  // Write count held by the second pointer stage after an edge, as the first stage took it at
  // the edge before. The other value differs where a lane edge met that edge.
  function automatic bit count_seen(int lane, longint at_edge, output int value, output int other);
    longint limit;
    limit = core_time(at_edge - 1);
    value = -1;
    other = -1;
    for (int i = count_times[lane].size() - 1; i >= 0; i--) begin
      if (count_times[lane][i] == limit) other = count_values[lane][i];
      if (count_times[lane][i] < limit) begin
        value = count_values[lane][i];
        if (other < 0) other = value;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit is_jump(int later, int earlier);
    return (later - earlier + 16) % 16 > 1;
  endfunction

  // exact lock fall

  function automatic void predict(int lane, longint early, longint late, string cause);
    if (!exact_episode || !episode_live) return;
    if (early < fall_early[lane]) begin
      fall_early[lane] = early;
      fall_cause[lane] = cause;
    end
    if (late < fall_late[lane]) fall_late[lane] = late;
  endfunction

  function automatic longint earliest_fall();
    longint found;
    found = NEVER;
    for (int n = 0; n < LANES; n++) if (fall_early[n] < found) found = fall_early[n];
    return found;
  endfunction

  function automatic longint latest_fall();
    longint found;
    found = NEVER;
    for (int n = 0; n < LANES; n++) if (fall_late[n] < found) found = fall_late[n];
    return found;
  endfunction

  // last port edge that shows codes in the episode, at the earliest or the latest
  function automatic longint show_limit(bit latest);
    longint limit;
    if (fallen_show_until != NEVER) return fallen_show_until;
    limit = latest ? latest_fall() : earliest_fall();
    if (limit != NEVER) limit = limit + 1;
    if (reset_edge != NEVER && reset_edge + 3 < limit) limit = reset_edge + 3;
    return limit;
  endfunction

  // The write of a sample shows as written from v = c + 1. It overwrites the word eight samples
  // before, and when that word is taken at r with v no later than r + 2, lock falls at v + 2.
  function automatic void overflow_check(int lane, longint sample);
    longint word;
    longint read_edge;
    longint early;
    longint late;
    if (!exact_episode || !episode_live) return;
    word = sample - 8 - episode_samples[lane];
    if (word < 0) return;
    read_edge = exact_g0 + 4 * word + lane;
    capture_edges(sample_time[lane_key(sample, lane)], early, late);
    if (early + 1 <= read_edge + 2) predict(lane, early + 3, late + 1 <= read_edge + 2 ? late + 3 : NEVER, "overflow");
  endfunction

  function automatic void lane_side_edge(int lane, longint sample, longint edge_time);
    bit applied_before;
    bit applied_after;
    longint early;
    longint late;
    applied_before = !side_released[lane];
    applied_after = !side_first[lane];
    if (applied_before && !side_clearing[lane]) side_cleared_from[lane] = side_count[lane];
    side_clearing[lane] = applied_before;
    side_count[lane] = applied_before ? 0 : (side_count[lane] + 1) % 16;
    side_released[lane] = side_first[lane];
    side_first[lane] = lane_rst_n[lane];
    count_times[lane].push_back(edge_time);
    count_values[lane].push_back(side_count[lane]);
    if (count_times[lane].size() > 64) begin
      void'(count_times[lane].pop_front());
      void'(count_values[lane].pop_front());
    end

    // The core holds the lane from the second core edge after the applied reset rises, so lock
    // falls one edge later, as for the port's reset.
    if (!applied_before && applied_after) begin
      side_applied_ps[lane] = edge_time;
      capture_edges(edge_time, early, late);
      predict(lane, early + 2, late + 2, "applied lane reset");
    end
    if (applied_before && !applied_after) side_released_ps[lane] = edge_time;
    if (!applied_before) overflow_check(lane, sample);
  endfunction

  // causes seen at one core edge of a locked episode
  function automatic void judge_edge(longint at_edge);
    int lane;
    longint word;
    longint sample;
    longint early;
    longint late;
    logic [49:0] data;
    int now_value;
    int now_other;
    int before_value;
    int before_other;
    bit some_jump;
    bit every_jump;

    // the word taken at this edge, underflow and marker position
    lane = int'((at_edge - exact_g0) % 4);
    word = (at_edge - exact_g0) / 4;
    sample = episode_samples[lane] + word;
    if (sample >= lane_sample[lane]) begin
      predict(lane, at_edge + 2, at_edge + 2, "underflow");
    end else begin
      capture_edges(sample_time[lane_key(sample, lane)], early, late);
      if (early >= at_edge) predict(lane, at_edge + 2, at_edge + 2, "underflow");
      else if (late >= at_edge) predict(lane, at_edge + 2, NEVER, "underflow");
      void'(model.lane_word(lane, sample, data));
      if (data[48] != (word % FRAME_WORDS == 0)) predict(lane, at_edge + 2, at_edge + 2, "misplaced marker");
    end

    for (int n = 0; n < LANES; n++) begin
      // pointer jump
      if (count_seen(n, at_edge, now_value, now_other) && count_seen(n, at_edge - 1, before_value, before_other)) begin
        every_jump = is_jump(now_value, before_value) && is_jump(now_other, before_other) &&
                     is_jump(now_value, before_other) && is_jump(now_other, before_value);
        some_jump = is_jump(now_value, before_value) || is_jump(now_other, before_other) ||
                    is_jump(now_value, before_other) || is_jump(now_other, before_value);
        if (every_jump) predict(n, at_edge + 1, at_edge + 1, "pointer jump");
        else if (some_jump) predict(n, at_edge + 1, NEVER, "pointer jump");
      end

      // port reset first sampled at this edge
      if (rst_fall_ps[n] >= 0) begin
        capture_edges(rst_fall_ps[n], early, late);
        if (early == at_edge && (rst_rise_ps[n] < rst_fall_ps[n] || rst_rise_ps[n] > core_time(at_edge))) begin
          predict(n, early + 2, late + 2, "lane reset");
        end
      end
    end
  endfunction

  function automatic void exact_edges();
    longint latest;
    while (exact_episode && episode_live && exact_next_edge <= cycle) begin
      judge_edge(exact_next_edge);
      exact_next_edge++;
    end

    // lock must be down by the latest edge that its causes give
    latest = latest_fall();
    if (exact_episode && episode_live && latest != NEVER && cycle > latest + 1 && stat_locked === 1'b1 &&
        !still_locked_reported) begin
      still_locked_reported = 1;
      fail($sformatf("stat_locked still high at edge %0d, lock must fall at %0d (%s)", cycle, latest,
                     causes_at(latest)));
    end
  endfunction

  function automatic string causes_at(longint at_edge);
    string text;
    text = "";
    for (int n = 0; n < LANES; n++) begin
      if (fall_early[n] <= at_edge && at_edge <= fall_late[n]) begin
        text = {text, text == "" ? "" : ", ", $sformatf("%s on lane %0d", fall_cause[n], n)};
      end
    end
    return text == "" ? "no cause" : text;
  endfunction

  // stat_locked was first seen low at this edge
  function automatic void exact_fall(longint seen_edge);
    longint lock_edge;
    longint earliest;
    longint latest;
    logic [3:0] flags_before;
    logic [3:0] flags_after;
    bit certain;
    bit possible;
    lock_edge = seen_edge - 1;
    earliest = earliest_fall();
    latest = latest_fall();
    fallen_at = lock_edge;
    fallen_lanes = 4'h0;
    for (int n = 0; n < LANES; n++) begin
      fallen_cause[n] = "";
      fallen_certain[n] = 0;
    end
    if (!exact_episode) return;

    // core reset, checked with the reset
    if (reset_edge != NEVER && seen_edge == reset_edge + 3 && (earliest == NEVER || earliest + 1 >= seen_edge)) begin
      note($sformatf("lock fell at edge %0d by the core reset", seen_edge));
      fallen_show_until = reset_edge + 3;
      return;
    end

    if (earliest == NEVER) begin
      fail($sformatf("lock fell at edge %0d with no lane cause", lock_edge));
    end else if (lock_edge < earliest || lock_edge > latest) begin
      fail($sformatf("lock fell at edge %0d, the interface gives %0d (%s)", lock_edge, earliest, causes_at(earliest)));
    end
    flags_before = flag_samples.exists(lock_edge) ? flag_samples[lock_edge][3:0] : 4'h0;
    flags_after = stat_lane_fault;
    for (int n = 0; n < LANES; n++) begin
      certain = fall_early[n] == lock_edge && fall_late[n] == lock_edge;
      possible = fall_early[n] <= lock_edge && lock_edge <= fall_late[n];
      if (flags_after[n] === 1'b1 && flags_before[n] !== 1'b1) begin
        fallen_lanes[n] = 1;
        if (possible) flag_cause(n, seen_edge, seen_edge);
        else fail($sformatf("stat_lane_fault[%0d] set at edge %0d, its lane had no cause at lock edge %0d", n, seen_edge, lock_edge));
      end else if (certain && flags_before[n] !== 1'b1) begin
        fail($sformatf("stat_lane_fault[%0d] not set at edge %0d for its %s", n, seen_edge, fall_cause[n]));
      end
      if (possible) begin
        fallen_cause[n] = fall_cause[n];
        fallen_certain[n] = certain;
      end
    end
    if (muted_samples.exists(lock_edge) && muted_samples[lock_edge] === 1'b0 && stat_muted !== 1'b0) begin
      fail($sformatf("stat_muted rose at edge %0d, one edge after stat_locked fell", seen_edge));
    end
    note($sformatf("lock fell at edge %0d, bits %b: %s", lock_edge, fallen_lanes, causes_at(lock_edge)));
    fallen_show_until = seen_edge;
    fallen_mute_edge = seen_edge + 1;
    if (mute_deadline > seen_edge + 1) mute_deadline = seen_edge + 1;
    if (last_locked_word > 4 * FRAME_WORDS * episode_frame + (lock_edge - 1 - exact_g0)) begin
      last_locked_word = 4 * FRAME_WORDS * episode_frame + (lock_edge - 1 - exact_g0);
    end
  endfunction

  // status and port around a lock fall and a core reset
  function automatic void exact_after();
    if (cycle == fallen_mute_edge) begin
      if (stat_muted !== 1'b1) fail($sformatf("stat_muted low at edge %0d, two edges after lock fell", cycle));
      if (dac_code !== MUTE_WORD || dac_frame !== 1'b0) fail($sformatf("port not muted at edge %0d, two edges after lock fell", cycle));
      fallen_mute_edge = NEVER;
    end
    if (reset_edge == NEVER) return;
    if (cycle == reset_edge + 1) begin
      reset_flags = {stat_parity_err, stat_crc_err, stat_lane_fault};
      reset_locked = stat_locked;
    end else if (cycle == reset_edge + 2) begin
      if (reset_locked === 1'b1 && stat_locked !== 1'b1) fail("stat_locked fell at the second edge of a core reset");
      if (({stat_parity_err, stat_crc_err, stat_lane_fault} & reset_flags) !== reset_flags) begin
        fail("status flags cleared at the second edge of a core reset");
      end
    end else if (cycle == reset_edge + 3) begin
      if (stat_locked !== 1'b0 || stat_muted !== 1'b1 || {stat_parity_err, stat_crc_err, stat_lane_fault} !== '0) begin
        fail($sformatf("third edge of a core reset: stat_locked %b, stat_muted %b, flags %b", stat_locked, stat_muted,
                       {stat_parity_err, stat_crc_err, stat_lane_fault}));
      end
    end else if (cycle == reset_edge + 4) begin
      if (dac_code !== MUTE_WORD || dac_frame !== 1'b0) fail("port not muted at the fourth edge of a core reset");
      reset_edge = NEVER;
    end
  endfunction

  // port checks

  function automatic void expectation(longint port_edge, longint s, bit known, output bit allowed,
                                      output bit required);
    int shown;
    longint relative;
    relative = s - 4 * FRAME_WORDS * episode_frame;

    // up to the port edge after lock falls, the exact edges decide
    if (exact_episode && (episode_live || port_edge <= fallen_show_until)) begin
      shown = model.word_shown(s, 4 * FRAME_WORDS * episode_frame, NEVER);
      allowed = shown != 0 && port_edge <= show_limit(1);
      required = shown == 1 && known && relative >= FIRST_WORD_REQUIRED && port_edge <= show_limit(0);
      return;
    end
    shown = model.word_shown(s, 4 * FRAME_WORDS * episode_frame, last_locked_word);
    allowed = shown != 0 && port_edge < mute_deadline;
    required = shown == 1 && episode_live && known && port_edge < lenient_cycle && s < lenient_word &&
               relative >= FIRST_WORD_REQUIRED;
  endfunction

  function automatic bit find_alignment(longint port_edge);
    logic [191:0] expected;
    bit known;
    bit parity_fail;
    longint first;
    longint last;
    longint guess;
    longint best;
    int match_count;
    bit allowed;
    bit required;
    first = 4 * FRAME_WORDS * episode_frame + 1;
    last = first + (port_edge - episode_lock_cycle) + 40;
    guess = 4 * FRAME_WORDS * episode_frame + (port_edge - PORT_DELAY - episode_lock_cycle);
    best = -1;
    match_count = 0;
    for (longint s = first; s <= last; s++) begin
      model.word_codes(s, expected, known, parity_fail);
      if (known && expected == dac_code) begin
        match_count++;
        if (best < 0 || (s > guess ? s - guess : guess - s) < (best > guess ? best - guess : guess - best)) begin
          best = s;
        end
      end
    end
    if (match_count == 0) begin
      fail($sformatf("first codes after lock (edge %0d) match no stream word: %h", port_edge, dac_code));
      return 0;
    end
    aligned = 1;
    align_word = best;
    align_cycle = port_edge;
    model.align(port_edge - PORT_DELAY - best);
    if (port_edge - PORT_DELAY - best != episode_lock_cycle - 1 - 4 * FRAME_WORDS * episode_frame) begin
      fail($sformatf("word %0d shown at edge %0d, lock rose at G(0) = %0d, so G(s) + 8 is edge %0d",
                     best - 4 * FRAME_WORDS * episode_frame, port_edge, episode_lock_cycle - 1,
                     episode_lock_cycle - 1 + best - 4 * FRAME_WORDS * episode_frame + PORT_DELAY));
    end

    // first word after a lock that nothing else muted
    if (model.mute_clear(port_edge - (best - 4 * FRAME_WORDS * episode_frame) + 1) == 1) begin
      if (first_word_after_lock < 0) begin
        first_word_after_lock = best - 4 * FRAME_WORDS * episode_frame;
      end else if (first_word_after_lock != best - 4 * FRAME_WORDS * episode_frame) begin
        fail($sformatf("first word shown after this lock is %0d, after an earlier lock it was %0d",
                       best - 4 * FRAME_WORDS * episode_frame, first_word_after_lock));
      end
    end
    episode_latency_ps = core_time(g_of(4 * FRAME_WORDS * episode_frame) + PORT_DELAY)
                         - sample_time[lane_key(episode_samples[0], 0)];

    // stat_locked rises one edge after G(0), and word s is read in the cycle that ends at G(s)
    $display("LATENCY %0d cycles from buffer read to port register, lock %0d", port_edge - (episode_lock_cycle - 2
             + best - 4 * FRAME_WORDS * episode_frame), episodes);

    // earlier port edges of this episode showed the mute code
    for (longint t = episode_lock_cycle + 1; t < port_edge; t++) begin
      model.word_codes(stream_at(t), expected, known, parity_fail);
      expectation(t, stream_at(t), known, allowed, required);
      if (required && expected != MUTE_WORD) begin
        fail($sformatf("no codes at edge %0d for word %0d, first codes came at edge %0d (word %0d)",
                       t, stream_at(t) - 4 * FRAME_WORDS * episode_frame, port_edge,
                       best - 4 * FRAME_WORDS * episode_frame));
        break;
      end
    end
    return 1;
  endfunction

  function automatic void check_port(longint port_edge);
    logic [191:0] expected;
    bit known;
    bit parity_fail;
    bit all_mute;
    bit allowed;
    bit required;
    longint s;
    all_mute = dac_code == MUTE_WORD;
    shown_samples[port_edge] = !all_mute;
    if (!aligned) begin
      if (!all_mute) begin
        if (!episode_live) begin
          fail($sformatf("codes at the port without lock: %h", dac_code));
          return;
        end
        if (!find_alignment(port_edge)) return;
      end else begin
        if (dac_frame !== 1'b0) fail("dac_frame high while the port is muted");
        return;
      end
    end
    s = stream_at(port_edge);
    model.word_codes(s, expected, known, parity_fail);
    expectation(port_edge, s, known, allowed, required);
    if (!all_mute) begin
      if (!allowed) begin
        fail($sformatf("port shows %h for word %0d where it must be muted", dac_code,
                       s - 4 * FRAME_WORDS * episode_frame));
      end else if (!known) begin
        fail($sformatf("port shows %h for word %0d whose lane data was never written", dac_code,
                       s - 4 * FRAME_WORDS * episode_frame));
      end else if (dac_code !== expected) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (dac_code[8*k+:8] !== expected[8*k+:8]) begin
            fail($sformatf("word %0d slot %0d: expected %h, got %h", s - 4 * FRAME_WORDS * episode_frame,
                           k, expected[8*k+:8], dac_code[8*k+:8]));
            break;
          end
        end
      end else begin
        if (window_open) window_matches++;
        if (parity_fail) flag_cause(FLAG_PARITY, port_edge - FLAG_LAG + 1, port_edge + FLAG_BOUND);
      end
      if (dac_frame !== ((s % (4 * FRAME_WORDS)) == 0)) begin
        fail($sformatf("dac_frame is %b for word %0d", dac_frame, s - 4 * FRAME_WORDS * episode_frame));
      end
    end else begin
      if (known && expected == MUTE_WORD) begin
        if (window_open) window_matches++;
      end else if (required) begin
        fail($sformatf("port muted for word %0d at edge %0d with no cause", s - 4 * FRAME_WORDS * episode_frame,
                       port_edge));
      end
      if (dac_frame !== 1'b0 && !(known && expected == MUTE_WORD)) fail("dac_frame high while the port is muted");
    end
  endfunction

  function automatic void check_standby();
    if (dac_code !== MUTE_WORD || dac_frame !== 1'b0) fail("port not muted in the standby window");
    if (stat_muted !== 1'b1 || stat_locked !== 1'b1) fail("stat_muted low or stat_locked low in the standby window");
  endfunction

  function automatic void check_status(longint port_edge);
    longint judged;
    bit long_muted;
    flag_samples[port_edge] = {stat_parity_err, stat_crc_err, stat_lane_fault};
    muted_samples[port_edge] = stat_muted;
    live_samples[port_edge] = episode_live;
    if (stat_locked !== 1'b0 && stat_locked !== 1'b1) fail("stat_locked is unknown");

    // stat_muted is low while codes pass
    if (shown_samples.exists(port_edge) && shown_samples[port_edge] && muted_samples.exists(port_edge - 1) &&
        muted_samples[port_edge-1] !== 1'b0) begin
      fail("stat_muted high while the port shows codes");
    end

    judged = port_edge - FLAG_LAG;
    if (!flag_samples.exists(judged)) return;
    for (int flag = 0; flag < FLAGS; flag++) flag_judge(flag, judged, flag_samples[judged][flag]);

    // stat_muted is high once a cause of muting has held for three edges
    long_muted = 1;
    for (longint t = judged - 3; t <= judged; t++) begin
      if (!model.mute_cause(t) && t < mute_deadline && live_samples.exists(t) && live_samples[t]) begin
        long_muted = 0;
      end
    end
    if (long_muted && muted_samples[judged] !== 1'b1) fail($sformatf("stat_muted low at edge %0d while muted", judged));
    flag_samples.delete(judged - 64);
    muted_samples.delete(judged - 64);
    shown_samples.delete(judged - 64);
    live_samples.delete(judged - 64);
  endfunction

  // +trace_from=N +trace_to=M print the ports edge by edge, for debugging
  longint trace_from = -1;
  longint trace_to = -1;

  always @(negedge core_clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("TRACE %0d rst=%b mute=%b locked=%b muted=%b faults=%b crc=%b parity=%b frame=%b word=%0d code=%h",
               cycle, rst_core_n, mute, stat_locked, stat_muted, stat_lane_fault, stat_crc_err,
               stat_parity_err, dac_frame, aligned ? stream_at(cycle) - 4 * FRAME_WORDS * episode_frame : -1,
               dac_code);
    end
    if (checking && !finished) begin
      if (stat_locked === 1'b1 && !locked_seen) start_episode(cycle);
      exact_edges();
      if (stat_locked !== 1'b1 && locked_seen) begin
        if (!loss_expected) fail("stat_locked fell with no cause");
        if (overrun_lane >= 0) flag_cause(overrun_lane, cycle - FLAG_BOUND, cycle + FLAG_BOUND);
        exact_fall(cycle);
        end_episode(cycle);
      end
      exact_after();
      locked_seen = stat_locked === 1'b1;
      if (locked_seen && cycle >= lock_drop_deadline) begin
        fail("stat_locked still high after a lane fault");
        lock_drop_deadline = NEVER;
      end
      check_port(cycle);
      check_status(cycle);
      if (standby_open) check_standby();
      if (cycle % 1024 == 0) model.cache.delete();
    end
    if (cycle >= watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: run still going at edge %0d", cycle));
      finish_run();
    end
  end

  // waits

  task automatic wait_lock(int timeout);
    longint limit;
    limit = cycle + timeout;
    while (!(episode_live && episodes > fault_episode) && cycle < limit) @(posedge core_clk);
    if (!(episode_live && episodes > fault_episode)) fail($sformatf("no lock within %0d core cycles", timeout));
  endtask

  task automatic wait_codes(int timeout);
    longint limit;
    limit = cycle + timeout;
    while (!aligned && cycle < limit) @(posedge core_clk);
    if (!aligned) fail($sformatf("no codes at the port within %0d core cycles", timeout));
  endtask

  // asynchronous inputs never change on a core edge, to avoid races in a zero-delay netlist
  task automatic clear_of_core_edge();
    #(PIN_DELAY_PS);
    if ($time - core_time(cycle) < PIN_DELAY_PS / 2 || core_time(cycle + 1) - $time < PIN_DELAY_PS / 2) begin
      #(2 * PIN_DELAY_PS);
    end
  endtask

  task automatic wait_lane_edge(int lane);
    longint start;
    start = lane_edge[lane];
    wait (lane_edge[lane] > start);
  endtask

  // stimulus

  task automatic set_pin(bit value);
    after_edge();
    mute = value;
  endtask

  // resets and lanes come up first, then the core
  task automatic power_up();
    rst_core_n = 0;
    for (int n = 0; n < LANES; n++) set_lane_reset(n, 0);
    cycles(6);
    checking = 1;
    cycles(13);
    after_edge();
    for (int n = 0; n < LANES; n++) set_lane_reset(n, 1);
    cycles(40);
    after_edge();
    rst_core_n = 1;
    core_release_edge = cycle;
    core_held = 0;
    search_starts(cycle + 1);
  endtask

  task automatic core_reset(int hold);
    bit pin_level;
    guard_packets();
    pin_level = mute;
    after_edge();
    rst_core_n = 0;
    reset_edge = cycle;
    core_held = 1;
    time_fault(cycle + 1);
    lock_drop_deadline = cycle + 1 + FLAG_BOUND;
    model.core_reset(cycle + 1 + MUTE_BOUND);
    for (int flag = 0; flag < FLAGS; flag++) flag_clear(flag, cycle + 1, cycle + 1 + MUTE_BOUND);
    cycles(hold);
    after_edge();
    rst_core_n = 1;
    core_release_edge = cycle;
    core_held = 0;
    search_starts(cycle + 1);
    lock_hold_until = cycle + 2;

    // mute pin toggled at the first edge it is sampled, the third after release
    cycles(2);
    #(PIN_DELAY_PS);
    mute = !pin_level;
    after_edge();
    mute = pin_level;
  endtask

  // Asserts lane N's reset for a number of its clock periods. With marker_first, the release
  // is placed so that the first word written is a marker word.
  task automatic lane_reset(int lane, int hold, bit marker_first);
    longint edge_index;
    guard_packets();
    after_edge();
    set_lane_reset(lane, 0);
    if (episode_live) flag_cause(lane, cycle + 1, cycle + 1 + FLAG_BOUND);
    time_fault(cycle + 1);
    lock_hold_until = NEVER;
    repeat (hold) wait_lane_edge(lane);
    if (marker_first) begin
      forever begin
        wait_lane_edge(lane);
        edge_index = lane_edge[lane];
        if ((edge_index + 3 - lane_delay[lane]) % FRAME_WORDS == 0) break;
      end
    end
    clear_of_core_edge();
    set_lane_reset(lane, 1);
    lock_hold_until = cycle + 2 + LANE_HOLD;
  endtask

  // The first missing word is found by the underflow check once the clock has stayed
  // stopped long enough. A single missing word may instead show as a dropped word.
  task automatic stop_lane(int lane, bit single_word);
    longint missing;
    guard_packets();
    wait_lane_edge(lane);
    #(PIN_DELAY_PS);
    lane_running[lane] = 0;
    lock_forbidden = 1;
    if (episode_live) begin
      missing = lane_sample[lane] - episode_samples[lane];
      if (single_word) missing = first_wrong_marker(missing, -1);
      flag_cause(lane, cycle, aligned ? g_of(stream_of_sample(lane, episode_samples[lane] + missing)) + FLAG_BOUND
                                      : cycle + 300);
      word_fault(stream_of_sample(lane, episode_samples[lane] + missing), cycle);
    end
  endtask

  // first position at or after a shift of the lane data whose marker bit is wrong
  function automatic longint first_wrong_marker(longint position, int delta);
    longint wrong;
    wrong = position;
    while (((wrong % FRAME_WORDS) == 0) == ((((wrong - delta) % FRAME_WORDS) + FRAME_WORDS) % FRAME_WORDS == 0)) begin
      wrong++;
    end
    return wrong;
  endfunction

  task automatic start_lane(int lane);
    wait_lane_edge(lane);
    #(PIN_DELAY_PS);
    lane_running[lane] = 1;
    lock_forbidden = 0;
  endtask

  // Moves lane data by one word (delta +1 repeats a word, -1 drops one). With at_marker the first
  // moved word is the one whose marker bit is wrong, otherwise the move lands mid-frame.
  task automatic slip_lane(int lane, int delta, bit at_marker);
    longint position;
    longint first_wrong;
    guard_packets();
    forever begin
      wait_lane_edge(lane);
      position = lane_sample[lane] - episode_samples[lane];
      if (!at_marker && position % FRAME_WORDS == 20) break;
      if (at_marker && delta > 0 && position % FRAME_WORDS == 0) break;
      if (at_marker && delta < 0 && position % FRAME_WORDS == FRAME_WORDS - 1) break;
    end
    lane_delay[lane] = lane_delay[lane] + delta;
    first_wrong = first_wrong_marker(position, delta);
    flag_cause(lane, cycle, aligned ? g_of(stream_of_sample(lane, episode_samples[lane] + first_wrong)) + FLAG_BOUND
                                    : cycle + 400);
    word_fault(stream_of_sample(lane, episode_samples[lane] + first_wrong), cycle);
  endtask

  task automatic wander_to(int lane, real words);
    wander_target[lane] = words * 4.0 * period_ps;
  endtask

  function automatic bit wander_settled();
    for (int n = 0; n < LANES; n++) begin
      if (lane_wander[n] != wander_target[n]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_wander();
    while (!wander_settled()) @(posedge core_clk);
  endtask

  function automatic void expect_same_latency(string name);
    if (reference_latency_ps < 0) begin
      reference_latency_ps = episode_latency_ps;
    end else if ((episode_latency_ps - reference_latency_ps) > 2 || (reference_latency_ps - episode_latency_ps) > 2) begin
      fail($sformatf("%s: latency from the lane 0 marker to dac_frame is %0d ps, first lock gave %0d ps", name,
                     episode_latency_ps, reference_latency_ps));
    end
  endfunction

  function automatic void expect_faults(logic [3:0] expected, string name);
    if (stat_lane_fault !== expected) begin
      fail($sformatf("%s: stat_lane_fault is %b, expected %b", name, stat_lane_fault, expected));
    end
  endfunction

  // table loads

  function automatic logic [31:0] random_entry(int level_span, int glitch_span);
    logic [11:0] level;
    logic [11:0] glitch;
    level = 12'(random_range(-level_span, level_span));
    glitch = 12'(random_range(-glitch_span, glitch_span));
    return {8'h00, glitch, level};
  endfunction

  // every index whose four symbols come from the alphabet, in all four phases
  task automatic load_alphabet_entries(bit bad_parity);
    logic [7:0] index;
    foreach (alphabet[a]) begin
      foreach (alphabet[b]) begin
        foreach (alphabet[c]) begin
          foreach (alphabet[d]) begin
            index = {2'(alphabet[a]), 2'(alphabet[b]), 2'(alphabet[c]), 2'(alphabet[d])};
            send(COMMAND_TABLE, {bad_parity, 15'h0400} | 16'(index), random_entry(400, 200));
          end
        end
      end
    end
  endtask

  task automatic load_fir();
    send(COMMAND_COEF, 16'h0010, 32'(-40) & 32'h3FF);
    send(COMMAND_COEF, 16'h0012, 28);
    send(COMMAND_COEF, 16'h0000, 32'(-72) & 32'h3FF);
  endtask

  task automatic unmute_by_command();
    send(COMMAND_MUTE, 16'h0000, 0);
    wait_codes(200);
  endtask

  // random lane phases within a word, and data delays of up to 3 words
  task automatic random_lanes();
    for (int n = 0; n < LANES; n++) begin
      lane_phase[n] = real'(random_range(0, int'(4.0 * period_ps) - 1));
      lane_delay[n] = random_range(0, 3);
    end
  endtask

  // the usual start: lock, tables for a two-symbol alphabet, left and right taps, unmuted
  task automatic bring_up(int symbols[$]);
    set_alphabet(symbols);
    power_up();
    wait_lock(1200);
    load_alphabet_entries(0);
    load_fir();
    unmute_by_command();
  endtask

  // tests

  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint first_impulse;
    logic [47:0] impulse;
    watchdog_cycles = 100000;
    random_lanes();
    set_alphabet('{0, 1, 2, 3});
    power_up();
    wait_lock(1200);
    for (int index = 0; index < 256; index++) send(COMMAND_TABLE, 16'h0400 | 16'(index), random_entry(600, 300));
    note("tables loaded");
    for (int v = 0; v < 4; v++) send(COMMAND_LEVEL, 16'h0010 | 16'(v), 32'(default_level(v) + random_range(-80, 80)) & 32'hFFF);
    for (int p = 0; p < 4; p++) send(COMMAND_LEVEL, 16'(4 * p + random_range(0, 3)), 32'(random_range(-1800, 1800)) & 32'hFFF);
    for (int p = 0; p < 4; p++) begin
      send(COMMAND_COEF, 16'(4 * p + 0), 32'(random_range(-90, -10)) & 32'h3FF);
      send(COMMAND_COEF, 16'(4 * p + 1), 32'(random_range(200, 300)) & 32'h3FF);
      send(COMMAND_COEF, 16'(4 * p + 2), 32'(random_range(10, 90)) & 32'h3FF);
    end
    unmute_by_command();
    cycles(40);

    window_start = cycle;
    window_open = 1;
    cycles(2600);
    window_open = 0;
    window_end = cycle;
    $display("FIGURE symbols_per_cycle %0.3f", 24.0 * real'(window_matches) / real'(window_end - window_start));
    $display("FIGURE workload_start_ns %0d", core_time(window_start) / 1000);
    $display("FIGURE workload_end_ns %0d", core_time(window_end) / 1000);

    // isolated symbol 3 at slot 23 on a background of symbol 1, once on every lane
    set_alphabet('{1});
    first_impulse = host_count + 8;
    impulse = {24{2'b01}};
    impulse[47:46] = 2'b11;
    for (int n = 0; n < LANES; n++) symbol_override[lane_key(first_impulse + 3 * n, n)] = impulse;
    while (lane0_host_presented < first_impulse + 16) @(posedge core_clk);
    cycles(80);
    note("slot 23 impulses checked");
    set_alphabet('{0, 1, 2, 3});
    cycles(200);

    // Table and coefficient writes must leave the levels alone, and a level write must reach
    // its own phase only.
    note("coefficients of both signs, then writes around the levels");
    for (int p = 0; p < 4; p++) begin
      send(COMMAND_COEF, 16'(4 * p + 0), 32'(random_sign() * random_range(8, 60)) & 32'h3FF);
      send(COMMAND_COEF, 16'(4 * p + 1), 32'(random_sign() * random_range(100, 180)) & 32'h3FF);
    end
    for (int p = 0; p < 4; p++) begin
      for (int v = 0; v < 4; v++) begin
        send(COMMAND_LEVEL, 16'(4 * p + v), 32'(default_level(v) + random_range(-120, 120)) & 32'hFFF);
      end
    end
    for (int v = 0; v < 4; v++) begin
      send(COMMAND_TABLE, {6'h00, 2'(3 - v), 6'(random_range(0, 63)), 2'(v)}, random_entry(600, 300));
    end
    send(COMMAND_MUTE, 16'h001F, 32'h0000_0F10);
    send(COMMAND_CLEAR, 16'h001F, 32'h0000_0F11);
    send(COMMAND_COEF, 16'h0012, 32'h0000_0F12);
    send(COMMAND_NOP, 16'h001F, 32'h0000_0F13);

    // Samples just below a rounding step, which expose a wrong carry in the low bits of the
    // final add, are rare, so the stream runs on for a while with these settings.
    cycles(6000);
  endtask

  // skew 0 and skew of exactly 4 words, each with a word of wander both ways on the
  // earliest and the latest lane
  task automatic wander_both_ways(int earliest, int latest);
    wander_to(earliest, -1.0);
    wander_to(latest, 1.0);
    wait_wander();
    cycles(256);
    wander_to(earliest, 1.0);
    wander_to(latest, -1.0);
    wait_wander();
    cycles(256);
    wander_to(earliest, 0.0);
    wander_to(latest, 0.0);
    wait_wander();
    cycles(128);
  endtask

  // every lane stopped and reset, then restarted with new phases and data delays
  task automatic relane_start(real phase[LANES], int delay[LANES]);
    guard_packets();
    after_edge();
    for (int n = 0; n < LANES; n++) begin
      lane_running[n] = 0;
      set_lane_reset(n, 0);
    end
    for (int n = 0; n < LANES; n++) flag_cause(n, cycle, episode_live ? cycle + FLAG_BOUND : NEVER);
    time_fault(cycle);
    lock_hold_until = NEVER;
    lock_forbidden = 1;
    cycles(40);
    for (int n = 0; n < LANES; n++) begin
      lane_phase[n] = phase[n];
      lane_delay[n] = delay[n];
      lane_wander[n] = 0.0;
      wander_target[n] = 0.0;
    end
    cycles(8);
    for (int n = 0; n < LANES; n++) lane_running[n] = 1;
    lock_forbidden = 0;
    cycles(20);
    after_edge();
    for (int n = 0; n < LANES; n++) set_lane_reset(n, 1);
    lock_hold_until = cycle + 2 + LANE_HOLD;
  endtask

  task automatic relane(real phase[LANES], int delay[LANES]);
    relane_start(phase, delay);
    wait_lock(1200);
    wait_codes(200);
  endtask

  // A lane that wanders past the budget must drop lock before a wrong word reaches the port.
  task automatic wander_past_budget(int lane, real words, real phase[LANES], int delay[LANES]);
    send(COMMAND_CLEAR, 0, 0);
    cycles(80);
    guard_packets();
    wander_step_ps = 100.0;
    wander_to(lane, words);
    overrun_lane = lane;
    lenient_cycle = cycle;
    fault_episode = episodes;
    loss_expected = 1;
    config_live = 0;
    repeat (4000) begin
      if (!episode_live) break;
      @(posedge core_clk);
    end
    if (episode_live) fail($sformatf("lock held with lane %0d moved %0.1f words", lane, words));
    overrun_lane = -1;
    wander_step_ps = 30.0;
    relane(phase, delay);
  endtask

  task automatic test_skew();
    real same[LANES];
    real spread[LANES];
    int four[LANES];
    watchdog_cycles = 32000;
    same = '{1234.0, 1234.0, 1234.0, 1234.0};
    for (int n = 0; n < LANES; n++) lane_phase[n] = same[n];
    bring_up('{0, 3});
    note("skew 0");
    wander_both_ways(0, 3);

    note("skew 4, lane 0 earliest, lane 3 latest");
    spread = '{150.0, 2100.0, 900.0, 150.0};
    four = '{0, 1, 3, 4};
    relane(spread, four);
    wander_both_ways(0, 3);
    note("lane 0 wanders early past the budget");
    wander_past_budget(0, -4.0, spread, four);

    note("skew 4, lane 2 earliest, lane 1 latest");
    spread = '{3000.0, 1500.0, 1500.0, 400.0};
    four = '{2, 4, 0, 1};
    relane(spread, four);
    wander_both_ways(2, 1);
    note("lane 1 wanders late past the budget");
    wander_past_budget(1, 4.0, spread, four);
    cycles(100);

    note("5.5 words of skew, lane 0 earliest");
    window_trial('{0, 2, 4, 5}, 3, 1);
    note("5.5 words of skew, lane 3 earliest");
    window_trial('{5, 3, 1, 0}, 0, 1);
    note("6.5 words of skew");
    window_trial('{0, 2, 4, 6}, 3, 0);
    window_trial('{6, 4, 2, 0}, 0, 0);
  endtask

  // marker search

  // words not generated yet carry no marker bit on these lanes
  function automatic void hide_markers(logic [3:0] lanes);
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n]) begin
        hidden_from[n] = host_count;
        hidden_until[n] = NEVER;
      end
    end
  endfunction

  function automatic void reveal_markers();
    for (int n = 0; n < LANES; n++) begin
      if (hidden_until[n] >= host_count) hidden_until[n] = host_count - 1;
    end
  endfunction

  // The search starts at the edge where the core leaves reset, the second after rst_core_n
  // rises. A lane that shows no marker is flagged by the edge after its 288th cycle of search,
  // and stat_lane_fault follows one edge later. Lanes that show markers are never flagged.
  task automatic expect_missing(logic [3:0] lanes);
    longint flagged;
    flagged = core_release_edge + 2 + MISSING_CYCLES + 1;
    search_ends(cycle);
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n]) flag_cause(n, flagged, flagged);
    end
    while (cycle < flagged + 2 * FLAG_LAG) @(posedge core_clk);
    if (stat_locked !== 1'b0) fail("stat_locked high while lanes show no marker");
  endtask

  // a lane phase that puts the lane edges half a core cycle from the core edges
  function automatic real mid_cycle_phase();
    real offset;
    offset = real'(LANE_ORIGIN_PS - CORE_ORIGIN_PS);
    return period_ps / 2.0 + period_ps * $ceil(offset / period_ps) - offset;
  endfunction

  // Skew of a whole number of words plus half a word on the latest lane, with every lane edge
  // in the middle of a core cycle, so that the markers become visible exactly that far apart.
  task automatic window_trial(int words[LANES], int half_lane, bit passes);
    real phase[LANES];
    int lock_count;
    longint limit;
    for (int n = 0; n < LANES; n++) phase[n] = mid_cycle_phase() + (n == half_lane ? 2.0 * period_ps : 0.0);
    beyond_budget = 1;
    relane_start(phase, words);
    if (passes) begin
      lock_count = episodes;
      limit = cycle + 6 * 4 * FRAME_WORDS;
      while (episodes == lock_count && cycle < limit) @(posedge core_clk);
      if (episodes == lock_count) fail("no lock within 6 frames although the skew is within the lock window");
      cycles(4 * FRAME_WORDS);
    end else begin
      lock_barred_until = NEVER;
      lock_barred_reason = "although the skew is beyond the lock window";
      cycles(40);
      core_reset(4);
      search_ends(cycle);
      cycles(3 * 4 * FRAME_WORDS + 40);
      lock_barred_until = -1;
    end
    beyond_budget = 0;
  endtask

  // core reset with some lanes showing no marker, then lock again once they do
  task automatic missing_markers(logic [3:0] lanes, int hold);
    while (host_count % FRAME_WORDS < 8 || host_count % FRAME_WORDS > 40) @(posedge core_clk);
    hide_markers(lanes);
    core_reset(hold);
    expect_missing(lanes);
    reveal_markers();
    wait_lock(1200);
  endtask

  task automatic test_resets();
    int order[5];
    logic [3:0] faults;
    watchdog_cycles = 26000;
    random_lanes();
    bring_up('{0, 3});
    expect_same_latency("first lock");
    faults = 4'h0;
    order = '{2, 0, 3, 1, 2};
    foreach (order[i]) begin
      cycles(random_range(80, 250));
      lane_reset(order[i], random_range(2, 10), 1);
      faults[order[i]] = 1;
      wait_lock(1200);
      wait_codes(200);
      expect_same_latency($sformatf("relock after lane %0d reset", order[i]));
      cycles(200);
    end
    note("lane resets done");
    expect_faults(faults, "after lane resets");
    send(COMMAND_CLEAR, 0, 0);
    cycles(40);
    expect_faults(4'h0, "after CLEAR");

    // The core reset sets the mute bit again. A MUTE packet that clears it waits in every frame
    // from now on, so frame 0 of the next lock carries one and must unmute the port.
    cycles(77);
    core_reset(5);
    for (int i = 0; i < 4; i++) void'(reserve_frame(make_packet(COMMAND_MUTE, 0, 0)));
    frame0_packet_expected = 1;
    wait_lock(1200);
    wait_codes(400);
    load_fir();
    unmute_by_command();
    expect_same_latency("relock after core reset");
    cycles(200);

    set_pin(1);
    cycles(30);
    core_reset(9);
    wait_lock(1200);
    load_fir();
    send(COMMAND_MUTE, 16'h0000, 0);
    cycles(100);
    set_pin(0);
    wait_codes(200);
    expect_same_latency("relock after core reset while muted");
    cycles(200);

    // rst_core_n low across exactly two rising edges, the mute pin sampled at the first edge
    // after the core leaves reset
    note("shortest core reset while locked");
    core_reset(1);
    wait_lock(1200);
    load_fir();
    unmute_by_command();
    expect_same_latency("relock after the shortest core reset");
    cycles(200);

    note("lanes 2 and 3 show no marker");
    missing_markers(4'b1100, 4);
    note("lanes 0 and 1 show no marker, after the shortest core reset");
    missing_markers(4'b0011, 1);
  endtask

  task automatic test_lane_stop();
    int late_order[4];
    string causes[LANES];
    watchdog_cycles = 48000;
    late_order = '{1, 3, 0, 2};
    random_lanes();
    bring_up('{0, 3});
    expect_same_latency("first lock");

    note("lane 2 clock stops");
    cycles(100);
    stop_lane(2, 0);
    cycles(300);
    start_lane(2);
    wait_lock(1200);
    wait_codes(200);
    expect_same_latency("relock after lane 2 clock restart");
    cycles(200);

    note("lane 1 clock stops, then its reset");
    stop_lane(1, 0);
    cycles(50);
    after_edge();
    set_lane_reset(1, 0);
    lock_hold_until = NEVER;
    cycles(200);
    start_lane(1);
    cycles(20);
    after_edge();
    set_lane_reset(1, 1);
    lock_hold_until = cycle + 2 + LANE_HOLD;
    wait_lock(1200);
    wait_codes(200);
    expect_same_latency("relock after lane 1 clock and reset");
    cycles(200);

    note("lane 3 reset, clock stops, reset ends, clock restarts");
    lane_reset_then_stop(3);
    wait_lock(1200);
    wait_codes(200);
    expect_same_latency("relock after lane 3 reset while stopped");
    cycles(200);

    note("one missing word on lane 0");
    stop_lane(0, 1);
    start_lane(0);
    wait_lock(1200);
    wait_codes(200);
    expect_same_latency("relock after one missing word");
    expect_faults(4'b1111, "after faults on every lane");
    cycles(100);
    send(COMMAND_CLEAR, 0, 0);
    cycles(40);
    expect_faults(4'h0, "after CLEAR");
    cycles(40);

    foreach (late_order[i]) begin
      note($sformatf("lane %0d takes a short reset late", late_order[i]));
      late_lane_reset(late_order[i], -1);
      expect_same_latency($sformatf("relock after the late reset of lane %0d", late_order[i]));
      cycles(100);
    end
    expect_faults(4'b1111, "after late lane resets");

    // the same with the clear from 15 and from 14, each with its fault bit cleared before
    foreach (late_order[i]) begin
      for (int count = 15; count >= 14; count--) begin
        note($sformatf("lane %0d takes a short reset late and clears its write count from %0d", late_order[i], count));
        clear_flags();
        late_lane_reset(late_order[i], count);
        single_cause(late_order[i], "lane reset", causes);
        expect_fallen(4'b0001 << late_order[i], causes, "late lane reset");
        expect_same_latency($sformatf("relock after the late reset of lane %0d from %0d", late_order[i], count));
        cycles(100);
      end
    end

    foreach (late_order[i]) begin
      for (int count = 15; count >= 14; count--) begin
        note($sformatf("lane %0d takes a reset pulse that no core edge sees, write count %0d", late_order[i], count));
        clear_flags();
        unseen_lane_reset(late_order[i], count);
        single_cause(late_order[i], "applied lane reset", causes);
        expect_fallen(4'b0001 << late_order[i], causes, "reset pulse seen by the lane side only");
        expect_same_latency($sformatf("relock after the unseen reset of lane %0d from %0d", late_order[i], count));
        cycles(100);
      end
    end
  endtask

  task automatic lane_reset_then_stop(int lane);
    guard_packets();
    after_edge();
    set_lane_reset(lane, 0);
    flag_cause(lane, cycle + 1, cycle + 1 + FLAG_BOUND);
    time_fault(cycle + 1);
    lock_hold_until = NEVER;
    repeat (3) wait_lane_edge(lane);
    #(PIN_DELAY_PS);
    lane_running[lane] = 0;
    lock_forbidden = 1;
    cycles(60);
    after_edge();
    set_lane_reset(lane, 1);
    lock_hold_until = cycle + 2 + LANE_HOLD;
    cycles(200);
    start_lane(lane);
  endtask

  // A reset pulse across a single lane edge, with the clock stopped right after that edge,
  // reaches the lane side only when the clock runs again, long after the core's 32 cycles.
  // The write pointer then jumps back to zero. The clock restarts so that the lane's marker is
  // the fourth word after the restart, which is inside the 32 cycles that follow the jump, so
  // no lock may form before the lane's next marker.
  //
  // With clear_count at 0 to 15 the pulse edge is chosen so that the lane side clears its write
  // count from that value. From 15 (Gray 1000 to 0000) the clear is one normal step, and from 14
  // it is a jump, so only the lane side's applied reset keeps the core from reading the stale
  // entry as a new word.
  task automatic late_lane_reset(int lane, int clear_count);
    longint position;
    longint written;
    guard_packets();

    // The pulse edge falls mid-frame. Without a chosen count, the write count two words on must
    // be neither 15 nor 0, or its return to 0 would look like one step or like no change.
    forever begin
      wait_lane_edge(lane);
      position = (lane_edge[lane] + 1 - lane_delay[lane]) % FRAME_WORDS;
      written = written_run[lane] % 16;
      if (position >= 12 && position <= 40) begin
        if (clear_count < 0 && written != 13 && written != 14) break;
        if (clear_count >= 0 && (side_count[lane] + 2) % 16 == clear_count) break;
      end
    end
    clear_of_core_edge();
    set_lane_reset(lane, 0);
    if (episode_live) flag_cause(lane, cycle + 1, cycle + 1 + FLAG_BOUND);
    time_fault(cycle + 1);
    lock_hold_until = NEVER;
    wait_lane_edge(lane);
    #(PIN_DELAY_PS);
    lane_running[lane] = 0;
    lock_forbidden = 1;
    cycles(4);
    clear_of_core_edge();
    set_lane_reset(lane, 1);
    lock_hold_until = cycle + 2 + LANE_HOLD;

    while ((lane_edge[lane] + 5 - lane_delay[lane]) % FRAME_WORDS != 0) wait_lane_edge(lane);
    wait_lane_edge(lane);
    #(PIN_DELAY_PS);
    lane_running[lane] = 1;
    lock_forbidden = 0;
    lock_barred_until = cycle + 4 * (FRAME_WORDS + 4) - 8;
    lock_barred_reason = $sformatf("before the next marker of lane %0d after its late reset", lane);
    wait_lock(1200);
    wait_codes(200);
    lock_barred_until = -1;
    if (clear_count >= 0 && side_cleared_from[lane] != clear_count) begin
      fail($sformatf("bench: lane %0d cleared its write count from %0d, not %0d", lane, side_cleared_from[lane], clear_count));
    end
  endtask

  // A pulse on the lane reset that spans one lane edge and no core edge. Only the lane side takes
  // it, and it clears its write count from clear_count one lane edge after it applies the reset.
  // The core learns of it through the applied reset alone, which must drop lock exactly as the
  // port's reset would, and keep the lane out of the search until 32 cycles after it ends.
  task automatic unseen_lane_reset(int lane, int clear_count);
    longint position;
    longint pulse_edge;
    longint next_core;
    longint start;
    longint stop;
    guard_packets();
    forever begin
      wait_lane_edge(lane);
      position = (lane_edge[lane] + 1 - lane_delay[lane]) % FRAME_WORDS;
      if (position >= 12 && position <= 40 && (side_count[lane] + 2) % 16 == clear_count) break;
    end
    pulse_edge = lane_time(lane, lane_edge[lane] + 1);
    next_core = edge_at_or_after(pulse_edge);
    start = pulse_edge - UNSEEN_PULSE_PS;
    stop = pulse_edge + UNSEEN_PULSE_PS;
    if (start <= core_time(next_core - 1)) start = core_time(next_core - 1) + 1;
    if (stop >= core_time(next_core)) stop = core_time(next_core) - 1;
    if (start >= pulse_edge || stop <= pulse_edge) begin
      fail($sformatf("bench: lane %0d edge at %0d ps is too near a core edge for the pulse", lane, pulse_edge));
      return;
    end

    // lock falls six or seven edges after the first core edge that follows the pulse
    time_fault(next_core + 1);
    wait_until(start);
    set_lane_reset(lane, 0);
    wait_until(stop);
    set_lane_reset(lane, 1);
    repeat (2) wait_lane_edge(lane);
    lock_barred_until = edge_at_or_after(side_released_ps[lane]) + 1 + LANE_HOLD;
    lock_barred_reason = $sformatf("while lane %0d was held after its applied reset", lane);
    wait_lock(1200);
    wait_codes(200);
    lock_barred_until = -1;
    if (side_cleared_from[lane] != clear_count) begin
      fail($sformatf("bench: lane %0d cleared its write count from %0d, not %0d", lane, side_cleared_from[lane], clear_count));
    end
  endtask

  // lanes whose fault bits rose when lock last fell, with the cause that the bench found for each
  function automatic void expect_fallen(logic [3:0] lanes, string cause[LANES], string name);
    for (int n = 0; n < LANES; n++) begin
      if (fallen_lanes[n] != lanes[n]) begin
        fail($sformatf("bench: %s: stat_lane_fault[%0d] rose %b when lock fell, the case intends %b", name, n,
                       fallen_lanes[n], lanes[n]));
      end else if (lanes[n] && (!fallen_certain[n] || fallen_cause[n] != cause[n])) begin
        fail($sformatf("bench: %s: lane %0d fell by %s%s, the case intends %s", name, n, fallen_cause[n],
                       fallen_certain[n] ? "" : " inside the aperture", cause[n]));
      end
    end
  endfunction

  task automatic expect_fall(logic [3:0] lanes, string cause[LANES], string name);
    longint limit;
    limit = cycle + 2000;
    while (episode_live && cycle < limit) @(posedge core_clk);
    cycles(3);
    if (episode_live) fail($sformatf("%s: lock never fell", name));
    else expect_fallen(lanes, cause, name);
  endtask

  function automatic void single_cause(int lane, string cause, output string causes[LANES]);
    for (int n = 0; n < LANES; n++) causes[n] = n == lane ? cause : "";
  endfunction

  task automatic clear_flags();
    send(COMMAND_CLEAR, 0, 0);
    cycles(80);
  endtask

  // exact lock edges

  // stream word of a host word, once the lane has sampled it
  task automatic await_host(int lane, longint host_index, output longint stream);
    longint sample;
    longint limit;
    limit = cycle + 4 * FRAME_WORDS * 3;
    sample = -1;
    while (sample < 0 && cycle < limit) begin
      @(posedge core_clk);
      sample = latest_sample_of_host(lane, host_index, $time + 1);
    end
    if (sample < 0) fail($sformatf("bench: lane %0d never sampled host word %0d", lane, host_index));
    stream = stream_of_sample(lane, sample);
  endtask

  // first host word at a frame position in a frame that no lane has been given yet
  function automatic longint unsent_host(int position);
    return FRAME_WORDS * ((host_count + FRAME_WORDS - 1) / FRAME_WORDS) + position;
  endfunction

  // the marker bit of one word inverted, found at its read edge r, so lock falls at r + 2
  task automatic marker_fault(int lane, longint host_index, output longint stream);
    marker_flips[lane_key(host_index, lane)] = 1;
    await_host(lane, host_index, stream);
    word_fault(stream, cycle);
  endtask

  // a misplaced marker on one lane with a port reset on another, first sampled a number of
  // edges after the marker's read edge
  task automatic marker_and_reset(int marker_lane, int reset_lane, int later);
    longint stream;
    longint read_edge;
    guard_packets();
    marker_fault(marker_lane, unsent_host(30), stream);
    read_edge = g_of(stream);
    if (cycle >= read_edge + later - 1) fail("bench: the marker word was read before the reset could be placed");
    while (cycle < read_edge + later - 1) @(posedge core_clk);
    #(PIN_DELAY_PS);
    set_lane_reset(reset_lane, 0);
    lock_hold_until = NEVER;
    repeat (4) wait_lane_edge(reset_lane);
    clear_of_core_edge();
    set_lane_reset(reset_lane, 1);
    lock_hold_until = cycle + 2 + LANE_HOLD;
  endtask

  // A TABLE, LEVEL or similar packet in a frame whose last word e is taken at G(e), with a
  // misplaced marker on one lane that drops lock at G(e) + offset. The frame is cut for an
  // offset of 0 or less and counts from 1.
  task automatic frame_at_lock_fall(int lane, int offset, int phase);
    longint frame;
    longint stream;
    longint last;
    int position;
    int level;
    string causes[LANES];
    clear_flags();
    guard_packets();
    position = lane == 0 ? FRAME_WORDS - 1 : FRAME_WORDS - 2;
    level = default_level(3) + (offset > 0 ? 600 : -600) + 40 * offset;
    frame = reserve_frame(make_packet(COMMAND_LEVEL, 16'(4 * phase + 3), 32'(level) & 32'hFFF));
    frame_verdict[frame] = offset > 0;
    marker_fault(lane, FRAME_WORDS * frame + position, stream);
    last = stream - lane + 4 * (FRAME_WORDS - 1 - position);
    single_cause(lane, "misplaced marker", causes);
    expect_fall(4'b0001 << lane, causes, $sformatf("frame cut at G(e) + %0d", offset));
    if (fallen_at != g_of(last) + offset) begin
      fail($sformatf("bench: lock fell at edge %0d, the case intends G(e) + %0d = %0d", fallen_at, offset, g_of(last) + offset));
    end
    frame_verdict.delete(frame);
  endtask

  // a fault whose edge only the exact checks know
  function automatic void loss_ahead();
    fault_episode = episodes;
    lenient_cycle = cycle;
    loss_expected = 1;
    config_live = 0;
  endfunction

  task automatic relock(string name);
    wait_lock(1200);
    wait_codes(200);
    expect_same_latency(name);
    cycles(100);
  endtask

  // Lane edges sit half a core cycle from the core edges, so every cause has one exact edge.
  task automatic test_fault_edges();
    real phases[LANES];
    int delays[LANES];
    string causes[LANES];
    longint stream;
    longint first_latency_ps;
    watchdog_cycles = 40000;
    for (int n = 0; n < LANES; n++) phases[n] = mid_cycle_phase() + real'(n) * period_ps;
    delays = '{1, 0, 2, 1};
    lane_phase = phases;
    lane_delay = delays;
    bring_up('{0, 3});
    expect_same_latency("first lock");
    first_latency_ps = reference_latency_ps;

    note("lane 1 reset");
    clear_flags();
    lane_reset(1, 4, 0);
    single_cause(1, "lane reset", causes);
    expect_fall(4'b0010, causes, "lane reset");
    relock("relock after the lane 1 reset");

    note("marker bit set at frame position 20 of lane 2");
    clear_flags();
    guard_packets();
    marker_fault(2, unsent_host(20), stream);
    single_cause(2, "misplaced marker", causes);
    expect_fall(4'b0100, causes, "marker set off position 0");
    relock("relock after the marker on lane 2");

    note("marker bit clear at frame position 0 of lane 3");
    clear_flags();
    guard_packets();
    marker_fault(3, unsent_host(0), stream);
    single_cause(3, "misplaced marker", causes);
    expect_fall(4'b1000, causes, "marker missing at position 0");
    relock("relock after the missing marker on lane 3");

    // Each lane ends a word earlier, so the latency from the lane 0 pins to the port changes.
    for (int lane = 0; lane < LANES; lane++) begin
      note($sformatf("lane %0d pointer steps twice in one core cycle", lane));
      clear_flags();
      guard_packets();
      double_edge[lane] = 1;
      loss_ahead();
      single_cause(lane, "pointer jump", causes);
      expect_fall(4'b0001 << lane, causes, "pointer jump");
      reference_latency_ps = -1;
      relock($sformatf("relock after the jump on lane %0d", lane));
    end

    note("lane 3 clock stops");
    clear_flags();
    stop_lane(3, 0);
    single_cause(3, "underflow", causes);
    expect_fall(4'b1000, causes, "underflow");
    cycles(60);
    start_lane(3);
    relock("relock after lane 3 restarts");

    note("lane 2 runs early past its budget");
    clear_flags();
    guard_packets();
    wander_step_ps = period_ps;
    wander_to(2, -8.0);
    loss_ahead();
    single_cause(2, "overflow", causes);
    expect_fall(4'b0100, causes, "overflow");
    wander_step_ps = 30.0;
    relane(phases, delays);
    reference_latency_ps = first_latency_ps;
    expect_same_latency("relock after the lanes restart");
    cycles(100);

    note("lane 2 marker and lane 1 reset at the same edge");
    clear_flags();
    marker_and_reset(2, 1, 0);
    causes = '{"", "lane reset", "misplaced marker", ""};
    expect_fall(4'b0110, causes, "two lanes at once");
    relock("relock after two lanes at once");

    note("lane 3 marker, then lane 0 reset one edge later");
    clear_flags();
    marker_and_reset(3, 0, 1);
    single_cause(3, "misplaced marker", causes);
    expect_fall(4'b1000, causes, "second lane one edge late");
    relock("relock after two lanes one edge apart");

    note("frames whose lock falls around their last word");
    frame_at_lock_fall(1, -1, 0);
    relock("relock after a frame cut at G(e) - 1");
    frame_at_lock_fall(2, 0, 1);
    relock("relock after a frame cut at G(e)");
    frame_at_lock_fall(3, 1, 2);
    relock("relock after a frame that counts at G(e) + 1");
    frame_at_lock_fall(0, 2, 3);
    relock("relock after a frame that counts at G(e) + 2");
    cycles(400);
  endtask

  task automatic test_config();
    logic [63:0] packet;
    longint frame;
    watchdog_cycles = 28000;
    random_lanes();
    bring_up('{0, 3});

    note("NOP, unknown commands, unused tap");
    send(COMMAND_NOP, 0, 0);
    send(8'h06, 16'h0400, 32'h0000_7FF7);
    send(8'h81, 16'h0400, 32'h0000_0123);
    send(8'hFF, 16'hFFFF, 32'hFFFF_FFFF);
    send(COMMAND_COEF, 16'h0013, 32'h1FF);
    cycles(40);

    note("coefficient and level changes while unmuted");
    send(COMMAND_COEF, 16'h0000, 32'(-120) & 32'h3FF);
    send(COMMAND_COEF, 16'h000E, 90);
    send(COMMAND_COEF, 16'h0015, 200);
    send(COMMAND_LEVEL, 16'h0008, 32'(-1300) & 32'hFFF);
    cycles(40);

    note("frames with CRC errors");
    packet = make_packet(COMMAND_TABLE, 16'h0400, 32'h0007_0700);
    send_raw(packet ^ 64'h1);
    cycles(40);
    send(COMMAND_CLEAR, 0, 0);
    cycles(40);
    packet = make_packet(COMMAND_MUTE, 16'h0000, 1);
    send_raw(packet ^ (64'h1 << 60));
    cycles(40);
    send(COMMAND_LEVEL, 16'hFFE3, 32'hFFFF_F100);
    send(COMMAND_TABLE, 16'h7C0F, 32'hFF01_0F20);
    send(COMMAND_CLEAR, 0, 0);

    // A frame with any one CRC bit wrong must neither mute the port nor escape the flag.
    note("MUTE frames with one CRC bit wrong");
    packet = make_packet(COMMAND_MUTE, 16'h0000, 1);
    for (int crc_bit = 0; crc_bit < 8; crc_bit++) begin
      send_raw(packet ^ (64'h1 << crc_bit));
      send(COMMAND_CLEAR, 0, 0);
    end

    note("idle frames");
    cycles(16 * 4 * FRAME_WORDS);

    note("packet cut by a lane reset");
    frame = reserve_frame(make_packet(COMMAND_TABLE, 16'h0400, 32'h0003_0300));
    while (lane0_host_presented < FRAME_WORDS * frame + 30) @(posedge core_clk);
    lane_reset(2, 4, 0);
    wait_lock(1200);
    wait_codes(200);
    cycles(300);

    note("packet cut by a core reset");
    frame = reserve_frame(make_packet(COMMAND_TABLE, 16'h04FF, 32'h0005_0500));
    while (lane0_host_presented < FRAME_WORDS * frame + 40) @(posedge core_clk);
    core_reset(6);
    wait_lock(1200);
    load_fir();
    unmute_by_command();
    cycles(300);
  endtask

  // Words e+2 to e+6 read, in the six slots of one phase, the written entry or the other
  // half of its row. Level terms alternate in sign and stay beyond the bring-up range, so
  // old and new entries always give different codes.
  bit race_sign = 0;

  task automatic table_race(int phase, logic [7:0] written, bit [5:0] same_copy);
    longint frame;
    longint last;
    logic [47:0] pattern;
    logic [7:0] read_index;
    logic [11:0] level;
    race_sign = !race_sign;
    level = 12'(race_sign ? random_range(500, 700) : -random_range(500, 700));
    frame = reserve_frame(make_packet(COMMAND_TABLE, {6'h00, 2'(phase), written},
                                      {8'h00, 12'(random_range(-200, 200)), level}));
    pattern = '0;
    for (int copy = 0; copy < 6; copy++) begin
      read_index = same_copy[copy] ? written : written ^ 8'h01;
      pattern[2*(phase+4*copy)+:2] = read_index[1:0];
    end
    last = FRAME_WORDS * frame + FRAME_WORDS - 1;
    symbol_override[lane_key(last, 2)] = pattern;
    symbol_override[lane_key(last, 3)] = pattern;
    symbol_override[lane_key(last + 1, 0)] = pattern;
    symbol_override[lane_key(last + 1, 1)] = pattern;
    symbol_override[lane_key(last + 1, 2)] = pattern;
    wait_frame_sent(frame);
    cycles(60);
  endtask

  task automatic test_table_rw();
    watchdog_cycles = 16000;
    random_lanes();
    bring_up('{0, 1});
    for (int phase = 0; phase < 4; phase++) begin
      table_race(phase, 8'h01, 6'b111111);
      table_race(phase, 8'h01, 6'b000000);
    end
    table_race(0, 8'h00, 6'b010101);
    table_race(0, 8'h00, 6'b101010);
    table_race(3, 8'h00, 6'b001100);
    table_race(3, 8'h01, 6'b110011);
    note("same-cycle table writes and reads done");
    cycles(100);
  endtask

  task automatic test_mute();
    longint frame;
    longint effect_edge;
    int widths[5];
    watchdog_cycles = 20000;
    random_lanes();
    bring_up('{0, 3});

    note("pin pulses");
    widths = '{1, 2, 3, 9, 40};
    foreach (widths[i]) begin
      set_pin(1);
      cycles(widths[i] - 1);
      set_pin(0);
      cycles(20 + i);
    end

    note("MUTE command");
    send(COMMAND_MUTE, 0, 1);
    cycles(200);
    send(COMMAND_MUTE, 0, 0);
    cycles(100);

    note("pin and command together");
    set_pin(1);
    send(COMMAND_MUTE, 0, 1);
    set_pin(0);
    cycles(50);
    send(COMMAND_MUTE, 0, 0);
    cycles(60);
    send(COMMAND_MUTE, 0, 1);
    set_pin(1);
    send(COMMAND_MUTE, 0, 0);
    cycles(30);
    set_pin(0);
    cycles(60);

    // the pin falls at edges around the one where the mute bit rises or falls
    for (int offset = -2; offset <= 2; offset++) begin
      set_pin(1);
      frame = reserve_frame(make_packet(COMMAND_MUTE, 0, (offset + 2) % 2));
      effect_edge = g_of(4 * (FRAME_WORDS * frame + FRAME_WORDS - 1)) + MUTE_EDGE_DELAY;
      while (cycle < effect_edge + offset - 1) @(posedge core_clk);
      #(PIN_DELAY_PS);
      mute = 0;
      cycles(40);
    end
    send(COMMAND_MUTE, 0, 0);
    cycles(40);

    note("writes while muted by the pin");
    set_pin(1);
    load_alphabet_entries(0);
    send(COMMAND_LEVEL, 16'h0006, 32'h300);
    send(COMMAND_LEVEL, 16'h0013, 32'h5A0);
    send(COMMAND_COEF, 16'h0008, 32'(-96) & 32'h3FF);
    send(COMMAND_COEF, 16'h000E, 64);
    send(COMMAND_COEF, 16'h0011, 230);
    cycles(20);
    set_pin(0);
    cycles(200);

    note("writes while muted by the command");
    send(COMMAND_MUTE, 0, 1);
    send(COMMAND_TABLE, 16'h0400, random_entry(600, 300));
    send(COMMAND_TABLE, 16'h00FF, random_entry(600, 300));
    send(COMMAND_LEVEL, 16'h000C, 32'(-1200) & 32'hFFF);
    send(COMMAND_COEF, 16'h0002, 50);
    send(COMMAND_MUTE, 0, 0);
    send(COMMAND_TABLE, 16'h0403, random_entry(600, 300));
    cycles(200);
  endtask

  task automatic test_parity();
    watchdog_cycles = 20000;
    random_lanes();
    set_alphabet('{0, 3});
    power_up();
    wait_lock(1200);

    note("bad parity everywhere, then a core reset while muted");
    load_alphabet_entries(1);
    set_pin(1);
    cycles(80);
    core_reset(8);
    set_pin(1);
    wait_lock(1200);

    note("tables loaded while muted, then unmuted");
    load_alphabet_entries(0);
    load_fir();
    send(COMMAND_MUTE, 0, 0);
    set_pin(0);
    wait_codes(200);
    cycles(300);

    note("entry written with address bit 15");
    send(COMMAND_TABLE, 16'h8400, random_entry(600, 300));
    cycles(100);
    send(COMMAND_TABLE, 16'h0400, random_entry(600, 300));
    cycles(40);
    send(COMMAND_CLEAR, 0, 0);
    cycles(200);

    note("bad entry read only while muted");
    set_pin(1);
    send(COMMAND_TABLE, 16'h84FF, random_entry(600, 300));
    cycles(200);
    send(COMMAND_TABLE, 16'h04FF, random_entry(600, 300));
    cycles(60);
    set_pin(0);
    cycles(300);
  endtask

  task automatic test_slip();
    int delays[LANES];
    watchdog_cycles = 16000;
    random_lanes();
    delays = '{1, 2, 1, 2};
    lane_delay = delays;
    bring_up('{0, 3});

    note("lane 2 drops a word mid-frame");
    cycles(100);
    slip_lane(2, -1, 0);
    wait_lock(1200);
    wait_codes(200);
    cycles(200);

    note("lane 1 repeats its marker position word");
    slip_lane(1, 1, 1);
    wait_lock(1200);
    wait_codes(200);
    cycles(200);

    note("lane 0 repeats a word mid-frame");
    slip_lane(0, 1, 0);
    wait_lock(1200);
    wait_codes(200);
    cycles(200);

    note("lane 3 drops the word before its marker");
    slip_lane(3, -1, 1);
    wait_lock(1200);
    wait_codes(200);
    cycles(200);
  endtask

  // Standby: locked lanes with workload traffic and loaded tables, muted by the pin while
  // writes keep arriving. The writes change terms that most words use, so the codes after the
  // pin falls show whether they landed.
  task automatic test_standby();
    logic [31:0] entries[256];
    logic [31:0] entry;
    logic [11:0] level;
    longint window_start;
    int index;
    watchdog_cycles = 90000;
    random_lanes();
    set_alphabet('{0, 1, 2, 3});
    power_up();
    wait_lock(1200);
    for (int i = 0; i < 256; i++) begin
      entries[i] = random_entry(600, 300);
      send(COMMAND_TABLE, 16'h0400 | 16'(i), entries[i]);
    end
    load_fir();
    unmute_by_command();
    cycles(300);

    note("muted by the pin");
    set_pin(1);
    cycles(20);
    window_start = cycle;
    standby_open = 1;
    $display("FIGURE standby_start_ns %0d", core_time(window_start) / 1000);

    // one write every few frames: a table entry in all phases, a level, a coefficient, an entry in phase 2
    index = random_range(0, 255);
    level = entries[index][11:0];
    level = signed12(level) < 0 ? level + 12'd500 : level - 12'd500;
    cycles(256);
    send(COMMAND_TABLE, 16'h0400 | 16'(index), {entries[index][31:12], level});
    cycles(256);
    send(COMMAND_LEVEL, 16'h0012, 32'(default_level(2) + 300) & 32'hFFF);
    cycles(256);
    send(COMMAND_COEF, 16'h0011, 200);
    cycles(256);
    index = random_range(0, 255);
    entry = random_entry(600, 300);
    while (entry[11:0] == entries[index][11:0]) entry = random_entry(600, 300);
    send(COMMAND_TABLE, 16'h0200 | 16'(index), entry);
    if (cycle > window_start + STANDBY_CYCLES) fail("bench: standby writes overran the window");
    while (cycle < window_start + STANDBY_CYCLES) @(posedge core_clk);
    standby_open = 0;
    $display("FIGURE standby_end_ns %0d", core_time(cycle) / 1000);

    note("pin released");
    set_pin(0);
    cycles(800);
  endtask

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = period_ns * 1000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    model = new(TAPS);
    for (int i = 0; i < 8; i++) void'(random_next());
    case (test_name)
      "workload": test_workload();
      "skew": test_skew();
      "resets": test_resets();
      "lane_stop": test_lane_stop();
      "config": test_config();
      "table_rw": test_table_rw();
      "mute": test_mute();
      "parity": test_parity();
      "slip": test_slip();
      "standby": test_standby();
      "fault_edges": test_fault_edges();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
