// Reads the event window from the ring, correlates it with the template and fills both queues.
module correlation #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   accept_count,
  input  logic [6:0]   win_slot,
  input  logic [2:0]   win_id,
  input  logic [63:0]  evt_header,
  input  logic         event_gap,
  input  logic [299:0] pedestals,
  input  logic [47:0]  taps,
  output logic [2:0]   done_count,
  output logic [4:0]   hist_en1,
  output logic [39:0]  hist_addr1,
  input  logic [159:0] hist_dout1,
  output logic         derand_en0,
  output logic         derand_we0,
  output logic [8:0]   derand_addr0,
  output logic [31:0]  derand_din0,
  output logic         rocopy_en0,
  output logic         rocopy_we0,
  output logic [8:0]   rocopy_addr0,
  output logic [31:0]  rocopy_din0
);

  localparam int CROSSINGS = W + 3;
  localparam int SAMPLES = 25 * CROSSINGS;
  localparam int READS = 2 * CROSSINGS;
  localparam int STEPS = (25 * W + 1) / 2;
  localparam int ROCOPY_WORDS = (3 * SAMPLES + 7) / 8;
  localparam int FLAT = 102;              // samples, four crossings and two spare
  localparam int FILE_ROWS = W - 1;       // crossings 4 to W + 2

  // The sum of four products of 12 x 13 bits with rounding fits 26 bits
  // signed, and (acc + 512) >>> 10 then lies within -32760 to 32760, so the
  // clamp to 16 bits can never act and is left out.
  localparam int ACC = 26;
  localparam logic [ACC-1:0] SIGN_CONSTANT = ACC'(512 - 4 * 8192 * 1365);

  // EVENT CONTROL
  logic       running;
  logic       start;
  logic [1:0] slot;                       // event number mod 4
  logic       derand_finished;
  logic       rocopy_finished;
  logic       running_next;

  assign start = !running && accept_count != done_count;

  always_comb begin
    running_next = running;
    if (start) begin
      running_next = 1'b1;
    end else if (derand_finished && rocopy_finished) begin
      running_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done_count <= '0;
    end else begin
      running <= running_next;
      if (running && !running_next) begin
        done_count <= done_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= evt_header[17:16];
    end
  end

  // WINDOW READ
  // All five links of one crossing sit at the same slot, so one address
  // serves the five SRAMs. Address 2s + 1 follows 2s, so the address simply
  // counts up through the window.
  logic       read_enable;
  logic [7:0] read_address;
  logic [4:0] read_count;
  logic       read_in_macro;              // the macro reads at this edge
  logic       data_ready;                 // dout_register holds a window word

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      read_count <= '0;
      read_in_macro <= 1'b0;
      data_ready <= 1'b0;
    end else begin
      read_in_macro <= read_enable;
      data_ready <= read_in_macro;
      if (start) begin
        read_enable <= 1'b1;
        read_count <= 5'd1;
      end else if (read_enable && read_count == 5'(READS)) begin
        read_enable <= 1'b0;
      end else if (read_enable) begin
        read_count <= read_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_address <= {win_slot, 1'b0};
    end else if (read_enable) begin
      read_address <= read_address + 8'd1;
    end
  end

  assign hist_en1 = {5{read_enable}};
  assign hist_addr1 = {5{read_address}};

  logic [159:0] dout_register;

  always_ff @(posedge clk) begin
    dout_register <= hist_dout1;
  end

  // WINDOW CHECKS
  logic [4:0] fill_count;                 // window words taken from dout_register
  logic [3:0] fill_crossing;
  logic       fill_high;
  logic [2:0] expected_id;
  logic [4:0] parity_low;
  logic       id_mismatch;
  logic       parity_error;
  logic       gap_seen;
  logic       checks_done;

  assign fill_crossing = fill_count[4:1];
  assign fill_high = fill_count[0];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fill_count <= '0;
      expected_id <= win_id;
      id_mismatch <= 1'b0;
      parity_error <= 1'b0;
      gap_seen <= 1'b0;
      checks_done <= 1'b0;
    end else if (data_ready) begin
      fill_count <= fill_count + 5'd1;
      for (int n = 0; n < 5; n++) begin
        if (!fill_high) begin
          parity_low[n] <= ^dout_register[32*n +: 32];
        end else begin
          if (!(parity_low[n] ^ (^dout_register[32*n +: 32]))) begin
            parity_error <= 1'b1;
          end
          if (dout_register[32*n+28 +: 3] != expected_id) begin
            id_mismatch <= 1'b1;
          end
        end
      end
      if (fill_high) begin
        expected_id <= expected_id + 3'd1;
      end
      if (fill_count == 5'(READS - 1)) begin
        gap_seen <= event_gap;
        checks_done <= 1'b1;
      end
    end
  end

  // WINDOW BUFFER
  // Crossings 0 to 3 go straight into the flat region that feeds the
  // multipliers. Later crossings wait in the row file and are copied into the
  // flat region as it drains. Sample (r, c) of a crossing is at 5r + c, and
  // flat holds the window samples in the order 25j + 5r + c, oldest first.
  logic [11:0] flat [FLAT];
  logic [11:0] file_sample [FILE_ROWS][25];
  logic [6:0]  flat_count;                // valid samples in flat
  logic        primed;                    // crossings 0 to 3 are in flat
  logic [3:0]  file_filled;               // complete rows in the row file
  logic [3:0]  load_index;                // next row file entry for flat
  logic [6:0]  step_count;
  logic        step;                      // flat shifts by two samples at this edge
  logic        load;                      // a row file entry lands in flat at this edge
  logic [11:0] load_sample [25];

  // Row select
  always_comb begin
    for (int k = 0; k < 25; k++) begin
      load_sample[k] = '0;
      for (int e = 0; e < FILE_ROWS; e++) begin
        if (load_index == 4'(e)) begin
          load_sample[k] = file_sample[e][k];
        end
      end
    end
  end

  // Shift, refill and fill
  always_ff @(posedge clk) begin
    if (step) begin
      for (int i = 0; i < FLAT - 2; i++) begin
        flat[i] <= flat[i + 2];
      end
      if (load) begin
        for (int k = 0; k < 25; k++) begin
          if (flat_count[0]) begin
            flat[77 + k] <= load_sample[k];
          end else begin
            flat[76 + k] <= load_sample[k];
          end
        end
      end
    end else if (data_ready && fill_crossing < 4'd4) begin
      for (int j = 0; j < 4; j++) begin
        if (fill_crossing == 4'(j)) begin
          for (int r = 0; r < 5; r++) begin
            if (!fill_high) begin
              flat[25*j + 5*r][11:0] <= dout_register[32*r +: 12];
              flat[25*j + 5*r + 1][11:0] <= dout_register[32*r+12 +: 12];
              flat[25*j + 5*r + 2][7:0] <= dout_register[32*r+24 +: 8];
            end else begin
              flat[25*j + 5*r + 2][11:8] <= dout_register[32*r +: 4];
              flat[25*j + 5*r + 3][11:0] <= dout_register[32*r+4 +: 12];
              flat[25*j + 5*r + 4][11:0] <= dout_register[32*r+16 +: 12];
            end
          end
        end
      end
    end
  end

  // Row file fill
  always_ff @(posedge clk) begin
    if (data_ready && fill_crossing >= 4'd4) begin
      for (int e = 0; e < FILE_ROWS; e++) begin
        if (fill_crossing == 4'(e + 4)) begin
          for (int r = 0; r < 5; r++) begin
            if (!fill_high) begin
              file_sample[e][5*r][11:0] <= dout_register[32*r +: 12];
              file_sample[e][5*r + 1][11:0] <= dout_register[32*r+12 +: 12];
              file_sample[e][5*r + 2][7:0] <= dout_register[32*r+24 +: 8];
            end else begin
              file_sample[e][5*r + 2][11:8] <= dout_register[32*r +: 4];
              file_sample[e][5*r + 3][11:0] <= dout_register[32*r+4 +: 12];
              file_sample[e][5*r + 4][11:0] <= dout_register[32*r+16 +: 12];
            end
          end
        end
      end
    end
  end

  // Step and load are registered from the next state, so that their fanout
  // into the flat region starts at a flop. One step consumes two samples, and
  // flat is refilled when two steps' worth is left, so a row always lands at
  // 76 or 77.
  logic       flat_fill_done;
  logic       file_fill_done;
  logic [6:0] flat_count_next;
  logic       primed_next;
  logic [3:0] file_filled_next;
  logic [3:0] load_index_next;
  logic [6:0] step_count_next;
  logic       load_ready_next;
  logic       step_next;

  assign flat_fill_done = data_ready && fill_high && fill_crossing < 4'd4;
  assign file_fill_done = data_ready && fill_high && fill_crossing >= 4'd4;

  always_comb begin
    flat_count_next = flat_count;
    primed_next = primed;
    file_filled_next = file_filled;
    load_index_next = load_index;
    step_count_next = step_count;
    if (start) begin
      flat_count_next = '0;
      primed_next = 1'b0;
      file_filled_next = '0;
      load_index_next = '0;
      step_count_next = '0;
    end else begin
      if (step) begin
        flat_count_next = load ? flat_count + 7'd23 : flat_count - 7'd2;
        step_count_next = step_count + 7'd1;
      end else if (flat_fill_done) begin
        flat_count_next = flat_count + 7'd25;
        primed_next = fill_crossing == 4'd3;
      end
      if (load) begin
        load_index_next = load_index + 4'd1;
      end
      if (file_fill_done) begin
        file_filled_next = file_filled + 4'd1;
      end
    end

    load_ready_next = load_index_next < file_filled_next;
    step_next = running_next && primed_next && step_count_next != 7'(STEPS)
             && (flat_count_next >= 7'd80 || load_ready_next || load_index_next == 4'(FILE_ROWS));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flat_count <= '0;
      primed <= 1'b0;
      file_filled <= '0;
      load_index <= '0;
      step_count <= '0;
      step <= 1'b0;
      load <= 1'b0;
    end else begin
      flat_count <= flat_count_next;
      primed <= primed_next;
      file_filled <= file_filled_next;
      load_index <= load_index_next;
      step_count <= step_count_next;
      step <= step_next;
      load <= step_next && flat_count_next < 7'd80 && load_ready_next;
    end
  end

  // PEDESTALS
  // Each lane's crystal advances by two, modulo 25, as a one-hot rotation, so
  // the pedestal select is a flat AND-OR rather than a chain of compares.
  logic [24:0] crystal_a;
  logic [24:0] crystal_b;
  logic [24:0] crystal_a_next;
  logic [24:0] crystal_b_next;
  logic [11:0] pedestal_a;
  logic [11:0] pedestal_b;
  logic [11:0] pedestal_a_next;
  logic [11:0] pedestal_b_next;

  always_comb begin
    crystal_a_next = {crystal_a[22:0], crystal_a[24:23]};
    crystal_b_next = {crystal_b[22:0], crystal_b[24:23]};
    pedestal_a_next = '0;
    pedestal_b_next = '0;
    for (int x = 0; x < 25; x++) begin
      pedestal_a_next = pedestal_a_next | ({12{crystal_a_next[x]}} & pedestals[12*x +: 12]);
      pedestal_b_next = pedestal_b_next | ({12{crystal_b_next[x]}} & pedestals[12*x +: 12]);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      crystal_a <= 25'd1;
      crystal_b <= 25'd2;
      pedestal_a <= pedestals[11:0];
      pedestal_b <= pedestals[23:12];
    end else if (step) begin
      crystal_a <= crystal_a_next;
      crystal_b <= crystal_b_next;
      pedestal_a <= pedestal_a_next;
      pedestal_b <= pedestal_b_next;
    end
  end

  // TAP RECODING
  // Radix-4 Booth digits of each tap. A negated row is the one's complement
  // of its multiple, and the missing one is placed in a free low bit of the
  // next row of the same tap. The last row's ones, the sign-extension terms
  // and the rounding 512 make up a constant row. SIGN_CONSTANT has bits 10 to
  // 14 clear, so the count of last-row ones is simply ORed in at bit 10.
  // Taps are quasi-static, so these registers only settle after a write.
  logic [5:0]     digit_one [4];
  logic [5:0]     digit_two [4];
  logic [5:0]     digit_negative [4];
  logic [5:0]     digit_one_next [4];
  logic [5:0]     digit_two_next [4];
  logic [5:0]     digit_negative_next [4];
  logic [ACC-1:0] constant_row;
  logic [2:0]     last_row_ones;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 6; i++) begin
        logic high;
        logic middle;
        logic low;
        high = taps[12*t + 2*i + 1];
        middle = taps[12*t + 2*i];
        low = (i == 0) ? 1'b0 : taps[12*t + 2*i - 1];
        digit_one_next[t][i] = middle ^ low;
        digit_two_next[t][i] = (high && !middle && !low) || (!high && middle && low);
        digit_negative_next[t][i] = high && !(middle && low);
      end
    end
    last_row_ones = 3'(digit_negative[0][5]) + 3'(digit_negative[1][5])
                  + 3'(digit_negative[2][5]) + 3'(digit_negative[3][5]);
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      digit_one[t] <= digit_one_next[t];
      digit_two[t] <= digit_two_next[t];
      digit_negative[t] <= digit_negative_next[t];
    end
    constant_row <= SIGN_CONSTANT | (ACC'(last_row_ones) << 10);
  end

  // CORRELATION PIPELINE
  // Adders are mapped as ripple carries, so no stage carries through more than
  // seven bits. Stages 0 and 1 subtract the pedestal in two halves, stage 2
  // forms the 24 partial products of a lane and compresses them to six rows,
  // stage 3 to two rows, and stages 4 to 7 add the two rows seven bits at a
  // time, the last of them into the queue word.
  logic [6:0]     low_difference [2][4];  // stage 0
  logic [3:0]     low_borrow [2];
  logic [4:0]     high_sample [2][4];
  logic [4:0]     high_pedestal [2];
  logic [12:0]    difference [2][4];      // stage 1
  logic [ACC-1:0] compressed [2][6];      // stage 2
  logic [ACC-1:0] sum_rows [2][2];        // stage 3
  logic           carry_7 [2];            // stage 4
  logic [18:0]    rows_from_7 [2][2];
  logic           carry_14 [2];           // stage 5
  logic [3:0]     sum_13_10 [2];
  logic [11:0]    rows_from_14 [2][2];
  logic           carry_21 [2];           // stage 6
  logic [10:0]    sum_20_10 [2];
  logic [4:0]     rows_from_21 [2][2];
  logic [6:0]     stage_valid;
  logic [6:0]     stage_zero_b;           // odd 25W: the last word has no upper half

  // Pedestal subtraction
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      logic [7:0] low_a;
      logic [7:0] low_b;
      low_a = {1'b0, flat[25*t][6:0]} - {1'b0, pedestal_a[6:0]};
      low_b = {1'b0, flat[25*t + 1][6:0]} - {1'b0, pedestal_b[6:0]};
      low_difference[0][t] <= low_a[6:0];
      low_difference[1][t] <= low_b[6:0];
      low_borrow[0][t] <= low_a[7];
      low_borrow[1][t] <= low_b[7];
      high_sample[0][t] <= flat[25*t][11:7];
      high_sample[1][t] <= flat[25*t + 1][11:7];
    end
    high_pedestal[0] <= pedestal_a[11:7];
    high_pedestal[1] <= pedestal_b[11:7];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int t = 0; t < 4; t++) begin
        difference[lane][t][6:0] <= low_difference[lane][t];
        difference[lane][t][12:7] <= {1'b0, high_sample[lane][t]} - {1'b0, high_pedestal[lane]} - 6'(low_borrow[lane][t]);
      end
    end
  end

  function automatic logic [ACC-1:0] csa_sum(logic [ACC-1:0] a, logic [ACC-1:0] b, logic [ACC-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [ACC-1:0] csa_carry(logic [ACC-1:0] a, logic [ACC-1:0] b, logic [ACC-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [ACC-1:0] level0 [2][25];
  logic [ACC-1:0] level1 [2][17];
  logic [ACC-1:0] level2 [2][12];
  logic [ACC-1:0] level3 [2][8];
  logic [ACC-1:0] level4 [2][6];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      // Partial products
      for (int t = 0; t < 4; t++) begin
        for (int i = 0; i < 6; i++) begin
          logic [13:0] magnitude;
          logic [13:0] product;
          magnitude = ({14{digit_one[t][i]}} & {difference[lane][t][12], difference[lane][t]})
                    | ({14{digit_two[t][i]}} & {difference[lane][t], 1'b0});
          product = magnitude ^ {14{digit_negative[t][i]}};
          level0[lane][6*t + i] = ACC'({~product[13], product[12:0]}) << (2 * i);
          if (i > 0) begin
            level0[lane][6*t + i][2*i - 2] = digit_negative[t][i - 1];
          end
        end
      end
      level0[lane][24] = constant_row;

      // Compression
      for (int g = 0; g < 8; g++) begin
        level1[lane][2*g] = csa_sum(level0[lane][3*g], level0[lane][3*g + 1], level0[lane][3*g + 2]);
        level1[lane][2*g + 1] = csa_carry(level0[lane][3*g], level0[lane][3*g + 1], level0[lane][3*g + 2]);
      end
      level1[lane][16] = level0[lane][24];
      for (int g = 0; g < 5; g++) begin
        level2[lane][2*g] = csa_sum(level1[lane][3*g], level1[lane][3*g + 1], level1[lane][3*g + 2]);
        level2[lane][2*g + 1] = csa_carry(level1[lane][3*g], level1[lane][3*g + 1], level1[lane][3*g + 2]);
      end
      level2[lane][10] = level1[lane][15];
      level2[lane][11] = level1[lane][16];
      for (int g = 0; g < 4; g++) begin
        level3[lane][2*g] = csa_sum(level2[lane][3*g], level2[lane][3*g + 1], level2[lane][3*g + 2]);
        level3[lane][2*g + 1] = csa_carry(level2[lane][3*g], level2[lane][3*g + 1], level2[lane][3*g + 2]);
      end
      for (int g = 0; g < 2; g++) begin
        level4[lane][2*g] = csa_sum(level3[lane][3*g], level3[lane][3*g + 1], level3[lane][3*g + 2]);
        level4[lane][2*g + 1] = csa_carry(level3[lane][3*g], level3[lane][3*g + 1], level3[lane][3*g + 2]);
      end
      level4[lane][4] = level3[lane][6];
      level4[lane][5] = level3[lane][7];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int row = 0; row < 6; row++) begin
        compressed[lane][row] <= level4[lane][row];
      end
    end
  end

  logic [ACC-1:0] level5 [2][4];
  logic [ACC-1:0] level6 [2][3];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      level5[lane][0] = csa_sum(compressed[lane][0], compressed[lane][1], compressed[lane][2]);
      level5[lane][1] = csa_carry(compressed[lane][0], compressed[lane][1], compressed[lane][2]);
      level5[lane][2] = csa_sum(compressed[lane][3], compressed[lane][4], compressed[lane][5]);
      level5[lane][3] = csa_carry(compressed[lane][3], compressed[lane][4], compressed[lane][5]);
      level6[lane][0] = csa_sum(level5[lane][0], level5[lane][1], level5[lane][2]);
      level6[lane][1] = csa_carry(level5[lane][0], level5[lane][1], level5[lane][2]);
      level6[lane][2] = level5[lane][3];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      sum_rows[lane][0] <= csa_sum(level6[lane][0], level6[lane][1], level6[lane][2]);
      sum_rows[lane][1] <= csa_carry(level6[lane][0], level6[lane][1], level6[lane][2]);
    end
  end

  // Final add. Bits 9:0 only round, so only their carry is kept.
  logic [15:0] partial_sum [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [7:0] part_4;                 // bits 9:7 only pass their carry on
      logic [7:0] part_5;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [7:0] part_6;
      part_4 = {1'b0, sum_rows[lane][0][6:0]} + {1'b0, sum_rows[lane][1][6:0]};
      carry_7[lane] <= part_4[7];
      rows_from_7[lane][0] <= sum_rows[lane][0][25:7];
      rows_from_7[lane][1] <= sum_rows[lane][1][25:7];

      part_5 = {1'b0, rows_from_7[lane][0][6:0]} + {1'b0, rows_from_7[lane][1][6:0]} + 8'(carry_7[lane]);
      carry_14[lane] <= part_5[7];
      sum_13_10[lane] <= part_5[6:3];
      rows_from_14[lane][0] <= rows_from_7[lane][0][18:7];
      rows_from_14[lane][1] <= rows_from_7[lane][1][18:7];

      part_6 = {1'b0, rows_from_14[lane][0][6:0]} + {1'b0, rows_from_14[lane][1][6:0]} + 8'(carry_14[lane]);
      carry_21[lane] <= part_6[7];
      sum_20_10[lane] <= {part_6[6:0], sum_13_10[lane]};
      rows_from_21[lane][0] <= rows_from_14[lane][0][11:7];
      rows_from_21[lane][1] <= rows_from_14[lane][1][11:7];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      partial_sum[lane] = {rows_from_21[lane][0] + rows_from_21[lane][1] + 5'(carry_21[lane]), sum_20_10[lane]};
    end
  end

  // Valid and zero flags
  always_ff @(posedge clk) begin
    if (rst || start) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], step};
    end
  end

  always_ff @(posedge clk) begin
    stage_zero_b <= {stage_zero_b[5:0], (25 * W) % 2 == 1 && step_count == 7'(STEPS - 1)};
  end

  // DERANDOMIZING QUEUE
  logic [6:0] derand_word;                // next partial-sum word
  logic [1:0] header_count;               // header words issued

  always_ff @(posedge clk) begin
    if (rst || start) begin
      derand_en0 <= 1'b0;
      derand_word <= 7'd2;
      header_count <= '0;
      derand_finished <= 1'b0;
    end else if (stage_valid[6]) begin
      derand_en0 <= 1'b1;
      derand_addr0 <= {slot, derand_word};
      derand_din0 <= {stage_zero_b[6] ? 16'd0 : partial_sum[1], partial_sum[0]};
      derand_word <= derand_word + 7'd1;
    end else if (derand_word == 7'(STEPS + 2) && checks_done && header_count != 2'd2) begin
      derand_en0 <= 1'b1;
      derand_addr0 <= {slot, 6'd0, header_count[0]};
      if (header_count == 2'd0) begin
        derand_din0 <= {evt_header[31:3], evt_header[2] | id_mismatch, evt_header[1] | gap_seen, evt_header[0]};
      end else begin
        derand_din0 <= {evt_header[63:60], evt_header[59] | parity_error, evt_header[58:32]};
        derand_finished <= 1'b1;
      end
      header_count <= header_count + 2'd1;
    end else begin
      derand_en0 <= 1'b0;
    end
  end

  assign derand_we0 = derand_en0;

  // READOUT COPY
  // Words are cut from groups of eight samples, three words a group, taking
  // 3, 3 and 2 samples. The group straddles words, so 4 or 8 bits carry over.
  logic [6:0]  rocopy_read;               // words whose samples have been fetched
  logic [1:0]  rocopy_phase;
  logic [8:0]  rocopy_sample;             // window index of the first sample to fetch
  logic [6:0]  rocopy_position;           // where rocopy_sample sits in flat
  logic [1:0]  rocopy_take;
  logic [3:0]  rocopy_end_row;            // crossing and column just past the samples to fetch
  logic [4:0]  rocopy_end_column;
  logic [4:0]  rocopy_end_column_next;
  logic [3:0]  crossings_in_flat;         // crossings that have reached flat
  logic        rocopy_ready;
  logic        rocopy_fetch;
  logic [11:0] fetched [3];
  logic [1:0]  fetched_phase;
  logic        fetched_valid;
  logic [7:0]  carry_bits;
  logic [6:0]  rocopy_word;

  // A fetch waits until the crossing of its last sample has reached flat.
  // Past the end of the window the samples read as zero, so the last group
  // only waits for the whole window.
  assign rocopy_take = rocopy_phase == 2'd2 ? 2'd2 : 2'd3;
  assign rocopy_end_column_next = rocopy_end_column + (rocopy_phase == 2'd1 ? 5'd2 : 5'd3);
  assign rocopy_ready = crossings_in_flat == 4'(CROSSINGS)
                     || rocopy_end_row < crossings_in_flat
                     || (rocopy_end_row == crossings_in_flat && rocopy_end_column == 5'd0);
  assign rocopy_fetch = running && rocopy_read != 7'(ROCOPY_WORDS) && rocopy_ready;

  // Flow control
  always_ff @(posedge clk) begin
    if (rst || start) begin
      crossings_in_flat <= '0;
    end else if (load || flat_fill_done) begin
      crossings_in_flat <= crossings_in_flat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      rocopy_end_row <= '0;
      rocopy_end_column <= 5'd3;
    end else if (rocopy_fetch) begin
      if (rocopy_end_column_next >= 5'd25) begin
        rocopy_end_row <= rocopy_end_row + 4'd1;
        rocopy_end_column <= rocopy_end_column_next - 5'd25;
      end else begin
        rocopy_end_column <= rocopy_end_column_next;
      end
    end
  end

  // Shifter from flat to the samples at rocopy_position, in two pipeline
  // stages: position bits 6:3 pick a window of ten samples, and bits 2:0 the
  // three within it.
  logic [11:0] coarse [5][FLAT];
  logic [11:0] window [10];
  logic [2:0]  window_offset;
  logic [2:0]  window_keep;               // samples inside the window, not padding
  logic [1:0]  window_phase;
  logic        window_valid;
  logic [11:0] fine [4][10];

  always_comb begin
    for (int i = 0; i < FLAT; i++) begin
      coarse[0][i] = flat[i];
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < FLAT; i++) begin
        if (!rocopy_position[6 - s]) begin
          coarse[s + 1][i] = coarse[s][i];
        end else if (i + (64 >> s) < FLAT) begin
          coarse[s + 1][i] = coarse[s][i + (64 >> s)];
        end else begin
          coarse[s + 1][i] = '0;
        end
      end
    end
  end

  // Window stage
  always_ff @(posedge clk) begin
    for (int i = 0; i < 10; i++) begin
      window[i] <= coarse[4][i];
    end
    window_offset <= rocopy_position[2:0];
    for (int i = 0; i < 3; i++) begin
      window_keep[i] <= rocopy_sample + 9'(i) < 9'(SAMPLES);
    end
    window_phase <= rocopy_phase;
  end

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      fine[0][i] = window[i];
    end
    for (int s = 0; s < 3; s++) begin
      for (int i = 0; i < 10; i++) begin
        if (!window_offset[2 - s]) begin
          fine[s + 1][i] = fine[s][i];
        end else if (i + (4 >> s) < 10) begin
          fine[s + 1][i] = fine[s][i + (4 >> s)];
        end else begin
          fine[s + 1][i] = '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      rocopy_read <= '0;
      rocopy_phase <= '0;
      rocopy_sample <= '0;
      rocopy_position <= '0;
      window_valid <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      window_valid <= rocopy_fetch;
      fetched_valid <= window_valid;
      if (rocopy_fetch) begin
        rocopy_read <= rocopy_read + 7'd1;
        rocopy_phase <= rocopy_phase == 2'd2 ? 2'd0 : rocopy_phase + 2'd1;
        rocopy_sample <= rocopy_sample + 9'(rocopy_take);
      end
      rocopy_position <= rocopy_position + (rocopy_fetch ? 7'(rocopy_take) : 7'd0) - (step ? 7'd2 : 7'd0);
    end
  end

  // Sample stage
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      fetched[i] <= window_keep[i] ? fine[3][i] : 12'd0;
    end
    fetched_phase <= window_phase;
  end

  // Packing
  always_ff @(posedge clk) begin
    if (rst || start) begin
      rocopy_en0 <= 1'b0;
      rocopy_word <= '0;
      rocopy_finished <= 1'b0;
    end else if (fetched_valid) begin
      rocopy_en0 <= 1'b1;
      rocopy_addr0 <= {slot, rocopy_word};
      case (fetched_phase)
        2'd0: begin
          rocopy_din0 <= {fetched[2][7:0], fetched[1], fetched[0]};
          carry_bits <= {4'd0, fetched[2][11:8]};
        end
        2'd1: begin
          rocopy_din0 <= {fetched[2][3:0], fetched[1], fetched[0], carry_bits[3:0]};
          carry_bits <= fetched[2][11:4];
        end
        default: begin
          rocopy_din0 <= {fetched[1], fetched[0], carry_bits};
        end
      endcase
      rocopy_word <= rocopy_word + 7'd1;
      if (rocopy_word == 7'(ROCOPY_WORDS - 1)) begin
        rocopy_finished <= 1'b1;
      end
    end else begin
      rocopy_en0 <= 1'b0;
    end
  end

  assign rocopy_we0 = rocopy_en0;

endmodule
