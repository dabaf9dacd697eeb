// ============================================================================
// caorle_core.sv : core integration of all units
// ============================================================================
module caorle_core #(
  parameter int NUM_CHANNELS = caorle_pkg::NUM_CHANNELS
) (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic       adc_clk,
  input  logic [3:0] adc_i,
  input  logic [3:0] adc_q,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic [3:0] scan_out,
  output logic [3:0] fe_gain,
  output logic       spi_miso,
  output logic       irq,
  output logic       time_mark,
  output logic       status
);

  // Clocks and resets
  logic                    clk_sample;
  logic                    clk_spi;
  logic                    acquisition_clk;
  logic [NUM_CHANNELS-1:0] channel_clk;
  logic                    loop_clk;
  logic                    bist_clk;
  logic                    rst_hard_n;
  logic                    rst_datapath_n;
  logic                    rst_sample_n;
  logic                    rst_crossing_core_n;
  logic                    rst_crossing_sample_n;
  logic                    rst_spi_frame_n;
  logic                    datapath_in_reset;

  // Clock gate requests
  logic                    acquisition_clock_enable;
  logic                    acquisition_gate_enable;
  logic [NUM_CHANNELS-1:0] channel_clock_enable;
  logic                    loop_clock_enable;

  // Sample stream
  logic                    sample_valid;
  logic [11:0]             sample_word;
  logic                    fifo_valid;
  logic [11:0]             fifo_word;
  logic                    fifo_pop;
  logic                    stream_valid;
  logic                    stream_first;
  logic [2:0]              stream_slot;
  logic [3:0]              stream_i;
  logic [3:0]              stream_q;
  logic [7:0]              visit_count;

  // Slot configuration handshake
  logic                    cfg_toggle;
  logic [2:0]              cfg_slot;
  logic [3:0]              cfg_gain;
  logic [19:0]             cfg_length;
  logic                    cfg_ack_toggle;
  logic                    cfg_ack_toggle_sync;
  logic                    cfg_armed;
  logic                    cfg_armed_sync;

  // SPI
  logic                    cmd_toggle;
  logic [11:0]             cmd_word;
  logic                    frame_toggle;
  logic [31:0]             rx_word;
  logic [31:0]             tx_word;

  // Control
  logic                    seq_run;
  logic                    core_soft_reset;
  logic                    sample_soft_reset;
  logic                    bist_start;
  logic                    bist_invert;
  logic                    irq_request;
  logic                    status_request;

  // Acquisition
  logic                    prn_write;
  logic [9:0]              prn_state;
  logic                    start_write;
  logic [2:0]              start_slot;
  logic [31:0]             capture_freq;
  logic                    acq_busy;
  logic                    acq_done_pulse;
  logic                    spectrum_valid;
  logic                    acq_refused_pulse;
  logic                    capture_aborted_pulse;
  logic [10:0]             peak_index;
  logic [2:0]              captured_slot;
  logic [7:0]              captured_visit;
  logic [31:0]             peak_magnitude;
  logic [31:0]             second_magnitude;
  logic [31:0]             noise_level;
  logic [31:0]             search_cycles;
  logic                    t_req;
  logic                    t_write;
  logic [7:0]              t_addr;
  logic [31:0]             t_wdata;
  logic                    t_ack;
  logic                    t_refused;
  logic [31:0]             t_rdata;

  // Tracking
  logic                    seq_running;
  logic [2:0]              seq_slot;
  logic [7:0]              swap_last;
  logic [7:0]              swap_max;
  logic                    s_req;
  logic                    s_write;
  logic [7:0]              s_addr;
  logic [31:0]             s_wdata;
  logic                    s_ack;
  logic                    s_refused;
  logic [31:0]             s_rdata;
  logic [31:0]             stage_word0;
  logic [31:0]             stage_word1;
  logic [31:0]             stage_word2;
  logic [2:0]              stage_slot;
  logic [3:0]              stage_channel;
  logic                    stage_go;
  logic                    stage_clear_pulse;
  logic                    meas_fetch;
  logic                    meas_commit;
  logic                    meas_rollback;
  logic [31:0]             meas_word;
  logic                    meas_empty;
  logic [4:0]              meas_count;
  logic                    meas_overflow_pulse;

  // Memory BIST
  logic                    bist_busy;
  logic                    bist_done;
  logic [9:0]              bist_result;
  logic                    bist_request;
  logic                    bist_en;
  logic [9:0]              bist_sel;
  logic                    bist_port;
  logic                    bist_wen;
  logic                    bist_ren;
  logic [8:0]              bist_addr;
  logic [63:0]             bist_din;
  logic [31:0]             bist_dout_f0;
  logic [31:0]             bist_dout_f1;
  logic [31:0]             bist_dout_f2;
  logic [31:0]             bist_dout_f3;
  logic [63:0]             bist_dout_c0;
  logic [63:0]             bist_dout_c1;
  logic [31:0]             bist_dout_t;
  logic [31:0]             bist_dout_s;
  logic [47:0]             bist_dout_a0;
  logic [47:0]             bist_dout_a1;

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  clock_reset #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_clock_reset (
    .clk_core              (clk_core),
    .adc_clk               (adc_clk),
    .spi_sclk              (spi_sclk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .spi_cs_n              (spi_cs_n),
    .core_soft_reset       (core_soft_reset),
    .sample_soft_reset     (sample_soft_reset),
    .bist_hold             (bist_busy),
    .acquisition_enable    (acquisition_clock_enable | bist_request),
    .channel_enable        (channel_clock_enable),
    .loop_enable           (loop_clock_enable | bist_request),
    .bist_enable           (bist_request | bist_start),
    .clk_sample            (clk_sample),
    .clk_spi               (clk_spi),
    .acquisition_clk       (acquisition_clk),
    .channel_clk           (channel_clk),
    .loop_clk              (loop_clk),
    .bist_clk              (bist_clk),
    .rst_hard_n            (rst_hard_n),
    .rst_datapath_n        (rst_datapath_n),
    .rst_sample_n          (rst_sample_n),
    .rst_crossing_core_n   (rst_crossing_core_n),
    .rst_crossing_sample_n (rst_crossing_sample_n),
    .rst_spi_frame_n       (rst_spi_frame_n),
    .datapath_in_reset     (datapath_in_reset),
    .acquisition_gate_enable (acquisition_gate_enable)
  );

  // --------------------------------------------------------------------------
  // Sample interface and FIFO
  // --------------------------------------------------------------------------
  sample_if u_sample_if (
    .clk            (clk_sample),
    .rst_n          (rst_sample_n),
    .crossing_rst_n (rst_crossing_sample_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .cfg_toggle     (cfg_toggle),
    .cfg_slot       (cfg_slot),
    .cfg_gain       (cfg_gain),
    .cfg_length     (cfg_length),
    .cfg_ack_toggle (cfg_ack_toggle),
    .cfg_armed      (cfg_armed),
    .irq_request    (irq_request),
    .status_request (status_request),
    .sample_valid   (sample_valid),
    .sample_word    (sample_word),
    .fe_gain        (fe_gain),
    .irq            (irq),
    .time_mark      (time_mark),
    .status         (status)
  );

  sample_fifo u_sample_fifo (
    .write_clk   (clk_sample),
    .write_rst_n (rst_crossing_sample_n),
    .write_valid (sample_valid),
    .write_word  (sample_word),
    .read_clk    (clk_core),
    .read_rst_n  (rst_crossing_core_n),
    .test_enable (scan_en),
    .read_valid  (fifo_valid),
    .read_word   (fifo_word),
    .read_pop    (fifo_pop)
  );

  bit_sync u_cfg_ack_sync (
    .clk      (clk_core),
    .rst_n    (rst_crossing_core_n),
    .data_in  (cfg_ack_toggle),
    .data_out (cfg_ack_toggle_sync)
  );

  bit_sync u_cfg_armed_sync (
    .clk      (clk_core),
    .rst_n    (rst_crossing_core_n),
    .data_in  (cfg_armed),
    .data_out (cfg_armed_sync)
  );

  // --------------------------------------------------------------------------
  // Host interface
  // --------------------------------------------------------------------------
  spi_slave u_spi_slave (
    .clk          (clk_spi),
    .frame_rst_n  (rst_spi_frame_n),
    .rst_n        (rst_hard_n),
    .mosi         (spi_mosi),
    .miso         (spi_miso),
    .cmd_toggle   (cmd_toggle),
    .cmd_word     (cmd_word),
    .frame_toggle (frame_toggle),
    .rx_word      (rx_word),
    .tx_word      (tx_word)
  );

  reg_file #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_reg_file (
    .clk                   (clk_core),
    .rst_n                 (rst_hard_n),
    .test_enable           (scan_en),
    .datapath_in_reset     (datapath_in_reset),
    .cmd_toggle            (cmd_toggle),
    .cmd_word              (cmd_word),
    .frame_toggle          (frame_toggle),
    .rx_word               (rx_word),
    .tx_word               (tx_word),
    .spi_cs_n              (spi_cs_n),
    .seq_run               (seq_run),
    .core_reset            (core_soft_reset),
    .sample_reset          (sample_soft_reset),
    .bist_start            (bist_start),
    .bist_invert           (bist_invert),
    .irq_request           (irq_request),
    .status_request        (status_request),
    .prn_write             (prn_write),
    .prn_state             (prn_state),
    .start_write           (start_write),
    .start_slot            (start_slot),
    .capture_freq          (capture_freq),
    .acq_busy              (acq_busy),
    .acq_done_pulse        (acq_done_pulse),
    .spectrum_valid        (spectrum_valid),
    .acq_refused_pulse     (acq_refused_pulse),
    .capture_aborted_pulse (capture_aborted_pulse),
    .peak_index            (peak_index),
    .captured_slot         (captured_slot),
    .captured_visit        (captured_visit),
    .peak_magnitude        (peak_magnitude),
    .second_magnitude      (second_magnitude),
    .noise_level           (noise_level),
    .search_cycles         (search_cycles),
    .t_req                 (t_req),
    .t_write               (t_write),
    .t_addr                (t_addr),
    .t_wdata               (t_wdata),
    .t_ack                 (t_ack),
    .t_refused             (t_refused),
    .t_rdata               (t_rdata),
    .seq_running           (seq_running),
    .seq_slot              (seq_slot),
    .swap_last             (swap_last),
    .swap_max              (swap_max),
    .s_req                 (s_req),
    .s_write               (s_write),
    .s_addr                (s_addr),
    .s_wdata               (s_wdata),
    .s_ack                 (s_ack),
    .s_refused             (s_refused),
    .s_rdata               (s_rdata),
    .stage_word0           (stage_word0),
    .stage_word1           (stage_word1),
    .stage_word2           (stage_word2),
    .stage_slot            (stage_slot),
    .stage_channel         (stage_channel),
    .stage_go              (stage_go),
    .stage_clear_pulse     (stage_clear_pulse),
    .meas_fetch            (meas_fetch),
    .meas_commit           (meas_commit),
    .meas_rollback         (meas_rollback),
    .meas_word             (meas_word),
    .meas_empty            (meas_empty),
    .meas_count            (meas_count),
    .meas_overflow_pulse   (meas_overflow_pulse),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_result           (bist_result)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------
  mbist u_mbist (
    .clk          (bist_clk),
    .rst_n        (rst_hard_n),
    .start        (bist_start),
    .invert       (bist_invert),
    .clock_enable (bist_request),
    .busy         (bist_busy),
    .done         (bist_done),
    .result       (bist_result),
    .bist_en      (bist_en),
    .bist_sel     (bist_sel),
    .bist_port    (bist_port),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .dout_f0      (bist_dout_f0),
    .dout_f1      (bist_dout_f1),
    .dout_f2      (bist_dout_f2),
    .dout_f3      (bist_dout_f3),
    .dout_c0      (bist_dout_c0),
    .dout_c1      (bist_dout_c1),
    .dout_t       (bist_dout_t),
    .dout_s       (bist_dout_s),
    .dout_a0      (bist_dout_a0),
    .dout_a1      (bist_dout_a1)
  );

  // --------------------------------------------------------------------------
  // Acquisition
  // --------------------------------------------------------------------------
  fft_engine u_acquisition (
    .clk                   (clk_core),
    .clk_gated             (acquisition_clk),
    .gate_enable           (acquisition_gate_enable),
    .rst_n                 (rst_datapath_n),
    .test_enable           (scan_en),
    .clock_enable          (acquisition_clock_enable),
    .stream_valid          (stream_valid),
    .stream_first          (stream_first),
    .stream_slot           (stream_slot),
    .stream_i              (stream_i),
    .stream_q              (stream_q),
    .prn_write             (prn_write),
    .prn_state             (prn_state),
    .start_write           (start_write),
    .start_slot            (start_slot),
    .capture_freq          (capture_freq),
    .visit_count           (visit_count),
    .busy                  (acq_busy),
    .done_pulse            (acq_done_pulse),
    .spectrum_valid        (spectrum_valid),
    .refused_pulse         (acq_refused_pulse),
    .capture_aborted_pulse (capture_aborted_pulse),
    .peak_index            (peak_index),
    .captured_slot         (captured_slot),
    .captured_visit        (captured_visit),
    .peak_magnitude        (peak_magnitude),
    .second_magnitude      (second_magnitude),
    .noise_level           (noise_level),
    .search_cycles         (search_cycles),
    .t_req                 (t_req),
    .t_write               (t_write),
    .t_addr                (t_addr),
    .t_wdata               (t_wdata),
    .t_ack                 (t_ack),
    .t_refused             (t_refused),
    .t_rdata               (t_rdata),
    .bist_en               (bist_en),
    .bist_sel              (bist_sel),
    .bist_port             (bist_port),
    .bist_wen              (bist_wen),
    .bist_ren              (bist_ren),
    .bist_addr             (bist_addr),
    .bist_din              (bist_din),
    .bist_dout_f0          (bist_dout_f0),
    .bist_dout_f1          (bist_dout_f1),
    .bist_dout_f2          (bist_dout_f2),
    .bist_dout_f3          (bist_dout_f3),
    .bist_dout_c0          (bist_dout_c0),
    .bist_dout_c1          (bist_dout_c1),
    .bist_dout_t           (bist_dout_t)
  );

  // --------------------------------------------------------------------------
  // Tracking
  // --------------------------------------------------------------------------
  track_engine #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_tracking (
    .clk                  (clk_core),
    .rst_n                (rst_datapath_n),
    .test_enable          (scan_en),
    .channel_clk          (channel_clk),
    .channel_clock_enable (channel_clock_enable),
    .loop_clk             (loop_clk),
    .loop_clock_enable    (loop_clock_enable),
    .fifo_valid           (fifo_valid),
    .fifo_word            (fifo_word),
    .fifo_pop             (fifo_pop),
    .stream_valid         (stream_valid),
    .stream_first         (stream_first),
    .stream_slot          (stream_slot),
    .stream_i             (stream_i),
    .stream_q             (stream_q),
    .visit_count          (visit_count),
    .cfg_toggle           (cfg_toggle),
    .cfg_slot             (cfg_slot),
    .cfg_gain             (cfg_gain),
    .cfg_length           (cfg_length),
    .cfg_ack_toggle_sync  (cfg_ack_toggle_sync),
    .cfg_armed_sync       (cfg_armed_sync),
    .seq_run              (seq_run),
    .seq_running          (seq_running),
    .seq_slot             (seq_slot),
    .swap_last            (swap_last),
    .swap_max             (swap_max),
    .s_req                (s_req),
    .s_write              (s_write),
    .s_addr               (s_addr),
    .s_wdata              (s_wdata),
    .s_ack                (s_ack),
    .s_refused            (s_refused),
    .s_rdata              (s_rdata),
    .stage_word0          (stage_word0),
    .stage_word1          (stage_word1),
    .stage_word2          (stage_word2),
    .stage_slot           (stage_slot),
    .stage_channel        (stage_channel),
    .stage_go             (stage_go),
    .stage_clear_pulse    (stage_clear_pulse),
    .meas_fetch           (meas_fetch),
    .meas_commit          (meas_commit),
    .meas_rollback        (meas_rollback),
    .meas_word            (meas_word),
    .meas_empty           (meas_empty),
    .meas_count           (meas_count),
    .meas_overflow_pulse  (meas_overflow_pulse),
    .bist_en              (bist_en),
    .bist_sel             (bist_sel),
    .bist_port            (bist_port),
    .bist_wen             (bist_wen),
    .bist_ren             (bist_ren),
    .bist_addr            (bist_addr),
    .bist_din             (bist_din),
    .bist_dout_s          (bist_dout_s),
    .bist_dout_a0         (bist_dout_a0),
    .bist_dout_a1         (bist_dout_a1)
  );

endmodule
