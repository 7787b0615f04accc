// Serves level-0 accepts, locates the window in the ring and decodes the gate enables.
module accept_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        rx_in_reset,
  input  logic        ro_in_reset,
  input  logic        l0_accept,
  input  logic [11:0] l0_bcid,
  output logic        l0_busy,
  input  logic        run,
  input  logic        raw_enable,
  input  logic [6:0]  latency,
  input  logic [6:0]  ref_slot,
  input  logic [2:0]  ref_id,
  input  logic        ring_contiguous,
  input  logic        gap,
  input  logic [2:0]  corr_done_count,
  input  logic [2:0]  loaded_count,
  input  logic [2:0]  trailer_count,
  input  logic        fit_busy,
  input  logic        handover_active,
  input  logic        cluster_busy,
  output logic [2:0]  accept_count,
  output logic [6:0]  win_slot,
  output logic [2:0]  win_id,
  output logic [63:0] evt_header,
  output logic        event_gap,
  output logic        idle,
  output logic [2:0]  in_flight,
  output logic [7:0]  lost_count,
  output logic [11:0] lost_first,
  output logic [31:0] served_total,
  output logic        enable_corr,
  output logic        enable_fit,
  output logic        enable_cluster
);

  // SERVICE
  logic served;
  logic lost;
  logic locating;                         // served at the previous edge, window not yet out

  assign served = l0_accept && !l0_busy && !rst;
  assign lost = l0_accept && l0_busy && !rst;
  // An event is in flight from its serving edge: accept_count advances one
  // edge later, on locating, so the locating event is counted beside it.
  assign in_flight = accept_count + 3'(locating) - trailer_count;
  assign idle = in_flight == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      l0_busy <= 1'b1;
      locating <= 1'b0;
    end else begin
      l0_busy <= served
              || locating
              || rx_in_reset
              || ro_in_reset
              || !run
              || !ring_contiguous
              || accept_count != corr_done_count
              || in_flight == 3'd4;
      locating <= served;
    end
  end

  // LOST ACCEPTS
  always_ff @(posedge clk) begin
    if (rst) begin
      lost_count <= '0;
      lost_first <= '0;
    end else if (served) begin
      lost_count <= '0;
      lost_first <= '0;
    end else if (lost) begin
      if (lost_count != 8'hFF) begin
        lost_count <= lost_count + 8'd1;
      end
      if (lost_count == 8'd0) begin
        lost_first <= l0_bcid;
      end
    end
  end

  // SERVED COUNT
  // The upper half counts on a registered carry so that no path runs through
  // all 32 bits.
  logic low_half_full;                    // served_total[15:0] is all ones

  always_ff @(posedge clk) begin
    if (rst) begin
      served_total <= '0;
      low_half_full <= 1'b0;
    end else if (served) begin
      served_total[15:0] <= served_total[15:0] + 16'd1;
      low_half_full <= served_total[15:0] == 16'hFFFE;
      if (low_half_full) begin
        served_total[31:16] <= served_total[31:16] + 16'd1;
      end
    end
  end

  // HEADER
  // The correlation unit has finished with the previous header whenever an
  // accept can be served, so the fields are written in place.
  logic [6:0] window_base;                // ref_slot - L - 3 at the serving edge
  logic [2:0] center_id;                  // ref_id - L at the serving edge
  logic [2:0] accepted_bcid;
  logic       misaligned;

  always_ff @(posedge clk) begin
    if (served) begin
      window_base <= ref_slot - latency - 7'd3;
      center_id <= ref_id - latency[2:0];
      accepted_bcid <= l0_bcid[2:0];
      evt_header[63:60] <= 4'h9;
      evt_header[59:52] <= '0;
      evt_header[51:40] <= lost_first;
      evt_header[39:32] <= lost_count;
      evt_header[31:28] <= 4'h8;
      evt_header[27:16] <= served_total[11:0];
      evt_header[15:4] <= l0_bcid;
      evt_header[3] <= raw_enable;
      evt_header[1] <= 1'b0;
      evt_header[0] <= lost_count != 8'd0;
    end
    if (locating) begin
      evt_header[2] <= misaligned;
    end
  end

  // GAP FLAG
  // A gap counted at the serving edge or later, up to the end of the window
  // read, sets the event's gap flag; the correlation unit takes the flag when
  // its read ends. Only one event lies between these points at a time, since
  // an accept is served only once the correlation unit is done with the last.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_gap <= 1'b0;
    end else if (served) begin
      event_gap <= gap;
    end else if (gap) begin
      event_gap <= 1'b1;
    end
  end

  // WINDOW LOCATION
  logic [2:0] skew;

  assign skew = accepted_bcid - center_id;
  assign misaligned = skew == 3'd3 || skew == 3'd4 || skew == 3'd5;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_count <= '0;
    end else if (locating) begin
      accept_count <= accept_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (locating) begin
      win_slot <= misaligned ? window_base : window_base + {{4{skew[2]}}, skew};
      win_id <= accepted_bcid - 3'd3;
    end
  end

  // GATE ENABLES
  assign enable_corr = accept_count != corr_done_count;
  assign enable_fit = corr_done_count != loaded_count || fit_busy;
  assign enable_cluster = handover_active || cluster_busy;

endmodule
