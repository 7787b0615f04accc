// Crystal-level pulse-deconvolving clusterer of one 5x5 trigger tower.
module onyx_clu #(
  parameter int FIT_WINDOW = 6
) (
  input  logic         core_clk,
  input  logic         rx_clk,
  input  logic         ro_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         ro_rst_n,

  input  logic [319:0] rx_data,
  input  logic [4:0]   rx_valid,

  input  logic [191:0] tp_in,
  output logic [191:0] tp_out,

  input  logic         l0_accept,
  input  logic [11:0]  l0_bcid,
  output logic         l0_busy,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic [31:0]  ro_data,
  output logic         ro_valid,
  input  logic         ro_ready,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int W = FIT_WINDOW;

  // CLOCKS AND RESETS
  logic core_clk_root;
  logic rx_clk_root;
  logic ro_clk_root;
  logic corr_clk;
  logic fit_clk;
  logic cluster_clk;
  logic core_rst;
  logic rx_rst;
  logic ro_rst;
  logic rx_in_reset;
  logic ro_in_reset;
  logic core_in_reset;
  logic enable_corr;
  logic enable_fit;
  logic enable_cluster;

  clock_reset u_clock_reset (
    .core_clk       (core_clk),
    .rx_clk         (rx_clk),
    .ro_clk         (ro_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_n),
    .rx_rst_n       (rx_rst_n),
    .ro_rst_n       (ro_rst_n),
    .enable_corr    (enable_corr),
    .enable_fit     (enable_fit),
    .enable_cluster (enable_cluster),
    .core_clk_root  (core_clk_root),
    .rx_clk_root    (rx_clk_root),
    .ro_clk_root    (ro_clk_root),
    .corr_clk       (corr_clk),
    .fit_clk        (fit_clk),
    .cluster_clk    (cluster_clk),
    .core_rst       (core_rst),
    .rx_rst         (rx_rst),
    .ro_rst         (ro_rst),
    .rx_in_reset    (rx_in_reset),
    .ro_in_reset    (ro_in_reset),
    .core_in_reset  (core_in_reset)
  );

  // Chains are stitched at placement.
  assign scan_out = '0;

  // TRIGGER-PRIMITIVE BUS
  tp_pipe u_tp_pipe (
    .clk    (core_clk_root),
    .tp_in  (tp_in),
    .tp_out (tp_out)
  );

  // CONFIGURATION
  logic         run;
  logic         raw_enable;
  logic [6:0]   latency;
  logic [15:0]  threshold;
  logic [15:0]  gain;
  logic [63:0]  gram;
  logic [47:0]  taps;
  logic [299:0] pedestals;
  logic         idle;
  logic         ring_contiguous;
  logic [2:0]   in_flight;
  logic [7:0]   lost_count;
  logic [11:0]  lost_first;
  logic [31:0]  served_total;
  logic [4:0]   err_overrun;
  logic [4:0]   err_parity;
  logic [4:0]   err_id_gap;
  logic [4:0]   err_skew;

  config_regs u_config (
    .clk             (core_clk_root),
    .rst             (core_rst),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .run             (run),
    .raw_enable      (raw_enable),
    .latency         (latency),
    .threshold       (threshold),
    .gain            (gain),
    .gram            (gram),
    .taps            (taps),
    .pedestals       (pedestals),
    .idle            (idle),
    .ring_contiguous (ring_contiguous),
    .l0_busy         (l0_busy),
    .in_flight       (in_flight),
    .lost_count      (lost_count),
    .lost_first      (lost_first),
    .served_total    (served_total),
    .err_overrun     (err_overrun),
    .err_parity      (err_parity),
    .err_id_gap      (err_id_gap),
    .err_skew        (err_skew)
  );

  // RECEIVE BUFFERS
  logic [319:0] buf_word;
  logic [4:0]   buf_word_valid;
  logic [4:0]   buf_available;
  logic [4:0]   buf_overrun;
  logic         buf_pop;
  logic         buf_resync;
  logic [2:0]   rx_write_gray;            // link 0's, the one that crosses
  logic [2:0]   rx_synced_pointer;

  // The five write pointers share rx_clk and rx_rst and are one value. Only
  // link 0's crosses, and its synchronized copy serves all five read sides.
  rx_pointer_sync u_rx_sync (
    .clk            (core_clk_root),
    .write_gray     (rx_write_gray),
    .synced_pointer (rx_synced_pointer)
  );

  rx_buffer u_rx0 (
    .rx_clk         (rx_clk_root),
    .rx_rst         (rx_rst),
    .rx_word        (rx_data[63:0]),
    .rx_valid       (rx_valid[0]),
    .clk            (core_clk_root),
    .rst            (core_rst),
    .pop            (buf_pop),
    .resync         (buf_resync),
    .synced_pointer (rx_synced_pointer),
    .write_gray     (rx_write_gray),
    .word           (buf_word[63:0]),
    .word_valid     (buf_word_valid[0]),
    .available      (buf_available[0]),
    .overrun        (buf_overrun[0])
  );

  rx_buffer u_rx1 (
    .rx_clk         (rx_clk_root),
    .rx_rst         (rx_rst),
    .rx_word        (rx_data[127:64]),
    .rx_valid       (rx_valid[1]),
    .clk            (core_clk_root),
    .rst            (core_rst),
    .pop            (buf_pop),
    .resync         (buf_resync),
    .synced_pointer (rx_synced_pointer),
    .write_gray     (),
    .word           (buf_word[127:64]),
    .word_valid     (buf_word_valid[1]),
    .available      (buf_available[1]),
    .overrun        (buf_overrun[1])
  );

  rx_buffer u_rx2 (
    .rx_clk         (rx_clk_root),
    .rx_rst         (rx_rst),
    .rx_word        (rx_data[191:128]),
    .rx_valid       (rx_valid[2]),
    .clk            (core_clk_root),
    .rst            (core_rst),
    .pop            (buf_pop),
    .resync         (buf_resync),
    .synced_pointer (rx_synced_pointer),
    .write_gray     (),
    .word           (buf_word[191:128]),
    .word_valid     (buf_word_valid[2]),
    .available      (buf_available[2]),
    .overrun        (buf_overrun[2])
  );

  rx_buffer u_rx3 (
    .rx_clk         (rx_clk_root),
    .rx_rst         (rx_rst),
    .rx_word        (rx_data[255:192]),
    .rx_valid       (rx_valid[3]),
    .clk            (core_clk_root),
    .rst            (core_rst),
    .pop            (buf_pop),
    .resync         (buf_resync),
    .synced_pointer (rx_synced_pointer),
    .write_gray     (),
    .word           (buf_word[255:192]),
    .word_valid     (buf_word_valid[3]),
    .available      (buf_available[3]),
    .overrun        (buf_overrun[3])
  );

  rx_buffer u_rx4 (
    .rx_clk         (rx_clk_root),
    .rx_rst         (rx_rst),
    .rx_word        (rx_data[319:256]),
    .rx_valid       (rx_valid[4]),
    .clk            (core_clk_root),
    .rst            (core_rst),
    .pop            (buf_pop),
    .resync         (buf_resync),
    .synced_pointer (rx_synced_pointer),
    .write_gray     (),
    .word           (buf_word[319:256]),
    .word_valid     (buf_word_valid[4]),
    .available      (buf_available[4]),
    .overrun        (buf_overrun[4])
  );

  // RING
  logic [4:0]   hist_en0;
  logic [4:0]   hist_we0;
  logic [39:0]  hist_addr0;
  logic [159:0] hist_din0;
  logic [4:0]   hist_en1;
  logic [39:0]  hist_addr1;
  logic [159:0] hist_dout1;
  logic [6:0]   ref_slot;
  logic [2:0]   ref_id;
  logic         gap;

  ring_writer u_ring_writer (
    .clk             (core_clk_root),
    .rst             (core_rst),
    .rx_in_reset     (rx_in_reset),
    .latency         (latency),
    .buf_word        (buf_word),
    .buf_word_valid  (buf_word_valid),
    .buf_available   (buf_available),
    .buf_overrun     (buf_overrun),
    .buf_pop         (buf_pop),
    .buf_resync      (buf_resync),
    .hist_en0        (hist_en0),
    .hist_we0        (hist_we0),
    .hist_addr0      (hist_addr0),
    .hist_din0       (hist_din0),
    .ref_slot        (ref_slot),
    .ref_id          (ref_id),
    .ring_contiguous (ring_contiguous),
    .gap             (gap),
    .err_overrun     (err_overrun),
    .err_parity      (err_parity),
    .err_id_gap      (err_id_gap),
    .err_skew        (err_skew)
  );

  sram_256x32 u_hist0 (
    .clk0  (core_clk_root),
    .en0   (hist_en0[0]),
    .we0   (hist_we0[0]),
    .addr0 (hist_addr0[7:0]),
    .din0  (hist_din0[31:0]),
    .dout0 (),
    .clk1  (corr_clk),
    .en1   (hist_en1[0]),
    .addr1 (hist_addr1[7:0]),
    .dout1 (hist_dout1[31:0])
  );

  sram_256x32 u_hist1 (
    .clk0  (core_clk_root),
    .en0   (hist_en0[1]),
    .we0   (hist_we0[1]),
    .addr0 (hist_addr0[15:8]),
    .din0  (hist_din0[63:32]),
    .dout0 (),
    .clk1  (corr_clk),
    .en1   (hist_en1[1]),
    .addr1 (hist_addr1[15:8]),
    .dout1 (hist_dout1[63:32])
  );

  sram_256x32 u_hist2 (
    .clk0  (core_clk_root),
    .en0   (hist_en0[2]),
    .we0   (hist_we0[2]),
    .addr0 (hist_addr0[23:16]),
    .din0  (hist_din0[95:64]),
    .dout0 (),
    .clk1  (corr_clk),
    .en1   (hist_en1[2]),
    .addr1 (hist_addr1[23:16]),
    .dout1 (hist_dout1[95:64])
  );

  sram_256x32 u_hist3 (
    .clk0  (core_clk_root),
    .en0   (hist_en0[3]),
    .we0   (hist_we0[3]),
    .addr0 (hist_addr0[31:24]),
    .din0  (hist_din0[127:96]),
    .dout0 (),
    .clk1  (corr_clk),
    .en1   (hist_en1[3]),
    .addr1 (hist_addr1[31:24]),
    .dout1 (hist_dout1[127:96])
  );

  sram_256x32 u_hist4 (
    .clk0  (core_clk_root),
    .en0   (hist_en0[4]),
    .we0   (hist_we0[4]),
    .addr0 (hist_addr0[39:32]),
    .din0  (hist_din0[159:128]),
    .dout0 (),
    .clk1  (corr_clk),
    .en1   (hist_en1[4]),
    .addr1 (hist_addr1[39:32]),
    .dout1 (hist_dout1[159:128])
  );

  // ACCEPT
  logic [2:0]  accept_count;
  logic [6:0]  win_slot;
  logic [2:0]  win_id;
  logic [63:0] evt_header;
  logic        event_gap;
  logic [2:0]  corr_done_count;
  logic [2:0]  loaded_count;
  logic [2:0]  trailer_count;
  logic        fit_busy;
  logic        handover_active;
  logic        cluster_busy;

  accept_control u_accept (
    .clk             (core_clk_root),
    .rst             (core_rst),
    .rx_in_reset     (rx_in_reset),
    .ro_in_reset     (ro_in_reset),
    .l0_accept       (l0_accept),
    .l0_bcid         (l0_bcid),
    .l0_busy         (l0_busy),
    .run             (run),
    .raw_enable      (raw_enable),
    .latency         (latency),
    .ref_slot        (ref_slot),
    .ref_id          (ref_id),
    .ring_contiguous (ring_contiguous),
    .gap             (gap),
    .corr_done_count (corr_done_count),
    .loaded_count    (loaded_count),
    .trailer_count   (trailer_count),
    .fit_busy        (fit_busy),
    .handover_active (handover_active),
    .cluster_busy    (cluster_busy),
    .accept_count    (accept_count),
    .win_slot        (win_slot),
    .win_id          (win_id),
    .evt_header      (evt_header),
    .event_gap       (event_gap),
    .idle            (idle),
    .in_flight       (in_flight),
    .lost_count      (lost_count),
    .lost_first      (lost_first),
    .served_total    (served_total),
    .enable_corr     (enable_corr),
    .enable_fit      (enable_fit),
    .enable_cluster  (enable_cluster)
  );

  // CORRELATION
  logic        derand_en0;
  logic        derand_we0;
  logic [8:0]  derand_addr0;
  logic [31:0] derand_din0;
  logic        derand_en1;
  logic [8:0]  derand_addr1;
  logic [31:0] derand_dout1;
  logic        rocopy_en0;
  logic        rocopy_we0;
  logic [8:0]  rocopy_addr0;
  logic [31:0] rocopy_din0;
  logic        rocopy_en1;
  logic [8:0]  rocopy_addr1;
  logic [31:0] rocopy_dout1;

  correlation #(.W(W)) u_correlation (
    .clk          (corr_clk),
    .rst          (core_rst),
    .accept_count (accept_count),
    .win_slot     (win_slot),
    .win_id       (win_id),
    .evt_header   (evt_header),
    .event_gap    (event_gap),
    .pedestals    (pedestals),
    .taps         (taps),
    .done_count   (corr_done_count),
    .hist_en1     (hist_en1),
    .hist_addr1   (hist_addr1),
    .hist_dout1   (hist_dout1),
    .derand_en0   (derand_en0),
    .derand_we0   (derand_we0),
    .derand_addr0 (derand_addr0),
    .derand_din0  (derand_din0),
    .rocopy_en0   (rocopy_en0),
    .rocopy_we0   (rocopy_we0),
    .rocopy_addr0 (rocopy_addr0),
    .rocopy_din0  (rocopy_din0)
  );

  sram_512x32 u_derand (
    .clk0  (corr_clk),
    .en0   (derand_en0),
    .we0   (derand_we0),
    .addr0 (derand_addr0),
    .din0  (derand_din0),
    .dout0 (),
    .clk1  (fit_clk),
    .en1   (derand_en1),
    .addr1 (derand_addr1),
    .dout1 (derand_dout1)
  );

  sram_512x32 u_rocopy (
    .clk0  (corr_clk),
    .en0   (rocopy_en0),
    .we0   (rocopy_we0),
    .addr0 (rocopy_addr0),
    .din0  (rocopy_din0),
    .dout0 (),
    .clk1  (cluster_clk),
    .en1   (rocopy_en1),
    .addr1 (rocopy_addr1),
    .dout1 (rocopy_dout1)
  );

  // FIT
  logic        amp_ready;
  logic        amp_valid;
  logic [63:0] amp_header;
  logic [79:0] amp_data;

  localparam int FIT_INDEX_BITS = $clog2(5 * W);

  logic [1:0]                fit_phase;
  logic                      fit_enable_x;
  logic                      fit_enable_y;
  logic                      fit_rotate;
  logic [FIT_INDEX_BITS-1:0] fit_read_index;
  logic                      fit_keep;
  logic                      fit_follow;
  logic                      fit_writeback;
  logic [1:0]                fit_depth;
  logic [4:0]                fit_load_enable;
  logic [FIT_INDEX_BITS-1:0] fit_load_index;
  logic [15:0]               fit_load_data;

  fit_loader #(
    .W (W)
  ) u_fit_loader (
    .clk             (fit_clk),
    .rst             (core_rst),
    .corr_done_count (corr_done_count),
    .loaded_count    (loaded_count),
    .derand_en1      (derand_en1),
    .derand_addr1    (derand_addr1),
    .derand_dout1    (derand_dout1),
    .amp_ready       (amp_ready),
    .amp_valid       (amp_valid),
    .amp_header      (amp_header),
    .fit_busy        (fit_busy),
    .handover_active (handover_active),
    .phase           (fit_phase),
    .enable_x        (fit_enable_x),
    .enable_y        (fit_enable_y),
    .rotate          (fit_rotate),
    .read_index      (fit_read_index),
    .keep            (fit_keep),
    .follow          (fit_follow),
    .writeback       (fit_writeback),
    .depth           (fit_depth),
    .load_enable     (fit_load_enable),
    .load_index      (fit_load_index),
    .load_data       (fit_load_data)
  );

  fit_lane #(
    .W (W)
  ) u_lane0 (
    .clk           (fit_clk),
    .rst           (core_rst),
    .gain          (gain),
    .gram          (gram),
    .phase_in      (fit_phase),
    .enable_x_in   (fit_enable_x),
    .enable_y_in   (fit_enable_y),
    .rotate_in     (fit_rotate),
    .read_index_in (fit_read_index),
    .keep_in       (fit_keep),
    .follow_in     (fit_follow),
    .writeback_in  (fit_writeback),
    .depth_in      (fit_depth),
    .load_enable   (fit_load_enable[0]),
    .load_index    (fit_load_index),
    .load_data     (fit_load_data),
    .amp           (amp_data[15:0])
  );

  fit_lane #(
    .W (W)
  ) u_lane1 (
    .clk           (fit_clk),
    .rst           (core_rst),
    .gain          (gain),
    .gram          (gram),
    .phase_in      (fit_phase),
    .enable_x_in   (fit_enable_x),
    .enable_y_in   (fit_enable_y),
    .rotate_in     (fit_rotate),
    .read_index_in (fit_read_index),
    .keep_in       (fit_keep),
    .follow_in     (fit_follow),
    .writeback_in  (fit_writeback),
    .depth_in      (fit_depth),
    .load_enable   (fit_load_enable[1]),
    .load_index    (fit_load_index),
    .load_data     (fit_load_data),
    .amp           (amp_data[31:16])
  );

  fit_lane #(
    .W (W)
  ) u_lane2 (
    .clk           (fit_clk),
    .rst           (core_rst),
    .gain          (gain),
    .gram          (gram),
    .phase_in      (fit_phase),
    .enable_x_in   (fit_enable_x),
    .enable_y_in   (fit_enable_y),
    .rotate_in     (fit_rotate),
    .read_index_in (fit_read_index),
    .keep_in       (fit_keep),
    .follow_in     (fit_follow),
    .writeback_in  (fit_writeback),
    .depth_in      (fit_depth),
    .load_enable   (fit_load_enable[2]),
    .load_index    (fit_load_index),
    .load_data     (fit_load_data),
    .amp           (amp_data[47:32])
  );

  fit_lane #(
    .W (W)
  ) u_lane3 (
    .clk           (fit_clk),
    .rst           (core_rst),
    .gain          (gain),
    .gram          (gram),
    .phase_in      (fit_phase),
    .enable_x_in   (fit_enable_x),
    .enable_y_in   (fit_enable_y),
    .rotate_in     (fit_rotate),
    .read_index_in (fit_read_index),
    .keep_in       (fit_keep),
    .follow_in     (fit_follow),
    .writeback_in  (fit_writeback),
    .depth_in      (fit_depth),
    .load_enable   (fit_load_enable[3]),
    .load_index    (fit_load_index),
    .load_data     (fit_load_data),
    .amp           (amp_data[63:48])
  );

  fit_lane #(
    .W (W)
  ) u_lane4 (
    .clk           (fit_clk),
    .rst           (core_rst),
    .gain          (gain),
    .gram          (gram),
    .phase_in      (fit_phase),
    .enable_x_in   (fit_enable_x),
    .enable_y_in   (fit_enable_y),
    .rotate_in     (fit_rotate),
    .read_index_in (fit_read_index),
    .keep_in       (fit_keep),
    .follow_in     (fit_follow),
    .writeback_in  (fit_writeback),
    .depth_in      (fit_depth),
    .load_enable   (fit_load_enable[4]),
    .load_index    (fit_load_index),
    .load_data     (fit_load_data),
    .amp           (amp_data[79:64])
  );

  // CLUSTERER AND OUTPUT
  logic        event_pending;
  logic [63:0] event_header;
  logic        event_take;
  logic        record_valid;
  logic [2:0]  record_row;
  logic [2:0]  record_column;
  logic [3:0]  record_position;
  logic [15:0] record_energy;
  logic [8:0]  record_pattern;
  logic        record_take;
  logic        records_done;
  logic        done_take;
  logic        formatter_busy;
  logic        fifo_write;
  logic [31:0] fifo_wdata;
  logic        fifo_full;

  clusterer #(.W(W)) u_clusterer (
    .clk             (cluster_clk),
    .rst             (core_rst),
    .threshold       (threshold),
    .amp_valid       (amp_valid),
    .amp_data        (amp_data),
    .amp_header      (amp_header),
    .amp_ready       (amp_ready),
    .cluster_busy    (cluster_busy),
    .formatter_busy  (formatter_busy),
    .event_pending   (event_pending),
    .event_header    (event_header),
    .event_take      (event_take),
    .record_valid    (record_valid),
    .record_row      (record_row),
    .record_column   (record_column),
    .record_position (record_position),
    .record_energy   (record_energy),
    .record_pattern  (record_pattern),
    .record_take     (record_take),
    .records_done    (records_done),
    .done_take       (done_take)
  );

  output_formatter #(.W(W)) u_formatter (
    .clk             (cluster_clk),
    .rst             (core_rst),
    .ro_in_reset     (ro_in_reset),
    .event_pending   (event_pending),
    .event_header    (event_header),
    .event_take      (event_take),
    .record_valid    (record_valid),
    .record_row      (record_row),
    .record_column   (record_column),
    .record_position (record_position),
    .record_energy   (record_energy),
    .record_pattern  (record_pattern),
    .record_take     (record_take),
    .records_done    (records_done),
    .done_take       (done_take),
    .formatter_busy  (formatter_busy),
    .rocopy_en1      (rocopy_en1),
    .rocopy_addr1    (rocopy_addr1),
    .rocopy_dout1    (rocopy_dout1),
    .fifo_write      (fifo_write),
    .fifo_wdata      (fifo_wdata),
    .fifo_full       (fifo_full),
    .trailer_count   (trailer_count)
  );

  // OUTPUT FIFO
  logic        outfifo_en0;
  logic        outfifo_we0;
  logic [7:0]  outfifo_addr0;
  logic [31:0] outfifo_din0;
  logic        outfifo_en1;
  logic [7:0]  outfifo_addr1;
  logic [31:0] outfifo_dout1;

  readout_port u_readout (
    .clk           (core_clk_root),
    .rst           (core_rst),
    .fifo_write    (fifo_write),
    .fifo_wdata    (fifo_wdata),
    .fifo_full     (fifo_full),
    .ro_in_reset   (ro_in_reset),
    .outfifo_en0   (outfifo_en0),
    .outfifo_we0   (outfifo_we0),
    .outfifo_addr0 (outfifo_addr0),
    .outfifo_din0  (outfifo_din0),
    .ro_clk        (ro_clk_root),
    .ro_rst        (ro_rst),
    .core_in_reset (core_in_reset),
    .outfifo_en1   (outfifo_en1),
    .outfifo_addr1 (outfifo_addr1),
    .outfifo_dout1 (outfifo_dout1),
    .ro_data       (ro_data),
    .ro_valid      (ro_valid),
    .ro_ready      (ro_ready)
  );

  sram_256x32 u_outfifo (
    .clk0  (core_clk_root),
    .en0   (outfifo_en0),
    .we0   (outfifo_we0),
    .addr0 (outfifo_addr0),
    .din0  (outfifo_din0),
    .dout0 (),
    .clk1  (ro_clk_root),
    .en1   (outfifo_en1),
    .addr1 (outfifo_addr1),
    .dout1 (outfifo_dout1)
  );

endmodule
