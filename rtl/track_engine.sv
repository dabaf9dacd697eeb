// ============================================================================
// track_engine.sv : tracking unit with schedule and accumulator memories
// ============================================================================
module track_engine #(
  parameter int NUM_CHANNELS = caorle_pkg::NUM_CHANNELS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic [NUM_CHANNELS-1:0] channel_clk,
  output logic [NUM_CHANNELS-1:0] channel_clock_enable,
  input  logic                    loop_clk,
  output logic                    loop_clock_enable,

  // Sample FIFO read side
  input  logic                    fifo_valid,
  input  logic [11:0]             fifo_word,
  output logic                    fifo_pop,

  // Stream to fft_engine
  output logic                    stream_valid,
  output logic                    stream_first,
  output logic [2:0]              stream_slot,
  output logic [3:0]              stream_i,
  output logic [3:0]              stream_q,
  output logic [7:0]              visit_count,

  // Slot configuration handshake
  output logic                    cfg_toggle,
  output logic [2:0]              cfg_slot,
  output logic [3:0]              cfg_gain,
  output logic [19:0]             cfg_length,
  input  logic                    cfg_ack_toggle_sync,
  input  logic                    cfg_armed_sync,

  // Control
  input  logic                    seq_run,
  output logic                    seq_running,
  output logic [2:0]              seq_slot,
  output logic [7:0]              swap_last,
  output logic [7:0]              swap_max,

  // Host S window
  input  logic                    s_req,
  input  logic                    s_write,
  input  logic [7:0]              s_addr,
  input  logic [31:0]             s_wdata,
  output logic                    s_ack,
  output logic                    s_refused,
  output logic [31:0]             s_rdata,

  // Staging
  input  logic [31:0]             stage_word0,
  input  logic [31:0]             stage_word1,
  input  logic [31:0]             stage_word2,
  input  logic [2:0]              stage_slot,
  input  logic [3:0]              stage_channel,
  input  logic                    stage_go,
  output logic                    stage_clear_pulse,

  // Measurement FIFO read side
  input  logic                    meas_fetch,
  input  logic                    meas_commit,
  input  logic                    meas_rollback,
  output logic [31:0]             meas_word,
  output logic                    meas_empty,
  output logic [4:0]              meas_count,
  output logic                    meas_overflow_pulse,

  // BIST bus
  input  logic                    bist_en,
  input  logic [9:0]              bist_sel,
  input  logic                    bist_port,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic [8:0]              bist_addr,
  input  logic [63:0]             bist_din,
  output logic [31:0]             bist_dout_s,
  output logic [47:0]             bist_dout_a0,
  output logic [47:0]             bist_dout_a1
);

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------
  logic                    mix_valid;
  logic [3:0]              mix_i;
  logic [3:0]              mix_q;
  logic [NUM_CHANNELS-1:0] shadow_write;
  logic [1:0]              shadow_word;
  logic [31:0]             shadow_data;
  logic [NUM_CHANNELS-1:0] step_busy;
  logic                    swap_copy;
  logic [NUM_CHANNELS-1:0] chain_shift;
  logic [95:0]             chain [NUM_CHANNELS + 1];

  logic                    lp_request;
  logic [2:0]              lp_slot;
  logic [NUM_CHANNELS-1:0] lp_mask;
  logic [19:0]             lp_length;
  logic                    lp_busy;
  logic                    lp_s_req;
  logic                    lp_s_write;
  logic [7:0]              lp_s_addr;
  logic [31:0]             lp_s_wdata;
  logic                    lp_s_grant;
  logic                    lp_s_rvalid;
  logic                    lp_a_req;
  logic                    lp_a_bank;
  logic [7:0]              lp_a_addr;
  logic                    lp_a_grant;
  logic                    lp_a_rvalid;
  logic [47:0]             lp_a_rdata;
  logic                    meas_push;
  logic [63:0]             meas_entry;

  logic                    schedule_men;
  logic                    schedule_wen;
  logic                    schedule_ren;
  logic [7:0]              schedule_addr;
  logic [31:0]             schedule_din;
  logic [31:0]             schedule_dout;
  logic [1:0]              sums_men;
  logic [1:0]              sums_wen;
  logic [1:0]              sums_ren;
  logic [7:0]              sums_addr;
  logic [47:0]             sums_din_even;
  logic [47:0]             sums_din_odd;
  logic [47:0]             sums_dout_even;
  logic [47:0]             sums_dout_odd;

  logic                    unused_bist_port;

  // The BIST port select only applies to two-port macros
  assign unused_bist_port = bist_port;

  assign loop_clock_enable = lp_request || lp_busy;
  assign bist_dout_s       = schedule_dout;
  assign bist_dout_a0      = sums_dout_even;
  assign bist_dout_a1      = sums_dout_odd;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  slot_sequencer #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (test_enable),
    .fifo_valid           (fifo_valid),
    .fifo_word            (fifo_word),
    .fifo_pop             (fifo_pop),
    .stream_valid         (stream_valid),
    .stream_first         (stream_first),
    .stream_slot          (stream_slot),
    .stream_i             (stream_i),
    .stream_q             (stream_q),
    .mix_valid            (mix_valid),
    .mix_i                (mix_i),
    .mix_q                (mix_q),
    .channel_clock_enable (channel_clock_enable),
    .shadow_write         (shadow_write),
    .shadow_word          (shadow_word),
    .shadow_data          (shadow_data),
    .step_busy            (step_busy),
    .swap_copy            (swap_copy),
    .chain_shift          (chain_shift),
    .chain_head           (chain[0]),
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
    .visit_count          (visit_count),
    .lp_request           (lp_request),
    .lp_slot              (lp_slot),
    .lp_mask              (lp_mask),
    .lp_length            (lp_length),
    .lp_busy              (lp_busy),
    .lp_s_req             (lp_s_req),
    .lp_s_write           (lp_s_write),
    .lp_s_addr            (lp_s_addr),
    .lp_s_wdata           (lp_s_wdata),
    .lp_s_grant           (lp_s_grant),
    .lp_s_rvalid          (lp_s_rvalid),
    .lp_a_req             (lp_a_req),
    .lp_a_bank            (lp_a_bank),
    .lp_a_addr            (lp_a_addr),
    .lp_a_grant           (lp_a_grant),
    .lp_a_rvalid          (lp_a_rvalid),
    .lp_a_rdata           (lp_a_rdata),
    .s_req                (s_req),
    .s_write              (s_write),
    .s_addr               (s_addr),
    .s_wdata              (s_wdata),
    .s_ack                (s_ack),
    .s_refused            (s_refused),
    .s_rdata              (s_rdata),
    .schedule_men         (schedule_men),
    .schedule_wen         (schedule_wen),
    .schedule_ren         (schedule_ren),
    .schedule_addr        (schedule_addr),
    .schedule_din         (schedule_din),
    .schedule_dout        (schedule_dout),
    .sums_men             (sums_men),
    .sums_wen             (sums_wen),
    .sums_ren             (sums_ren),
    .sums_addr            (sums_addr),
    .sums_din_even        (sums_din_even),
    .sums_din_odd         (sums_din_odd),
    .sums_dout_even       (sums_dout_even),
    .sums_dout_odd        (sums_dout_odd)
  );

  // --------------------------------------------------------------------------
  // Channels, chained for the dump
  // --------------------------------------------------------------------------
  assign chain[NUM_CHANNELS] = '0;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    track_channel u_channel (
      .clk              (channel_clk[c]),
      .rst_n            (rst_n),
      .sample_valid     (stream_valid),
      .mix_valid        (mix_valid),
      .mix_i            (mix_i),
      .mix_q            (mix_q),
      .shadow_write     (shadow_write[c]),
      .shadow_word      (shadow_word),
      .shadow_data      (shadow_data),
      .step_busy        (step_busy[c]),
      .swap_copy        (swap_copy),
      .chain_shift      (chain_shift[c]),
      .chain_in         (chain[c + 1]),
      .chain_out        (chain[c])
    );
  end

  // --------------------------------------------------------------------------
  // Loop processor and measurement FIFO
  // --------------------------------------------------------------------------
  loop_processor #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_loop (
    .clk               (loop_clk),
    .rst_n             (rst_n),
    .request           (lp_request),
    .job_slot          (lp_slot),
    .job_mask          (lp_mask),
    .job_length        (lp_length),
    .busy              (lp_busy),
    .s_req             (lp_s_req),
    .s_write           (lp_s_write),
    .s_addr            (lp_s_addr),
    .s_wdata           (lp_s_wdata),
    .s_grant           (lp_s_grant),
    .s_rvalid          (lp_s_rvalid),
    .s_rdata           (schedule_dout),
    .a_req             (lp_a_req),
    .a_bank            (lp_a_bank),
    .a_addr            (lp_a_addr),
    .a_grant           (lp_a_grant),
    .a_rvalid          (lp_a_rvalid),
    .a_rdata           (lp_a_rdata),
    .stage_word0       (stage_word0),
    .stage_word1       (stage_word1),
    .stage_word2       (stage_word2),
    .stage_slot        (stage_slot),
    .stage_channel     (stage_channel),
    .stage_go          (stage_go),
    .stage_clear_pulse (stage_clear_pulse),
    .push              (meas_push),
    .push_entry        (meas_entry)
  );

  meas_fifo u_meas_fifo (
    .clk            (clk),
    .entry_clk      (loop_clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .push           (meas_push),
    .push_entry     (meas_entry),
    .overflow_pulse (meas_overflow_pulse),
    .fetch          (meas_fetch),
    .commit         (meas_commit),
    .rollback       (meas_rollback),
    .word           (meas_word),
    .empty          (meas_empty),
    .count          (meas_count)
  );

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------
  sram_1p_256x32 u_schedule (
    .clk         (clk),
    .root_clk    (clk),
    .gate_enable (1'b1),
    .test_enable (test_enable),
    .men         (schedule_men),
    .wen         (schedule_wen),
    .ren         (schedule_ren),
    .addr        (schedule_addr),
    .din         (schedule_din),
    .dout        (schedule_dout),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel[caorle_pkg::BIST_S]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din)
  );

  sram_1p_256x48 u_a0 (
    .clk         (clk),
    .test_enable (test_enable),
    .men         (sums_men[0]),
    .wen         (sums_wen[0]),
    .ren         (sums_ren[0]),
    .addr        (sums_addr),
    .din         (sums_din_even),
    .dout        (sums_dout_even),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel[caorle_pkg::BIST_A0]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din)
  );

  sram_1p_256x48 u_a1 (
    .clk         (clk),
    .test_enable (test_enable),
    .men         (sums_men[1]),
    .wen         (sums_wen[1]),
    .ren         (sums_ren[1]),
    .addr        (sums_addr),
    .din         (sums_din_odd),
    .dout        (sums_dout_odd),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel[caorle_pkg::BIST_A1]),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din)
  );

endmodule
