// Writes each crossing of the five links into the history SRAMs, placed by crossing ID.
module ring_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         rx_in_reset,
  input  logic [6:0]   latency,
  input  logic [319:0] buf_word,
  input  logic [4:0]   buf_word_valid,
  input  logic [4:0]   buf_available,
  input  logic [4:0]   buf_overrun,
  output logic         buf_pop,
  output logic         buf_resync,
  output logic [4:0]   hist_en0,
  output logic [4:0]   hist_we0,
  output logic [39:0]  hist_addr0,
  output logic [159:0] hist_din0,
  output logic [6:0]   ref_slot,
  output logic [2:0]   ref_id,
  output logic         ring_contiguous,
  output logic         gap,                // a gap is counted at this edge
  output logic [4:0]   err_overrun,
  output logic [4:0]   err_parity,
  output logic [4:0]   err_id_gap,
  output logic [4:0]   err_skew
);

  // TAKING AN ENTRY
  logic         resync_now;
  logic         resync_before;            // resync_now in the previous cycle
  logic         take;
  logic         entry_pending;            // entry captured, low halves not yet issued
  logic         high_pending;             // low halves issued, high halves next
  logic [319:0] entry_word;
  logic [4:0]   entry_valid;

  assign resync_now = rst || rx_in_reset || (|buf_overrun);
  assign take = !resync_now && (&buf_available) && !entry_pending;
  assign buf_pop = take;
  assign buf_resync = resync_now;

  always_ff @(posedge clk) begin
    if (take) begin
      entry_word <= buf_word;
      entry_valid <= buf_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_pending <= 1'b0;
      high_pending <= 1'b0;
      resync_before <= 1'b1;
    end else begin
      entry_pending <= take;
      high_pending <= entry_pending;
      resync_before <= resync_now;
    end
  end

  // CHECKS AND PLACEMENT
  // The slot is picked from the eight slots near ref_slot, and the skew is
  // worked out both with and without a reload of ref_id, so the ID checks run
  // alongside the slot arithmetic instead of ahead of it.
  logic [2:0] entry_id [5];
  logic [2:0] expected_id [5];            // ID due in this entry
  logic [4:0] id_seen;                    // a valid word since the last resynchronization
  logic [4:0] parity_bad;
  logic [4:0] id_bad;
  logic       entry_gap;
  logic       reload_pending;             // ref_id waits for a valid link-0 word
  logic       reload;
  logic [6:0] slot_next;
  logic [2:0] id_next;
  logic [6:0] nearby_slot [8];            // ref_slot - 3 to ref_slot + 4
  logic [2:0] skew_kept [5];
  logic [2:0] skew_reloaded [5];
  logic [6:0] word_slot [5];
  logic [4:0] skew_bad;

  function automatic logic far_skew(logic [2:0] skew);
    return skew == 3'd3 || skew == 3'd4 || skew == 3'd5;
  endfunction

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      entry_id[n] = entry_word[64*n+60 +: 3];
      parity_bad[n] = entry_valid[n] && !(^entry_word[64*n +: 64]);
      id_bad[n] = id_seen[n] && (!entry_valid[n] || entry_id[n] != expected_id[n]);
    end

    entry_gap = !(&entry_valid) || (|id_bad);
    reload = (reload_pending || entry_gap) && entry_valid[0];
    slot_next = ref_slot + 7'd1;
    id_next = reload ? entry_id[0] : ref_id + 3'd1;

    for (int u = 0; u < 8; u++) begin
      nearby_slot[u] = ref_slot + 7'(u) - 7'd3;
    end

    // A skew of -4 and one of +4 look alike and both land at -4.
    for (int n = 0; n < 5; n++) begin
      skew_kept[n] = entry_id[n] - ref_id - 3'd1;
      skew_reloaded[n] = entry_id[n] - entry_id[0];
      word_slot[n] = reload ? nearby_slot[skew_reloaded[n] ^ 3'b100] : nearby_slot[skew_kept[n] ^ 3'b100];
      skew_bad[n] = entry_valid[n] && (reload ? far_skew(skew_reloaded[n]) : far_skew(skew_kept[n]));
    end
  end

  // Reference and ID tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_slot <= '0;
      ref_id <= '0;
      reload_pending <= 1'b1;
      id_seen <= '0;
    end else begin
      if (entry_pending) begin
        ref_slot <= slot_next;
        ref_id <= id_next;
        reload_pending <= (reload_pending || entry_gap) && !entry_valid[0];
        for (int n = 0; n < 5; n++) begin
          if (entry_valid[n]) begin
            expected_id[n] <= entry_id[n] + 3'd1;
          end else begin
            expected_id[n] <= expected_id[n] + 3'd1;
          end
        end
        id_seen <= id_seen | entry_valid;
      end

      // Discarded words would read as ID gaps, so the check restarts.
      if (resync_now) begin
        reload_pending <= 1'b1;
        id_seen <= '0;
      end
    end
  end

  // SRAM WRITES
  // Words with rx_valid low are not written.
  always_ff @(posedge clk) begin
    if (rst) begin
      hist_en0 <= '0;
    end else if (entry_pending) begin
      hist_en0 <= entry_valid;
    end else if (!high_pending) begin
      hist_en0 <= '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 5; n++) begin
      if (entry_pending) begin
        hist_addr0[8*n +: 8] <= {word_slot[n], 1'b0};
        hist_din0[32*n +: 32] <= entry_word[64*n +: 32];
      end else if (high_pending) begin
        hist_addr0[8*n] <= 1'b1;
        hist_din0[32*n +: 32] <= entry_word[64*n+32 +: 32];
      end
    end
  end

  assign hist_we0 = hist_en0;

  // CONTINUITY
  logic [7:0] contiguous_count;
  logic [7:0] contiguous_count_next;

  always_comb begin
    contiguous_count_next = contiguous_count;
    if (resync_now || (entry_pending && entry_gap)) begin
      contiguous_count_next = '0;
    end else if (entry_pending && contiguous_count != 8'hFF) begin
      contiguous_count_next = contiguous_count + 8'd1;
    end
  end

  assign gap = (entry_pending && entry_gap) || (resync_now && !resync_before);

  always_ff @(posedge clk) begin
    if (rst) begin
      contiguous_count <= '0;
      ring_contiguous <= 1'b0;
    end else begin
      contiguous_count <= contiguous_count_next;
      ring_contiguous <= contiguous_count_next >= {1'b0, latency} + 8'd8;
    end
  end

  // ERROR PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      err_overrun <= '0;
      err_parity <= '0;
      err_id_gap <= '0;
      err_skew <= '0;
    end else begin
      err_overrun <= rx_in_reset ? '0 : buf_overrun;
      err_parity <= entry_pending ? parity_bad : '0;
      err_id_gap <= entry_pending ? id_bad : '0;
      err_skew <= entry_pending ? skew_bad : '0;
    end
  end

endmodule
