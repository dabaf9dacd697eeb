// ============================================================================
// slot_sequencer.sv : slot schedule, context swap and memory arbitration
// ============================================================================
module slot_sequencer #(
  parameter int NUM_CHANNELS = caorle_pkg::NUM_CHANNELS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // Sample FIFO read side
  input  logic                    fifo_valid,
  input  logic [11:0]             fifo_word,
  output logic                    fifo_pop,

  // Sample stream
  output logic                    stream_valid,
  output logic                    stream_first,
  output logic [2:0]              stream_slot,
  output logic [3:0]              stream_i,
  output logic [3:0]              stream_q,

  // Channel pipeline and context
  output logic                    mix_valid,
  output logic [3:0]              mix_i,
  output logic [3:0]              mix_q,
  output logic [NUM_CHANNELS-1:0] channel_clock_enable,
  output logic [NUM_CHANNELS-1:0] shadow_write,
  output logic [1:0]              shadow_word,
  output logic [31:0]             shadow_data,
  input  logic [NUM_CHANNELS-1:0] step_busy,
  output logic                    swap_copy,
  output logic [NUM_CHANNELS-1:0] chain_shift,
  input  logic [95:0]             chain_head,

  // Slot configuration to the sample domain
  output logic                    cfg_toggle,
  output logic [2:0]              cfg_slot,
  output logic [3:0]              cfg_gain,
  output logic [19:0]             cfg_length,
  input  logic                    cfg_ack_toggle_sync,
  input  logic                    cfg_armed_sync,

  // Control and status
  input  logic                    seq_run,
  output logic                    seq_running,
  output logic [2:0]              seq_slot,
  output logic [7:0]              swap_last,
  output logic [7:0]              swap_max,
  output logic [7:0]              visit_count,

  // Loop processor job
  output logic                    lp_request,
  output logic [2:0]              lp_slot,
  output logic [NUM_CHANNELS-1:0] lp_mask,
  output logic [19:0]             lp_length,
  input  logic                    lp_busy,

  // Loop processor memory requests
  input  logic                    lp_s_req,
  input  logic                    lp_s_write,
  input  logic [7:0]              lp_s_addr,
  input  logic [31:0]             lp_s_wdata,
  output logic                    lp_s_grant,
  output logic                    lp_s_rvalid,
  input  logic                    lp_a_req,
  input  logic                    lp_a_bank,
  input  logic [7:0]              lp_a_addr,
  output logic                    lp_a_grant,
  output logic                    lp_a_rvalid,
  output logic [47:0]             lp_a_rdata,

  // Host S window
  input  logic                    s_req,
  input  logic                    s_write,
  input  logic [7:0]              s_addr,
  input  logic [31:0]             s_wdata,
  output logic                    s_ack,
  output logic                    s_refused,
  output logic [31:0]             s_rdata,

  // Memory pins
  output logic                    schedule_men,
  output logic                    schedule_wen,
  output logic                    schedule_ren,
  output logic [7:0]              schedule_addr,
  output logic [31:0]             schedule_din,
  input  logic [31:0]             schedule_dout,
  output logic [1:0]              sums_men,
  output logic [1:0]              sums_wen,
  output logic [1:0]              sums_ren,
  output logic [7:0]              sums_addr,
  output logic [47:0]             sums_din_even,
  output logic [47:0]             sums_din_odd,
  input  logic [47:0]             sums_dout_even,
  input  logic [47:0]             sums_dout_odd
);

  // Words per bank and slot, and slot prefetch length
  localparam int DUMP_WORDS     = 5 * NUM_CHANNELS / 2;
  localparam int PREFETCH_WORDS = 2 + 3 * NUM_CHANNELS;
  localparam int RESUME_INDEX   = DUMP_WORDS - 3;
  localparam int LATENCY_LIMIT  = 64;
  localparam int FRONT_LATENCY  = 19;

  typedef enum logic [2:0] {
    PF_IDLE,
    PF_WAIT,
    PF_READ,
    PF_DRAIN,
    PF_STEP,
    PF_SEND,
    PF_READY
  } prefetch_state_t;

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_SEQUENCER,
    OWNER_LOOP,
    OWNER_HOST
  } owner_t;

  // --------------------------------------------------------------------------
  // Schedule state
  // --------------------------------------------------------------------------
  logic                    running;
  logic                    tracking;
  prefetch_state_t         prefetch_state;
  logic [2:0]              prefetch_slot;
  logic [4:0]              read_index;
  logic [3:0]              read_channel;
  logic [1:0]              read_word;
  logic [3:0]              next_gain;
  logic [19:0]             next_length;
  logic [NUM_CHANNELS-1:0] next_mask;
  logic [2:0]              active_slot;
  logic [19:0]             active_length;
  logic [NUM_CHANNELS-1:0] active_mask;

  // Swap state
  logic                    out_of_reset;
  logic                    boundary;
  logic                    swap_pending;
  logic                    hold_stream;
  logic                    dump_started;
  logic                    dump_write;
  logic [7:0]              dump_base;
  logic [7:0]              dump_index;
  logic                    shift_now;
  logic                    resume_ok;
  logic                    pipeline_empty;
  logic                    accumulate_valid;
  logic                    measuring;
  logic [7:0]              latency;
  logic                    mix_first;
  logic                    accumulate_first;
  logic                    latency_done;
  logic [7:0]              latency_total;

  // Memory arbitration
  logic                    sequencer_s_req;
  logic                    host_inflight;
  logic                    host_pending;
  logic                    host_refuse;
  logic                    host_grant;
  owner_t                  s_owner [3];
  logic                    s_tag_header0 [3];
  logic                    s_tag_header1 [3];
  logic [3:0]              s_tag_channel [3];
  logic [1:0]              s_tag_word [3];
  logic [2:0]              a_tag_valid;
  logic [2:0]              a_tag_bank;
  owner_t                  s_owner_issue;

  // Gated clocks
  logic                    stream_clk;
  logic                    mix_clk;
  logic                    boundary_clk;
  logic                    swap_last_clk;
  logic                    dump_index_clk;
  logic                    header_clk;
  logic                    config_clk;
  logic                    config_send;
  logic                    schedule_addr_clk;
  logic                    schedule_din_clk;
  logic                    host_rdata_clk;
  logic                    sums_addr_clk;
  logic                    sums_din_clk;

  assign pipeline_empty = !stream_valid && !mix_valid && !accumulate_valid;
  assign shift_now      = swap_pending && (dump_started || pipeline_empty);
  assign swap_copy      = shift_now && !dump_started;
  assign resume_ok      = !swap_pending || (shift_now && (dump_index >= 8'(RESUME_INDEX)));

  // --------------------------------------------------------------------------
  // Stream forwarding
  // --------------------------------------------------------------------------
  assign boundary = running && (prefetch_state == PF_READY) && fifo_valid && fifo_word[11]
                 && (fifo_word[10:8] == prefetch_slot) && !hold_stream;
  assign fifo_pop = out_of_reset && fifo_valid && !boundary && (!hold_stream || resume_ok);

  // No pop while the unit is held in reset, even if the FIFO is not
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid     <= 1'b0;
      mix_valid        <= 1'b0;
      mix_first        <= 1'b0;
      accumulate_valid <= 1'b0;
      accumulate_first <= 1'b0;
    end else begin
      stream_valid     <= fifo_pop;
      mix_valid        <= stream_valid;
      mix_first        <= stream_valid && stream_first;
      accumulate_valid <= mix_valid;
      accumulate_first <= mix_first;
    end
  end

  // Sample words
  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (test_enable),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_first <= 1'b0;
      stream_slot  <= '0;
      stream_i     <= '0;
      stream_q     <= '0;
    end else begin
      stream_first <= fifo_word[11];
      stream_slot  <= fifo_word[10:8];
      stream_i     <= fifo_word[7:4];
      stream_q     <= fifo_word[3:0];
    end
  end

  clock_gate u_mix_gate (
    .clk         (clk),
    .enable      (stream_valid),
    .test_enable (test_enable),
    .gated_clk   (mix_clk)
  );

  always_ff @(posedge mix_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_i <= '0;
      mix_q <= '0;
    end else begin
      mix_i <= stream_i;
      mix_q <= stream_q;
    end
  end

  // --------------------------------------------------------------------------
  // Swap, dump and latency
  // --------------------------------------------------------------------------
  assign latency_done  = measuring && accumulate_valid && accumulate_first;
  assign latency_total = latency + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending  <= 1'b0;
      hold_stream   <= 1'b0;
      dump_started  <= 1'b0;
      measuring     <= 1'b0;
      latency       <= '0;
      swap_max      <= '0;
      visit_count   <= '0;
      lp_request    <= 1'b0;
    end else begin
      if (boundary) begin
        swap_pending  <= 1'b1;
        hold_stream   <= 1'b1;
        dump_started  <= 1'b0;
        measuring     <= 1'b1;
        latency       <= 8'd1;
        if (prefetch_slot == 3'd0 && tracking) begin
          visit_count <= visit_count + 8'd1;
        end
      end else if (!running && seq_run) begin
        visit_count <= '0;
        swap_max    <= '0;
      end

      if (shift_now) begin
        dump_started <= 1'b1;
        if (dump_index == 8'(DUMP_WORDS - 1)) begin
          swap_pending <= 1'b0;
          lp_request   <= dump_write;
        end
      end

      // A crossing reset empties the FIFO with the boundary sample in it,
      // so no pop would end the hold. cfg_armed_sync is cleared by that reset.
      if (hold_stream && (fifo_pop || !cfg_armed_sync)) begin
        hold_stream <= 1'b0;
      end

      if (lp_busy) begin
        lp_request <= 1'b0;
      end

      if (measuring && !boundary) begin
        if (latency != 8'hFF) begin
          latency <= latency + 8'd1;
        end
        if (latency_done) begin
          measuring <= 1'b0;
          if (latency_total > swap_max) begin
            swap_max <= latency_total;
          end
        end
      end

      // The boundary sample is the measurement's tagged sample, and it stays
      // in the FIFO while the hold lasts. A crossing reset in the hold empties
      // the FIFO with it, so that measurement ends without a result and
      // SEQ_SWAP keeps the last measured latency.
      if (hold_stream && !fifo_pop && !cfg_armed_sync) begin
        measuring <= 1'b0;
      end
    end
  end

  // Slot contexts
  clock_gate u_boundary_gate (
    .clk         (clk),
    .enable      (boundary),
    .test_enable (test_enable),
    .gated_clk   (boundary_clk)
  );

  always_ff @(posedge boundary_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_write    <= 1'b0;
      dump_base     <= '0;
      lp_slot       <= '0;
      lp_mask       <= '0;
      lp_length     <= '0;
      active_slot   <= '0;
      active_length <= '0;
      active_mask   <= '0;
    end else begin
      dump_write    <= tracking;
      dump_base     <= 8'(active_slot * DUMP_WORDS);
      lp_slot       <= active_slot;
      lp_mask       <= active_mask;
      lp_length     <= active_length;
      active_slot   <= prefetch_slot;
      active_length <= next_length;
      active_mask   <= next_mask;
    end
  end

  clock_gate u_swap_last_gate (
    .clk         (clk),
    .enable      (latency_done & !boundary),
    .test_enable (test_enable),
    .gated_clk   (swap_last_clk)
  );

  always_ff @(posedge swap_last_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_last <= '0;
    end else begin
      swap_last <= latency_total;
    end
  end

  // Dump word count
  clock_gate u_dump_index_gate (
    .clk         (clk),
    .enable      (boundary | shift_now),
    .test_enable (test_enable),
    .gated_clk   (dump_index_clk)
  );

  always_ff @(posedge dump_index_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_index <= '0;
    end else if (shift_now) begin
      dump_index <= dump_index + 8'd1;
    end else begin
      dump_index <= '0;
    end
  end

  // Boundary sample to its correlation, plus the front end, inside 64 cycles
  always_ff @(posedge clk) begin
    if (latency_done) begin
      assert (int'(latency_total) + FRONT_LATENCY <= LATENCY_LIMIT);
    end
  end

  // --------------------------------------------------------------------------
  // Run control and prefetch
  // --------------------------------------------------------------------------
  logic all_stepped;

  assign all_stepped = ((step_busy & next_mask) == '0);
  assign seq_slot    = active_slot;
  assign seq_running = running || lp_request || lp_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      tracking       <= 1'b0;
      prefetch_state <= PF_IDLE;
      prefetch_slot  <= '0;
      read_index     <= '0;
      read_channel   <= '0;
      read_word      <= '0;
      cfg_toggle     <= 1'b0;
    end else begin
      if (!running) begin
        if (seq_run) begin
          running        <= 1'b1;
          tracking       <= 1'b0;
          prefetch_state <= PF_WAIT;
          prefetch_slot  <= '0;
        end
      end else if (!seq_run && !swap_pending && !hold_stream && !boundary) begin
        running        <= 1'b0;
        tracking       <= 1'b0;
        prefetch_state <= PF_IDLE;
      end else if (boundary) begin
        tracking       <= 1'b1;
        prefetch_state <= PF_WAIT;
        prefetch_slot  <= prefetch_slot + 3'd1;
      end else begin
        case (prefetch_state)
          PF_WAIT: begin
            if (!swap_pending && !lp_request && !lp_busy) begin
              prefetch_state <= PF_READ;
              read_index     <= '0;
              read_channel   <= '0;
              read_word      <= '0;
            end
          end
          PF_READ: begin
            read_index <= read_index + 5'd1;
            if (read_index >= 5'd2) begin
              if (read_word == 2'd2) begin
                read_word    <= '0;
                read_channel <= read_channel + 4'd1;
              end else begin
                read_word <= read_word + 2'd1;
              end
            end
            if (read_index == 5'(PREFETCH_WORDS - 1)) begin
              prefetch_state <= PF_DRAIN;
            end
          end
          PF_DRAIN: begin
            if (s_owner[0] != OWNER_SEQUENCER && s_owner[1] != OWNER_SEQUENCER
                && s_owner[2] != OWNER_SEQUENCER) begin
              prefetch_state <= PF_STEP;
            end
          end
          PF_STEP: begin
            if (all_stepped) begin
              prefetch_state <= PF_SEND;
            end
          end
          PF_SEND: begin
            if (config_send) begin
              cfg_toggle     <= ~cfg_toggle;
              prefetch_state <= PF_READY;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Slot configuration, sent only while the sample side will take it
  assign config_send = running && !boundary && seq_run && cfg_armed_sync
                    && (prefetch_state == PF_SEND) && (cfg_ack_toggle_sync == cfg_toggle);

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_send),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_slot   <= '0;
      cfg_gain   <= '0;
      cfg_length <= '0;
    end else begin
      cfg_slot   <= prefetch_slot;
      cfg_gain   <= next_gain;
      cfg_length <= next_length;
    end
  end

  // Headers of the prefetched slot
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      ((s_owner[2] == OWNER_SEQUENCER) & s_tag_header0[2]),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_gain   <= '0;
      next_length <= '0;
    end else begin
      next_gain   <= schedule_dout[23:20];
      next_length <= schedule_dout[19:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_mask <= '0;
    end else if ((s_owner[2] == OWNER_SEQUENCER) && s_tag_header1[2]) begin
      next_mask <= schedule_dout[NUM_CHANNELS-1:0];
    end
  end

  // Shadow context writes
  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      shadow_write[c] = (s_owner[2] == OWNER_SEQUENCER) && !s_tag_header0[2] && !s_tag_header1[2]
                     && (s_tag_channel[2] == 4'(c)) && next_mask[c];
    end
  end

  assign shadow_word = s_tag_word[2];
  assign shadow_data = schedule_dout;

  // --------------------------------------------------------------------------
  // Dump shift to the channels
  // --------------------------------------------------------------------------
  // Each channel takes its own registered copy of shift_now, computed a cycle
  // ahead from the next state of its terms. A single combinational shift_now
  // fanned out to every sum bit of all channels and set the worst setup path.
  logic                    swap_pending_next;
  logic                    dump_started_next;
  logic                    shift_next;

  assign swap_pending_next = (shift_now && (dump_index == 8'(DUMP_WORDS - 1))) ? 1'b0
                           : (boundary || swap_pending);
  assign dump_started_next = shift_now || (!boundary && dump_started);
  assign shift_next        = swap_pending_next
                          && (dump_started_next || (!fifo_pop && !stream_valid && !mix_valid));

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_shift
    (* keep *) logic shift_copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift_copy <= 1'b0;
      end else begin
        shift_copy <= shift_next;
      end
    end

    assign chain_shift[c] = shift_copy;
  end

`ifdef FORMAL
  logic formal_started = 1'b0;

  always_ff @(posedge clk) begin
    formal_started <= 1'b1;
  end

  always_comb begin
    if (!formal_started) begin
      assume (!rst_n);
    end
    if (rst_n) begin
      shift_copies: assert (chain_shift == {NUM_CHANNELS{shift_now}});
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Channel clock enables
  // --------------------------------------------------------------------------
  // A swap clocks a channel only if it, or a channel above it on the dump
  // chain, holds sums or takes the next context. Sums are marked after any
  // clocked cycle outside a dump shift, and by reset because they have none,
  // until a full dump has shifted zeros through the channel.
  logic                    prefetch_loading;
  logic                    samples_in_flight;
  logic                    dump_done;
  logic [NUM_CHANNELS-1:0] sums_used;
  logic [NUM_CHANNELS-1:0] swap_needed;
  logic [NUM_CHANNELS-1:0] swap_chain;

  assign prefetch_loading  = (prefetch_state == PF_READ) || (prefetch_state == PF_DRAIN)
                          || (prefetch_state == PF_STEP);
  assign samples_in_flight = stream_valid || mix_valid || accumulate_valid;
  assign dump_done         = shift_now && (dump_index == 8'(DUMP_WORDS - 1));
  assign swap_needed       = sums_used | lp_mask | active_mask;

  always_comb begin
    swap_chain[NUM_CHANNELS-1] = swap_needed[NUM_CHANNELS-1];
    for (int c = NUM_CHANNELS - 2; c >= 0; c--) begin
      swap_chain[c] = swap_needed[c] || swap_chain[c + 1];
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      channel_clock_enable[c] = (swap_pending && swap_chain[c])
                             || (tracking && active_mask[c] && samples_in_flight)
                             || (prefetch_loading && next_mask[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_used <= '1;
    end else if (dump_done) begin
      sums_used <= '0;
    end else if (!shift_now) begin
      sums_used <= sums_used | channel_clock_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Schedule memory arbitration: sequencer, loop processor, host
  // --------------------------------------------------------------------------
  assign sequencer_s_req = (prefetch_state == PF_READ);
  assign lp_s_grant      = lp_s_req && !sequencer_s_req && !swap_pending;
  assign host_pending    = s_req && !host_inflight;
  assign host_refuse     = host_pending && s_write && seq_running;
  assign host_grant      = host_pending && !host_refuse && !sequencer_s_req && !lp_s_req
                        && !swap_pending;

  always_comb begin
    if (sequencer_s_req) begin
      s_owner_issue = OWNER_SEQUENCER;
    end else if (lp_s_grant && !lp_s_write) begin
      s_owner_issue = OWNER_LOOP;
    end else if (host_grant && !s_write) begin
      s_owner_issue = OWNER_HOST;
    end else begin
      s_owner_issue = OWNER_NONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_men <= 1'b0;
      schedule_wen <= 1'b0;
      schedule_ren <= 1'b0;
    end else begin
      schedule_men <= sequencer_s_req || lp_s_grant || host_grant;
      schedule_wen <= !sequencer_s_req && ((lp_s_grant && lp_s_write) || (!lp_s_grant && host_grant && s_write));
      schedule_ren <= sequencer_s_req || (lp_s_grant && !lp_s_write) || (!lp_s_grant && host_grant && !s_write);
    end
  end

  clock_gate u_schedule_addr_gate (
    .clk         (clk),
    .enable      (sequencer_s_req | lp_s_grant | host_grant),
    .test_enable (test_enable),
    .gated_clk   (schedule_addr_clk)
  );

  always_ff @(posedge schedule_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_addr <= '0;
    end else if (sequencer_s_req) begin
      schedule_addr <= {prefetch_slot, read_index};
    end else if (lp_s_grant) begin
      schedule_addr <= lp_s_addr;
    end else begin
      schedule_addr <= s_addr;
    end
  end

  clock_gate u_schedule_din_gate (
    .clk         (clk),
    .enable      (!sequencer_s_req & (lp_s_grant | host_grant)),
    .test_enable (test_enable),
    .gated_clk   (schedule_din_clk)
  );

  always_ff @(posedge schedule_din_clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_din <= '0;
    end else if (lp_s_grant) begin
      schedule_din <= lp_s_wdata;
    end else begin
      schedule_din <= s_wdata;
    end
  end

  // Read tags: pin register, macro access, data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 3; t++) begin
        s_owner[t]       <= OWNER_NONE;
        s_tag_header0[t] <= 1'b0;
        s_tag_header1[t] <= 1'b0;
        s_tag_channel[t] <= '0;
        s_tag_word[t]    <= '0;
      end
    end else begin
      s_owner[0]       <= s_owner_issue;
      s_tag_header0[0] <= (read_index == 5'd0);
      s_tag_header1[0] <= (read_index == 5'd1);
      s_tag_channel[0] <= read_channel;
      s_tag_word[0]    <= read_word;
      for (int t = 1; t < 3; t++) begin
        s_owner[t]       <= s_owner[t-1];
        s_tag_header0[t] <= s_tag_header0[t-1];
        s_tag_header1[t] <= s_tag_header1[t-1];
        s_tag_channel[t] <= s_tag_channel[t-1];
        s_tag_word[t]    <= s_tag_word[t-1];
      end
    end
  end

  assign lp_s_rvalid = (s_owner[2] == OWNER_LOOP);

  // Host handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_inflight <= 1'b0;
      s_ack         <= 1'b0;
      s_refused     <= 1'b0;
    end else begin
      s_ack     <= 1'b0;
      s_refused <= 1'b0;
      if (host_refuse) begin
        host_inflight <= 1'b1;
        s_ack         <= 1'b1;
        s_refused     <= 1'b1;
      end else if (host_grant) begin
        host_inflight <= 1'b1;
        s_ack         <= s_write;
      end
      if (s_owner[2] == OWNER_HOST) begin
        s_ack <= 1'b1;
      end
      if (s_ack) begin
        host_inflight <= 1'b0;
      end
    end
  end

  clock_gate u_host_rdata_gate (
    .clk         (clk),
    .enable      (s_owner[2] == OWNER_HOST),
    .test_enable (test_enable),
    .gated_clk   (host_rdata_clk)
  );

  always_ff @(posedge host_rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_rdata <= '0;
    end else begin
      s_rdata <= schedule_dout;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator memories: dump owns both banks, else the loop processor
  // --------------------------------------------------------------------------
  assign lp_a_grant = lp_a_req && !swap_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_men <= '0;
      sums_wen <= '0;
      sums_ren <= '0;
    end else if (shift_now) begin
      sums_men <= {2{dump_write}};
      sums_wen <= {2{dump_write}};
      sums_ren <= '0;
    end else begin
      sums_men <= {lp_a_grant && lp_a_bank, lp_a_grant && !lp_a_bank};
      sums_wen <= '0;
      sums_ren <= {lp_a_grant && lp_a_bank, lp_a_grant && !lp_a_bank};
    end
  end

  clock_gate u_sums_addr_gate (
    .clk         (clk),
    .enable      (shift_now | lp_a_grant),
    .test_enable (test_enable),
    .gated_clk   (sums_addr_clk)
  );

  always_ff @(posedge sums_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_addr <= '0;
    end else if (shift_now) begin
      sums_addr <= dump_base + dump_index;
    end else begin
      sums_addr <= lp_a_addr;
    end
  end

  // Dump words
  clock_gate u_sums_din_gate (
    .clk         (clk),
    .enable      (shift_now),
    .test_enable (test_enable),
    .gated_clk   (sums_din_clk)
  );

  always_ff @(posedge sums_din_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_din_even <= '0;
      sums_din_odd  <= '0;
    end else begin
      sums_din_even <= chain_head[47:0];
      sums_din_odd  <= chain_head[95:48];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_tag_valid <= '0;
      a_tag_bank  <= '0;
    end else begin
      a_tag_valid <= {a_tag_valid[1:0], lp_a_grant};
      a_tag_bank  <= {a_tag_bank[1:0], lp_a_bank};
    end
  end

  assign lp_a_rvalid = a_tag_valid[2];
  assign lp_a_rdata  = a_tag_bank[2] ? sums_dout_odd : sums_dout_even;

endmodule
