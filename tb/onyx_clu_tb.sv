`timescale 1ns/1ps

module onyx_clu_tb;

  // CASE FILE LAYOUT
  localparam int STREAM_CROSSINGS = 1024;
  localparam int ACTION_WORDS = 6;
  localparam int MAX_ACTIONS = 2048;
  localparam int MAX_EXPECTED = 32768;
  localparam int MAX_CONFIG = 1024;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_INJECTIONS = 64;
  localparam int MAX_CLOCK_CHANGES = 16;
  localparam int MAX_ERRORS = 10;

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] POLL = 8'h03;
  localparam logic [7:0] CONFIGURE = 8'h04;
  localparam logic [7:0] ACCEPT = 8'h05;
  localparam logic [7:0] CHECK_BUSY = 8'h06;
  localparam logic [7:0] CORE_RESET = 8'h07;
  localparam logic [7:0] RX_RESET = 8'h08;
  localparam logic [7:0] RO_RESET = 8'h09;
  localparam logic [7:0] RO_READY = 8'h0A;
  localparam logic [7:0] DRAIN = 8'h0B;
  localparam logic [7:0] END = 8'h0C;
  localparam logic [7:0] READ_AT_ACCEPT = 8'h0D;
  localparam logic [7:0] INJECT = 8'h10;
  localparam logic [7:0] LINK_DELAY = 8'h11;
  localparam logic [7:0] RX_CLOCK = 8'h12;
  localparam logic [7:0] WATCHDOG = 8'h13;

  localparam int SERVE = 0;
  localparam int LOSE = 1;
  localparam int OPTIONAL = 2;
  localparam int IGNORE = 3;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;

  // Inputs change this long after an edge, outputs are read this long before one.
  localparam real DRIVE_LAG = 1.0;
  localparam real RX_DRIVE_LAG = 2.0;
  localparam real SAMPLE_LEAD = 0.25;
  localparam real RX_PHASE = 3.3;
  localparam real RO_PHASE = 7.3;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ro_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic ro_rst_n = 1'b0;
  logic [319:0] rx_data = '0;
  logic [4:0] rx_valid = '0;
  logic [191:0] tp_in = '0;
  wire [191:0] tp_out;
  logic l0_accept = 1'b0;
  logic [11:0] l0_bcid = '0;
  wire l0_busy;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [31:0] ro_data;
  wire ro_valid;
  logic ro_ready = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  onyx_clu dut (
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .ro_clk(ro_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .rx_rst_n(rx_rst_n),
    .ro_rst_n(ro_rst_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .tp_in(tp_in),
    .tp_out(tp_out),
    .l0_accept(l0_accept),
    .l0_bcid(l0_bcid),
    .l0_busy(l0_busy),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE DATA
  logic [63:0] stream [0:5*STREAM_CROSSINGS-1];
  logic [31:0] actions [0:ACTION_WORDS*MAX_ACTIONS-1];
  logic [31:0] expected [0:MAX_EXPECTED-1];
  logic [31:0] config_words [0:MAX_CONFIG-1];
  int config_start [0:15];
  int config_sets = 0;

  string test_name = "";
  bit verbose = 1'b0;
  string case_root = "tests/cases";
  string case_dir = "";
  real core_period = 12.5;
  bit setup_done = 1'b0;
  int error_count = 0;

  // PRE-SCANNED ACTIONS
  int action_count = 0;
  int watchdog_crossing = 0;
  int link_delay [0:4];
  int injection_count = 0;
  int injection_crossing [0:MAX_INJECTIONS-1];
  int injection_link [0:MAX_INJECTIONS-1];
  int injection_kind [0:MAX_INJECTIONS-1];
  logic [63:0] injection_mask [0:MAX_INJECTIONS-1];
  int clock_change_count = 0;
  int clock_change_crossing [0:MAX_CLOCK_CHANGES-1];
  int clock_change_ppm [0:MAX_CLOCK_CHANGES-1];
  int clock_change_step [0:MAX_CLOCK_CHANGES-1];
  int clock_change_span [0:MAX_CLOCK_CHANGES-1];

  // CLOCKS AND CROSSINGS
  int core_cycle = 0;                 // rising core edges so far
  event core_sample;
  event core_drive;
  int ro_cycle = 0;
  event ro_sample;
  event ro_drive;
  int newest = -1;                    // crossing of link 0's newest word sampled
  int presented = 0;                  // crossing now on the rx wires
  real rx_ppm = 0.0;
  real rx_step = 0.0;
  int rx_span = 0;
  int rx_span_count = 0;
  real rx_direction = 1.0;

  // RESETS
  int core_fall_cycle = -1000;
  int core_rise_cycle = -1000;
  int core_released_cycle = -1;
  int ro_released_cycle = -1;
  int domain_reset_from = -1;
  bit domain_reset_active = 1'b0;
  bit drop_accept_after_reset = 1'b0;
  int rx_reset_cycles = 0;
  int ro_reset_cycles = 0;

  // REGISTER PORT
  typedef enum int {PORT_RESET, PORT_IDLE, PORT_RAISING, PORT_HIGH, PORT_FALLING, PORT_AFTER_RESET} port_state_t;
  port_state_t port_state = PORT_RESET;
  int port_count = 0;
  logic [31:0] port_captured = '0;
  int accesses = 0;

  // ACCEPTS AND BUSY
  bit run_bit = 1'b0;
  int run_clear_from = 5;
  int busy_high_until = -1;
  bit accept_pending = 1'b0;
  int accept_kind = 0;
  int accept_offset = 0;
  bit accept_measure = 1'b0;
  int last_served_cycle = -100000;
  int served_total = 0;
  int served_since_reset = 0;
  int lost_total = 0;
  int skipped_total = 0;
  int skipped_since_reset = 0;

  // EXPECTED EVENTS
  int event_offset [0:MAX_EVENTS-1];
  int event_skew [0:MAX_EVENTS-1];
  bit event_measure [0:MAX_EVENTS-1];
  int event_head = 0;
  int event_tail = 0;
  int first_event_since_reset = 0;
  int word_position = 0;
  bit cut_mode = 1'b0;
  int words_checked = 0;
  int events_checked = 0;
  int events_dropped = 0;
  int trailers_since_reset = 0;
  int measured_count = 0;
  int measured_first = 0;
  int measured_last = 0;

  // TRIGGER-PRIMITIVE BUS
  logic [191:0] tp_history [0:3];
  int tp_first = -1;
  int tp_checked = 0;

  // READOUT PORT
  logic [31:0] last_word = '0;
  bit last_word_known = 1'b0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [31:0] previous_data = '0;
  int ro_quiet_from = 4;
  int ro_quiet_until = 32'h7FFF_FFFF;
  int ro_hold_exempt_until = -1;
  int ro_mode = 1;

  // PSEUDO-RANDOM SOURCE
  // Own generator, so stimulus does not depend on how $urandom is seeded.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // FAILURES
  bit finished = 1'b0;

  // $finish lets the calling process run on to its next wait, so later calls are ignored.
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY %s: served %0d lost %0d skipped %0d, words %0d, events %0d, dropped %0d, accesses %0d, tp cycles %0d, %0t",
             test_name, served_total, lost_total, skipped_total, words_checked, events_checked,
             events_dropped, accesses, tp_checked, $realtime);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    $finish;
  endtask

  function automatic void fail(string message);
    if (finished)
      return;
    error_count++;
    $display("BENCH FAIL at %0.3f ns (core cycle %0d, crossing %0d): %s",
             $realtime, core_cycle, newest, message);
  endfunction

  always @(error_count)
    if (error_count >= MAX_ERRORS)
      finish_run();

  // SETUP

  function automatic void load_cases();
    logic [7:0] code;
    int seed;

    for (int i = 0; i < 5 * STREAM_CROSSINGS; i++)
      stream[i] = '1;
    for (int i = 0; i < ACTION_WORDS * MAX_ACTIONS; i++)
      actions[i] = '1;
    for (int i = 0; i < MAX_EXPECTED; i++)
      expected[i] = '1;
    for (int i = 0; i < MAX_CONFIG; i++)
      config_words[i] = '1;

    $readmemh({case_root, "/links.mem"}, stream);
    $readmemh({case_dir, "/actions.mem"}, actions);
    $readmemh({case_dir, "/expected.mem"}, expected);
    $readmemh({case_dir, "/config.mem"}, config_words);

    if (stream[5 * STREAM_CROSSINGS - 1] == '1 || stream[0] == '1)
      fail({"link stream missing or short: ", case_root, "/links.mem"});
    if (actions[0] == '1)
      fail({"no actions in ", case_dir});

    // configuration sets end in fffffffe
    config_start[0] = 0;
    for (int i = 0; i < MAX_CONFIG - 1 && config_words[i] != 32'hFFFF_FFFF; i += 2)
      if (config_words[i] == 32'hFFFF_FFFE && config_sets < 15) begin
        config_sets++;
        config_start[config_sets] = i + 2;
      end

    // pre-scanned actions
    for (int n = 0; n < 5; n++)
      link_delay[n] = 0;
    while (action_count < MAX_ACTIONS && actions[ACTION_WORDS * action_count] != 32'hFFFF_FFFF)
      action_count++;
    for (int i = 0; i < action_count; i++) begin
      code = actions[ACTION_WORDS * i + 1][7:0];
      case (code)
        WATCHDOG:
          watchdog_crossing = actions[ACTION_WORDS * i];
        LINK_DELAY:
          link_delay[actions[ACTION_WORDS * i + 3][2:0]] = actions[ACTION_WORDS * i + 4];
        INJECT:
          if (injection_count < MAX_INJECTIONS) begin
            injection_crossing[injection_count] = actions[ACTION_WORDS * i];
            injection_link[injection_count] = int'(actions[ACTION_WORDS * i + 3][3:0]);
            injection_kind[injection_count] = int'(actions[ACTION_WORDS * i + 3][7:4]);
            injection_mask[injection_count] = {actions[ACTION_WORDS * i + 5], actions[ACTION_WORDS * i + 4]};
            injection_count++;
          end
        RX_CLOCK:
          if (clock_change_count < MAX_CLOCK_CHANGES) begin
            clock_change_crossing[clock_change_count] = actions[ACTION_WORDS * i];
            clock_change_ppm[clock_change_count] = actions[ACTION_WORDS * i + 3];
            clock_change_step[clock_change_count] = actions[ACTION_WORDS * i + 4];
            clock_change_span[clock_change_count] = actions[ACTION_WORDS * i + 5];
            clock_change_count++;
          end
        default: ;
      endcase
    end
    if (watchdog_crossing == 0)
      fail("no watchdog in the actions");

    seed = 0;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ {32'h0, seed} ^ 64'h1;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("cases=%s", case_root));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.5;
    case_dir = {case_root, "/", test_name};
    $display("onyx_clu_tb: test %s, cases %s, core period %0.3f ns", test_name, case_dir, core_period);
    load_cases();
    setup_done = 1'b1;
  end

  // CORE CLOCK

  initial begin
    wait (setup_done);
    forever begin
      #(core_period / 2 - SAMPLE_LEAD);
      -> core_sample;
      #(SAMPLE_LEAD);
      core_clk = 1'b1;
      core_cycle++;
      #(DRIVE_LAG);
      -> core_drive;
      #(core_period / 2 - DRIVE_LAG);
      core_clk = 1'b0;
    end
  end

  // RX CLOCK AND LINKS

  function automatic void drive_links(int crossing);
    for (int n = 0; n < 5; n++) begin
      int source;
      int index;
      logic [63:0] word;
      logic valid;
      source = crossing - link_delay[n];
      index = ((source % STREAM_CROSSINGS) + STREAM_CROSSINGS) % STREAM_CROSSINGS;
      word = stream[5 * index + n];
      valid = 1'b1;
      for (int i = 0; i < injection_count; i++)
        if (injection_crossing[i] == source && injection_link[i] == n) begin
          if (injection_kind[i] == 1)
            valid = 1'b0;
          else
            word = word ^ injection_mask[i];
        end
      rx_data[64 * n +: 64] = word;
      rx_valid[n] = valid;
    end
  endfunction

  initial begin
    real period;
    wait (setup_done);
    drive_links(0);
    #(RX_PHASE);
    forever begin
      rx_clk = 1'b1;
      newest = presented;
      for (int i = 0; i < clock_change_count; i++)
        if (clock_change_crossing[i] == presented) begin
          rx_ppm = real'(clock_change_ppm[i]);
          rx_step = real'(clock_change_step[i]) / 1000.0;
          rx_span = clock_change_span[i];
          rx_span_count = 0;
          rx_direction = 1.0;
        end
      period = 2.0 * core_period * (1.0 + rx_ppm / 1.0e6);
      if (rx_span > 0) begin
        period = period + rx_direction * rx_step;
        rx_span_count++;
        if (rx_span_count == rx_span) begin
          rx_span_count = 0;
          rx_direction = -rx_direction;
        end
      end
      #(RX_DRIVE_LAG);
      presented++;
      drive_links(presented);
      #(period / 2 - RX_DRIVE_LAG);
      rx_clk = 1'b0;
      #(period / 2);
    end
  end

  // RO CLOCK

  initial begin
    wait (setup_done);
    #(RO_PHASE);
    forever begin
      #(0.8 * core_period - SAMPLE_LEAD);
      -> ro_sample;
      #(SAMPLE_LEAD);
      ro_clk = 1'b1;
      ro_cycle++;
      #(DRIVE_LAG);
      -> ro_drive;
      #(0.8 * core_period - DRIVE_LAG);
      ro_clk = 1'b0;
    end
  end

  // STARTUP RESETS
  initial begin
    wait (setup_done);
    #250;
    rx_rst_n = 1'b1;
    ro_rst_n = 1'b1;
    ro_released_cycle = ro_cycle;
    #50;
    core_rst_n = 1'b1;
    core_released_cycle = core_cycle;
    ro_quiet_until = ro_cycle + 3;
  end

  // TRIGGER-PRIMITIVE BUS AND IDLE INPUTS

  // Idle inputs are randomized half a nanosecond after the interpreter has driven
  // its own, so both never write a port in the same time step.
  initial begin
    logic [63:0] value;
    wait (setup_done);
    forever begin
      @(core_drive);
      #0.5;
      tp_in = {next_random(), next_random(), next_random()};
      if (tp_first < 0)
        tp_first = core_cycle + 1;
      value = next_random();
      if (!l0_accept)
        l0_bcid = value[11:0];
      if (!cfg_req) begin
        value = next_random();
        cfg_we = value[48];
        cfg_addr = value[47:32];
        cfg_wdata = value[31:0];
      end
    end
  end

  // CORE-SIDE MONITOR

  initial begin
    wait (setup_done);
    forever begin
      int edge_index;
      @(core_sample);
      edge_index = core_cycle + 1;

      // trigger-primitive bus, two stages
      tp_history[edge_index % 4] = tp_in;
      if (tp_first >= 0 && edge_index >= tp_first + 2) begin
        tp_checked++;
        if (tp_out !== tp_history[(edge_index + 2) % 4])
          fail($sformatf("tp_out %h, expected tp_in of two edges earlier %h", tp_out,
                         tp_history[(edge_index + 2) % 4]));
      end

      if (edge_index >= 5) begin
        check_register_port(edge_index);
        check_busy_rules(edge_index);
        check_accept(edge_index);
      end
    end
  end

  function automatic void check_register_port(int edge_index);
    if (!cfg_ack && cfg_rdata !== 32'h0)
      fail($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));

    if (!core_rst_n) begin
      port_state = PORT_RESET;
      if (edge_index >= core_fall_cycle + 4 && cfg_ack)
        fail("cfg_ack high in core reset");
      return;
    end

    case (port_state)
      PORT_RESET: begin
        if (cfg_ack)
          fail("cfg_ack high in core reset");
        if (cfg_req && edge_index == core_rise_cycle + 1)
          port_state = PORT_AFTER_RESET;
        else if (edge_index >= core_rise_cycle + 3 && edge_index >= core_released_cycle + 3)
          port_state = PORT_IDLE;
      end
      PORT_AFTER_RESET: begin
        // a request held over the end of reset is acknowledged at the fourth edge
        if (edge_index <= core_rise_cycle + 4) begin
          if (cfg_ack)
            fail("cfg_ack before the fourth edge after core reset");
        end else if (cfg_ack) begin
          port_state = PORT_HIGH;
          port_captured = cfg_rdata;
        end else begin
          fail("request held over core reset not acknowledged at the fourth edge");
          port_state = PORT_RAISING;
          port_count = 2;
        end
      end
      PORT_IDLE: begin
        if (cfg_ack)
          fail("cfg_ack high without a request");
        if (cfg_req) begin
          port_state = PORT_RAISING;
          port_count = 0;
        end
      end
      PORT_RAISING: begin
        port_count++;
        if (port_count < 3) begin
          if (cfg_ack)
            fail($sformatf("cfg_ack %0d edges after the request was sampled, expected 2", port_count - 1));
        end else if (!cfg_ack) begin
          fail("cfg_ack not raised two edges after the request was sampled");
          port_state = PORT_HIGH;
        end else begin
          port_state = PORT_HIGH;
          port_captured = cfg_rdata;
        end
      end
      PORT_HIGH: begin
        if (!cfg_ack)
          fail("cfg_ack fell while cfg_req was high");
        else if (cfg_rdata !== port_captured)
          fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", port_captured, cfg_rdata));
        if (!cfg_req) begin
          port_state = PORT_FALLING;
          port_count = 0;
        end
      end
      PORT_FALLING: begin
        port_count++;
        if (port_count < 3) begin
          if (!cfg_ack)
            fail($sformatf("cfg_ack fell %0d edges after the request dropped, expected 2", port_count - 1));
        end else begin
          if (cfg_ack)
            fail("cfg_ack not lowered two edges after the request dropped");
          port_state = PORT_IDLE;
        end
      end
      default: port_state = PORT_IDLE;
    endcase
  endfunction

  function automatic void check_accept(int edge_index);
    bit served;
    if (!l0_accept || !accept_pending)
      return;
    accept_pending = 1'b0;
    served = !l0_busy;
    case (accept_kind)
      IGNORE: begin
        if (served)
          fail("accept in core reset was served");
        return;
      end
      LOSE: begin
        if (served)
          fail($sformatf("accept of bcid %h served, expected lost (l0_busy low)", l0_bcid));
        lost_total++;
        return;
      end
      default: begin
        if (!served) begin
          fail($sformatf("accept of bcid %h lost, expected served (l0_busy high)", l0_bcid));
          return;
        end
      end
    endcase
    if (verbose)
      $display("%0.3f ns: accept of bcid %h served", $realtime, l0_bcid);
    served_total++;
    served_since_reset++;
    // the window read alone takes 2(W + 3) cycles, 18 at the smallest window
    busy_high_until = edge_index + 18;
    last_served_cycle = edge_index;
    queue_event(accept_offset, skipped_since_reset, accept_measure);
  endfunction

  function automatic void check_busy_rules(int edge_index);
    if (l0_busy)
      return;
    if (edge_index <= busy_high_until)
      fail("l0_busy fell within 18 cycles of a served accept");
    else if (!run_bit && edge_index >= run_clear_from)
      fail("l0_busy low while run is clear");
    else if (!core_rst_n && edge_index >= core_fall_cycle + 4)
      fail("l0_busy low from the third edge of core reset");
    else if (domain_reset_active && edge_index >= domain_reset_from)
      fail("l0_busy low while the rx or ro domain is in reset");
  endfunction

  // EXPECTED EVENTS AND OUTPUT CHECK

  function automatic void queue_event(int offset, int skips, bit measure);
    if (offset < 0 || offset >= MAX_EXPECTED - 1 || expected[offset] == '1) begin
      fail($sformatf("served accept has no expected block (offset %0d)", offset));
      return;
    end
    if (event_tail >= MAX_EVENTS) begin
      fail("too many events for the bench");
      return;
    end
    event_offset[event_tail] = offset;
    event_skew[event_tail] = skips;
    event_measure[event_tail] = measure;
    event_tail++;
  endfunction

  function automatic int block_length(int index);
    return int'(expected[event_offset[index]][31:16]);
  endfunction

  // Event numbers in the file assume every optional accept was served, so they are
  // moved back by the number skipped since reset.
  function automatic logic [31:0] expected_word(int index, int position);
    int offset;
    int length;
    int records;
    logic [31:0] word;
    bit numbered;
    offset = event_offset[index];
    length = int'(expected[offset][31:16]);
    records = int'(expected[offset][15:8]);
    word = expected[offset + 1 + position];
    numbered = position == 0 || position == length - 1
               || (position >= 2 && position < 2 + 2 * records && position % 2 == 1);
    if (numbered)
      word[27:16] = word[27:16] - 12'(event_skew[index]);
    return word;
  endfunction

  function automatic string block_name(int index);
    logic [31:0] header;
    header = expected_word(index, 0);
    return $sformatf("event %0d (bcid %h, block at %0d)", header[27:16], header[15:4], event_offset[index]);
  endfunction

  function automatic void check_word(logic [31:0] word);
    logic [31:0] want;
    words_checked++;

    if (cut_mode) begin
      if (event_head < event_tail && word_position > 0 && word == expected_word(event_head, word_position)) begin
        advance_word();
        return;
      end
      for (int i = (word_position > 0) ? event_head + 1 : event_head; i < event_tail; i++)
        if (word == expected_word(i, 0)) begin
          if (verbose)
            $display("%0.3f ns: stream resumes at %s after %0d words of the cut event, %0d events dropped",
                     $realtime, block_name(i), word_position, i - event_head);
          events_dropped += i - event_head;
          event_head = i;
          word_position = 0;
          if (core_rst_n && ro_rst_n && !domain_reset_active)
            cut_mode = 1'b0;
          advance_word();
          return;
        end
      fail($sformatf("word %h after a reset is neither the rest of the cut event nor a header", word));
      return;
    end

    if (event_head >= event_tail) begin
      fail($sformatf("unexpected output word %h, no event pending", word));
      return;
    end
    want = expected_word(event_head, word_position);
    if (word !== want)
      fail($sformatf("%s word %0d of %0d: expected %h, got %h", block_name(event_head),
                     word_position, block_length(event_head), want, word));
    advance_word();
  endfunction

  function automatic void advance_word();
    word_position++;
    if (word_position == block_length(event_head)) begin
      if (verbose)
        $display("%0.3f ns: %s read out, %0d words", $realtime, block_name(event_head), word_position);
      events_checked++;
      if (event_head >= first_event_since_reset)
        trailers_since_reset++;
      if (event_measure[event_head]) begin
        if (measured_count == 0)
          measured_first = core_cycle;
        measured_last = core_cycle;
        measured_count++;
      end
      event_head++;
      word_position = 0;
    end
  endfunction

  // RO-SIDE MONITOR

  initial begin
    wait (setup_done);
    forever begin
      @(ro_sample);
      if (ro_cycle >= 5) begin
        if (!ro_rst_n || !core_rst_n) begin
          ro_hold_exempt_until = ro_cycle + 4;
          last_word_known = 1'b0;
        end
        if (ro_cycle >= ro_quiet_from && ro_cycle <= ro_quiet_until && ro_valid)
          fail("ro_valid high while the ro side or the core is in reset");
        if (previous_valid && !previous_ready && ro_cycle > ro_hold_exempt_until) begin
          if (!ro_valid)
            fail("ro_valid fell while ro_ready was low");
          else if (ro_data !== previous_data)
            fail($sformatf("ro_data changed from %h to %h while ro_ready was low", previous_data, ro_data));
        end
        if (ro_valid) begin
          last_word = ro_data;
          last_word_known = ro_cycle > ro_hold_exempt_until;
        end else if (last_word_known && ro_data !== last_word)
          fail($sformatf("ro_data changed from %h to %h while ro_valid was low", last_word, ro_data));
        if (ro_valid && ro_ready && ro_released_cycle >= 0)
          check_word(ro_data);
        previous_valid = ro_valid;
        previous_ready = ro_ready;
        previous_data = ro_data;
      end
    end
  end

  initial begin
    wait (setup_done);
    forever begin
      @(ro_drive);
      if (ro_rst_n && ro_released_cycle >= 0)
        case (ro_mode)
          0: ro_ready = 1'b0;
          1: ro_ready = 1'b1;
          default: begin
            logic [63:0] value;
            value = next_random();
            ro_ready = value[0];
          end
        endcase
    end
  end

  // REGISTER ACCESS
  task automatic register_access(input logic we, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata);
    int waited;
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(core_sample);
      waited++;
    end while (!cfg_ack && waited < 16);
    if (!cfg_ack)
      fail($sformatf("no cfg_ack for %s of %h", we ? "write" : "read", address));
    rdata = cfg_rdata;
    accesses++;
    if (we && address == CONTROL) begin
      run_bit = data[0];
      run_clear_from = data[0] ? 32'h7FFF_FFFF : core_cycle + 3;
    end
    @(core_drive);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(core_sample);
      waited++;
    end while (cfg_ack && waited < 16);
    @(core_drive);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  function automatic bit read_matches(logic [31:0] value, logic [3:0] op, logic [31:0] mask, logic [31:0] want);
    case (op)
      4'd1: return (value & mask) != (want & mask);
      4'd2: return value == served_since_reset;
      default: return (value & mask) == (want & mask);
    endcase
  endfunction

  // ACCEPTS
  task automatic issue_accept(input logic [31:0] flags, input int offset, input bit late);
    int kind;
    bit guaranteed;
    int in_flight;
    kind = int'(flags[13:12]);
    guaranteed = flags[16];
    if (late && kind == OPTIONAL) begin
      skipped_total++;
      skipped_since_reset++;
      return;
    end
    if (late && kind == SERVE)
      fail($sformatf("schedule reached the accept of bcid %h late", flags[11:0]));
    if (l0_busy && kind == OPTIONAL) begin
      in_flight = served_since_reset - trailers_since_reset;
      if (guaranteed && run_bit && core_cycle + 1 - last_served_cycle >= 160 && in_flight <= 3
          && !domain_reset_active)
        fail($sformatf("l0_busy high for bcid %h with %0d events in flight, %0d cycles after the last served accept",
                       flags[11:0], in_flight, core_cycle + 1 - last_served_cycle));
      skipped_total++;
      skipped_since_reset++;
      return;
    end
    l0_accept = 1'b1;
    l0_bcid = flags[11:0];
    accept_pending = 1'b1;
    accept_kind = kind;
    accept_offset = offset;
    accept_measure = flags[17];
    @(core_drive);
    l0_accept = 1'b0;
  endtask

  // RESETS
  task automatic pulse_core_reset(input int cycles, input logic [11:0] bcid);
    logic [31:0] status;
    core_rst_n = 1'b0;
    core_fall_cycle = core_cycle;
    run_bit = 1'b0;
    run_clear_from = core_cycle + 5;
    cut_mode = 1'b1;
    skipped_since_reset = 0;
    served_since_reset = 0;
    trailers_since_reset = 0;
    first_event_since_reset = event_tail;
    for (int i = event_head; i < event_tail; i++)
      event_measure[i] = 1'b0;
    ro_quiet_from = ro_cycle + 4;
    ro_quiet_until = 32'h7FFF_FFFF;
    repeat (cycles) @(core_drive);

    // first cycle after reset: a register read and an accept
    core_rst_n = 1'b1;
    core_rise_cycle = core_cycle;
    ro_quiet_until = ro_cycle + 3;
    l0_accept = 1'b1;
    l0_bcid = bcid;
    accept_pending = 1'b1;
    accept_kind = IGNORE;
    drop_accept_after_reset = 1'b1;
    register_read(STATUS, status);
    if (status !== 32'h5)
      fail($sformatf("STATUS %h in the first access after core reset, expected 00000005", status));
  endtask

  // l0_accept is dropped one cycle after the reset ends, inside the register read.
  always @(core_drive)
    if (drop_accept_after_reset && core_cycle == core_rise_cycle + 1) begin
      l0_accept = 1'b0;
      drop_accept_after_reset = 1'b0;
    end

  // The pulses run beside the interpreter. Their lengths are passed in variables of
  // their own because a forked call reads its arguments only when it starts.
  task automatic pulse_rx_reset();
    rx_rst_n = 1'b0;
    domain_reset_active = 1'b1;
    domain_reset_from = core_cycle + 6;
    repeat (rx_reset_cycles) @(posedge rx_clk);
    #(RX_DRIVE_LAG);
    rx_rst_n = 1'b1;
    domain_reset_active = 1'b0;
  endtask

  task automatic pulse_ro_reset();
    ro_rst_n = 1'b0;
    domain_reset_active = 1'b1;
    domain_reset_from = core_cycle + 6;
    cut_mode = 1'b1;
    ro_quiet_from = ro_cycle + 4;
    ro_quiet_until = 32'h7FFF_FFFF;
    repeat (ro_reset_cycles) @(posedge ro_clk);
    #(DRIVE_LAG);
    ro_rst_n = 1'b1;
    ro_mode = 1;
    ro_ready = 1'b1;
    ro_quiet_until = ro_cycle + 2;
    domain_reset_active = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    wait (setup_done);
    fork
      wait (newest >= watchdog_crossing);
      #(4.0 * core_period * watchdog_crossing);
    join_any
    fail($sformatf("watchdog at crossing %0d: %0d events still expected", newest, event_tail - event_head));
    finish_run();
  end

  // ACTION INTERPRETER
  initial begin
    bit ended;
    wait (setup_done);
    wait (core_rst_n);
    @(core_drive);
    ended = 1'b0;
    for (int i = 0; i < action_count; i++) begin
      int anchor;
      logic [7:0] code;
      int delay;
      logic [31:0] arg0;
      logic [31:0] arg1;
      logic [31:0] arg2;
      logic [31:0] value;
      bit late;

      anchor = actions[ACTION_WORDS * i];
      code = actions[ACTION_WORDS * i + 1][7:0];
      delay = actions[ACTION_WORDS * i + 2];
      arg0 = actions[ACTION_WORDS * i + 3];
      arg1 = actions[ACTION_WORDS * i + 4];
      arg2 = actions[ACTION_WORDS * i + 5];
      if (code >= INJECT)
        continue;

      // The window is found by crossing ID within two crossings, so an accept one
      // crossing past its anchor still hits its window. Later ones are skipped.
      late = newest > anchor + 1;
      while (newest < anchor)
        @(core_drive);
      repeat (delay) @(core_drive);

      case (code)
        WRITE:
          register_write(arg0[15:0], arg1);
        READ: begin
          register_read(arg0[15:0], value);
          if (!read_matches(value, arg0[19:16], arg1, arg2))
            fail($sformatf("register %h read %h, expected %h under mask %h (op %0d, action %0d)",
                           arg0[15:0], value, arg2, arg1, arg0[19:16], i));
        end
        POLL: begin
          int limit;
          limit = newest + int'(arg0[31:20]);
          do
            register_read(arg0[15:0], value);
          while (!read_matches(value, arg0[19:16], arg1, arg2) && newest < limit);
          if (!read_matches(value, arg0[19:16], arg1, arg2))
            fail($sformatf("register %h still %h after %0d crossings, waiting for %s%h under mask %h",
                           arg0[15:0], value, arg0[31:20], arg0[19:16] == 1 ? "other than " : "",
                           arg2, arg1));
        end
        CONFIGURE: begin
          if (int'(arg0) >= config_sets)
            fail($sformatf("configuration set %0d missing", arg0));
          else
            for (int j = config_start[arg0]; config_words[j] < 32'hFFFF_FFFE; j += 2)
              register_write(config_words[j][15:0], config_words[j + 1]);
        end
        ACCEPT:
          issue_accept(arg0, int'(arg1), late);
        READ_AT_ACCEPT: begin
          // STATUS read with an accept sampled one edge after the request:
          // the read shows the accept (arg2[15:0]) or does not (arg2[31:16]).
          fork
            register_read(STATUS, value);
            begin
              @(core_drive);
              issue_accept(arg0, int'(arg1), late);
            end
          join
          if (value !== {16'h0, arg2[15:0]} && value !== {16'h0, arg2[31:16]})
            fail($sformatf("STATUS %h with an accept one edge after the request, expected %h or %h",
                           value, arg2[15:0], arg2[31:16]));
        end
        CHECK_BUSY: begin
          @(core_sample);
          if (l0_busy !== arg0[0])
            fail($sformatf("l0_busy %b at crossing %0d, expected %b", l0_busy, newest, arg0[0]));
          @(core_drive);
        end
        CORE_RESET:
          pulse_core_reset(int'(arg0), arg1[11:0]);
        RX_RESET: begin
          rx_reset_cycles = int'(arg0);
          fork
            pulse_rx_reset();
          join_none
        end
        RO_RESET: begin
          ro_reset_cycles = int'(arg0);
          fork
            pulse_ro_reset();
          join_none
        end
        RO_READY:
          ro_mode = int'(arg0);
        DRAIN:
          wait (event_head == event_tail);
        END: begin
          ended = 1'b1;
          if (measured_count >= 2)
            $display("FIGURE event_cycles %0d",
                     (measured_last - measured_first + (measured_count - 1) / 2) / (measured_count - 1));
          else if (test_name == "workload")
            fail("too few back-to-back events to measure event_cycles");
          if (event_head != event_tail)
            fail($sformatf("%0d events not received", event_tail - event_head));
        end
        default:
          fail($sformatf("unknown action code %h", code));
      endcase
      if (code == DRAIN)
        @(core_drive);
      if (ended)
        break;
    end
    if (!ended)
      fail("actions ended without END");
    finish_run();
  end

endmodule
