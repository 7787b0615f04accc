`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam int DOMAINS = 3;
  localparam int FLOPS = `CAPTURE_FLOPS;
  localparam int GATES = `CAPTURE_GATES;
  localparam int REPORTED = 5;
  localparam int LISTED = 500;
  localparam real PERIOD = 40.0;
  localparam real SAMPLE_LEAD = 1.0;
  localparam real STEP = 5.0;
  localparam real PULSE = 10.0;

  // DUT PORTS
  logic [DOMAINS-1:0] functional_clock = '0;  // core_clk, rx_clk, ro_clk
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rx_rst_n = 1'b1;
  logic ro_rst_n = 1'b1;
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
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  onyx_clu dut (
    .core_clk(functional_clock[0]),
    .rx_clk(functional_clock[1]),
    .ro_clk(functional_clock[2]),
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

  // PROBES
  // The included file assigns the output of each domain's root mux and
  // defines read_flops, which samples, for flop i in chain order, its output
  // Q and the value its functional inputs select (D, or D and DE for an
  // enable flop), and the enable each clock gate would latch. The flops are
  // read only when sampled, because Icarus rebuilds a wide net on every
  // change of any bit that drives it.
  wire [DOMAINS-1:0] root_clock;

`include "scan_capture_probes.svh"

  int root_edges [DOMAINS];
  logic counting = 1'b0;

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_root
    always @(posedge root_clock[domain]) begin
      if (counting) begin
        root_edges[domain]++;
      end
    end
  end

  // SETTINGS
  int length [CHAINS];
  int start [CHAINS];
  int cycles = 0;
  int unsigned seed = 1;
  int wrong_domain = 0;
  logic [15:0] flop_class [FLOPS];  // [1:0] domain, [2] reset synchronizer, [15:3] gates on the clock path
  string domain_name [DOMAINS] = '{"core_clk", "rx_clk", "ro_clk"};

  // STATE
  int unsigned state;
  logic [FLOPS-1:0] load;
  logic [FLOPS-1:0] expected;
  logic [FLOPS-1:0] unload;
  int unload_domain = -1;
  logic [FLOPS-1:0] held;
  logic [FLOPS-1:0] selected;
  logic [FLOPS-1:0] captured;
  logic [GATES-1:0] open;
  logic [GATES-1:0] closed;

  // RESULTS
  int load_errors [DOMAINS];
  int capture_errors [DOMAINS];
  int unload_errors [DOMAINS];
  int clocked [DOMAINS];
  int changed [DOMAINS];
  int unknown [DOMAINS];
  int domain_flops [DOMAINS];
  int root_errors [DOMAINS];
  int shown;

  function automatic int unsigned next_state(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic random_bit();
    state = next_state(state);
    return state[7];
  endfunction

  function automatic int chain_of(int flop);
    for (int chain = CHAINS - 1; chain >= 0; chain--) begin
      if (flop >= start[chain]) begin
        return chain;
      end
    end
    return -1;
  endfunction

  task automatic show(string what, int domain, int flop, logic seen, logic wanted);
    if (shown < REPORTED) begin
      $display("CAPTURE MISMATCH %s domain %s flop %0d chain %0d position %0d seen %b expected %b",
               what, domain_name[domain], flop, chain_of(flop), flop - start[chain_of(flop)], seen, wanted);
    end
    shown++;
  endtask

  // SHIFT
  // The next load enters while the previous capture leaves. Before edge e,
  // scan_out of a chain of length L shows the flop at position L - e
  // (position 0 takes scan_in), and the bit given at edge e ends at
  // position cycles - e.
  task automatic shift(logic load_valid);
    int position;
    int flop;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycles - edge_count;
        scan_in[chain] = load_valid && position < length[chain] ? load[start[chain] + position] : 1'b0;
      end
      #(PERIOD / 2 - SAMPLE_LEAD);
      if (unload_domain >= 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (edge_count <= length[chain]) begin
            flop = start[chain] + length[chain] - edge_count;
            if (scan_out[chain] !== unload[flop]) begin
              unload_errors[unload_domain]++;
              show("unload", unload_domain, flop, scan_out[chain], unload[flop]);
            end
          end
        end
      end
      #(SAMPLE_LEAD) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
    end
    $display("CAPTURE SHIFT of %0d cycles ends at %0t", cycles, $time);
    $fflush();
  endtask

  // CAPTURE
  // Every clock is low here. The muxes switch only while both of their
  // inputs are low, so no root sees an edge other than the pulse.
  task automatic capture(int domain, int pulsed);
    #(STEP) scan_en = 1'b0;
    #(STEP) scan_mode = 1'b0;
    #(STEP);
    read_flops(held, selected, open);

    for (int flop = 0; flop < FLOPS; flop++) begin
      if (held[flop] !== load[flop]) begin
        load_errors[domain]++;
        show("load", domain, flop, held[flop], load[flop]);
      end
      closed = flop_class[flop][GATES+2:3] & ~open;
      if (flop_class[flop][1:0] != domain) begin
        expected[flop] = held[flop];
      end else if ($isunknown(closed)) begin
        expected[flop] = 1'bx;
      end else if (closed != 0) begin
        expected[flop] = held[flop];
      end else begin
        expected[flop] = selected[flop];
        clocked[domain]++;
      end
      if (flop_class[flop][1:0] == domain) begin
        domain_flops[domain]++;
      end
      if ($isunknown(expected[flop])) begin
        if (unknown[domain] < LISTED) begin
          $display("CAPTURE UNKNOWN domain %s flop %0d", domain_name[domain], flop);
        end
        unknown[domain]++;
      end else if (expected[flop] !== held[flop]) begin
        changed[domain]++;
      end
    end

    for (int index = 0; index < DOMAINS; index++) begin
      root_edges[index] = 0;
    end
    counting = 1'b1;
    functional_clock[pulsed] = 1'b1;
    #(PULSE) functional_clock[pulsed] = 1'b0;
    #(STEP);
    counting = 1'b0;
    read_flops(captured, selected, open);

    for (int index = 0; index < DOMAINS; index++) begin
      if (root_edges[index] != (index == domain)) begin
        root_errors[domain]++;
        $display("CAPTURE MISMATCH root %s took %0d edges in the %s capture",
                 domain_name[index], root_edges[index], domain_name[domain]);
      end
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (captured[flop] !== expected[flop]) begin
        capture_errors[domain]++;
        show("capture", domain, flop, captured[flop], expected[flop]);
      end
    end

    scan_mode = 1'b1;
    #(STEP) scan_en = 1'b1;
    #(STEP);
    unload = expected;
    unload_domain = domain;
  endtask

  initial begin
    string classes;
    int total;
    int failed;
    int given;

    // SETTINGS
    failed = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      given = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("CAPTURE ERROR no +length%0d given", chain);
        failed = 1;
      end
      length[chain] = given;
      start[chain] = total;
      total += given;
      if (given > cycles) begin
        cycles = given;
      end
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("wrong_domain=%d", wrong_domain));
    if (!$value$plusargs("classes=%s", classes)) begin
      $display("CAPTURE ERROR no +classes given");
      failed = 1;
    end
    if (failed || total != FLOPS) begin
      $display("CAPTURE ERROR unusable settings (%0d flops in the chains, %0d probed)", total, FLOPS);
      $finish;
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      flop_class[flop] = 'x;
    end
    $readmemh(classes, flop_class);
    for (int flop = 0; flop < FLOPS; flop++) begin
      if ($isunknown(flop_class[flop]) || flop_class[flop][1:0] >= DOMAINS) begin
        $display("CAPTURE ERROR %s gives no domain for flop %0d", classes, flop);
        $finish;
      end
    end

    // FUNCTIONAL INPUTS
    // Held at pseudo-random values, so the input registers capture known data.
    state = seed * 32'h9E3779B9 + 32'h7F4A7C15;
    for (int index = 0; index < 320; index++) rx_data[index] = random_bit();
    for (int index = 0; index < 5; index++) rx_valid[index] = random_bit();
    for (int index = 0; index < 192; index++) tp_in[index] = random_bit();
    for (int index = 0; index < 12; index++) l0_bcid[index] = random_bit();
    for (int index = 0; index < 16; index++) cfg_addr[index] = random_bit();
    for (int index = 0; index < 32; index++) cfg_wdata[index] = random_bit();
    l0_accept = random_bit();
    cfg_req = random_bit();
    cfg_we = random_bit();
    ro_ready = random_bit();

    // CAPTURES
    // Each domain takes a load of its own. Both stages of every reset
    // synchronizer are loaded with 1 and the reset ports stay high, so no
    // domain is held in reset while it captures; a random load would put
    // half of the captures into reset values. With +wrong_domain the pulse
    // goes to the next domain's clock while the expectation stays with the
    // first.
    for (int domain = 0; domain < DOMAINS; domain++) begin
      load_errors[domain] = 0;
      capture_errors[domain] = 0;
      unload_errors[domain] = 0;
      clocked[domain] = 0;
      changed[domain] = 0;
      unknown[domain] = 0;
      domain_flops[domain] = 0;
      root_errors[domain] = 0;
    end
    for (int domain = 0; domain < DOMAINS; domain++) begin
      state = seed * 32'h9E3779B9 + domain * 32'h85EBCA6B + 1;
      for (int flop = 0; flop < FLOPS; flop++) begin
        load[flop] = random_bit() | flop_class[flop][2];
      end
      shown = 0;
      shift(1'b1);
      capture(domain, wrong_domain ? (domain + 1) % DOMAINS : domain);
    end
    shown = 0;
    shift(1'b0);

    // REPORT
    failed = 0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (load_errors[domain] || capture_errors[domain] || unload_errors[domain] || root_errors[domain]
          || changed[domain] == 0) begin
        failed = 1;
      end
      $display("CAPTURE DOMAIN %s flops %0d clocked %0d changed %0d unknown %0d load_errors %0d capture_errors %0d unload_errors %0d root_errors %0d",
               domain_name[domain], domain_flops[domain], clocked[domain], changed[domain], unknown[domain],
               load_errors[domain], capture_errors[domain], unload_errors[domain], root_errors[domain]);
    end
    $display("CAPTURE %s after %0d shift cycles", failed ? "FAIL" : "PASS", (DOMAINS + 1) * cycles);
    $finish;
  end

endmodule
