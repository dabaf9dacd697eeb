// ============================================================================
// caorle_tb.sv : self-checking top-level testbench of caorle_chip
// ============================================================================
`timescale 1ns/1ps

module caorle_tb;
  import caorle_pkg::*;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================
  localparam real SAMPLE_PERIOD_NS = 122.18;
  localparam real SPI_PERIOD_NS    = 40.0;
  localparam int  CHANNELS         = NUM_CHANNELS;
  localparam int  CONTEXT_WORDS    = 2 + 3 * CHANNELS;

  real core_period_ns = 8.51;
  bit  core_clock_held = 1'b0;      // holds clk_core low from its next falling edge
  bit  adc_clock_held  = 1'b0;      // holds adc_clk low from its next falling edge

  // rst_n and spi_cs_n start at the other level, so that the first chip reset
  // makes edges: a simulated asynchronous reset that is low from time zero
  // never fires.
  logic       clk_core  = 1'b0;
  logic       rst_n     = 1'b1;
  logic       adc_clk   = 1'b0;
  logic [3:0] adc_i     = 4'd0;
  logic [3:0] adc_q     = 4'd0;
  logic       spi_sclk  = 1'b0;
  logic       spi_cs_n  = 1'b0;
  logic       spi_mosi  = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [3:0] scan_in   = 4'd0;

  wire  [3:0] scan_out;
  wire  [3:0] fe_gain;
  wire        spi_miso;
  wire        irq;
  wire        time_mark;
  wire        status;

  caorle_chip dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .adc_clk   (adc_clk),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .scan_out  (scan_out),
    .fe_gain   (fe_gain),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .time_mark (time_mark),
    .status    (status)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      if (clk_core || !core_clock_held)
        clk_core = ~clk_core;
    end
  end

  // The sample clock starts at an odd phase, so its edges walk through every core cycle.
  initial begin
    #(SAMPLE_PERIOD_NS * 0.37);
    forever begin
      #(SAMPLE_PERIOD_NS / 2.0);
      if (adc_clk || !adc_clock_held)
        adc_clk = ~adc_clk;
    end
  end

  // ==========================================================================
  // Checking and end of run
  // ==========================================================================
  int    error_count = 0;
  int    check_count = 0;
  string first_error = "";
  string test_name   = "";
  int    seed        = 1;

  function automatic void check(input bit condition, input string message);
    check_count++;
    if (!condition) begin
      error_count++;
      if (first_error == "")
        first_error = message;
      if (error_count <= 40)
        $display("[%0.1f ns] CHECK FAILED: %s", $realtime, message);
    end
  endfunction

  function automatic void check_equal(input logic [63:0] actual, input logic [63:0] expected,
                                      input string what);
    check(actual === expected, $sformatf("%s: read 0x%0h, expected 0x%0h", what, actual, expected));
  endfunction

  function automatic void fail(input string message);
    check(1'b0, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0 && check_count > 0) begin
      $display("[%0.1f ns] %0d checks passed", $realtime, check_count);
      $display("BENCH PASS");
    end else if (check_count == 0) begin
      $display("BENCH FAIL: no check was made");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks failed, first: %s", error_count, check_count,
               first_error);
    end
    $finish;
  endtask

  // Watchdog
  real watchdog_us = 6000.0;
  initial begin
    string name;
    if ($value$plusargs("test=%s", name))
      watchdog_us = (name == "tracking") ? 20000.0 : (name == "workload") ? 16000.0 :
                    (name == "acquisition") ? 20000.0 : (name == "last_busy") ? 14000.0 :
                    (name == "resets") ? 12000.0 : (name == "release_start") ? 10000.0 : 6000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
    finish_run();
  end

  task automatic wait_samples(input int samples);
    repeat (samples) @(posedge adc_clk);
  endtask

  // ==========================================================================
  // Reference formulas
  // ==========================================================================
  function automatic int round_half_away(input real value);
    if (value >= 0.0)
      return $rtoi(value + 0.5);
    return -$rtoi(-value + 0.5);
  endfunction

  function automatic logic [31:0] twiddle_word(input int k);
    real angle;
    logic [15:0] cosine, sine;
    angle  = 2.0 * 3.14159265358979323846 * real'(k) / 2048.0;
    cosine = 16'(round_half_away(32767.0 * $cos(angle)));
    sine   = 16'(round_half_away(32767.0 * $sin(angle)));
    return {cosine, sine};
  endfunction

  // Code phase {chip, frac} advanced by d * 56 units of 2^-22 chip, chip modulo 1023
  function automatic logic [31:0] advance_code_phase(input logic [31:0] phase, input logic [15:0] d);
    longint modulus, total;
    modulus = 64'd1023 * 64'd4194304;
    total   = longint'(phase[31:22]) * 64'd4194304 + longint'(phase[21:0]);
    total   = total + longint'($signed(d)) * 56;
    total   = total % modulus;
    if (total < 0)
      total = total + modulus;
    return {10'(total / 4194304), 22'(total % 4194304)};
  endfunction

  // ==========================================================================
  // Slot schedule as loaded into S
  // ==========================================================================
  logic [31:0] schedule_image [0:255];
  int          slot_length    [8];
  logic [3:0]  slot_gain      [8];
  logic [9:0]  slot_mask      [8];

  function automatic void decode_schedule();
    for (int slot = 0; slot < 8; slot++) begin
      slot_length[slot] = int'(schedule_image[32 * slot][19:0]);
      slot_gain[slot]   = schedule_image[32 * slot][23:20];
      slot_mask[slot]   = schedule_image[32 * slot + 1][9:0];
    end
  endfunction

  function automatic logic [31:0] context_word(input int slot, input int channel, input int word);
    return schedule_image[32 * slot + 2 + 3 * channel + word];
  endfunction

  function automatic bit channel_enabled(input int slot, input int channel);
    return channel < CHANNELS && slot_mask[slot][channel];
  endfunction

  function automatic int epoch_length();
    int total;
    total = 0;
    for (int slot = 0; slot < 8; slot++)
      total += slot_length[slot];
    return total;
  endfunction

  // Bench-made schedule: distinct gains, random contexts
  function automatic void build_schedule(input int lengths[8], input logic [9:0] masks[8]);
    for (int word = 0; word < 256; word++)
      schedule_image[word] = 32'd0;
    for (int slot = 0; slot < 8; slot++) begin
      schedule_image[32 * slot]     = {8'd0, 4'(slot + 3 + (slot % 2) * 4), 20'(lengths[slot])};
      schedule_image[32 * slot + 1] = {22'd0, masks[slot]};
      for (int channel = 0; channel < CHANNELS; channel++) begin
        schedule_image[32 * slot + 2 + 3 * channel]     = $urandom_range(4000) - 2000;
        schedule_image[32 * slot + 2 + 3 * channel + 1] = {10'($urandom_range(1022)), 22'($urandom)};
        schedule_image[32 * slot + 2 + 3 * channel + 2] = {10'($urandom_range(1023, 1)), 22'd0};
      end
    end
    decode_schedule();
  endfunction

  function automatic logic [9:0] all_channels();
    return 10'((1 << CHANNELS) - 1);
  endfunction

  // ==========================================================================
  // Sample interface driver and output monitor
  // ==========================================================================
  typedef enum {SOURCE_ZERO, SOURCE_RANDOM} source_t;

  source_t     sample_source  = SOURCE_ZERO;
  longint      sample_index   = -1;          // sample captured by the latest rising edge
  realtime     sample_time    = 0.0;         // time of that edge

  // Playback of vector samples, repeated every play_period samples when that is nonzero
  logic [7:0]  play_data      [0:131071];
  int          play_length    = 0;
  longint      play_start     = -1;
  longint      play_period    = 0;

  always @(posedge adc_clk) begin
    sample_index <= sample_index + 1;
    sample_time  <= $realtime;
  end

  function automatic logic [7:0] sample_value(input longint index);
    longint offset;
    if (play_start >= 0 && index >= play_start) begin
      offset = index - play_start;
      if (play_period > 0)
        offset = offset % play_period;
      if (offset < play_length)
        return play_data[offset];
    end
    if (sample_source == SOURCE_RANDOM)
      return 8'($urandom);
    return 8'd0;
  endfunction

  // Slot boundary prediction from the first time mark and the loaded lengths
  bit          predict_on       = 1'b0;
  bit          predict_stopping = 1'b0;
  bit          awaiting_first   = 1'b0;
  bit          gain_free        = 1'b0;
  bit          count_passes     = 1'b0;
  bit          stop_slot_started = 1'b0;
  int          predict_slot     = 0;
  longint      predict_next     = 0;
  longint      slot_start       [8];
  int          slot_visit       [8];
  int          epoch_count      = 0;
  int          boundary_count   = 0;
  int          passes           [8];
  logic [3:0]  last_gain        = 4'd0;
  longint      last_gain_change = -1;
  event        boundary_event;
  event        first_slot_event;

  // Status pin record for the busy window of the workload
  bit          busy_window_on   = 1'b0;
  int          busy_window_low  = 0;
  int          busy_window_seen = 0;

  function automatic void start_slot(input int slot, input longint index);
    predict_slot       = slot;
    slot_start[slot]   = index;
    slot_visit[slot]   = epoch_count;
    predict_next       = index + slot_length[slot];
    boundary_count++;
  endfunction

  always @(negedge adc_clk) begin : sample_monitor
    logic [3:0] gain;
    logic       mark;
    longint     index;
    int         previous;

    // Outputs launched by the rising edge just passed belong to sample_index
    index = sample_index;
    gain  = fe_gain;
    mark  = time_mark;

    if (index >= 0 && !gain_free) begin
      if (awaiting_first && mark === 1'b1) begin
        awaiting_first = 1'b0;
        predict_on     = 1'b1;
        epoch_count    = 0;
        start_slot(0, index);
        check_equal(gain, slot_gain[0], "fe_gain at the first sample of slot 0");
        -> first_slot_event;
        -> boundary_event;
      end else if (predict_on && index == predict_next) begin
        previous = predict_slot;
        if (count_passes && !predict_stopping && slot_mask[previous] != 0)
          passes[previous]++;
        if ((previous + 1) % 8 == 0)
          epoch_count++;
        if (predict_stopping) begin
          // Stopped: the pending slot may still start once, then the timer idles
          if (!stop_slot_started && gain !== last_gain && gain === slot_gain[(previous + 1) % 8]) begin
            start_slot((previous + 1) % 8, index);
            stop_slot_started = 1'b1;
          end else begin
            check(gain === last_gain, "fe_gain moved at a boundary after the sequencer stopped");
            predict_on       = 1'b0;
            predict_stopping = 1'b0;
          end
        end else begin
          start_slot((previous + 1) % 8, index);
          check_equal(gain, slot_gain[predict_slot],
                      $sformatf("fe_gain on the edge of the first sample of slot %0d (DR-9)", predict_slot));
          check_equal(mark, predict_slot == 0, $sformatf("time_mark at the start of slot %0d", predict_slot));
        end
        -> boundary_event;
      end else begin
        check(mark !== 1'b1, $sformatf("time_mark high at sample %0d, which starts no slot 0", index));
        check(gain === last_gain,
              $sformatf("fe_gain changed from %0d to %0d at sample %0d, off a slot boundary",
                        last_gain, gain, index));
      end
    end

    if (busy_window_on) begin
      busy_window_seen++;
      if (status !== 1'b1)
        busy_window_low++;
    end

    if (gain !== last_gain)
      last_gain_change = index;
    last_gain = gain;

    {adc_i, adc_q} = sample_value(index + 1);
  end

  // Sequencer start and stop as seen by the prediction
  function automatic void expect_sequencer_start();
    predict_on       = 1'b0;
    predict_stopping = 1'b0;
    awaiting_first   = 1'b1;
  endfunction

  function automatic void expect_sequencer_stop();
    awaiting_first    = 1'b0;
    stop_slot_started = 1'b0;
    if (predict_on)
      predict_stopping = 1'b1;
  endfunction

  // Sample domain reset: no prediction, gain free until released
  function automatic void expect_sample_reset();
    predict_on       = 1'b0;
    predict_stopping = 1'b0;
    awaiting_first   = 1'b0;
    gain_free        = 1'b1;
  endfunction

  // Index of the next start of slot, counted from the current prediction
  function automatic longint next_start_of(input int slot, input int margin_samples);
    longint index;
    int     current;
    index   = predict_next;
    current = (predict_slot + 1) % 8;
    while (current != slot || index < sample_index + margin_samples) begin
      index   = index + slot_length[current];
      current = (current + 1) % 8;
    end
    return index;
  endfunction

  // ==========================================================================
  // SPI master (mode 0, 32-bit frames)
  // ==========================================================================
  semaphore    spi_lock         = new(1);
  logic [31:0] spi_tx           [$];     // command frame, then data frames
  logic [31:0] spi_rx           [$];     // received data frames, complete ones only
  int          spi_stop_edge    = -1;    // abort after this many rising edges
  int          spi_hold_edge    = -1;    // wait for spi_hold_release before this edge
  bit          spi_hold_release = 1'b0;
  real         spi_tail_ns      = 20.0;  // spi_cs_n rise after the last falling edge, 20 ns minimum
  real         spi_gap_ns       = 80.0;  // spi_cs_n high between transactions, 40 ns minimum

  // One process shifts every transaction, so that the many register accesses of the
  // tests stay small when they are inlined.
  bit          spi_pending      = 1'b0;
  bit          spi_parse        = 1'b0;   // read of MEAS_DATA: parse its entries

  task automatic spi_transaction();
    spi_pending = 1'b1;
    wait (!spi_pending);
  endtask

  // MOSI and spi_cs_n change 8 ns after a rising edge, inside the 0 to 16 ns of the port
  // timing, which gives the 24 ns setup that the host timing asks for.
  initial begin : spi_master
    int          edges;
    int          total;
    logic [31:0] received;
    logic [31:0] outgoing;

    forever begin
      wait (spi_pending);
      spi_rx.delete();
      total = 32 * spi_tx.size();
      if (spi_stop_edge >= 0 && spi_stop_edge < total)
        total = spi_stop_edge;

      spi_cs_n = 1'b0;
      spi_mosi = spi_tx[0][31];
      #(24.0);
      for (int edge_index = 1; edge_index <= total; edge_index++) begin
        if (edge_index == spi_hold_edge)
          wait (spi_hold_release);
        received[31 - (edge_index - 1) % 32] = spi_miso;
        spi_sclk = 1'b1;
        if (edge_index % 32 == 0) begin
          if (edge_index == 32)
            check(received === 32'd0, $sformatf("MISO during a command frame shifted 0x%0h, not zeros", received));
          else
            spi_rx.push_back(received);
        end
        #(8.0);
        if (edge_index < 32 * spi_tx.size()) begin
          outgoing = spi_tx[edge_index / 32];
          spi_mosi = outgoing[31 - edge_index % 32];
        end
        #(SPI_PERIOD_NS / 2.0 - 8.0);
        spi_sclk = 1'b0;
        if (edge_index < total)
          #(SPI_PERIOD_NS / 2.0);
      end
      #(spi_tail_ns);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      if (spi_parse)
        parse_measurements(spi_rx.size());
      #(spi_gap_ns);
      spi_stop_edge = -1;
      spi_hold_edge = -1;
      spi_pending   = 1'b0;
    end
  end

  // Time from spi_cs_n falling to rising edge number edge_index
  function automatic real spi_edge_offset(input int edge_index);
    return 24.0 + real'(edge_index - 1) * SPI_PERIOD_NS;
  endfunction

  function automatic logic [31:0] command_word(input bit write, input bit increment, input logic [9:0] address);
    return {write, increment, address, 20'd0};
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    spi_lock.get();
    spi_tx = '{command_word(1'b1, 1'b0, address), data};
    spi_transaction();
    spi_lock.put();
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    spi_lock.get();
    spi_tx = '{command_word(1'b0, 1'b0, address), 32'd0};
    spi_transaction();
    data = (spi_rx.size() > 0) ? spi_rx[0] : 32'hxxxx_xxxx;
    spi_lock.put();
  endtask

  logic [31:0] burst_words [$];

  task automatic burst_write(input logic [9:0] address, input bit increment);
    spi_lock.get();
    spi_tx = '{command_word(1'b1, increment, address)};
    foreach (burst_words[index])
      spi_tx.push_back(burst_words[index]);
    spi_transaction();
    spi_lock.put();
  endtask

  task automatic burst_read(input logic [9:0] address, input bit increment, input int count);
    spi_lock.get();
    spi_tx = '{command_word(1'b0, increment, address)};
    repeat (count)
      spi_tx.push_back(32'd0);
    spi_transaction();
    burst_words = spi_rx;
    spi_lock.put();
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    check_equal(value & mask, expected & mask, what);
  endtask

  // Status fields
  localparam int ST_ACQ_BUSY       = 0;
  localparam int ST_ACQ_DONE       = 1;
  localparam int ST_SPECTRUM_VALID = 2;
  localparam int ST_BIST_BUSY      = 3;
  localparam int ST_BIST_DONE      = 4;
  localparam int ST_BIST_FAIL      = 5;
  localparam int ST_SEQ_RUNNING    = 6;
  localparam int ST_MEAS_EMPTY     = 7;

  // Error bits
  localparam int ERR_T_REFUSED       = 0;
  localparam int ERR_S_REFUSED       = 1;
  localparam int ERR_MEAS_OVERFLOW   = 2;
  localparam int ERR_CAPTURE_ABORTED = 3;
  localparam int ERR_READ_LATE       = 4;
  localparam int ERR_ACQ_REFUSED     = 5;
  localparam int ERR_SOFT_RESET      = 6;
  localparam int ERR_BAD_ADDRESS     = 7;

  // Control bits
  localparam logic [31:0] CTRL_SEQ_RUN      = 32'h01;
  localparam logic [31:0] CTRL_CORE_RESET   = 32'h02;
  localparam logic [31:0] CTRL_SAMPLE_RESET = 32'h04;
  localparam logic [31:0] CTRL_BIST_START   = 32'h08;
  localparam logic [31:0] CTRL_BIST_INVERT  = 32'h10;

  task automatic read_status(output logic [31:0] value);
    reg_read(ADDR_STATUS, value);
  endtask

  // Poll a status bit until it reaches level, reading over SPI
  task automatic poll_status(input int field, input bit level, input real timeout_us, input string what);
    logic [31:0] value;
    realtime     limit;
    limit = $realtime + timeout_us * 1000.0;
    read_status(value);
    while (value[field] !== level && $realtime < limit)
      read_status(value);
    check(value[field] === level, $sformatf("STATUS bit %0d never reached %0d (%s)", field, level, what));
  endtask

  // ERROR must show exactly the expected bits; they are then cleared
  task automatic expect_errors(input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(ADDR_ERROR, value);
    check_equal(value & 32'hFF, expected, $sformatf("ERROR after %s", what));
    if (value[7:0] != 8'd0)
      reg_write(ADDR_ERROR, {24'd0, value[7:0]});
  endtask

  // ==========================================================================
  // Chip reset and loading
  // ==========================================================================
  task automatic chip_reset();
    spi_lock.get();
    #10.0;
    spi_cs_n = 1'b1;
    expect_sample_reset();
    rst_n = 1'b0;
    #1000.0;
    rst_n = 1'b1;
    #1000.0;
    gain_free = 1'b0;
    spi_lock.put();
  endtask

  task automatic check_id();
    expect_register(ADDR_ID, 32'hFFFF_FFFF, {16'hCA0B, 8'(CHANNELS), 8'h01}, "ID");
  endtask

  task automatic load_twiddles(input logic [31:0] table_words [256]);
    burst_words.delete();
    for (int k = 0; k < 256; k++)
      burst_words.push_back(table_words[k]);
    burst_write({WINDOW_TWIDDLE, 8'd0}, 1'b1);
  endtask

  task automatic load_formula_twiddles();
    logic [31:0] table_words [256];
    for (int k = 0; k < 256; k++)
      table_words[k] = twiddle_word(k);
    load_twiddles(table_words);
  endtask

  // Headers and the contexts of every channel, one burst per slot
  task automatic load_schedule(input bit contexts);
    for (int slot = 0; slot < 8; slot++) begin
      burst_words.delete();
      for (int word = 0; word < ((contexts && slot_mask[slot] != 0) ? CONTEXT_WORDS : 2); word++)
        burst_words.push_back(schedule_image[32 * slot + word]);
      burst_write({WINDOW_SCHEDULE, 8'(32 * slot)}, 1'b1);
    end
  endtask

  task automatic start_sequencer();
    expect_sequencer_start();
    for (int slot = 0; slot < 8; slot++)
      passes[slot] = 0;
    count_passes = 1'b1;
    reg_write(ADDR_CTRL, CTRL_SEQ_RUN);
  endtask

  task automatic wait_first_slot(input string what);
    fork
      @(first_slot_event);
      #(200_000.0);
    join_any
    disable fork;
    check(predict_on, $sformatf("no time_mark after the sequencer started (%s)", what));
  endtask

  // ==========================================================================
  // Measurement stream
  // ==========================================================================
  logic [31:0] chain_phase     [8][CHANNELS];
  bit          chain_on        [8][CHANNELS];
  bit          chain_resync    [8][CHANNELS];
  logic [31:0] handover_phase  [8][CHANNELS];
  bit          handover_open   [8][CHANNELS];
  int          handover_count  [8][CHANNELS];
  int          entry_count     [8][CHANNELS];
  logic [63:0] entry_log       [$];

  function automatic void reset_chains();
    for (int slot = 0; slot < 8; slot++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        chain_phase[slot][channel]    = context_word(slot, channel, 1);
        chain_on[slot][channel]       = channel_enabled(slot, channel);
        chain_resync[slot][channel]   = 1'b0;
        handover_open[slot][channel]  = 1'b0;
        handover_count[slot][channel] = 0;
        entry_count[slot][channel]    = 0;
      end
    entry_log.delete();
  endfunction

  // Every entry continues its channel's code phase by exactly d * 56, so a lost,
  // repeated or torn entry breaks the chain.
  function automatic void accept_entry(input logic [31:0] low, input logic [31:0] high);
    int          slot, channel;
    logic [15:0] d;
    logic [31:0] expected;

    slot    = int'(high[31:29]);
    channel = int'(high[28:25]);
    d       = high[15:0];
    entry_log.push_back({high, low});

    check(high[22:16] == 7'd0, $sformatf("measurement high word 0x%0h has nonzero reserved bits", high));
    check(low[31:22] < 10'd1023, $sformatf("measurement code phase 0x%0h has chip >= 1023", low));
    if (channel >= CHANNELS || !slot_mask[slot][channel]) begin
      fail($sformatf("measurement from slot %0d channel %0d, which is not enabled", slot, channel));
      return;
    end
    entry_count[slot][channel]++;

    expected = advance_code_phase(chain_phase[slot][channel], d);
    if (handover_open[slot][channel] && low == advance_code_phase(handover_phase[slot][channel], d)) begin
      handover_open[slot][channel] = 1'b0;
    end else if (chain_resync[slot][channel]) begin
      chain_resync[slot][channel] = 1'b0;
    end else if (chain_on[slot][channel]) begin
      check(low == expected,
            $sformatf("slot %0d channel %0d: code phase 0x%0h with d = %0d does not follow 0x%0h (entry lost, repeated or torn)",
                      slot, channel, low, $signed(d), chain_phase[slot][channel]));
    end
    chain_phase[slot][channel] = low;
    chain_on[slot][channel]    = 1'b1;
  endfunction

  // Entries whose high word was shifted out completely count; a partial entry is rolled back.
  function automatic void parse_measurements(input int complete_words);
    bit          have_low;
    logic [31:0] low;
    have_low = 1'b0;
    for (int index = 0; index < complete_words; index++) begin
      if (!have_low) begin
        if (spi_rx[index] != MEAS_EMPTY_WORD) begin
          low      = spi_rx[index];
          have_low = 1'b1;
        end
      end else begin
        check(spi_rx[index] != MEAS_EMPTY_WORD,
              $sformatf("empty marker read as the high word of an entry with low word 0x%0h (torn entry)", low));
        if (spi_rx[index] != MEAS_EMPTY_WORD)
          accept_entry(low, spi_rx[index]);
        have_low = 1'b0;
      end
    end
  endfunction

  // Burst read of MEAS_DATA, optionally aborted after a number of data bits
  task automatic read_measurements(input int words, input int abort_bits = -1);
    spi_lock.get();
    spi_tx = '{command_word(1'b0, 1'b0, ADDR_MEAS_DATA)};
    repeat (words)
      spi_tx.push_back(32'd0);
    if (abort_bits >= 0)
      spi_stop_edge = 32 + abort_bits;
    spi_parse = 1'b1;
    spi_transaction();
    spi_parse = 1'b0;
    spi_lock.put();
  endtask

  // Read until the FIFO returns the empty marker
  task automatic drain_measurements();
    int rounds;
    rounds = 0;
    do begin
      read_measurements(8);
      rounds++;
    end while (spi_rx.size() == 8 && spi_rx[6] != MEAS_EMPTY_WORD && rounds < 12);
  endtask

  // Entries per channel against completed loop passes, at a quiet point after a boundary
  task automatic reconcile_entries(input string what);
    int          expected [8];
    int          longest;
    int          lp_samples;
    logic [31:0] value;
    longest = 0;
    for (int slot = 1; slot < 8; slot++)
      if (slot_length[slot] > slot_length[longest])
        longest = slot;
    lp_samples = CHANNELS * 160 * 9 / 122 + 24;

    // Keep streaming until the longest slot begins, then let the loop pass finish
    while (predict_slot == longest)
      read_measurements(8);
    while (predict_slot != longest)
      read_measurements(8);
    wait_sample_index(slot_start[longest] + lp_samples);
    for (int slot = 0; slot < 8; slot++)
      expected[slot] = passes[slot];
    drain_measurements();
    reg_read(ADDR_ERROR, value);
    check(value[ERR_MEAS_OVERFLOW] === 1'b0, $sformatf("%s: measurement FIFO overflowed while streaming", what));
    for (int slot = 0; slot < 8; slot++)
      for (int channel = 0; channel < CHANNELS; channel++)
        if (channel_enabled(slot, channel))
          check(entry_count[slot][channel] == expected[slot] - handover_count[slot][channel],
                $sformatf("%s: slot %0d channel %0d gave %0d entries for %0d passes and %0d hand-overs",
                          what, slot, channel, entry_count[slot][channel], expected[slot],
                          handover_count[slot][channel]));
  endtask

  task automatic wait_sample_index(input longint index);
    while (sample_index < index)
      @(negedge adc_clk);
  endtask

  // ==========================================================================
  // Vector files
  // ==========================================================================
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit need_file(input string path);
    if (file_exists(path))
      return 1'b1;
    fail($sformatf("vector file %s is missing", path));
    return 1'b0;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
`include "caorle_tb_tests.svh"

  initial begin
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, seed %0d, %0d channels, core period %0.3f ns", test_name, seed, CHANNELS,
             core_period_ns);

    case (test_name)
      "workload":      test_workload();
      "idle":          test_idle();
      "acquisition":   test_acquisition();
      "tracking":      test_tracking();
      "swap":          test_swap();
      "resets":        test_resets();
      "spi":           test_spi();
      "bist":          test_bist();
      "release_start": test_release_start();
      "last_busy":     test_last_busy();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
