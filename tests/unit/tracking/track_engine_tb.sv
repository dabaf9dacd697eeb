// ============================================================================
// track_engine_tb.sv : unit testbench for the tracking unit
// ============================================================================
`timescale 1ns/1ps
module track_engine_tb #(
  parameter int NUM_CHANNELS = caorle_pkg::NUM_CHANNELS
);

  localparam real CORE_HALF     = 4.255;
  localparam real SAMPLE_HALF   = 61.09;
  localparam int  FIFO_DEPTH    = 8;
  localparam int  FIFO_DELAY    = 4;
  localparam int  MAX_SAMPLES   = 131072;
  localparam int  MAX_ENTRIES   = 512;

  // --------------------------------------------------------------------------
  // Clocks, reset and gates
  // --------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n   = 1'b0;

  always #(CORE_HALF) clk = ~clk;
  always #(SAMPLE_HALF) adc_clk = ~adc_clk;

  logic [NUM_CHANNELS-1:0] channel_clk;
  logic [NUM_CHANNELS-1:0] channel_clock_enable;
  logic                    loop_clk;
  logic                    loop_clock_enable;

  // Latch-and-AND gates in place of the kit's clock gate cell
  logic [NUM_CHANNELS-1:0] channel_enable_latch;
  logic                    loop_enable_latch;

  always_latch begin
    if (!clk) begin
      channel_enable_latch = channel_clock_enable;
      loop_enable_latch    = loop_clock_enable;
    end
  end

  assign channel_clk = {NUM_CHANNELS{clk}} & channel_enable_latch;
  assign loop_clk    = clk & loop_enable_latch;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  logic        fifo_valid = 1'b0;
  logic [11:0] fifo_word  = '0;
  logic        fifo_pop;
  logic        stream_valid;
  logic        stream_first;
  logic [2:0]  stream_slot;
  logic [3:0]  stream_i;
  logic [3:0]  stream_q;
  logic [7:0]  visit_count;
  logic        cfg_toggle;
  logic [2:0]  cfg_slot;
  logic [3:0]  cfg_gain;
  logic [19:0] cfg_length;
  logic        cfg_ack_toggle_sync = 1'b0;
  logic        cfg_armed_sync = 1'b1;
  logic        seq_run = 1'b0;
  logic        seq_running;
  logic [2:0]  seq_slot;
  logic [7:0]  swap_last;
  logic [7:0]  swap_max;
  logic        s_req = 1'b0;
  logic        s_write = 1'b0;
  logic [7:0]  s_addr = '0;
  logic [31:0] s_wdata = '0;
  logic        s_ack;
  logic        s_refused;
  logic [31:0] s_rdata;
  logic [31:0] stage_word0 = '0;
  logic [31:0] stage_word1 = '0;
  logic [31:0] stage_word2 = '0;
  logic [2:0]  stage_slot = '0;
  logic [3:0]  stage_channel = '0;
  logic        stage_go = 1'b0;
  logic        stage_clear_pulse;
  logic        meas_fetch = 1'b0;
  logic        meas_commit = 1'b0;
  logic        meas_rollback = 1'b0;
  logic [31:0] meas_word;
  logic        meas_empty;
  logic [4:0]  meas_count;
  logic        meas_overflow_pulse;
  logic [31:0] bist_dout_s;
  logic [47:0] bist_dout_a0;
  logic [47:0] bist_dout_a1;

  track_engine #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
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
    .bist_en              (1'b0),
    .bist_sel             (10'd0),
    .bist_port            (1'b0),
    .bist_wen             (1'b0),
    .bist_ren             (1'b0),
    .bist_addr            (9'd0),
    .bist_din             (64'd0),
    .bist_dout_s          (bist_dout_s),
    .bist_dout_a0         (bist_dout_a0),
    .bist_dout_a1         (bist_dout_a1)
  );

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------
  logic [7:0]  samples  [MAX_SAMPLES];
  logic [31:0] schedule [256];
  logic [31:0] expect_words [2 * MAX_ENTRIES + 1];
  int          sample_count;
  int          errors = 0;
  longint      core_cycle = 0;

  always @(posedge clk) core_cycle <= core_cycle + 1;

  // --------------------------------------------------------------------------
  // Sample domain: configuration handshake and slot timer
  // --------------------------------------------------------------------------
  logic [1:0]  toggle_sync = '0;
  logic        ack_toggle = 1'b0;
  logic [1:0]  ack_sync = '0;
  logic        pending_valid = 1'b0;
  logic [2:0]  pending_slot;
  logic [19:0] pending_length;
  logic        timer_running = 1'b0;
  logic [2:0]  timer_slot = '0;
  logic [19:0] timer_length = '0;
  logic [19:0] timer_count = '0;
  logic        data_started = 1'b0;
  int          data_index = 0;

  typedef struct packed {
    logic [11:0] word;
    longint      visible;
  } fifo_entry_t;

  fifo_entry_t fifo_queue [$];

  always @(posedge adc_clk) begin
    logic        first;
    logic [7:0]  value;

    toggle_sync <= {toggle_sync[0], cfg_toggle};
    if (toggle_sync[1] != ack_toggle) begin
      pending_valid  <= 1'b1;
      pending_slot   <= cfg_slot;
      pending_length <= cfg_length;
      ack_toggle     <= toggle_sync[1];
    end

    // Slot timer
    first = 1'b0;
    if ((!timer_running || (timer_count == timer_length)) && pending_valid) begin
      timer_running <= 1'b1;
      timer_slot    <= pending_slot;
      timer_length  <= pending_length;
      timer_count   <= 20'd1;
      pending_valid <= 1'b0;
      first = 1'b1;
      if (!data_started && pending_slot == 3'd0) begin
        data_started <= 1'b1;
      end
    end else if (timer_running && (timer_count == timer_length)) begin
      timer_running <= 1'b0;
    end else if (timer_running) begin
      timer_count <= timer_count + 20'd1;
    end

    // Sample 0 of the case is the first sample of the first slot 0
    value = 8'd0;
    if ((data_started || (first && pending_slot == 3'd0)) && data_index < sample_count) begin
      value = samples[data_index];
      data_index <= data_index + 1;
    end
    if (rst_n) begin
      fifo_queue.push_back('{word: {first, first ? pending_slot : timer_slot, value},
                             visible: core_cycle + FIFO_DELAY});
      if (fifo_queue.size() > FIFO_DEPTH) begin
        $display("BENCH FAIL sample FIFO overflow at cycle %0d", core_cycle);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    ack_sync            <= {ack_sync[0], ack_toggle};
    cfg_ack_toggle_sync <= ack_sync[1];
  end

  // Core side of the FIFO
  always @(posedge clk) begin
    if (fifo_pop) begin
      if (!fifo_valid) begin
        $display("BENCH FAIL pop from an empty FIFO");
        errors++;
      end
      void'(fifo_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    if (fifo_queue.size() > 0 && fifo_queue[0].visible <= core_cycle) begin
      fifo_valid <= 1'b1;
      fifo_word  <= fifo_queue[0].word;
    end else begin
      fifo_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Host S window
  // --------------------------------------------------------------------------
  task automatic host_access(input logic write, input logic [7:0] address,
                             input logic [31:0] data, output logic [31:0] read_data,
                             output logic refused);
    @(negedge clk);
    s_req   <= 1'b1;
    s_write <= write;
    s_addr  <= address;
    s_wdata <= data;
    do @(negedge clk); while (!s_ack);
    read_data = s_rdata;
    refused   = s_refused;
    s_req <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Measurement reader, one entry per burst as the SPI side would fetch it
  // --------------------------------------------------------------------------
  int read_entries = 0;
  int push_count = 0;
  int accepted_count = 0;
  logic [31:0] pushed_low [MAX_ENTRIES];
  logic [31:0] pushed_high [MAX_ENTRIES];
  string test_name;

  task automatic meas_pulse(input logic fetch, input logic commit, input logic rollback,
                            output logic [31:0] word);
    @(negedge clk);
    meas_fetch    <= fetch;
    meas_commit   <= commit;
    meas_rollback <= rollback;
    @(negedge clk);
    meas_fetch    <= 1'b0;
    meas_commit   <= 1'b0;
    meas_rollback <= 1'b0;
    word = meas_word;
  endtask

  task automatic meas_burst();
    logic [31:0] held;
    logic [31:0] next;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] unused;
    meas_pulse(1'b1, 1'b0, 1'b0, held);
    meas_pulse(1'b1, 1'b0, 1'b0, next);
    repeat (20) @(negedge clk);
    low  = held;
    held = next;
    meas_pulse(1'b1, 1'b1, 1'b0, next);
    repeat (20) @(negedge clk);
    high = held;
    meas_pulse(1'b1, 1'b1, 1'b0, unused);
    repeat (4) @(negedge clk);
    meas_pulse(1'b0, 1'b0, 1'b1, unused);
    if (low != caorle_pkg::MEAS_EMPTY_WORD && high != caorle_pkg::MEAS_EMPTY_WORD) begin
      if (read_entries >= accepted_count || low !== pushed_low[read_entries]
          || high !== pushed_high[read_entries]) begin
        $display("BENCH FAIL read entry %0d: %08x %08x", read_entries, low, high);
        errors++;
      end
      read_entries++;
    end
  endtask

  logic reader_on = 1'b0;

  initial begin
    forever begin
      repeat (600) @(negedge clk);
      if (reader_on) meas_burst();
    end
  end

  // --------------------------------------------------------------------------
  // Checks on pushes, latency and clocks
  // --------------------------------------------------------------------------
  int          loop_cycles = 0;
  int          loop_jobs = 0;
  logic        loop_busy_last = 1'b0;
  int swap_count = 0;
  int overflow_count = 0;
  int latency_max = 0;

  always @(posedge clk) begin
    if (dut.meas_push && rst_n) begin
      $display("PUSH %08x %08x", dut.meas_entry[31:0], dut.meas_entry[63:32]);
      if (!meas_overflow_pulse && accepted_count < MAX_ENTRIES) begin
        pushed_low[accepted_count]  = dut.meas_entry[31:0];
        pushed_high[accepted_count] = dut.meas_entry[63:32];
      end
      if (!meas_overflow_pulse) accepted_count++;
      if (test_name == "case" && push_count < expect_words[0]) begin
        if (dut.meas_entry[31:0] !== expect_words[1 + 2 * push_count]
            || dut.meas_entry[63:32] !== expect_words[2 + 2 * push_count]) begin
          $display("BENCH FAIL entry %0d: got %08x %08x expected %08x %08x", push_count,
                   dut.meas_entry[31:0], dut.meas_entry[63:32],
                   expect_words[1 + 2 * push_count], expect_words[2 + 2 * push_count]);
          errors++;
        end
      end
      push_count++;
    end
    if (meas_overflow_pulse) overflow_count++;
    if (stage_clear_pulse) begin
      $display("STAGED job %0d slot %0d channel %0d words %08x %08x %08x", loop_jobs - 1,
               stage_slot, stage_channel, stage_word0, stage_word1, stage_word2);
      stage_go <= 1'b0;
    end
    if (dut.u_sequencer.latency_done) begin
      swap_count++;
      if (int'(dut.u_sequencer.latency_total) > latency_max) begin
        latency_max = int'(dut.u_sequencer.latency_total);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dump shift copies
  // --------------------------------------------------------------------------
  // Each channel's registered shift must equal the sequencer's combinational
  // shift_now in every cycle.
  int shift_cycles    = 0;
  int shift_mismatches = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.u_sequencer.shift_now) shift_cycles++;
      if (dut.u_sequencer.chain_shift !== {NUM_CHANNELS{dut.u_sequencer.shift_now}}) begin
        if (shift_mismatches < 5) begin
          $display("BENCH FAIL shift copies %b, shift_now %b at %0t",
                   dut.u_sequencer.chain_shift, dut.u_sequencer.shift_now, $time);
        end
        shift_mismatches++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int          idle_channel_cycles = 0;
  int          loop_enable_cycles = 0;
  int          slot0_starts = 0;

  always @(posedge clk) begin
    if (channel_clock_enable[NUM_CHANNELS-1]) idle_channel_cycles++;
    if (loop_clock_enable) loop_enable_cycles++;
    if (dut.u_sequencer.boundary && dut.u_sequencer.prefetch_slot == 3'd0) slot0_starts++;
    loop_busy_last <= dut.lp_busy;
    if (dut.lp_busy) loop_cycles++;
    if (dut.lp_busy && !loop_busy_last) loop_jobs++;
  end

  initial begin
    logic [31:0] data;
    logic        refused;
    string       path;
    int          expected_entries;
    int          target_slots;
    int          stage_delay;
    int          slot_length;

    if (!$value$plusargs("test=%s", test_name)) test_name = "case";
    if (!$value$plusargs("case=%s", path)) path = "tests/cases/track_case0";
    for (int n = 0; n < MAX_SAMPLES; n++) samples[n] = 8'd0;
    $readmemh({path, "_samples.hex"}, samples);
    $readmemh({path, "_schedule.hex"}, schedule);
    $readmemh({path, "_expect.hex"}, expect_words);
    if (!$value$plusargs("samples=%d", sample_count)) sample_count = 98304;
    expected_entries = int'(expect_words[0]);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Schedule load while stopped
    for (int a = 0; a < 256; a++) begin
      host_access(1'b1, 8'(a), schedule[a], data, refused);
      if (refused) begin
        $display("BENCH FAIL S write refused while stopped");
        errors++;
      end
    end
    for (int a = 0; a < 256; a += 37) begin
      host_access(1'b0, 8'(a), 32'd0, data, refused);
      if (data !== schedule[a]) begin
        $display("BENCH FAIL S read back %02x: %08x", a, data);
        errors++;
      end
    end

    // Staging hand-over, words derived from the schedule
    if (test_name == "stage") begin
      int unsigned value;
      if ($value$plusargs("stage_slot=%d", value)) stage_slot = 3'(value);
      if ($value$plusargs("stage_channel=%d", value)) stage_channel = 4'(value);
      if (!$value$plusargs("stage_delay=%d", stage_delay)) stage_delay = 0;
      stage_word0 = schedule[{stage_slot, 5'(2 + 3 * stage_channel)}] + 32'h0000_4000;
      stage_word1 = schedule[{stage_slot, 5'(3 + 3 * stage_channel)}] ^ 32'h0020_0000;
      stage_word2 = schedule[{stage_slot, 5'(4 + 3 * stage_channel)}];
      fork
        begin
          repeat (stage_delay) @(posedge clk);
          stage_go <= 1'b1;
        end
      join_none
    end

    seq_run   <= 1'b1;
    reader_on <= (test_name != "overflow");
    repeat (200) @(posedge clk);
    host_access(1'b1, 8'd0, 32'd0, data, refused);
    if (!refused) begin
      $display("BENCH FAIL S write accepted while running");
      errors++;
    end
    if (!$value$plusargs("slot_length=%d", slot_length)) slot_length = 2048;
    target_slots = sample_count / slot_length + 1;

    // Header reads while running, never changed by the loop processor
    for (int n = 0; n < 8; n++) begin
      repeat ($urandom_range(100, 20000)) @(posedge clk);
      host_access(1'b0, {3'(n), 5'd0}, 32'd0, data, refused);
      if (data !== schedule[{3'(n), 5'd0}] || refused) begin
        $display("BENCH FAIL S read while running at %02x: %08x", {3'(n), 5'd0}, data);
        errors++;
      end
    end

    // Stop and restart in the middle of a slot
    if (test_name == "restart") begin
      wait (swap_count >= 12);
      repeat (5000) @(posedge clk);
      seq_run <= 1'b0;
      wait (!seq_running);
      repeat (20) @(posedge clk);
      if (channel_clock_enable != '0 || loop_clock_enable) begin
        $display("BENCH FAIL clock enables high while stopped");
        errors++;
      end
      repeat (40000) @(posedge clk);
      slot0_starts = 0;
      seq_run <= 1'b1;
      expected_entries = 0;
      target_slots = swap_count + 20;
    end
    if (test_name == "stage" && schedule[{stage_slot, 5'd1}][stage_channel]) begin
      expected_entries--;
    end

    // Run until every visit of the case has been processed
    fork
      begin
        wait (push_count >= expected_entries && swap_count >= target_slots);
        if (test_name == "overflow") begin
          repeat (100) @(posedge clk);
          if (overflow_count != push_count - 16 || meas_count != 5'd16) begin
            $display("BENCH FAIL %0d overflows, count %0d after %0d pushes", overflow_count, meas_count, push_count);
            errors++;
          end
          seq_run <= 1'b0;
          wait (!seq_running);
          reader_on <= 1'b1;
          wait (read_entries >= 16);
          repeat (8000) @(posedge clk);
          if (read_entries != 16 || !meas_empty) begin
            $display("BENCH FAIL %0d entries read after overflow", read_entries);
            errors++;
          end
        end else begin
          seq_run <= 1'b0;
          wait (!seq_running);
          wait (read_entries >= accepted_count);
        end
        repeat (2000) @(posedge clk);
      end
      begin
        repeat (2000000) @(posedge clk);
        $display("BENCH FAIL watchdog: %0d pushes, %0d swaps", push_count, swap_count);
        errors++;
      end
    join_any
    disable fork;

    seq_run <= 1'b0;
    wait (!seq_running);
    repeat (10) @(posedge clk);
    if (test_name == "overflow" || test_name == "restart") expected_entries = push_count;
    if (channel_clock_enable != '0 || loop_clock_enable) begin
      $display("BENCH FAIL clock enables high while stopped");
      errors++;
    end

    $display("swaps %0d, pushes %0d (expected %0d), swap latency max %0d (SEQ_SWAP max %0d)",
             swap_count, push_count, expected_entries, latency_max, swap_max);
    $display("loop processor: %0d jobs, %0d busy cycles, enable %0d cycles", loop_jobs, loop_cycles,
             loop_enable_cycles);
    $display("channel %0d, never enabled: clock enable %0d cycles of %0d", NUM_CHANNELS - 1,
             idle_channel_cycles, core_cycle);
    $display("visit count %0d after %0d slot 0 starts", visit_count, slot0_starts);
    if (int'(visit_count) != slot0_starts - 1) begin
      $display("BENCH FAIL visit count");
      errors++;
    end
    if (swap_max + 19 > 64) begin
      $display("BENCH FAIL swap latency %0d", swap_max);
      errors++;
    end
    $display("FIGURE swap_latency %0d", swap_max);
    $display("entries read over the FIFO port: %0d, overflows %0d", read_entries, overflow_count);
    if (read_entries != accepted_count || !meas_empty) begin
      $display("BENCH FAIL %0d entries read of %0d stored", read_entries, accepted_count);
      errors++;
    end
    if (test_name == "stage" && stage_go) begin
      $display("BENCH FAIL staging never installed");
      errors++;
    end
    if (push_count != expected_entries) begin
      $display("BENCH FAIL push count %0d, expected %0d", push_count, expected_entries);
      errors++;
    end
    $display("shift copies: %0d mismatches over %0d shift cycles", shift_mismatches, shift_cycles);
    if (shift_mismatches != 0 || shift_cycles == 0) begin
      $display("BENCH FAIL shift copies");
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
