`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 8192;
  localparam real PERIOD = 40.0;
  localparam real SAMPLE_LEAD = 1.0;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ro_clk = 1'b0;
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

  // SETTINGS
  int length [CHAINS];
  int extra = 256;
  int unsigned seed = 1;
  int cycles = 0;

  // RESULTS
  logic [MAX_BITS-1:0] pattern [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];
  int first_known [CHAINS];
  int checked [CHAINS];

  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int unsigned state;
    int failed;
    int settings_missing;
    int given;

    settings_missing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      given = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("SCAN ERROR no +length%0d given", chain);
        settings_missing = 1;
      end
      length[chain] = given;
    end
    void'($value$plusargs("extra=%d", extra));
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] + extra > cycles) begin
        cycles = length[chain] + extra;
      end
    end
    if (settings_missing || cycles > MAX_BITS || extra < 32) begin
      $display("SCAN ERROR unusable settings (%0d cycles, extra %0d)", cycles, extra);
      $finish;
    end

    // PATTERNS
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = seed * 32'h9E3779B9 + chain * 32'h85EBCA6B + 1;
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        state = next_state(state);
        pattern[chain][bit_index] = state[7];
      end
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
      first_known[chain] = -1;
      checked[chain] = 0;
    end

    // SHIFT
    // Bit k enters before edge k + 1 and leaves a chain of length L after
    // edge k + L. The first L outputs are the flops' start state.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_count - 1];
      end
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2 - SAMPLE_LEAD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = edge_count;
        end
        if (edge_count >= length[chain]) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== pattern[chain][edge_count - length[chain]]) begin
            mismatches[chain]++;
          end
          if (first_error[chain] < 0 && scan_out[chain] !== pattern[chain][edge_count - length[chain]]) begin
            first_error[chain] = edge_count;
          end
        end
      end
      #(SAMPLE_LEAD) scan_clk = 1'b0;
    end

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] || unknown[chain] || checked[chain] < extra) begin
        failed = 1;
      end
      $display("SCAN CHAIN %0d length %0d checked %0d mismatches %0d unknown %0d first_error %0d first_known %0d",
               chain, length[chain], checked[chain], mismatches[chain], unknown[chain],
               first_error[chain], first_known[chain]);
    end
    if (failed) begin
      $display("SCAN FAIL after %0d shift cycles", cycles);
    end else begin
      $display("SCAN PASS after %0d shift cycles", cycles);
    end
    $finish;
  end

endmodule
