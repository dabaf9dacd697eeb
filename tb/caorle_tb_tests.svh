// ============================================================================
// caorle_tb_tests.svh : test runs of the caorle_chip testbench
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  localparam string CASES = "tests/cases/";

  // Rising edge of adc_clk that captures sample index
  function automatic realtime sample_edge_time(input longint index);
    return SAMPLE_PERIOD_NS * (0.37 + real'(index));
  endfunction

  task automatic wait_until_time(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask


  task automatic check_reset_state(input string what, input bit hard);
    logic [31:0] value;
    read_status(value);
    if (hard)
      check_equal(value, 32'h0000_0080, {"STATUS after ", what});
    check(value[ST_ACQ_BUSY] === 1'b0, $sformatf("STATUS.acq_busy set after %s", what));
    check(value[ST_SPECTRUM_VALID] === 1'b0, $sformatf("STATUS.spectrum_valid set after %s", what));
    check(value[ST_SEQ_RUNNING] === 1'b0, $sformatf("STATUS.seq_running set after %s", what));
    check(value[ST_MEAS_EMPTY] === 1'b1, $sformatf("STATUS.meas_empty clear after %s", what));
    check(value[12:8] === 5'd0, $sformatf("STATUS.meas_count %0d after %s", value[12:8], what));
  endtask

  task automatic start_run(input string what);
    chip_reset();
    check_id();
    check_id();
    check_reset_state("power-up reset", 1'b1);
    expect_register(ADDR_CTRL, 32'h1F, 32'h0, "CTRL after reset");
    expect_errors(32'h0, "power-up reset");
    check(irq === 1'b0 && status === 1'b0 && time_mark === 1'b0,
          $sformatf("irq, status or time_mark high after reset (%s)", what));
  endtask

  function automatic int magnitude(input logic [15:0] value);
    int signed_value;
    signed_value = int'($signed(value));
    return signed_value < 0 ? -signed_value : signed_value;
  endfunction

  task automatic stop_sequencer();
    longint limit;
    reg_write(ADDR_CTRL, 32'h0);
    expect_sequencer_stop();
    poll_status(ST_SEQ_RUNNING, 1'b0, 200.0, "sequencer stop");

    // The slot timer finishes its slots under the old lengths
    limit = sample_index + 3 * 8192;
    while (predict_on && sample_index < limit)
      @(negedge adc_clk);
    check(!predict_on, "slot timer never went idle after the sequencer stopped");
  endtask

  // ==========================================================================
  // test=workload : power virus window, search then code spectrum pass
  // ==========================================================================
  localparam int WORKLOAD_SLOT = 5;
  logic [31:0] workload_status;
  realtime     window_start = 1.0e12;
  realtime     window_end   = 0.0;
  int          busy_polls   = 0;
  int          busy_misses  = 0;

  // Next PRN written with its 64th edge held until release_at, or until the status pin
  // falls when release_at is zero
  task automatic write_prn_at(input logic [9:0] prn, input realtime release_at, output realtime released);
    spi_lock.get();
    spi_tx           = '{command_word(1'b1, 1'b0, ADDR_ACQ_PRN), {22'd0, prn}};
    spi_hold_edge    = 64;
    spi_hold_release = 1'b0;
    fork
      spi_transaction();
      begin
        realtime limit;
        limit = $realtime + 40000.0 * core_period_ns;
        if (release_at > 0.0)
          wait_until_time(release_at);
        else
          while (status !== 1'b0 && $realtime < limit)
            @(posedge clk_core);
        released         = $realtime;
        spi_hold_release = 1'b1;
      end
    join
    spi_lock.put();
  endtask

  // Capture and search on the long slot while measurements stream
  task automatic workload_search(input logic [9:0] next_prn, input realtime release_offset,
                                 output longint last_sample, output realtime released);
    longint  capture_first;
    bit      done;

    capture_first = next_start_of(WORKLOAD_SLOT, 64);
    last_sample   = capture_first + 8183;
    reg_write(ADDR_ACQ_START, {1'b1, 28'd0, 3'(WORKLOAD_SLOT)});
    expect_register(ADDR_STATUS, 32'h1, 32'h1, "STATUS.acq_busy after ACQ_START");
    done = 1'b0;
    fork
      while (!done) begin
        read_measurements(6);
        #(100.0);
        read_status(workload_status);
        #(100.0);
        if ($realtime >= window_start && $realtime <= window_end) begin
          busy_polls++;
          if (workload_status[ST_ACQ_BUSY] !== 1'b1)
            busy_misses++;
        end
      end
      begin
        // Take the bus well before the search can end
        wait_until_time(sample_edge_time(last_sample) + 20000.0 * core_period_ns);
        write_prn_at(next_prn, release_offset > 0.0 ? sample_edge_time(last_sample) + release_offset : 0.0,
                     released);
        done = 1'b1;
      end
    join
  endtask

  task automatic test_workload();
    int          lengths [8] = '{256, 256, 256, 256, 256, 8192, 256, 256};
    logic [9:0]  masks   [8];
    logic [31:0] value;
    logic [31:0] search_cycles;
    longint      last_sample;
    realtime     released, early, late, middle;
    bit          refused;

    foreach (masks[slot])
      masks[slot] = all_channels();
    build_schedule(lengths, masks);
    sample_source = SOURCE_RANDOM;

    start_run("workload");
    load_formula_twiddles();
    load_schedule(1'b1);
    reset_chains();

    // Code spectrum of the first PRN
    reg_write(ADDR_ACQ_FREQ, 32'h0007_5A3C);
    reg_write(ADDR_ACQ_PRN, 32'h0000_02D1);
    poll_status(ST_ACQ_BUSY, 1'b0, 400.0, "first code spectrum pass");
    expect_register(ADDR_STATUS, 32'h4, 32'h4, "STATUS.spectrum_valid after the pass");
    start_sequencer();
    wait_first_slot("workload");

    // The host sees the end of a search only through the status pin, up to three sample
    // periods late. A first search brackets that end from the pin, and refused or
    // accepted PRN writes in four more searches narrow it to a few cycles, so that the
    // PRN write of the window lands within the 16 cycles the window allows.
    workload_search(10'h171, 0.0, last_sample, released);
    late  = released - sample_edge_time(last_sample);
    early = late - 3.5 * SAMPLE_PERIOD_NS;
    expect_errors(32'h0, "PRN write after the status pin fell");
    poll_status(ST_ACQ_BUSY, 1'b0, 400.0, "code spectrum pass after the first search");
    for (int probe = 0; probe < 4; probe++) begin
      middle = (early + late) / 2.0;
      workload_search(10'(probe + 3), middle, last_sample, released);
      reg_read(ADDR_ERROR, value);
      refused = value[ERR_ACQ_REFUSED];
      if (refused) begin
        early = middle;
        reg_write(ADDR_ERROR, 32'h1 << ERR_ACQ_REFUSED);
      end else begin
        late = middle;
      end
      poll_status(ST_ACQ_BUSY, 1'b0, 400.0, "engine idle after a timing probe");
    end
    reg_read(ADDR_ACQ_CYCLES, search_cycles);
    $display("[%0.1f ns] search of %0d cycles ends %0.1f to %0.1f ns after the last captured sample",
             $realtime, search_cycles, early, late);

    // The window: search, then the pass of the PRN written as it ends
    window_start = sample_edge_time(next_start_of(WORKLOAD_SLOT, 64) + 8183) + late
                   + (3.0 - real'(search_cycles)) * core_period_ns;
    window_end   = window_start + 40000.0 * core_period_ns;
    fork
      begin
        wait_until_time(window_start);
        busy_window_on = 1'b1;
        wait_until_time(window_end);
        busy_window_on = 1'b0;
      end
    join_none
    workload_search(10'h0B5, late + core_period_ns, last_sample, released);
    expect_errors(32'h0, "PRN write timed at the end of the window's search");
    while ($realtime < window_end) begin
      read_measurements(6);
      read_status(value);
      busy_polls++;
      if (value[ST_ACQ_BUSY] !== 1'b1 && $realtime < window_end)
        busy_misses++;
    end
    wait_samples(2);

    $display("FIGURE workload_start_ns %0d", $rtoi(window_start));
    $display("FIGURE workload_end_ns %0d", $rtoi(window_end));
    reg_read(ADDR_ACQ_CYCLES, search_cycles);
    $display("FIGURE search_cycles %0d", search_cycles);
    check(search_cycles > 0 && search_cycles <= 27000,
          $sformatf("search took %0d cycles, limit 27,000", search_cycles));

    // DR-10: busy through the window, apart from one sample period at the hand-over
    check(busy_window_seen > 300 && busy_window_low <= 1,
          $sformatf("status pin low in %0d of %0d samples of the workload window (DR-10)", busy_window_low,
                    busy_window_seen));
    check(busy_polls > 0 && busy_misses <= 1,
          $sformatf("STATUS.acq_busy clear in %0d of %0d polls inside the workload window (DR-10)", busy_misses,
                    busy_polls));

    expect_register(ADDR_ACQ_RESULT, 32'h0007_0000, {13'd0, 3'(WORKLOAD_SLOT), 16'd0}, "ACQ_RESULT.slot");
    expect_register(ADDR_ACQ_PRN, 32'h3FF, 32'h0B5, "ACQ_PRN after the timed write");
    poll_status(ST_ACQ_BUSY, 1'b0, 400.0, "second code spectrum pass");
    expect_register(ADDR_STATUS, 32'h46, 32'h46, "STATUS done, spectrum valid, sequencer running");
    read_measurements(8);
    check(entry_log.size() > 0, "no measurement was streamed during the workload");
    expect_errors(32'h0, "workload");
  endtask

  // ==========================================================================
  // test=idle : sample interface, sequencer and SPI only
  // ==========================================================================
  task automatic test_idle();
    int          lengths [8] = '{512, 512, 512, 512, 512, 512, 512, 512};
    logic [9:0]  masks   [8] = '{default: 10'd0};
    logic [31:0] value;
    realtime     window_start, window_end;

    build_schedule(lengths, masks);
    sample_source = SOURCE_RANDOM;

    start_run("idle");
    load_schedule(1'b0);
    reset_chains();
    start_sequencer();
    wait_first_slot("idle");

    window_start = $realtime;
    window_end   = window_start + 40000.0 * core_period_ns;
    while ($realtime < window_end) begin
      read_status(value);
      check(value[ST_ACQ_BUSY] === 1'b0 && value[ST_BIST_BUSY] === 1'b0, "engine busy while idle");
      check(value[ST_SEQ_RUNNING] === 1'b1, "sequencer not running while idle");
      check(value[ST_MEAS_EMPTY] === 1'b1 && value[12:8] === 5'd0, "measurements while every channel is disabled");
      check(status === 1'b0, "status pin high while idle");
      read_measurements(2);
      foreach (spi_rx[index])
        check_equal(spi_rx[index], MEAS_EMPTY_WORD, "MEAS_DATA from an empty FIFO");
      #(4000.0);
    end
    $display("FIGURE idle_start_ns %0d", $rtoi(window_start));
    $display("FIGURE idle_end_ns %0d", $rtoi(window_end));
    check(boundary_count >= 5, $sformatf("only %0d slot boundaries in the idle window", boundary_count));
    expect_errors(32'h0, "idle");
  endtask

  // ==========================================================================
  // test=acquisition : code spectrum pass and search against the model
  // ==========================================================================
  localparam int CAPTURE_SLOT = 5;
  bit verbose = 1'b0;

  // Slots of 256 samples, with one slot long enough for a capture
  function automatic void build_capture_schedule(input logic [9:0] mask, input int capture_length = 8192);
    int         lengths [8] = '{256, 256, 256, 256, 256, 256, 256, 256};
    logic [9:0] masks   [8];
    lengths[CAPTURE_SLOT] = capture_length;
    foreach (masks[slot])
      masks[slot] = mask;
    build_schedule(lengths, masks);
  endfunction

  // ACQ_START for the capture slot, then wait for the search to end
  task automatic run_search(input bit pass_first, input string what, output int visit);
    logic [31:0] value;
    longint      capture_first;
    bit          valid_while_busy, refused_checked;
    realtime     limit;

    // Right after the capture slot ends, the next visit is 1,792 samples away, which
    // leaves room for a code spectrum pass first.
    while (predict_slot != (CAPTURE_SLOT + 1) % 8)
      @(boundary_event);
    capture_first = next_start_of(CAPTURE_SLOT, 0);
    play_length   = 8184;
    play_period   = epoch_length();
    play_start    = capture_first;
    reg_write(ADDR_ACQ_START, {1'b1, 28'd0, 3'(CAPTURE_SLOT)});

    valid_while_busy = 1'b0;
    refused_checked  = 1'b0;
    visit            = -1;
    limit = $realtime + 3_000_000.0;
    do begin
      read_status(value);
      if (verbose)
        $display("[%0.1f ns] %s: STATUS 0x%0h at sample %0d, capture from %0d", $realtime, what, value,
                 sample_index, capture_first);
      if (value[ST_ACQ_BUSY] && value[ST_SPECTRUM_VALID] && sample_index < capture_first)
        valid_while_busy = 1'b1;
      if (!refused_checked && sample_index > capture_first && sample_index < capture_first + 4000) begin
        refused_checked = 1'b1;
        reg_write(ADDR_ACQ_START, {1'b1, 28'd0, 3'(CAPTURE_SLOT)});
        expect_errors(32'h1 << ERR_ACQ_REFUSED, {"ACQ_START during the capture of ", what});
        reg_read({WINDOW_TWIDDLE, 8'd9}, value);
        check_equal(value, 32'h0, {"refused T read during the capture of ", what});
        expect_errors(32'h1 << ERR_T_REFUSED, {"T read during the capture of ", what});
        check(status === 1'b1, {"status pin low during the capture of ", what});
      end
      if (sample_index >= capture_first && visit < 0)
        visit = slot_visit[CAPTURE_SLOT];
      #(3000.0);
    end while (!value[ST_ACQ_DONE] && $realtime < limit);
    check(value[ST_ACQ_DONE] === 1'b1, {"search never finished: ", what});
    check(refused_checked, {"no refusal was tried during the capture of ", what});
    if (pass_first)
      check(valid_while_busy, "ACQ_START with spectrum_valid = 0 ran no code spectrum pass before the capture");
    check(value[ST_ACQ_BUSY] === 1'b0 && value[ST_SPECTRUM_VALID] === 1'b1, {"STATUS after ", what});
    check(sample_index > capture_first + 8183, {"search finished before its capture could end: ", what});
  endtask

  task automatic compare_search(input logic [31:0] expected [0:5], input int visit, input string what);
    logic [31:0] value;
    reg_read(ADDR_ACQ_RESULT, value);
    check_equal(value[18:16], $unsigned(3'(CAPTURE_SLOT)), {"ACQ_RESULT.slot, ", what});
    check_equal(value[31:24], $unsigned(8'(visit)), {"ACQ_RESULT.visit, ", what});
    check_equal(value[10:0], expected[2][10:0], {"ACQ_RESULT.peak index, ", what});
    expect_register(ADDR_ACQ_PEAK, 32'hFFFF_FFFF, expected[3], {"ACQ_PEAK, ", what});
    expect_register(ADDR_ACQ_SECOND, 32'hFFFF_FFFF, expected[4], {"ACQ_SECOND, ", what});
    expect_register(ADDR_ACQ_NOISE, 32'hFFFF_FFFF, expected[5], {"ACQ_NOISE, ", what});
    reg_read(ADDR_ACQ_CYCLES, value);
    check(value > 0 && value <= 27000, $sformatf("ACQ_CYCLES %0d, limit 27,000 (%s)", value, what));
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'h1, {"IRQ_STATUS.acq_done, ", what});
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'h0, "IRQ_STATUS.acq_done after clearing");
  endtask

  task automatic load_acq_case(input string name, output logic [31:0] expected [0:5], output bit ok);
    ok = need_file({CASES, name, "_samples.hex"}) && need_file({CASES, name, "_expect.hex"});
    for (int word = 0; word < 6; word++)
      expected[word] = 32'hxxxx_xxxx;
    if (ok) begin
      $readmemh({CASES, name, "_samples.hex"}, play_data, 0, 8183);
      $readmemh({CASES, name, "_expect.hex"}, expected);
    end else begin
      for (int index = 0; index < 8184; index++)
        play_data[index] = 8'($urandom);
    end
  endtask

  // clk_core is held low for 16 sample periods in the middle of a capture. The
  // sample FIFO keeps its oldest eight words and drops the writes into it while
  // full, so the capture loses eight samples, nine if a word was still on its way
  // to the core, and ends inside the 12 spare samples of its slot. A FIFO that
  // took the sixteen writes would lose all of them and abort the capture.
  task automatic capture_with_core_stop();
    logic [31:0] value;
    longint      capture_first;
    realtime     limit;

    while (predict_slot != (CAPTURE_SLOT + 1) % 8)
      @(boundary_event);
    capture_first = next_start_of(CAPTURE_SLOT, 0);
    play_length   = 8184;
    play_period   = epoch_length();
    play_start    = capture_first;
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    reg_write(ADDR_ACQ_START, {1'b1, 28'd0, 3'(CAPTURE_SLOT)});

    spi_lock.get();
    wait_sample_index(capture_first + 4000);
    @(negedge adc_clk);
    core_clock_held = 1'b1;
    @(negedge clk_core);
    wait_samples(16);
    core_clock_held = 1'b0;
    spi_lock.put();

    limit = $realtime + 3_000_000.0;
    do begin
      #(3000.0);
      read_status(value);
    end while (value[ST_ACQ_BUSY] && $realtime < limit);
    expect_errors(32'h0, "capture with clk_core held for 16 samples");
    check(value[ST_ACQ_BUSY] === 1'b0 && value[ST_ACQ_DONE] === 1'b1,
          $sformatf("STATUS 0x%0h after a capture with clk_core held for 16 samples", value));
    check(sample_index > capture_first + 8183 + 8,
          "search ended before the capture could take the samples after the held clock");
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS.acq_done after the capture with clk_core held");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
  endtask

  task automatic test_acquisition();
    logic [31:0] twiddles [256];
    logic [31:0] expected [0:5];
    logic [31:0] value;
    bit          have_case;
    int          mismatches;
    int          visit;

    for (int k = 0; k < 256; k++)
      twiddles[k] = twiddle_word(k);
    if (need_file({CASES, "twiddle.hex"})) begin
      $readmemh({CASES, "twiddle.hex"}, twiddles);
      mismatches = 0;
      for (int k = 0; k < 256; k++)
        if (twiddles[k] !== twiddle_word(k))
          mismatches++;
      check(mismatches == 0, $sformatf("twiddle.hex differs from the twiddle formula in %0d words", mismatches));
    end
    load_acq_case("acq_case0", expected, have_case);

    build_capture_schedule(10'd0);
    sample_source = SOURCE_RANDOM;
    start_run("acquisition");

    // Twiddles in and back
    load_twiddles(twiddles);
    burst_read({WINDOW_TWIDDLE, 8'd0}, 1'b1, 4);
    for (int k = 0; k < 4; k++)
      check_equal(burst_words[k], twiddles[k], $sformatf("T[%0d] read back", k));
    expect_register({WINDOW_TWIDDLE, 8'd255}, 32'hFFFF_FFFF, twiddles[255], "T[255] read back");
    reg_write(ADDR_ACQ_FREQ, expected[1]);
    expect_register(ADDR_ACQ_FREQ, 32'hFFFF_FFFF, expected[1], "ACQ_FREQ read back");

    // Code spectrum pass, with every refusal while it runs
    reg_write(ADDR_ACQ_PRN, expected[0]);
    expect_register(ADDR_STATUS, 32'h5, 32'h1, "STATUS busy, spectrum not valid, during the pass");
    reg_write(ADDR_ACQ_PRN, expected[0] ^ 32'h155);
    expect_errors(32'h1 << ERR_ACQ_REFUSED, "ACQ_PRN write while busy");
    reg_write(ADDR_ACQ_START, 32'h8000_0000);
    expect_errors(32'h1 << ERR_ACQ_REFUSED, "ACQ_START while busy");
    reg_read({WINDOW_TWIDDLE, 8'd5}, value);
    check_equal(value, 32'h0, "refused T read");
    expect_errors(32'h1 << ERR_T_REFUSED, "T read while busy");
    reg_write({WINDOW_TWIDDLE, 8'd5}, ~twiddles[5]);
    expect_errors(32'h1 << ERR_T_REFUSED, "T write while busy");
    check(status === 1'b1, "status pin low during the code spectrum pass");
    poll_status(ST_ACQ_BUSY, 1'b0, 400.0, "code spectrum pass");
    expect_register(ADDR_STATUS, 32'h4, 32'h4, "STATUS.spectrum_valid after the pass");
    expect_register(ADDR_ACQ_PRN, 32'h3FF, expected[0], "ACQ_PRN after a refused write");
    expect_register({WINDOW_TWIDDLE, 8'd5}, 32'hFFFF_FFFF, twiddles[5], "T[5] after a refused write");
    expect_errors(32'h0, "code spectrum pass");

    // A core reset clears spectrum_valid, so ACQ_START must run the pass first
    reg_write(ADDR_CTRL, CTRL_CORE_RESET);
    reg_write(ADDR_CTRL, 32'h0);
    check_reset_state("core reset", 1'b0);
    load_twiddles(twiddles);
    load_schedule(1'b0);
    start_sequencer();
    wait_first_slot("acquisition");
    run_search(1'b1, "case 0", visit);
    if (have_case)
      compare_search(expected, visit, "case 0");
    expect_errors(32'h0, "case 0");

    // Case 2 is strong and case 1 weaker. Every listed point of case 2 must be
    // gone from the peak search when case 1 runs.
    load_acq_case("acq_case2", expected, have_case);
    reg_write(ADDR_ACQ_FREQ, expected[1]);
    reg_write(ADDR_ACQ_PRN, expected[0]);
    poll_status(ST_ACQ_BUSY, 1'b0, 400.0, "code spectrum pass of case 2");
    run_search(1'b0, "case 2", visit);
    if (have_case)
      compare_search(expected, visit, "case 2");
    expect_errors(32'h0, "case 2");

    // Case 1: new PRN, spectrum from the PRN write
    load_acq_case("acq_case1", expected, have_case);
    reg_write(ADDR_ACQ_FREQ, expected[1]);
    reg_write(ADDR_ACQ_PRN, expected[0]);
    poll_status(ST_ACQ_BUSY, 1'b0, 400.0, "code spectrum pass of case 1");
    run_search(1'b0, "case 1", visit);
    if (have_case)
      compare_search(expected, visit, "case 1");
    expect_errors(32'h0, "case 1");

    // A BIST run leaves C undefined and clears spectrum_valid, so a search for
    // the same PRN after it must run the code spectrum pass first and again
    // give the model's result.
    stop_sequencer();
    bist_run(CTRL_BIST_START, "BIST between searches");
    expect_register(ADDR_STATUS, 32'h4, 32'h0, "STATUS.spectrum_valid after BIST");
    load_twiddles(twiddles);
    build_capture_schedule(10'd0, 8184 + 12);
    load_schedule(1'b0);
    start_sequencer();
    wait_first_slot("search after BIST");
    run_search(1'b1, "case 1 after BIST", visit);
    if (have_case)
      compare_search(expected, visit, "case 1 after BIST");
    expect_errors(32'h0, "case 1 after BIST");
    capture_with_core_stop();

    // A capture that meets the next slot's first sample is aborted
    reg_read(ADDR_ACQ_RESULT, value);
    reg_write(ADDR_ACQ_START, 32'h8000_0000 | ((CAPTURE_SLOT + 1) % 8));
    wait_sample_index(next_start_of((CAPTURE_SLOT + 1) % 8, 0) + 256 + 64);
    poll_status(ST_ACQ_BUSY, 1'b0, 50.0, "aborted capture");
    expect_errors(32'h1 << ERR_CAPTURE_ABORTED, "capture in a 256-sample slot");
    expect_register(ADDR_ACQ_RESULT, 32'hFFFF_FFFF, value, "ACQ_RESULT after an aborted capture");
  endtask

  // ==========================================================================
  // test=tracking : measurements against the model, then staged hand-overs
  // ==========================================================================
  task automatic handover(input int slot, input int channel, input int offset_cycles);
    logic [31:0] words [3];
    logic [31:0] value;
    longint      boundary;
    realtime     target, limit;

    words[0] = $urandom_range(6000) - 3000;
    words[1] = {10'((chain_phase[slot][channel][31:22] + 511) % 1023), 22'($urandom)};
    words[2] = {10'($urandom_range(1023, 1)), 22'd0};
    burst_words = '{words[0], words[1], words[2]};
    burst_write(ADDR_STAGE0, 1'b1);

    // The loop pass over the slot starts when the next slot begins
    boundary = next_start_of((slot + 1) % 8, 60);
    target   = sample_edge_time(boundary) + real'(offset_cycles) * core_period_ns;
    while ($realtime + 16000.0 < target - spi_edge_offset(64))
      read_measurements(8);
    wait_until_time(target - spi_edge_offset(64));
    handover_phase[slot][channel] = words[1];
    handover_open[slot][channel]  = 1'b1;
    handover_count[slot][channel]++;
    reg_write(ADDR_STAGE_CTRL, {1'b1, 24'd0, 4'(channel), 3'(slot)});

    limit = $realtime + 3.0 * real'(epoch_length()) * SAMPLE_PERIOD_NS;
    do begin
      reg_read(ADDR_STAGE_CTRL, value);
      if (value[31])
        read_measurements(8);
    end while (value[31] && $realtime < limit);
    check(!value[31], $sformatf("STAGE_CTRL.go for slot %0d channel %0d never cleared", slot, channel));

    // DR-2: the installed context is exactly the staged one
    burst_read({WINDOW_SCHEDULE, 8'(32 * slot + 2 + 3 * channel)}, 1'b1, 3);
    for (int word = 0; word < 3; word++)
      check_equal(burst_words[word], words[word],
                  $sformatf("hand-over at %0d cycles: slot %0d channel %0d context word %0d (DR-2)",
                            offset_cycles, slot, channel, word));
  endtask

  logic [31:0] track_expected [0:8192];
  int          track_entries = 0;

  // The k-th model entry of a slot and channel, k from 0
  function automatic logic [63:0] model_entry(input int slot, input int channel, input int k,
                                              output bit found);
    int seen;
    seen  = 0;
    found = 1'b0;
    for (int index = 0; index < track_entries; index++)
      if (int'(track_expected[2 * index + 2][31:29]) == slot && int'(track_expected[2 * index + 2][28:25]) == channel) begin
        if (seen == k) begin
          found = 1'b1;
          return {track_expected[2 * index + 2], track_expected[2 * index + 1]};
        end
        seen++;
      end
    return 64'd0;
  endfunction

  function automatic int model_count(input int slot, input int channel);
    int count;
    count = 0;
    for (int index = 0; index < track_entries; index++)
      if (int'(track_expected[2 * index + 2][31:29]) == slot && int'(track_expected[2 * index + 2][28:25]) == channel)
        count++;
    return count;
  endfunction

  task automatic test_tracking();
    int          lengths [8] = '{256, 256, 256, 768, 256, 256, 256, 256};
    logic [9:0]  masks   [8];
    logic [63:0] model_value;
    bit          found;
    bit          have_vectors;
    int          entry_total, visits, slot, channel, compared, lock_seen, converged, skipped;
    logic [63:0] entry;
    logic [15:0] last_d  [8][CHANNELS];
    bit          last_lock [8][CHANNELS];
    bit          multipath_seen;
    int          offsets [9] = '{-400, 30, 120, 300, 600, 900, 1150, 1400, 2500};
    longint      settle_index;

    have_vectors = need_file({CASES, "track_case0_schedule.hex"});
    have_vectors &= need_file({CASES, "track_case0_samples.hex"});
    have_vectors &= need_file({CASES, "track_case0_expect.hex"});
    visits = 6;
    void'($value$plusargs("visits=%d", visits));

    foreach (masks[index])
      masks[index] = all_channels();
    build_schedule(lengths, masks);
    entry_total = 0;
    if (have_vectors) begin
      $readmemh({CASES, "track_case0_schedule.hex"}, schedule_image);
      decode_schedule();
      $readmemh({CASES, "track_case0_samples.hex"}, play_data, 0, visits * epoch_length() - 1);
      $readmemh({CASES, "track_case0_expect.hex"}, track_expected);
      entry_total = int'(track_expected[0]);
      check(entry_total > 0 && entry_total <= 4096, $sformatf("track entry count %0d", entry_total));
      track_entries = entry_total;
    end

    sample_source = SOURCE_ZERO;
    start_run("tracking");
    load_schedule(1'b1);
    burst_read({WINDOW_SCHEDULE, 8'd0}, 1'b1, 2 + 3 * 2);
    for (int word = 0; word < 2 + 3 * 2; word++)
      check_equal(burst_words[word], schedule_image[word], $sformatf("S[%0d] read back", word));
    reset_chains();
    start_sequencer();
    wait_first_slot("tracking");

    // One silent visit, whose entries keep every context, then the vector from the second
    play_period = 0;
    play_length = visits * epoch_length();
    play_start  = slot_start[0] + epoch_length();
    while (sample_index < play_start + play_length + slot_length[0] + 120)
      read_measurements(8);

    // Entries per channel in push order against the model
    compared       = 0;
    skipped        = 0;
    lock_seen      = 0;
    converged      = 0;
    multipath_seen = 1'b0;
    for (int index = 0; index < 8 * CHANNELS; index++) begin
      last_d[index / CHANNELS][index % CHANNELS]    = 16'd0;
      last_lock[index / CHANNELS][index % CHANNELS] = 1'b0;
    end
    for (int index = 0; index < 8 * CHANNELS; index++)
      entry_count[index / CHANNELS][index % CHANNELS] = 0;
    foreach (entry_log[index]) begin
      entry   = entry_log[index];
      slot    = int'(entry[63:61]);
      channel = int'(entry[60:57]);
      if (channel >= CHANNELS)
        continue;
      entry_count[slot][channel]++;
      if (entry_count[slot][channel] == 1) begin
        check(entry[56:55] == 2'd0 && entry[47:32] == 16'd0 && entry[31:0] == context_word(slot, channel, 1),
              $sformatf("entry 0x%0h of the silent visit of slot %0d channel %0d", entry, slot, channel));
        skipped++;
        continue;
      end
      if (entry_count[slot][channel] > visits + 1)
        continue;
      model_value = model_entry(slot, channel, entry_count[slot][channel] - 2, found);
      if (!found)
        continue;
      check_equal(entry, model_value,
                  $sformatf("measurement %0d of slot %0d channel %0d", entry_count[slot][channel] - 2, slot, channel));
      compared++;
      last_d[slot][channel]    = entry[47:32];
      last_lock[slot][channel] = entry[55];
      if (slot == 2 && channel == 2 && entry[56])
        multipath_seen = 1'b1;
    end
    for (slot = 0; slot < 8; slot++)
      for (channel = 0; channel < CHANNELS; channel++) begin
        if (channel_enabled(slot, channel))
          check(entry_count[slot][channel] >= 1 + (model_count(slot, channel) < visits ? model_count(slot, channel) : visits),
                $sformatf("slot %0d channel %0d: %0d measurements for %0d played visits", slot, channel,
                          entry_count[slot][channel], visits));
        if (last_lock[slot][channel]) begin
          lock_seen++;
          // The code NCO steps 1/8 chip a sample, so a settled DLL moves less than that
          // (2^19 units of 2^-22 chip, d below 9,362) from visit to visit.
          if (magnitude(last_d[slot][channel]) * 56 < 524288)
            converged++;
        end
      end
    $display("[%0.1f ns] %0d measurements compared with the model, %0d from the silent visit", $realtime,
             compared, skipped);
    check(have_vectors && compared > 0 && (visits < 6 || compared == entry_total),
          $sformatf("compared %0d of %0d model measurements", compared, entry_total));
    check(lock_seen > 0 && converged == lock_seen,
          $sformatf("DLL converged on %0d of %0d locked channels", converged, lock_seen));
    check(visits < 3 || multipath_seen, "multipath flag never rose on slot 2 channel 2");
    expect_errors(32'h0, "tracking against the model");

    // DR-2: hand-overs at points before, through and after the loop pass, on short slots
    stop_sequencer();
    sample_source = SOURCE_RANDOM;
    play_start    = -1;
    build_schedule(lengths, masks);
    load_schedule(1'b1);
    reset_chains();
    start_sequencer();
    wait_first_slot("hand-over");
    for (int index = 0; index < 9; index++) begin
      slot    = predict_slot;
      channel = (index * 3) % CHANNELS;
      handover(slot, channel, offsets[index]);
      read_measurements(8);
    end

    // A staged context is first used at its slot's next visit, so the last
    // hand-over needs one more round of slots before its entry exists.
    settle_index = sample_index + 2 * epoch_length();
    while (sample_index < settle_index)
      read_measurements(8);
    reconcile_entries("hand-over");
    foreach (handover_open[index, channel_index])
      check(!handover_open[index][channel_index],
            $sformatf("no measurement from the staged context of slot %0d channel %0d", index, channel_index));
    expect_errors(32'h0, "hand-over");
  endtask

  // ==========================================================================
  // test=swap : swap latency and gain timing at every boundary
  // ==========================================================================
  // Write whose data frame ends with its 64th rising edge delay_ns after the
  // adc_clk edge that raises time_mark. The watch starts once the write is held
  // at that edge, and looks at time_mark 1 ns after each adc_clk rise.
  task automatic write_at_time_mark(input logic [9:0] address, input logic [31:0] data, input real delay_ns,
                                    input int limit_samples, input string what);
    realtime held;
    realtime edge_time;
    int      edges;

    spi_lock.get();
    spi_tx           = '{command_word(1'b1, 1'b0, address), data};
    spi_hold_edge    = 64;
    spi_hold_release = 1'b0;
    held             = $realtime + spi_edge_offset(64);
    fork
      spi_transaction();
      begin
        wait_until_time(held);
        edges = 0;
        do begin
          @(posedge adc_clk);
          edge_time = $realtime;
          #(1.0);
          edges++;
        end while (time_mark !== 1'b1 && edges < limit_samples);
        check(time_mark === 1'b1,
              $sformatf("no time_mark within %0d samples of the held edge of %s", limit_samples, what));
        wait_until_time(edge_time + delay_ns);
        spi_hold_release = 1'b1;
      end
    join
    spi_lock.put();
  endtask

  // Run after the swap test, with its schedule running. The sample soft reset
  // write ends its frame 23 ns after the adc_clk edge that follows the next
  // slot's first sample, so the reset empties the FIFO while the sequencer
  // holds that sample for the swap, and the swap has no latency. Slot 0's
  // chips are raised to 700 and above while the reset is held, so its code
  // steps after the start last several microseconds. That leaves time for the
  // first 63 edges of a stop whose last edge is held until 7 ns after time_mark
  // rises for slot 0. The stop thus reaches the sequencer after slot 0's
  // configuration was sent and before its first sample is popped, and that
  // sample passes without a swap. SEQ_SWAP must keep the last measured
  // latency, with the maximum cleared by the start.
  localparam int LOST_SWAP_SAMPLES = 128;

  task automatic swap_lost_in_reset();
    logic [31:0] measured;
    logic [9:0]  address;
    logic [31:0] word;
    longint      boundary;
    longint      start_index;
    longint      limit;
    realtime     moment;
    int          reset_slot;
    string       what;

    // Last measured latency, read inside a slot
    while (predict_on && predict_next < sample_index + 80) begin
      @(boundary_event);
      wait_samples(24);
    end
    reg_read(ADDR_SEQ_SWAP, measured);
    check(measured[7:0] > 0 && measured[7:0] <= measured[15:8],
          $sformatf("SEQ_SWAP last %0d against max %0d before a swap lost in a sample reset", measured[7:0],
                    measured[15:8]));
    check(predict_on && predict_next > sample_index + 40, "no room for a sample reset before the next swap");

    // Reset in the next swap
    reset_slot = (predict_slot + 1) % 8;
    boundary   = predict_next;
    what       = $sformatf("a sample reset in the swap into slot %0d", reset_slot);
    moment     = sample_time + real'(boundary + 1 - sample_index) * SAMPLE_PERIOD_NS + 23.0;
    fork
      timed_write(ADDR_CTRL, CTRL_SAMPLE_RESET, moment);
      begin
        wait (sample_index > boundary);
        expect_sample_reset();
      end
    join
    poll_status(ST_SEQ_RUNNING, 1'b0, 200.0, what);
    expect_register(ADDR_STATUS, 32'hE040, {16'd0, 3'(reset_slot), 13'd0}, {"STATUS after ", what});
    expect_register(ADDR_SEQ_SWAP, 32'hFFFF_FFFF, measured, {"SEQ_SWAP after ", what});

    // Slot 0's chips from 700 to 1,000
    for (int channel = 0; channel < CHANNELS; channel++) begin
      address = {WINDOW_SCHEDULE, 8'(2 + 3 * channel + 1)};
      word    = {10'($urandom_range(1000, 700)), 22'($urandom)};
      reg_write(address, word);
      schedule_image[address[7:0]] = word;
      chain_phase[0][channel]      = word;
    end
    expect_errors(32'h0, {"S writes after ", what});

    // Release, start, and a stop held until slot 0's time_mark
    reg_write(ADDR_CTRL, 32'h0);
    start_index = sample_index;
    start_sequencer();
    gain_free = 1'b0;
    what      = "a stop held until slot 0's time_mark";
    write_at_time_mark(ADDR_CTRL, 32'h0, 7.0, LOST_SWAP_SAMPLES, what);
    expect_sequencer_stop();
    check(predict_on && slot_start[0] <= start_index + LOST_SWAP_SAMPLES,
          $sformatf("slot 0 not started within %0d samples of the start before %s", LOST_SWAP_SAMPLES, what));
    poll_status(ST_SEQ_RUNNING, 1'b0, 200.0, what);
    expect_register(ADDR_STATUS, 32'hE040, {16'd0, 3'(reset_slot), 13'd0}, {"STATUS after ", what});
    expect_register(ADDR_CTRL, 32'h1F, 32'h0, {"CTRL after ", what});

    // Slot 0 runs to its end with the sequencer stopped
    limit = slot_start[0] + 2 * slot_length[0];
    while (predict_on && sample_index < limit)
      @(negedge adc_clk);
    check(!predict_on, {"slot timer never went idle after ", what});
    expect_register(ADDR_SEQ_SWAP, 32'hFFFF_FFFF, {16'd0, 8'd0, measured[7:0]},
                    "SEQ_SWAP after slot 0 ran stopped, last kept from before the lost swap, max cleared by the start");
    drain_measurements();
    expect_errors(32'h0, {"slot 0 after ", what});
  endtask

  task automatic test_swap();
    int          lengths [8] = '{320, 384, 448, 640, 320, 384, 512, 336};
    logic [9:0]  masks   [8];
    logic [31:0] value;
    int          seen, worst;

    foreach (masks[index])
      masks[index] = all_channels();
    build_schedule(lengths, masks);
    sample_source = SOURCE_RANDOM;

    start_run("swap");
    load_schedule(1'b1);
    reset_chains();
    start_sequencer();
    wait_first_slot("swap");

    worst = 0;
    for (int boundary = 0; boundary < 17; boundary++) begin
      seen = boundary_count;
      wait_samples(24);
      reg_read(ADDR_SEQ_SWAP, value);
      check(value[7:0] + 19 <= 64, $sformatf("SEQ_SWAP last %0d + 19 > 64 at slot %0d (DR-1)", value[7:0], predict_slot));
      check(value[15:8] + 19 <= 64, $sformatf("SEQ_SWAP max %0d + 19 > 64 (DR-1)", value[15:8]));
      check(value[7:0] > 0 && value[7:0] <= value[15:8],
            $sformatf("SEQ_SWAP last %0d against max %0d", value[7:0], value[15:8]));
      if (value[15:8] > worst)
        worst = value[15:8];
      reg_read(ADDR_STATUS, value);
      check(value[ST_SEQ_RUNNING] === 1'b1, "STATUS.seq_running");
      check_equal(value[15:13], $unsigned(3'(predict_slot)), "STATUS.seq_slot");
      read_measurements(16);
      check(boundary_count == seen, "a slot boundary passed before SEQ_SWAP was read");
      @(boundary_event);
    end
    $display("FIGURE swap_latency_cycles %0d", worst + 19);
    reconcile_entries("swap");
    expect_errors(32'h0, "swap");
    swap_lost_in_reset();
  endtask

  // ==========================================================================
  // test=resets : each reset alone and together, swept against the clocks
  // ==========================================================================
  localparam logic [31:0] MASK_PATTERN = 32'h0000_000A;

  // Random traffic before a reset: sequencer, an acquisition pass, measurements
  task automatic reset_traffic(input bit contexts);
    logic [31:0] value;
    read_status(value);
    if (value[ST_SEQ_RUNNING] !== 1'b0)
      stop_sequencer();
    drain_measurements();
    reg_write(ADDR_ERROR, 32'h1 << ERR_MEAS_OVERFLOW);
    load_schedule(1'b1);
    reset_chains();
    sample_source = SOURCE_RANDOM;
    start_sequencer();
    wait_first_slot("traffic before a reset");
    read_status(value);
    if ($urandom_range(1) && !value[ST_ACQ_BUSY])
      reg_write(ADDR_ACQ_PRN, 32'($urandom_range(1023, 1)));
    wait_samples($urandom_range(300, 20));
    read_measurements($urandom_range(4, 1));
  endtask

  // SPI transaction whose last rising edge lands at the given time
  task automatic timed_write(input logic [9:0] address, input logic [31:0] data, input realtime last_edge);
    wait_until_time(last_edge - spi_edge_offset(64));
    reg_write(address, data);
  endtask

  function automatic realtime sweep_point(input int phase, input int frames);
    longint index;
    index = sample_index + 2 + longint'(frames) * 12;
    return sample_edge_time(index) + real'(phase) * core_period_ns + 1.0;
  endfunction

  // Zero samples after a reset: every first measurement keeps its context exactly
  task automatic check_no_stale_samples(input string what);
    logic [31:0] value;
    int          first_new;
    first_new = entry_log.size();
    wait_first_slot(what);
    repeat (2)
      @(boundary_event);
    wait_samples(CHANNELS * 12 + 24);
    drain_measurements();
    check(entry_log.size() > first_new, $sformatf("no measurement after %s", what));
    for (int index = first_new; index < entry_log.size(); index++)
      check(entry_log[index][56:55] == 2'd0 && entry_log[index][47:32] == 16'd0,
            $sformatf("measurement 0x%0h from silent samples after %s (stale sample)", entry_log[index], what));
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel_enabled(0, channel))
        expect_register({WINDOW_SCHEDULE, 8'(2 + 3 * channel)}, 32'hFFFF_FFFF, context_word(0, channel, 0),
                        $sformatf("slot 0 channel %0d carrier word after silent samples (%s)", channel, what));
    reg_read(ADDR_SEQ_SWAP, value);
    check(value[15:8] + 19 <= 64, $sformatf("SEQ_SWAP max %0d after %s", value[15:8], what));
  endtask

  task automatic refused_access(input int kind, input string what);
    logic [31:0] value;
    value = 32'h0;
    case (kind % 7)
      0: reg_read({WINDOW_TWIDDLE, 8'd3}, value);
      1: reg_write({WINDOW_SCHEDULE, 8'd7}, 32'h1234_5678);
      2: reg_write(ADDR_ACQ_PRN, 32'h0000_0111);
      3: reg_write(ADDR_STAGE0, 32'h0000_2222);
      4: reg_read(ADDR_MEAS_DATA, value);
      5: reg_read(ADDR_ACQ_RESULT, value);
      default: begin
        reg_read(ADDR_CTRL, value);
        reg_write(ADDR_CTRL, value | CTRL_SEQ_RUN);
        expect_register(ADDR_CTRL, CTRL_SEQ_RUN, 32'h0, {"CTRL.seq_run set during ", what});
        value = 32'h0;
      end
    endcase
    check_equal(value, 32'h0, $sformatf("refused read of kind %0d during %s", kind % 7, what));
    expect_errors(32'h1 << ERR_SOFT_RESET, $sformatf("access kind %0d during %s", kind % 7, what));
  endtask

  // irq after a sample soft reset. The core releases the reset before the next
  // adc_clk edge. The sample domain leaves reset on the second edge through its
  // synchroniser, and irq then passes a two-stage synchroniser and its output
  // register, so the pin rises on the fifth edge.
  task automatic sample_reset_irq_release();
    logic [31:0] value;
    realtime     release_edge;
    int          first_high;

    read_status(value);
    if (value[ST_SEQ_RUNNING] !== 1'b0)
      stop_sequencer();
    reg_write(ADDR_IRQ_MASK, 32'h8);
    reg_write(10'h3FF, 32'h0);
    wait_samples(4);
    check(irq === 1'b1, "irq low with IRQ_STATUS.error set and enabled");

    expect_sample_reset();
    reg_write(ADDR_CTRL, CTRL_SAMPLE_RESET);
    wait_samples(2);
    check(irq === 1'b0, "irq high during a sample soft reset");
    @(posedge adc_clk);
    release_edge = $realtime + 30.0 * SAMPLE_PERIOD_NS + 2.0;
    first_high   = 0;
    fork
      timed_write(ADDR_CTRL, 32'h0, release_edge);
      begin
        wait_until_time(release_edge);
        for (int edge_number = 1; edge_number <= 8; edge_number++) begin
          @(posedge adc_clk);
          @(negedge adc_clk);
          if (irq === 1'b1 && first_high == 0)
            first_high = edge_number;
        end
      end
    join
    check(first_high == 5,
          $sformatf("irq rose on adc_clk edge %0d after the sample soft reset was cleared, not on edge 5", first_high));

    poll_status(ST_SEQ_RUNNING, 1'b0, 200.0, "sample reset with irq pending");
    reg_write(ADDR_ERROR, 32'h1 << ERR_BAD_ADDRESS);
    reg_write(ADDR_IRQ_STATUS, 32'h8);
    wait_samples(4);
    check(irq === 1'b0, "irq high after IRQ_STATUS.error was cleared");
    reg_write(ADDR_IRQ_MASK, MASK_PATTERN);
    gain_free = 1'b0;
  endtask

  // Slot 1 of 65,792 samples (0x10100), whose length has bit 16 set. No
  // boundary may come for 1,024 samples into it, and a sample soft reset then
  // ends it.
  task automatic long_slot(input int lengths [8], input logic [9:0] masks [8]);
    lengths[1] = 32'h10100;
    build_schedule(lengths, masks);
    load_schedule(1'b1);
    reset_chains();
    start_sequencer();
    wait_first_slot("long slot");
    while (predict_slot != 1)
      @(boundary_event);
    wait_samples(1024);
    check(fe_gain === slot_gain[1] && last_gain_change == slot_start[1],
          $sformatf("fe_gain %0d, last changed at sample %0d, 1,024 samples into the slot of 65,792 samples from %0d",
                    fe_gain, last_gain_change, slot_start[1]));
    expect_register(ADDR_STATUS, 32'hE040, 32'h2040, "STATUS.seq_slot in the slot of 65,792 samples");
    drain_measurements();

    expect_sample_reset();
    reg_write(ADDR_CTRL, CTRL_SAMPLE_RESET);
    reg_write(ADDR_CTRL, 32'h0);
    poll_status(ST_SEQ_RUNNING, 1'b0, 200.0, "sample reset in the slot of 65,792 samples");
    wait_samples(6);
    gain_free = 1'b0;
    check(time_mark === 1'b0, "time_mark high after the long slot's sample reset");
  endtask

  // The last SPI edge of the sample soft reset write lands 1 ns plus offset
  // core cycles after the adc_clk edge that follows a slot's first sample, so
  // the reset meets the stream held for the context swap. With every channel
  // enabled a start waits for slot 0's contexts and code generator steps. The
  // last round of seed 1 resets in the swap into slot 0 of a second epoch and
  // moves slot 0 to a capture length, whose capture gives the visit of the
  // first epoch after the start.
  localparam int SWAP_ROUNDS        = 5;
  localparam int SWAP_START_SAMPLES = 128;

  task automatic sample_reset_in_swap();
    int          lengths [8] = '{320, 448, 384, 640, 304, 512, 576, 352};
    int          offsets [2][SWAP_ROUNDS] = '{'{1, 5, 9, 22, 36}, '{3, 7, 14, 30, 0}};
    logic [9:0]  masks   [8];
    logic [31:0] value;
    logic [9:0]  address;
    logic [31:0] word;
    longint      boundary;
    longint      start_index;
    realtime     moment;
    realtime     limit;
    int          offset;
    bit          capture;
    string       what;

    foreach (masks[index])
      masks[index] = all_channels();
    build_schedule(lengths, masks);
    sample_source = SOURCE_RANDOM;
    read_status(value);
    if (value[ST_SEQ_RUNNING] !== 1'b0)
      stop_sequencer();
    drain_measurements();
    load_schedule(1'b1);
    reset_chains();
    start_sequencer();
    wait_first_slot("sample resets in a swap");

    for (int round = 0; round < SWAP_ROUNDS; round++) begin
      offset  = offsets[seed % 2][round];
      capture = seed % 2 == 1 && round == SWAP_ROUNDS - 1;
      what    = $sformatf("a sample reset %0d core cycles into a swap", offset);

      // A few slots tracked
      if (!predict_on) begin
        stop_sequencer();
        start_sequencer();
        wait_first_slot({"restart before ", what});
      end
      repeat (2) begin
        if (predict_on)
          @(boundary_event);
        drain_measurements();
      end
      while (predict_on && (predict_next < sample_index + 40 || (capture && predict_slot != 7))) begin
        @(boundary_event);
        drain_measurements();
      end

      // Reset placed against the next boundary
      boundary = predict_next;
      moment   = sample_time + real'(boundary + 1 - sample_index) * SAMPLE_PERIOD_NS + 1.0 +
                 real'(offset) * core_period_ns;
      fork
        timed_write(ADDR_CTRL, CTRL_SAMPLE_RESET, moment);
        begin
          wait (sample_index > boundary);
          expect_sample_reset();
        end
      join

      // Stopped while the reset is held
      #((40.0 + 15.0 * real'(round)) * 1000.0);
      read_status(value);
      check(value[ST_SEQ_RUNNING] === 1'b0, {"STATUS.seq_running still set after ", what});
      expect_register(ADDR_CTRL, 32'h1F, CTRL_SAMPLE_RESET, {"CTRL after ", what});
      if (capture) begin
        address = {WINDOW_SCHEDULE, 8'd0};
        word    = {schedule_image[0][31:20], 20'd8200};
      end else begin
        address = {WINDOW_SCHEDULE, 8'(32 * 7 + 2)};
        word    = 32'($urandom_range(4000)) - 2000;
      end
      reg_write(address, word);
      expect_register(address, 32'hFFFF_FFFF, word, {"S word written after ", what});
      expect_errors(32'h0, what);
      schedule_image[address[7:0]] = word;
      decode_schedule();

      // Capture of slot 0 armed before the start
      if (capture) begin
        reg_write(ADDR_ACQ_PRN, 32'h0000_0155);
        poll_status(ST_ACQ_BUSY, 1'b0, 400.0, {"code spectrum pass after ", what});
        reg_write(ADDR_ACQ_START, 32'h8000_0000);
      end

      // Start in the write that releases the reset
      expect_sequencer_start();
      start_index = sample_index;
      reg_write(ADDR_CTRL, CTRL_SEQ_RUN);
      gain_free = 1'b0;
      expect_register(ADDR_CTRL, 32'h1F, CTRL_SEQ_RUN, {"CTRL after the start that releases ", what});
      expect_errors(32'h0, {"the start that releases ", what});
      if (!predict_on)
        wait_first_slot({"the start that releases ", what});
      if (predict_on) begin
        check(slot_start[0] <= start_index + SWAP_START_SAMPLES,
              $sformatf("slot 0 started %0d samples after the start that releases %s", slot_start[0] - start_index,
                        what));
        $display("[%0.1f ns] %s: slot 0 started %0d samples after the start", $realtime, what,
                 slot_start[0] - start_index);
      end

      // Visit of the first epoch, measurements streamed during the search
      if (capture) begin
        if (predict_on)
          @(boundary_event);
        limit = $realtime + 2.0e6;
        do begin
          drain_measurements();
          read_status(value);
        end while (value[ST_ACQ_DONE] !== 1'b1 && $realtime < limit);
        check(value[ST_ACQ_DONE] === 1'b1, {"no search after the capture of slot 0 after ", what});
        expect_register(ADDR_ACQ_RESULT, 32'hFF07_0000, 32'h0, {"ACQ_RESULT slot and visit after ", what});
      end
    end
    repeat (2) begin
      if (predict_on)
        @(boundary_event);
      drain_measurements();
    end
    stop_sequencer();
    drain_measurements();
    expect_errors(32'h0, "sample resets in a swap");
  endtask

  // Start written while adc_clk is stopped, after a core reset or a BIST run,
  // with the sequencer running before it. Slot 0 of the schedule enables no
  // channel, so its configuration is ready at once.
  localparam int CLOCK_START_SAMPLES = 16;

  task automatic stopped_clock_start(input bit bist, input real delay_us, input string reset_name);
    longint      clock_index;
    realtime     start_time;
    string       what;

    what = $sformatf("a start written after a %s with adc_clk stopped for %0.0f us", reset_name, delay_us);

    // A slot or two, then stopped
    if (predict_on)
      @(boundary_event);
    stop_sequencer();
    drain_measurements();

    // Reset with adc_clk held low
    adc_clock_held = 1'b1;
    wait (adc_clk === 1'b0);
    if (bist) begin
      reg_write(ADDR_CTRL, CTRL_BIST_START);
      poll_status(ST_BIST_DONE, 1'b1, 3000.0, {"BIST before ", what});
      expect_register(ADDR_STATUS, 32'h48, 32'h0, {"STATUS.bist_busy or seq_running after the BIST before ", what});
    end else begin
      reg_write(ADDR_CTRL, CTRL_CORE_RESET);
      reg_write(ADDR_CTRL, 32'h0);
    end
    expect_errors(32'h0, {reset_name, " with adc_clk stopped"});

    // Start accepted, adc_clk started delay_us after it
    load_schedule(1'b1);
    reset_chains();
    start_sequencer();
    start_time = $realtime;
    fork
      begin
        wait_until_time(start_time + delay_us * 1000.0);
        clock_index    = sample_index;
        adc_clock_held = 1'b0;
      end
      begin
        expect_register(ADDR_CTRL, 32'h1F, CTRL_SEQ_RUN, {"CTRL after ", what});
        expect_errors(32'h0, what);
        expect_register(ADDR_STATUS, 32'h40, 32'h40, {"STATUS.seq_running after ", what});
      end
    join

    // Slot 0 within a few samples, then the slots after it
    if (!predict_on)
      wait_first_slot(what);
    if (predict_on)
      check(slot_start[0] <= clock_index + CLOCK_START_SAMPLES,
            $sformatf("slot 0 started %0d samples after adc_clk started (%s)", slot_start[0] - clock_index, what));
    repeat (2) begin
      if (predict_on)
        @(boundary_event);
    end
    if (predict_on)
      $display("[%0.1f ns] %s: slot 0 started %0d samples after adc_clk", $realtime, what, slot_start[0] - clock_index);
    drain_measurements();
    expect_errors(32'h0, {"the slots after ", what});
  endtask

  task automatic test_resets();
    int          lengths [8] = '{256, 256, 256, 256, 256, 256, 256, 256};
    logic [9:0]  masks   [8] = '{default: 10'd0};
    logic [31:0] value;
    realtime     release_time;
    string       what;

    masks[0] = all_channels();
    build_schedule(lengths, masks);
    start_run("resets");
    reg_write(ADDR_IRQ_MASK, MASK_PATTERN);

    // rst_n alone, release swept over one sample period
    for (int phase = seed % 2; phase < 15; phase += 2) begin
      what = $sformatf("rst_n released at phase %0d", phase);
      reset_traffic(1'b0);
      spi_lock.get();
      @(posedge adc_clk);
      expect_sample_reset();
      rst_n = 1'b0;
      fork
        repeat (40) begin
          spi_mosi = $urandom_range(1);
          #(SPI_PERIOD_NS / 2.0) spi_sclk = 1'b1;
          #(SPI_PERIOD_NS / 2.0) spi_sclk = 1'b0;
        end
      join_none
      #(1000.0 + real'(phase) * core_period_ns);
      check({fe_gain, irq, time_mark, status, spi_miso} === 8'd0, {"outputs not low at the end of ", what});
      rst_n = 1'b1;
      release_time = $realtime;
      #(1000.0);
      spi_lock.put();
      check_id();
      gain_free = 1'b0;
      check_reset_state(what, 1'b1);
      expect_register(ADDR_CTRL, 32'h1F, 32'h0, {"CTRL after ", what});
      expect_register(ADDR_IRQ_MASK, 32'hF, 32'h0, {"IRQ_MASK after ", what});
      expect_errors(32'h0, what);
      check(irq === 1'b0 && status === 1'b0, {"irq or status high after ", what});
      check(last_gain_change < 0 || sample_edge_time(last_gain_change) <= release_time + 4.0 * SAMPLE_PERIOD_NS,
            {"fe_gain changed after the reset ended: ", what});
    end

    // Stale samples after rst_n
    reset_traffic(1'b1);
    spi_lock.get();
    expect_sample_reset();
    sample_source = SOURCE_ZERO;
    rst_n = 1'b0;
    #(1000.0);
    rst_n = 1'b1;
    #(1000.0);
    spi_lock.put();
    gain_free = 1'b0;
    check_id();
    load_schedule(1'b1);
    reset_chains();
    start_sequencer();
    check_no_stale_samples("rst_n");
    reg_write(ADDR_IRQ_MASK, MASK_PATTERN);

    // Core soft reset alone, release swept
    for (int phase = seed % 2; phase < 15; phase += 2) begin
      what = $sformatf("core reset released at phase %0d", phase);
      reset_traffic(1'b0);
      reg_write(ADDR_CTRL, CTRL_CORE_RESET);
      expect_sequencer_stop();
      refused_access(phase + seed, what);
      timed_write(ADDR_CTRL, 32'h0, sweep_point(phase, 4));
      reg_write(ADDR_ACQ_FREQ, 32'h0000_3333);
      expect_errors(32'h0, {"first access after ", what});
      check_reset_state(what, 1'b0);
      expect_register(ADDR_IRQ_MASK, 32'hF, MASK_PATTERN, {"IRQ_MASK kept through ", what});
    end

    // Every refused class once, then stale samples after the core reset
    reset_traffic(1'b1);
    sample_source = SOURCE_ZERO;
    reg_write(ADDR_CTRL, CTRL_CORE_RESET);
    expect_sequencer_stop();
    for (int kind = 0; kind < 7; kind++)
      refused_access(kind, "core reset");
    check(status === 1'b0, "status pin high during the core reset");
    reg_write(ADDR_CTRL, 32'h0);
    load_schedule(1'b1);
    reset_chains();
    start_sequencer();
    check_no_stale_samples("core reset");

    // Sample soft reset alone, release swept
    for (int phase = seed % 2; phase < 15; phase += 2) begin
      what = $sformatf("sample reset released at phase %0d", phase);
      reset_traffic(1'b0);
      expect_sample_reset();
      reg_write(ADDR_CTRL, CTRL_SAMPLE_RESET);
      wait_samples(4);
      check({fe_gain, time_mark, status} === 6'd0, {"fe_gain, time_mark or status not low during ", what});
      if (phase % 4 == seed % 2)
        refused_access(6, what);
      timed_write(ADDR_CTRL, 32'h0, sweep_point(phase, 2));
      expect_errors(32'h0, {"first access after ", what});
      expect_register(ADDR_IRQ_MASK, 32'hF, MASK_PATTERN, {"IRQ_MASK kept through ", what});
      expect_register(ADDR_CTRL, 32'h1F, 32'h0, {"CTRL after ", what});
      poll_status(ST_SEQ_RUNNING, 1'b0, 200.0, what);
      wait_samples(6);
      gain_free = 1'b0;
      check(time_mark === 1'b0, {"time_mark high after ", what});
    end

    // Stale samples after the sample reset, schedule restarted
    reset_traffic(1'b1);
    expect_sample_reset();
    sample_source = SOURCE_ZERO;
    reg_write(ADDR_CTRL, CTRL_SAMPLE_RESET);
    reg_write(ADDR_CTRL, 32'h0);
    poll_status(ST_SEQ_RUNNING, 1'b0, 200.0, "sample reset");
    drain_measurements();
    wait_samples(6);
    gain_free = 1'b0;
    load_schedule(1'b1);
    reset_chains();
    wait_samples(4);
    start_sequencer();
    check_no_stale_samples("sample reset");

    // Both soft resets together, then rst_n while they are set
    for (int round = 0; round < 2; round++) begin
      what = round == 0 ? "both soft resets" : "rst_n during both soft resets";
      reset_traffic(1'b1);
      expect_sequencer_stop();
      expect_sample_reset();
      reg_write(ADDR_CTRL, CTRL_CORE_RESET | CTRL_SAMPLE_RESET);
      sample_source = SOURCE_ZERO;
      refused_access(seed + round, what);
      if (round == 0) begin
        timed_write(ADDR_CTRL, 32'h0, sweep_point($urandom_range(14), 2));
      end else begin
        spi_lock.get();
        rst_n = 1'b0;
        #(1000.0);
        rst_n = 1'b1;
        #(1000.0);
        spi_lock.put();
        check_id();
        expect_register(ADDR_CTRL, 32'h1F, 32'h0, {"CTRL after ", what});
        reg_write(ADDR_IRQ_MASK, MASK_PATTERN);
      end
      wait_samples(6);
      gain_free = 1'b0;
      check_reset_state(what, 1'b0);
      expect_errors(32'h0, {"first access after ", what});
      load_schedule(1'b1);
      reset_chains();
      start_sequencer();
      check_no_stale_samples(what);
    end

    sample_reset_irq_release();
    long_slot(lengths, masks);
    expect_errors(32'h0, "resets");
    sample_reset_in_swap();

    // Starts with adc_clk stopped, after rst_n. The stops move adc_clk off the
    // grid of sample_edge_time, so they come last.
    lengths  = '{256, 320, 288, 256, 272, 256, 304, 256};
    masks    = '{default: 10'd0};
    masks[1] = all_channels();
    build_schedule(lengths, masks);
    sample_source = SOURCE_RANDOM;
    start_run("starts with adc_clk stopped");
    load_schedule(1'b1);
    reset_chains();
    start_sequencer();
    wait_first_slot("starts with adc_clk stopped");
    stopped_clock_start(1'b0, seed % 2 ? 1.0 : 37.0, "core reset");
    stopped_clock_start(1'b1, seed % 2 ? 60.0 : 14.0, "BIST run");
    stop_sequencer();
    drain_measurements();
    expect_errors(32'h0, "starts with adc_clk stopped");
  endtask

  // ==========================================================================
  // test=spi : protocol, refusals and the measurement stream
  // ==========================================================================
  task automatic test_mode_read(output logic [31:0] word);
    logic [31:0] command;
    logic        launched;
    command = command_word(1'b0, 1'b0, ADDR_ID);
    word    = '0;
    @(negedge clk_core);
    test_mode = 1'b1;
    spi_cs_n  = 1'b0;
    for (int edge_index = 0; edge_index < 64; edge_index++) begin
      spi_mosi = edge_index < 32 ? command[31 - edge_index] : 1'b0;
      @(posedge clk_core);
      if (edge_index >= 32)
        word[63 - edge_index] = launched;
      #1.0;
      launched = spi_miso;
      @(negedge clk_core);
      #1.0;
      check(spi_miso === launched, $sformatf("MISO changed after a falling edge of clk_core in test mode, bit %0d", edge_index));
    end
    spi_cs_n  = 1'b1;
    test_mode = 1'b0;
    spi_mosi  = 1'b0;
  endtask

  task automatic test_spi();
    int          lengths [8] = '{512, 384, 512, 768, 512, 384, 512, 512};
    logic [9:0]  masks   [8];
    logic [31:0] value;
    logic [31:0] stage   [3];
    int          choice;
    realtime     limit;

    foreach (masks[index])
      masks[index] = all_channels();
    build_schedule(lengths, masks);
    sample_source = SOURCE_RANDOM;

    // An odd frame count before rst_n, then a whole write transaction clocked during it
    chip_reset();
    spi_gap_ns  = 40.0;
    spi_tail_ns = 20.0;
    spi_lock.get();
    spi_tx = '{command_word(1'b1, 1'b1, ADDR_STAGE0), 32'h1111_1111, 32'h2222_2222};
    spi_transaction();
    #(200.0);
    expect_sample_reset();
    rst_n = 1'b0;
    #(100.0);
    spi_tx = '{command_word(1'b1, 1'b0, ADDR_IRQ_MASK), 32'h0000_000F};
    spi_transaction();
    #(1000.0);
    check(spi_miso === 1'b0, "spi_miso high during rst_n");
    rst_n = 1'b1;
    #(1000.0);
    gain_free = 1'b0;
    spi_lock.put();
    check_id();
    expect_errors(32'h0, "frames around rst_n");
    reg_read(ADDR_STAGE1, value);
    check(value !== 32'h2222_2222 && value !== 32'h1111_1111, "STAGE1 rewritten by a false frame after rst_n");
    expect_register(ADDR_IRQ_MASK, 32'hF, 32'h0, "IRQ_MASK after a write clocked during rst_n");

    // Plain writes and reads
    reg_write(ADDR_IRQ_MASK, 32'hF);
    expect_register(ADDR_IRQ_MASK, 32'hF, 32'hF, "IRQ_MASK");
    reg_write(ADDR_IRQ_MASK, 32'h5);
    expect_register(ADDR_IRQ_MASK, 32'hF, 32'h5, "IRQ_MASK");

    // Bursts with and without increment
    for (int word = 0; word < 3; word++)
      stage[word] = $urandom;
    burst_words = '{stage[0], stage[1], stage[2]};
    burst_write(ADDR_STAGE0, 1'b1);
    burst_read(ADDR_STAGE0, 1'b1, 3);
    for (int word = 0; word < 3; word++)
      check_equal(burst_words[word], stage[word], $sformatf("STAGE%0d after an incrementing burst", word));
    burst_words = '{32'hA5A5_0001, 32'hA5A5_0002, 32'hA5A5_0003};
    burst_write(ADDR_STAGE0, 1'b0);
    burst_read(ADDR_STAGE0, 1'b0, 2);
    check_equal(burst_words[0], 32'hA5A5_0003, "STAGE0 after a burst without increment");
    check_equal(burst_words[1], 32'hA5A5_0003, "STAGE0 read twice without increment");
    expect_register(ADDR_STAGE1, 32'hFFFF_FFFF, stage[1], "STAGE1 untouched by a burst to STAGE0");

    // Odd frame counts: a lone command frame writes nothing
    spi_lock.get();
    spi_tx = '{command_word(1'b1, 1'b0, ADDR_STAGE1)};
    spi_transaction();
    spi_tx = '{command_word(1'b1, 1'b1, ADDR_STAGE1), 32'h0BAD_0001, 32'h0BAD_0002};
    spi_transaction();
    spi_lock.put();
    expect_register(ADDR_STAGE1, 32'hFFFF_FFFF, 32'h0BAD_0001, "STAGE1 after a three-frame write");
    expect_register(ADDR_STAGE2, 32'hFFFF_FFFF, 32'h0BAD_0002, "STAGE2 after a three-frame write");

    // A write aborted inside its data frame is dropped
    spi_lock.get();
    spi_tx = '{command_word(1'b1, 1'b0, ADDR_STAGE2), 32'hDEAD_BEEF};
    spi_stop_edge = 32 + 17;
    spi_transaction();
    spi_lock.put();
    expect_register(ADDR_STAGE2, 32'hFFFF_FFFF, 32'h0BAD_0002, "STAGE2 after an aborted write frame");
    expect_errors(32'h0, "odd frame counts");


    // Read-only registers drop writes silently, unmapped addresses are refused
    reg_write(ADDR_ID, 32'h0);
    check_id();
    expect_errors(32'h0, "write to ID");
    reg_write(10'h3FF, 32'hFFFF_FFFF);
    expect_errors(32'h1 << ERR_BAD_ADDRESS, "write to 0x3FF");
    expect_register(10'h006, 32'hFFFF_FFFF, 32'h0, "read of 0x006");
    expect_errors(32'h1 << ERR_BAD_ADDRESS, "read of 0x006");

    // Staging writes refused while go is set; a go for a channel above N installs nothing
    reg_write(ADDR_STAGE_CTRL, {1'b1, 24'd0, 4'd15, 3'd2});
    reg_write(ADDR_STAGE0, 32'h5555_0000);
    expect_errors(32'h1 << ERR_S_REFUSED, "STAGE0 write while go is set");
    expect_register(ADDR_STAGE0, 32'hFFFF_FFFF, 32'hA5A5_0003, "STAGE0 after a refused write");

    // Schedule, then S writes refused while the sequencer runs
    load_schedule(1'b1);
    reset_chains();
    start_sequencer();
    wait_first_slot("spi");
    reg_write({WINDOW_SCHEDULE, 8'd2}, ~schedule_image[2]);
    reg_write(10'h3FE, 32'h0);
    reg_read(ADDR_ERROR, value);
    check_equal(value[7:0], (8'h1 << ERR_S_REFUSED) | (8'h1 << ERR_BAD_ADDRESS), "ERROR after S write and bad address");
    reg_write(ADDR_ERROR, 32'h1 << ERR_BAD_ADDRESS);
    expect_errors(32'h1 << ERR_S_REFUSED, "clearing one ERROR bit");
    expect_register({WINDOW_SCHEDULE, 8'd2}, 32'hFFFF_FFFF, schedule_image[2], "S word after a refused write");
    expect_errors(32'h0, "S read while the sequencer runs");

    // T refused while the engine is busy
    reg_write(ADDR_ACQ_PRN, 32'h0000_0155);
    reg_write({WINDOW_TWIDDLE, 8'd1}, 32'h0);
    expect_errors(32'h1 << ERR_T_REFUSED, "T write while busy");
    reg_read({WINDOW_TWIDDLE, 8'd1}, value);
    expect_errors(32'h1 << ERR_T_REFUSED, "T read while busy");

    // DR-3: streaming with bursts, aborted reads and reads at the loop pass
    limit = $realtime + 1.6 * real'(epoch_length()) * SAMPLE_PERIOD_NS;
    while ($realtime < limit) begin
      choice = $urandom_range(4);
      case (choice)
        0: read_measurements($urandom_range(12, 1));
        1: read_measurements($urandom_range(8, 2), $urandom_range(200));
        2: begin
          drain_measurements();
          @(boundary_event);
          wait_samples($urandom_range(90));
          read_measurements(6, $urandom_range(1) ? -1 : $urandom_range(64, 20));
        end
        3: read_measurements(1);
        default:
          read_measurements(4, 63);
      endcase
      read_measurements(12);
    end
    reconcile_entries("spi streaming");
    expect_register(ADDR_STAGE_CTRL, 32'h8000_0000, 32'h0, "STAGE_CTRL.go for channel 15 after its slot's pass");

    // Overflow: the oldest 16 entries stay whole, newer ones are dropped
    for (int slot = 0; slot < 8; slot++)
      passes[slot] = 0;
    limit = $realtime + 2.0 * real'(epoch_length()) * SAMPLE_PERIOD_NS;
    do begin
      #(5000.0);
      read_status(value);
    end while (value[12:8] < 5'd16 && $realtime < limit);
    check_equal(value[12:8], 5'd16, "STATUS.meas_count at full");
    @(boundary_event);
    wait_samples(CHANNELS * 12 + 24);
    expect_register(ADDR_STATUS, 32'h1F80, 32'h1000, "STATUS count 16, not empty, after pushes into a full FIFO");
    reg_read(ADDR_ERROR, value);
    check(value[ERR_MEAS_OVERFLOW] === 1'b1, "ERROR.meas_overflow not set by pushes into a full FIFO");
    reg_write(ADDR_ERROR, 32'hFF);
    read_measurements(32);
    for (int slot = 0; slot < 8; slot++)
      for (int channel = 0; channel < CHANNELS; channel++)
        chain_resync[slot][channel] = 1'b1;
    read_measurements(8);
    expect_errors(32'h0, "spi");

    // A core reset set by the second data frame of a three-frame write must not
    // repeat when it is cleared: the frame toggles are reset by rst_n alone.
    spi_lock.get();
    spi_tx = '{command_word(1'b1, 1'b1, ADDR_ID), 32'h0000_0000, CTRL_CORE_RESET};
    spi_transaction();
    spi_lock.put();
    expect_register(ADDR_CTRL, 32'h1F, CTRL_CORE_RESET, "CTRL after a core reset set by the third frame");
    reg_write(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'h1F, 32'h0, "CTRL in the first access after the core reset ends");
    #5000.0;
    expect_register(ADDR_CTRL, 32'h1F, 32'h0, "CTRL 5 us after the core reset ends (no repeated write)");
    expect_errors(32'h0, "core reset set by an odd frame");

    // In test mode clk_core clocks the SPI shift logic through its test clock
    // multiplexer. A read of ID clocked that way must shift out ID, with MISO
    // changing only after rising edges of clk_core.
    stop_sequencer();
    spi_lock.get();
    test_mode_read(value);
    spi_lock.put();
    check_equal(value, {16'hCA0B, 8'(CHANNELS), 8'h01}, "ID read in test mode on clk_core");
  endtask

  // ==========================================================================
  // test=bist : memory BIST pass, and fail with inverted expectations
  // ==========================================================================
  int bist_kind = 0;

  task automatic bist_run(input logic [31:0] control, input string what);
    logic [31:0] value;
    reg_write(ADDR_CTRL, control);
    expect_register(ADDR_STATUS, 32'h8, 32'h8, {"STATUS.bist_busy during ", what});
    wait_samples(4);
    check(status === 1'b1, {"status pin low during ", what});
    refused_access(bist_kind, what);
    refused_access(bist_kind + 3, what);
    bist_kind++;
    poll_status(ST_BIST_DONE, 1'b1, 3000.0, what);
    read_status(value);
    check(value[ST_BIST_BUSY] === 1'b0, {"STATUS.bist_busy after ", what});
    check(value[ST_SPECTRUM_VALID] === 1'b0, {"STATUS.spectrum_valid set after ", what});
    check(value[ST_SEQ_RUNNING] === 1'b0, {"sequencer running after ", what});
    expect_register(ADDR_CTRL, CTRL_BIST_START, 32'h0, {"CTRL.bist_start reads 0 after ", what});
    expect_register(ADDR_IRQ_STATUS, 32'h4, 32'h4, {"IRQ_STATUS.bist_done after ", what});
    reg_write(ADDR_IRQ_STATUS, 32'h4);
    wait_samples(4);
    check(status === 1'b0, {"status pin high after ", what});
  endtask

  task automatic test_bist();
    logic [31:0] value;

    sample_source = SOURCE_RANDOM;
    start_run("bist");
    load_formula_twiddles();
    reg_write(ADDR_ACQ_PRN, 32'h0000_00F3);
    poll_status(ST_ACQ_BUSY, 1'b0, 400.0, "code spectrum pass");
    expect_register(ADDR_STATUS, 32'h4, 32'h4, "STATUS.spectrum_valid before BIST");

    bist_run(CTRL_BIST_START, "BIST");
    expect_register(ADDR_BIST_RESULT, 32'h3FF, 32'h0, "BIST_RESULT");
    expect_register(ADDR_STATUS, 32'h20, 32'h0, "STATUS.bist_fail after a clean BIST");

    bist_run(CTRL_BIST_START | CTRL_BIST_INVERT, "BIST with inverted expectations");
    expect_register(ADDR_BIST_RESULT, 32'h3FF, 32'h3FF, "BIST_RESULT with inverted expectations");
    expect_register(ADDR_STATUS, 32'h20, 32'h20, "STATUS.bist_fail with inverted expectations");
    expect_errors(32'h0, "bist");
  endtask

  // ==========================================================================
  // test=release_start : seq_run set by the write that clears sample_reset
  // ==========================================================================
  // Such a write is accepted and must start slot 0 as a normal start does.
  // Slot 0 enables no channel, so the sequencer has its configuration ready
  // within tens of cycles, while the sample side is still leaving reset. The
  // rounds alternate a reset cleared by a separate transaction with one cleared
  // by the next frame of a burst, and step the writes through the sample period.
  localparam int RELEASE_ROUNDS = 16;

  task automatic test_release_start();
    int          lengths [8] = '{256, 256, 256, 256, 256, 256, 256, 256};
    logic [9:0]  masks   [8] = '{default: 10'd0};
    logic [31:0] value;
    longint      release_index;
    int          first_boundary;
    int          started;
    real         phase_ns;
    string       what;

    build_schedule(lengths, masks);
    sample_source = SOURCE_RANDOM;
    start_run("release_start");
    load_schedule(1'b0);
    start_sequencer();
    wait_first_slot("release_start");

    started = 0;
    for (int round = 0; round < RELEASE_ROUNDS; round++) begin
      phase_ns = real'((47 * round) % 122) + 0.37 * real'(round);
      what     = round % 2 == 0 ?
                 $sformatf("a write clearing a long sample reset and setting seq_run (round %0d)", round) :
                 $sformatf("the second frame of a burst clearing sample_reset and setting seq_run (round %0d)", round);

      // Sample reset in mid-traffic
      expect_sample_reset();
      if (round % 2 == 0) begin
        reg_write(ADDR_CTRL, CTRL_SAMPLE_RESET);
        expect_register(ADDR_CTRL, 32'h1F, CTRL_SAMPLE_RESET, "CTRL.seq_run after sample_reset was set");
        poll_status(ST_SEQ_RUNNING, 1'b0, 200.0, "sample reset before the release write");
        wait_samples(round == 0 ? $urandom_range(40, 12) : round);
        @(posedge adc_clk);
        #(phase_ns);
        expect_sequencer_start();
        reg_write(ADDR_CTRL, CTRL_SEQ_RUN);
      end else begin
        // Shortest reset: set and cleared by consecutive frames of one transaction
        @(posedge adc_clk);
        #(phase_ns);
        expect_sequencer_start();
        burst_words = '{CTRL_SAMPLE_RESET, CTRL_SEQ_RUN};
        burst_write(ADDR_CTRL, 1'b0);
      end
      release_index = sample_index;
      gain_free     = 1'b0;

      // Write accepted
      expect_errors(32'h0, what);
      expect_register(ADDR_CTRL, 32'h1F, CTRL_SEQ_RUN, {"CTRL after ", what});
      expect_register(ADDR_STATUS, 32'h40, 32'h40, {"STATUS.seq_running after ", what});

      // Slot 0 as after a normal start, then an epoch and a slot in the first
      // two rounds and two slots in the others
      if (!predict_on)
        wait_first_slot(what);
      if (predict_on) begin
        started++;
        check(slot_start[0] <= release_index + 64,
              $sformatf("slot 0 started %0d samples after %s", slot_start[0] - release_index, what));
        $display("[%0.1f ns] %s: slot 0 started %0d samples after the write", $realtime, what,
                 slot_start[0] - release_index);
        if (round < 2) begin
          wait_sample_index(release_index + epoch_length() + 256);
        end else begin
          first_boundary = boundary_count;
          while (predict_on && boundary_count < first_boundary + 2)
            @(boundary_event);
        end
        check(predict_on, {"slots stopped after ", what});
      end

      // Restart by clearing and setting seq_run
      if (round < 2 || !predict_on) begin
        stop_sequencer();
        expect_errors(32'h0, {"clearing seq_run after ", what});
        start_sequencer();
        wait_first_slot({"restart after ", what});
        first_boundary = boundary_count;
        while (predict_on && boundary_count < first_boundary + 9)
          @(boundary_event);
        read_status(value);
        check(value[ST_SEQ_RUNNING] === 1'b1, {"STATUS.seq_running after the restart that followed ", what});
        expect_errors(32'h0, {"restart after ", what});
      end
    end
    check(started == RELEASE_ROUNDS,
          $sformatf("slot 0 started after %0d of %0d release writes", started, RELEASE_ROUNDS));
    $display("[%0.1f ns] slot 0 started after %0d of %0d release writes", $realtime, started, RELEASE_ROUNDS);
    stop_sequencer();
    expect_errors(32'h0, "release_start");
  endtask

  // ==========================================================================
  // test=last_busy : ACQ_PRN and ACQ_START in the last busy cycle of a pass
  // ==========================================================================
  // A code spectrum pass runs a fixed number of cycles from the ACQ_PRN write
  // that starts it. Every pass here is started by a write whose frame ends 3 ns
  // after a clk_core edge, and the second write ends its frame a whole number
  // of core cycles later. Both cross into the core alike, so the offset in
  // cycles between the two writes is the offset at which the second one lands
  // in the pass.
  typedef enum {LANDED_BUSY, LANDED_LAST, LANDED_IDLE, LANDED_UNKNOWN} landing_t;

  logic [31:0] pass_prn   = 32'h0;
  int          pass_bound = 0;

  // Write whose data frame ends with its 64th rising edge at moment
  task automatic write_frame_at(input logic [9:0] address, input logic [31:0] data, input realtime moment);
    spi_lock.get();
    check(moment >= $realtime + spi_edge_offset(64),
          $sformatf("write to 0x%0h cannot end its frame at %0.3f ns", address, moment));
    spi_tx           = '{command_word(1'b1, 1'b0, address), data};
    spi_hold_edge    = 64;
    spi_hold_release = 1'b0;
    fork
      spi_transaction();
      begin
        wait_until_time(moment);
        spi_hold_release = 1'b1;
      end
    join
    spi_lock.put();
  endtask

  // A clk_core edge plus 3 ns, far enough ahead for a whole write
  task automatic frame_reference(output realtime reference);
    realtime edge_time;
    @(posedge clk_core);
    edge_time = $realtime;
    reference = edge_time + $ceil((spi_edge_offset(64) + 20.0) / core_period_ns) * core_period_ns + 3.0;
  endtask

  function automatic string landing_name(input landing_t landing);
    case (landing)
      LANDED_BUSY: return "refused while busy";
      LANDED_LAST: return "the outcome of the last busy cycle";
      LANDED_IDLE: return "accepted while idle";
      default:     return "no outcome that the specification states";
    endcase
  endfunction

  // A pass for pass_prn, then a write of address offset core cycles after the pass's own write
  task automatic pass_end_write(input logic [9:0] address, input logic [31:0] data, input int offset,
                                output landing_t landing);
    realtime     reference;
    logic [31:0] error_value, prn_value, status_value, irq_value;
    bit          refused, clean;

    poll_status(ST_ACQ_BUSY, 1'b0, 400.0, "engine idle before a pass");
    frame_reference(reference);
    write_frame_at(ADDR_ACQ_PRN, pass_prn, reference);
    write_frame_at(address, data, reference + real'(offset) * core_period_ns);
    reg_read(ADDR_ERROR, error_value);
    reg_read(ADDR_ACQ_PRN, prn_value);

    // The pass for pass_prn has ended by pass_bound, and a pass started by the
    // second write is still running
    wait_until_time(reference + real'(pass_bound) * core_period_ns);
    read_status(status_value);
    reg_read(ADDR_IRQ_STATUS, irq_value);
    refused = error_value[7:0] == 8'h1 << ERR_ACQ_REFUSED;
    clean   = error_value[7:0] == 8'h0;

    landing = LANDED_UNKNOWN;
    if (address == ADDR_ACQ_PRN) begin
      if (refused && prn_value[9:0] == pass_prn[9:0] && !status_value[ST_ACQ_BUSY] && status_value[ST_SPECTRUM_VALID])
        landing = LANDED_BUSY;
      else if (clean && prn_value[9:0] == pass_prn[9:0] && status_value[ST_ACQ_BUSY]
               && !status_value[ST_SPECTRUM_VALID])
        landing = LANDED_LAST;
      else if (clean && prn_value[9:0] == data[9:0] && status_value[ST_ACQ_BUSY]
               && !status_value[ST_SPECTRUM_VALID])
        landing = LANDED_IDLE;
    end else begin
      // After a completed search, acq_done tells the last busy cycle from idle
      if (refused && status_value[2:0] == 3'b110)
        landing = LANDED_BUSY;
      else if (clean && status_value[2:0] == 3'b111)
        landing = LANDED_LAST;
      else if (clean && status_value[2:0] == 3'b101)
        landing = LANDED_IDLE;
    end
    check(irq_value[0] === 1'b0,
          $sformatf("IRQ_STATUS.acq_done set by the end of a code spectrum pass (offset %0d)", offset));
    if (landing == LANDED_UNKNOWN || verbose)
      $display("[%0.1f ns] write to 0x%0h at %0d cycles: ERROR 0x%0h, ACQ_PRN 0x%0h, STATUS 0x%0h", $realtime,
               address, offset, error_value, prn_value, status_value);
    check(landing != LANDED_UNKNOWN,
          $sformatf("write to 0x%0h at %0d cycles after the pass's own write: %s", address, offset,
                    landing_name(landing)));
    if (!clean)
      reg_write(ADDR_ERROR, {24'd0, error_value[7:0]});
  endtask

  // Bracket of the last busy cycle from STATUS reads. A read samples STATUS
  // between the 12th and the 32nd edge of its command frame, and a write lands
  // within 32 SPI periods of its frame's end.
  task automatic observe_pass_end(output int low, output int high);
    realtime     reference, read_start, last_busy_start, limit;
    logic [31:0] value;

    poll_status(ST_ACQ_BUSY, 1'b0, 400.0, "engine idle before the observed pass");
    frame_reference(reference);
    write_frame_at(ADDR_ACQ_PRN, pass_prn, reference);
    last_busy_start = -1.0;
    limit           = $realtime + 400_000.0;
    do begin
      read_start = $realtime;
      read_status(value);
      if (value[ST_ACQ_BUSY] === 1'b1)
        last_busy_start = read_start;
    end while (value[ST_ACQ_BUSY] !== 1'b0 && $realtime < limit);
    check(value[ST_ACQ_BUSY] === 1'b0 && last_busy_start > 0.0, "STATUS.acq_busy not seen to rise and fall for a pass");
    low  = $rtoi($floor((last_busy_start + spi_edge_offset(12) - reference - 32.0 * SPI_PERIOD_NS)
                        / core_period_ns)) - 2;
    high = $rtoi($ceil((read_start + spi_edge_offset(32) - reference) / core_period_ns)) + 2;
    $display("[%0.1f ns] STATUS puts the last busy cycle of a pass %0d to %0d cycles after its write", $realtime,
             low, high);
  endtask

  task automatic test_last_busy();
    logic [31:0] expected [0:5];
    logic [31:0] value, result;
    logic [31:0] other_prn, start_word;
    bit          have_case;
    int          low, high, middle, last, visit;
    landing_t    landing;
    longint      capture_first;
    realtime     limit;

    load_acq_case("acq_case0", expected, have_case);
    pass_prn   = expected[0] & 32'h3FF;
    other_prn  = pass_prn ^ 32'h155;
    start_word = {1'b1, 28'd0, 3'(CAPTURE_SLOT)};
    build_capture_schedule(10'd0);
    sample_source = SOURCE_RANDOM;

    start_run("last_busy");
    load_formula_twiddles();
    reg_write(ADDR_ACQ_FREQ, expected[1]);
    load_schedule(1'b0);
    start_sequencer();
    wait_first_slot("last_busy");

    // Bracket from STATUS, checked at both ends, then halved with ACQ_PRN writes
    observe_pass_end(low, high);
    pass_bound = high + 64;
    pass_end_write(ADDR_ACQ_PRN, other_prn, low, landing);
    check(landing == LANDED_BUSY,
          $sformatf("ACQ_PRN at %0d cycles, the low end of the bracket: %s", low, landing_name(landing)));
    pass_end_write(ADDR_ACQ_PRN, other_prn, high, landing);
    check(landing == LANDED_IDLE,
          $sformatf("ACQ_PRN at %0d cycles, the high end of the bracket: %s", high, landing_name(landing)));
    if (error_count > 0)
      return;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      pass_end_write(ADDR_ACQ_PRN, other_prn, middle, landing);
      if (landing == LANDED_UNKNOWN)
        return;
      if (landing == LANDED_BUSY)
        low = middle;
      else
        high = middle;
    end
    last = high;
    $display("[%0.1f ns] ACQ_PRN is refused up to %0d cycles after the pass's own write", $realtime, low);
    check(last + 1 <= 15500, $sformatf("code spectrum pass of %0d cycles, limit 15,500", last + 1));

    // ACQ_PRN one cycle either side, then in the last busy cycle itself, whose
    // pass for the old PRN leaves C with pass_prn's spectrum
    pass_end_write(ADDR_ACQ_PRN, other_prn, last + 1, landing);
    check(landing == LANDED_IDLE,
          $sformatf("ACQ_PRN one cycle after the last busy cycle: %s", landing_name(landing)));
    pass_end_write(ADDR_ACQ_PRN, other_prn, last - 1, landing);
    check(landing == LANDED_BUSY,
          $sformatf("ACQ_PRN one cycle before the last busy cycle: %s", landing_name(landing)));
    pass_end_write(ADDR_ACQ_PRN, other_prn, last, landing);
    check(landing == LANDED_LAST,
          $sformatf("ACQ_PRN in the last busy cycle: %s, not the old PRN kept without an error and a pass for it",
                    landing_name(landing)));
    poll_status(ST_ACQ_BUSY, 1'b0, 400.0, "pass for the kept PRN");
    expect_register(ADDR_STATUS, 32'h5, 32'h4, "STATUS.spectrum_valid after the pass for the kept PRN");
    expect_register(ADDR_ACQ_PRN, 32'h3FF, pass_prn, "ACQ_PRN after the write lost in the last busy cycle");
    expect_errors(32'h0, "ACQ_PRN in the last busy cycle");

    // The next search correlates with the kept PRN's spectrum and runs no pass
    run_search(1'b0, "search after the lost ACQ_PRN write", visit);
    if (have_case)
      compare_search(expected, visit, "search after the lost ACQ_PRN write");
    expect_errors(32'h0, "search after the lost ACQ_PRN write");

    // ACQ_START one cycle before the last busy cycle
    expect_register(ADDR_STATUS, 32'h3, 32'h2, "STATUS.acq_done before the ACQ_START writes");
    pass_end_write(ADDR_ACQ_START, start_word, last - 1, landing);
    check(landing == LANDED_BUSY,
          $sformatf("ACQ_START one cycle before the last busy cycle: %s", landing_name(landing)));

    // ACQ_START in the last busy cycle, some 160 samples before the capture slot
    capture_first = next_start_of(CAPTURE_SLOT, 1600);
    wait_until_time(sample_edge_time(capture_first) - 160.0 * SAMPLE_PERIOD_NS - real'(last) * core_period_ns
                    - spi_edge_offset(64) - 3000.0);
    reg_read(ADDR_ACQ_RESULT, result);
    pass_end_write(ADDR_ACQ_START, start_word, last, landing);
    check(landing == LANDED_LAST,
          $sformatf("ACQ_START in the last busy cycle: %s, not accepted with acq_done kept", landing_name(landing)));
    check(sample_index < capture_first, "ACQ_START in the last busy cycle was placed after its capture slot began");
    expect_register(ADDR_ACQ_RESULT, 32'hFFFF_FFFF, result,
                    "ACQ_RESULT while the start from the last busy cycle waits");
    wait_sample_index(capture_first + 1);
    visit = slot_visit[CAPTURE_SLOT];
    check(slot_start[CAPTURE_SLOT] == capture_first, "capture slot did not start where it was predicted");
    limit = $realtime + 3_000_000.0;
    do begin
      #(5000.0);
      read_status(value);
    end while (value[ST_ACQ_BUSY] !== 1'b0 && $realtime < limit);
    check(value[2:0] === 3'b110, $sformatf("STATUS 0x%0h after the search started in the last busy cycle", value));
    check(sample_index > capture_first + 8183, "search started in the last busy cycle ended before its capture could");
    if (have_case)
      compare_search(expected, visit, "search started in the last busy cycle");
    expect_errors(32'h0, "search started in the last busy cycle");

    // ACQ_START one cycle later, then a core reset to end its wait
    pass_end_write(ADDR_ACQ_START, start_word, last + 1, landing);
    check(landing == LANDED_IDLE,
          $sformatf("ACQ_START one cycle after the last busy cycle: %s", landing_name(landing)));
    reg_write(ADDR_CTRL, CTRL_CORE_RESET);
    expect_sequencer_stop();
    reg_write(ADDR_CTRL, 32'h0);
    check_reset_state("core reset of a waiting capture", 1'b0);
    expect_errors(32'h0, "last_busy");
  endtask
