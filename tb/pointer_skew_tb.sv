`timescale 1ns/1ps

module pointer_skew_tb;

  localparam real CORE_PERIOD = 12.5;
  localparam real RX_PERIOD = 25.0;
  localparam real RO_PERIOD = 20.0;
  localparam real RX_LEAD = 0.3;          // rx edges come this long before a core edge
  localparam real RO_PHASE = 7.3;
  localparam real DRIVE_LAG = 1.0;
  localparam real RX_DRIVE_LAG = 2.0;
  localparam real POINTER_DELAY = 0.6;

  localparam logic [15:0] ERRORS = 16'h0002;
  localparam logic [31:0] ERRORS_ALL = 32'h001F_FFFF;

  localparam int RELEASES = 4;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 40;      // core cycles from release to the first checked write
  localparam int CHECK_CYCLES = 60;
  localparam int MAX_REPORTS = 20;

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
  logic ro_ready = 1'b1;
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

  // CASE
  // late: link 3's Gray write pointer reaches the core 0.6 ns after the
  // others, and link 3 is framed two crossings late (skew -2, no skew bit).
  // early: the other four pointers are late, and link 3 is framed three
  // crossings early (skew +3, written three slots ahead of link 0).
  string case_name = "late";
  int link_shift [5] = '{0, 0, 0, 0, 0};  // crossing ID less the crossing on the wires
  int expected_slot_step = 0;             // link 3's slot less link 0's
  bit check_errors = 1'b0;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    if (case_name == "late") begin
      link_shift[3] = -2;
      expected_slot_step = -2;
      check_errors = 1'b1;
    end else if (case_name == "early") begin
      link_shift[3] = 3;
      expected_slot_step = 3;
    end else begin
      $display("POINTERSKEW FAIL: unknown case %s", case_name);
      $finish;
    end
  end

  // POINTER DELAY
  // The delayed copy is taken from a link whose own pointer is not forced.
  // The five write pointers are one value, since the links share rx_clk and
  // rx_rst.
  logic [2:0] gray_late_3;
  logic [2:0] gray_late_others;

  always @(dut.u_rx0.write_gray)
    gray_late_3 <= #(POINTER_DELAY) dut.u_rx0.write_gray;

  always @(dut.u_rx3.write_gray)
    gray_late_others <= #(POINTER_DELAY) dut.u_rx3.write_gray;

  initial begin
    #0.1;
    if (case_name == "late") begin
      force dut.u_rx3.write_gray = gray_late_3;
    end else begin
      force dut.u_rx0.write_gray = gray_late_others;
      force dut.u_rx1.write_gray = gray_late_others;
      force dut.u_rx2.write_gray = gray_late_others;
      force dut.u_rx4.write_gray = gray_late_others;
    end
  end

  // CLOCKS
  initial forever begin
    #(CORE_PERIOD / 2) core_clk = 1'b1;
    #(CORE_PERIOD / 2) core_clk = 1'b0;
  end

  initial begin
    #(CORE_PERIOD / 2 - RX_LEAD);
    forever begin
      rx_clk = 1'b1;
      #(RX_PERIOD / 2) rx_clk = 1'b0;
      #(RX_PERIOD / 2);
    end
  end

  initial begin
    #(RO_PHASE);
    forever begin
      #(RO_PERIOD / 2) ro_clk = 1'b1;
      #(RO_PERIOD / 2) ro_clk = 1'b0;
    end
  end

  // LINKS
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;
  int crossing = 0;

  function automatic logic [63:0] link_word(int link, int id);
    logic [63:0] word;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    word = random_state;
    word[62:60] = 3'(id);
    word[63] = 1'b0;
    word[63] = !(^word);                  // odd parity over the word
    return word;
  endfunction

  initial begin
    #(CORE_PERIOD / 2 - RX_LEAD);
    forever begin
      #(RX_DRIVE_LAG);
      crossing++;
      for (int n = 0; n < 5; n++) begin
        rx_data[64*n +: 64] = link_word(n, crossing + link_shift[n]);
        rx_valid[n] = 1'b1;
      end
      #(RX_PERIOD - RX_DRIVE_LAG);
    end
  end

  // SLOT CHECK
  // Link 0 and link 3 write the low halves of one entry at the same edge.
  int error_count = 0;
  bit checking = 1'b0;
  int writes_checked = 0;
  int slot_mismatches = 0;
  int release_index = 0;

  function automatic void report(string message);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $display("POINTERSKEW FAIL at %0.3f ns (release %0d): %s", $realtime, release_index, message);
  endfunction

  always @(negedge core_clk) begin
    if (checking && dut.hist_we0[0] && dut.hist_we0[3] && !dut.hist_addr0[0]) begin
      logic [6:0] step;
      step = dut.hist_addr0[31:25] - dut.hist_addr0[7:1];
      writes_checked++;
      if (step !== 7'(expected_slot_step)) begin
        slot_mismatches++;
        report($sformatf("link 3 written at slot %0d, link 0 at %0d: step %0d, expected %0d",
                         dut.hist_addr0[31:25], dut.hist_addr0[7:1], $signed(step), expected_slot_step));
      end
    end
  end

  // REGISTER PORT
  task automatic register_access(input logic we, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata);
    int waited;
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!cfg_ack && waited < 16);
    if (!cfg_ack)
      report($sformatf("no cfg_ack for an access to %h", address));
    rdata = cfg_rdata;
    #(DRIVE_LAG);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (cfg_ack && waited < 16);
    #(DRIVE_LAG);
  endtask

  // SEQUENCE
  // Each core reset is released one core edge later, against the rx edges,
  // than the one before, so the releases fall on both core edges of an rx
  // cycle.
  initial begin
    logic [31:0] value;
    int mismatches_before;

    repeat (20) @(posedge core_clk);
    #(DRIVE_LAG);
    rx_rst_n = 1'b1;
    ro_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);

    for (release_index = 0; release_index < RELEASES; release_index++) begin
      core_rst_n = 1'b0;
      checking = 1'b0;
      @(posedge rx_clk);
      repeat (RESET_CYCLES + release_index) @(posedge core_clk);
      #(DRIVE_LAG);
      core_rst_n = 1'b1;

      repeat (SETTLE_CYCLES) @(posedge core_clk);
      #(DRIVE_LAG);
      checking = 1'b1;
      mismatches_before = slot_mismatches;
      register_access(1'b1, ERRORS, ERRORS_ALL, value);
      repeat (CHECK_CYCLES) @(posedge core_clk);
      #(DRIVE_LAG);
      register_access(1'b0, ERRORS, 32'h0, value);
      if (check_errors && value !== 32'h0)
        report($sformatf("ERRORS %h after clearing, expected 00000000", value));
      checking = 1'b0;
      $display("POINTERSKEW release %0d: ERRORS %h, %0d slot mismatches", release_index, value,
               slot_mismatches - mismatches_before);
    end

    $display("POINTERSKEW SUMMARY %s: %0d releases, %0d writes checked, %0d mismatches, end %0.3f ns",
             case_name, RELEASES, writes_checked, error_count, $realtime);
    if (error_count == 0 && writes_checked >= RELEASES * CHECK_CYCLES / 4)
      $display("POINTERSKEW PASS");
    else
      $display("POINTERSKEW FAIL: %0d mismatches, %0d writes checked", error_count, writes_checked);
    $finish;
  end

endmodule
