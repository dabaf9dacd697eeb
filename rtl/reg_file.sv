// ============================================================================
// reg_file.sv : SPI transactions, register map and memory windows
// ============================================================================
module reg_file #(
  parameter int NUM_CHANNELS = caorle_pkg::NUM_CHANNELS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        datapath_in_reset,

  // SPI side (held words and toggles)
  input  logic        cmd_toggle,
  input  logic [11:0] cmd_word,
  input  logic        frame_toggle,
  input  logic [31:0] rx_word,
  output logic [31:0] tx_word,
  input  logic        spi_cs_n,

  // Control
  output logic        seq_run,
  output logic        core_reset,
  output logic        sample_reset,
  output logic        bist_start,
  output logic        bist_invert,
  output logic        irq_request,
  output logic        status_request,

  // Acquisition
  output logic        prn_write,
  output logic [9:0]  prn_state,
  output logic        start_write,
  output logic [2:0]  start_slot,
  output logic [31:0] capture_freq,
  input  logic        acq_busy,
  input  logic        acq_done_pulse,
  input  logic        spectrum_valid,
  input  logic        acq_refused_pulse,
  input  logic        capture_aborted_pulse,
  input  logic [10:0] peak_index,
  input  logic [2:0]  captured_slot,
  input  logic [7:0]  captured_visit,
  input  logic [31:0] peak_magnitude,
  input  logic [31:0] second_magnitude,
  input  logic [31:0] noise_level,
  input  logic [31:0] search_cycles,

  // Twiddle window
  output logic        t_req,
  output logic        t_write,
  output logic [7:0]  t_addr,
  output logic [31:0] t_wdata,
  input  logic        t_ack,
  input  logic        t_refused,
  input  logic [31:0] t_rdata,

  // Tracking
  input  logic        seq_running,
  input  logic [2:0]  seq_slot,
  input  logic [7:0]  swap_last,
  input  logic [7:0]  swap_max,

  // Schedule window
  output logic        s_req,
  output logic        s_write,
  output logic [7:0]  s_addr,
  output logic [31:0] s_wdata,
  input  logic        s_ack,
  input  logic        s_refused,
  input  logic [31:0] s_rdata,

  // Staging
  output logic [31:0] stage_word0,
  output logic [31:0] stage_word1,
  output logic [31:0] stage_word2,
  output logic [2:0]  stage_slot,
  output logic [3:0]  stage_channel,
  output logic        stage_go,
  input  logic        stage_clear_pulse,

  // Measurement FIFO
  output logic        meas_fetch,
  output logic        meas_commit,
  output logic        meas_rollback,
  input  logic [31:0] meas_word,
  input  logic        meas_empty,
  input  logic [4:0]  meas_count,
  input  logic        meas_overflow_pulse,

  // Memory BIST
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [9:0]  bist_result
);

  import caorle_pkg::*;

  // Read deadlines in core cycles from the event, for a 40 ns SPI clock:
  // the load edge less two SPI periods and three synchroniser cycles
  localparam logic [7:0] COMMAND_DEADLINE = 8'd80;
  localparam logic [7:0] FRAME_DEADLINE   = 8'd136;

  // Error bits
  localparam int ERR_T_REFUSED         = 0;
  localparam int ERR_S_WRITE_REFUSED   = 1;
  localparam int ERR_MEAS_OVERFLOW     = 2;
  localparam int ERR_CAPTURE_ABORTED   = 3;
  localparam int ERR_READ_LATE         = 4;
  localparam int ERR_ACQ_REFUSED       = 5;
  localparam int ERR_SOFT_RESET_ACCESS = 6;
  localparam int ERR_BAD_ADDRESS       = 7;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ISSUE,
    STATE_MEAS,
    STATE_WINDOW,
    STATE_DONE
  } state_t;

  // One select bit for each readable register
  typedef struct packed {
    logic id;
    logic ctrl;
    logic status;
    logic error;
    logic irq_status;
    logic irq_mask;
    logic acq_prn;
    logic acq_freq;
    logic acq_result;
    logic acq_peak;
    logic acq_second;
    logic acq_noise;
    logic acq_cycles;
    logic stage0;
    logic stage1;
    logic stage2;
    logic stage_ctrl;
    logic seq_swap;
    logic bist_result;
  } read_select_t;

  // Handshake
  logic        cmd_sync;
  logic        cmd_seen;
  logic        frame_sync;
  logic        frame_seen;
  logic        cs_sync;
  logic        cs_seen;
  logic        cmd_event;
  logic        frame_event;
  logic        end_event;
  logic        cmd_pending;
  logic        frame_pending;
  logic        end_pending;
  logic        end_first;
  logic [11:0] cmd_held;
  logic [31:0] rx_held;
  logic [7:0]  deadline;

  // Transaction
  state_t      state;
  logic        txn_active;
  logic        txn_write;
  logic        txn_increment;
  logic [9:0]  txn_address;
  logic        awaiting_command_end;
  logic        held_meas;
  logic        held_late;
  logic [2:0]  held_errors;
  logic        shifted_meas;
  logic        shifted_late;
  logic [2:0]  shifted_errors;
  logic        meas_spoiled;
  logic [2:0]  shifted_out_errors;
  logic        shifted_out_late;

  // Access
  logic [9:0]  access_address;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_is_fetch;
  logic        access_is_meas;
  logic        access_refused;
  logic        access_bad;
  logic        access_stage_refused;
  logic [2:0]  access_errors;
  logic        seq_run_refused;
  logic        access_t_window;
  logic        access_s_window;
  logic        access_meas;
  logic        access_stage;
  logic        reset_logic;
  logic [31:0] register_rdata;
  logic        register_write;
  read_select_t read_select;

  // Next access
  logic [9:0]  next_address;
  logic        address_load;
  logic [9:0]  next_txn_address;
  logic        txn_address_load;
  logic        wdata_load;
  logic [31:0] next_rdata;
  logic        rdata_load;
  logic        tx_load;
  logic        next_t_window;
  logic        next_s_window;
  logic        next_meas;
  logic        next_stage;
  logic        next_reset_logic;
  logic        next_bad;
  read_select_t next_select;

  // Registers
  logic [7:0]  error_status;
  logic [7:0]  error_set;
  logic [7:0]  error_clear;
  logic [3:0]  irq_status;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_mask;
  logic        acq_done;
  logic        bist_done_seen;
  logic        fetch_overtaken;

  // Gated clocks
  logic        cmd_clk;
  logic        rx_clk;
  logic        decode_clk;
  logic        txn_address_clk;
  logic        wdata_clk;
  logic        rdata_clk;
  logic        tx_clk;
  logic        prn_clk;
  logic        freq_clk;
  logic        stage0_clk;
  logic        stage1_clk;
  logic        stage2_clk;

  // --------------------------------------------------------------------------
  // Handshake synchronisers and event detection
  // --------------------------------------------------------------------------
  bit_sync u_cmd_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (cmd_toggle),
    .data_out (cmd_sync)
  );

  bit_sync u_frame_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (frame_toggle),
    .data_out (frame_sync)
  );

  bit_sync #(
    .RESET_VALUE (1'b1)
  ) u_cs_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (spi_cs_n),
    .data_out (cs_sync)
  );

  assign cmd_event   = cmd_sync ^ cmd_seen;
  assign frame_event = frame_sync ^ frame_seen;
  assign end_event   = cs_sync & ~cs_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_seen   <= 1'b0;
      frame_seen <= 1'b0;
      cs_seen    <= 1'b1;
      deadline   <= 8'd0;
    end else begin
      cmd_seen   <= cmd_sync;
      frame_seen <= frame_sync;
      cs_seen    <= cs_sync;
      if (cmd_event) begin
        deadline <= COMMAND_DEADLINE;
      end else if (frame_event) begin
        deadline <= FRAME_DEADLINE;
      end else if (deadline != 8'd0) begin
        deadline <= deadline - 8'd1;
      end
    end
  end

  // The held words stay stable for at least 20 SPI periods after their
  // toggle, so they are copied when the event is seen. A command wins over
  // a frame seen in the same cycle.
  clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (cmd_event),
    .test_enable (test_enable),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_held <= 12'd0;
    end else begin
      cmd_held <= cmd_word;
    end
  end

  clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (frame_event & !cmd_event),
    .test_enable (test_enable),
    .gated_clk   (rx_clk)
  );

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_held <= 32'd0;
    end else begin
      rx_held <= rx_word;
    end
  end

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------
  // The address of the next access is decoded while access_address is
  // loaded, and only the registered decode reaches the read multiplexer and
  // the issue step. access_address itself drives the memory windows and the
  // register writes.
  always_comb begin
    next_address     = cmd_held[9:0];
    address_load     = 1'b0;
    next_txn_address = cmd_held[9:0];
    txn_address_load = 1'b0;
    if (state == STATE_IDLE && frame_pending) begin
      next_address     = txn_address + {9'd0, txn_increment & !txn_write};
      address_load     = txn_active && !(txn_write && awaiting_command_end);
      next_txn_address = txn_address + {9'd0, txn_increment};
      txn_address_load = address_load;
    end else if (state == STATE_IDLE && cmd_pending && !(end_pending && end_first)) begin
      address_load     = !cmd_held[11];
      txn_address_load = 1'b1;
    end
  end

  assign next_t_window = (next_address[9:8] == WINDOW_TWIDDLE);
  assign next_s_window = (next_address[9:8] == WINDOW_SCHEDULE);
  assign next_meas     = (next_address == ADDR_MEAS_DATA);
  assign next_stage    = (next_address >= ADDR_STAGE0) && (next_address <= ADDR_STAGE_CTRL);

  // Logic behind these addresses is held in reset by a soft reset or BIST
  assign next_reset_logic = next_t_window | next_s_window | next_meas | next_stage
                          | (next_address[9:3] == 7'b0000_010);

  always_comb begin
    next_bad = 1'b0;
    case (next_address)
      ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_ERROR, ADDR_IRQ_STATUS, ADDR_IRQ_MASK,
      ADDR_ACQ_PRN, ADDR_ACQ_FREQ, ADDR_ACQ_START, ADDR_ACQ_RESULT, ADDR_ACQ_PEAK,
      ADDR_ACQ_SECOND, ADDR_ACQ_NOISE, ADDR_ACQ_CYCLES,
      ADDR_STAGE0, ADDR_STAGE1, ADDR_STAGE2, ADDR_STAGE_CTRL, ADDR_SEQ_SWAP,
      ADDR_MEAS_DATA, ADDR_BIST_RESULT: next_bad = 1'b0;
      default:                          next_bad = !(next_t_window | next_s_window);
    endcase
  end

  always_comb begin
    next_select             = '0;
    next_select.id          = (next_address == ADDR_ID);
    next_select.ctrl        = (next_address == ADDR_CTRL);
    next_select.status      = (next_address == ADDR_STATUS);
    next_select.error       = (next_address == ADDR_ERROR);
    next_select.irq_status  = (next_address == ADDR_IRQ_STATUS);
    next_select.irq_mask    = (next_address == ADDR_IRQ_MASK);
    next_select.acq_prn     = (next_address == ADDR_ACQ_PRN);
    next_select.acq_freq    = (next_address == ADDR_ACQ_FREQ);
    next_select.acq_result  = (next_address == ADDR_ACQ_RESULT);
    next_select.acq_peak    = (next_address == ADDR_ACQ_PEAK);
    next_select.acq_second  = (next_address == ADDR_ACQ_SECOND);
    next_select.acq_noise   = (next_address == ADDR_ACQ_NOISE);
    next_select.acq_cycles  = (next_address == ADDR_ACQ_CYCLES);
    next_select.stage0      = (next_address == ADDR_STAGE0);
    next_select.stage1      = (next_address == ADDR_STAGE1);
    next_select.stage2      = (next_address == ADDR_STAGE2);
    next_select.stage_ctrl  = (next_address == ADDR_STAGE_CTRL);
    next_select.seq_swap    = (next_address == ADDR_SEQ_SWAP);
    next_select.bist_result = (next_address == ADDR_BIST_RESULT);
  end

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (test_enable),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_address  <= 10'd0;
      access_t_window <= 1'b0;
      access_s_window <= 1'b0;
      access_meas     <= 1'b0;
      access_stage    <= 1'b0;
      reset_logic     <= 1'b0;
      access_bad      <= 1'b0;
      read_select     <= '0;
      read_select.id  <= 1'b1;
    end else begin
      access_address  <= next_address;
      access_t_window <= next_t_window;
      access_s_window <= next_s_window;
      access_meas     <= next_meas;
      access_stage    <= next_stage;
      reset_logic     <= next_reset_logic;
      access_bad      <= next_bad;
      read_select     <= next_select;
    end
  end

  assign access_refused = datapath_in_reset & reset_logic;

  // Staged words are held while the loop processor may install them
  assign access_stage_refused = access_write & stage_go & access_stage;

  // seq_run may only be set with both reset bits clear and no BIST run
  assign seq_run_refused = access_write & (access_address == ADDR_CTRL) & access_wdata[0]
                         & (access_wdata[1] | access_wdata[2] | access_wdata[3] | bist_busy);

  // Register read
  always_comb begin
    register_rdata = 32'd0;
    if (read_select.id)          register_rdata |= {16'hCA0B, 8'(NUM_CHANNELS), 8'h01};
    if (read_select.ctrl)        register_rdata |= {27'd0, bist_invert, 1'b0, sample_reset, core_reset, seq_run};
    if (read_select.status)      register_rdata |= {16'd0, seq_slot, meas_count, meas_empty, seq_running,
                                                    |bist_result, bist_done, bist_busy, spectrum_valid,
                                                    acq_done, acq_busy};
    if (read_select.error)       register_rdata |= {24'd0, error_status};
    if (read_select.irq_status)  register_rdata |= {28'd0, irq_status};
    if (read_select.irq_mask)    register_rdata |= {28'd0, irq_mask};
    if (read_select.acq_prn)     register_rdata |= {22'd0, prn_state};
    if (read_select.acq_freq)    register_rdata |= capture_freq;
    if (read_select.acq_result)  register_rdata |= {captured_visit, 5'd0, captured_slot, 5'd0, peak_index};
    if (read_select.acq_peak)    register_rdata |= peak_magnitude;
    if (read_select.acq_second)  register_rdata |= second_magnitude;
    if (read_select.acq_noise)   register_rdata |= noise_level;
    if (read_select.acq_cycles)  register_rdata |= search_cycles;
    if (read_select.stage0)      register_rdata |= stage_word0;
    if (read_select.stage1)      register_rdata |= stage_word1;
    if (read_select.stage2)      register_rdata |= stage_word2;
    if (read_select.stage_ctrl)  register_rdata |= {stage_go, 24'd0, stage_channel, stage_slot};
    if (read_select.seq_swap)    register_rdata |= {16'd0, swap_max, swap_last};
    if (read_select.bist_result) register_rdata |= {22'd0, bist_result};
  end

  assign register_write = (state == STATE_ISSUE) & access_write & !access_refused & !access_bad
                        & !access_stage_refused & !access_t_window & !access_s_window;

  // --------------------------------------------------------------------------
  // Transaction sequencer
  // --------------------------------------------------------------------------
  // One event is served at a time. A frame always precedes the end of its
  // own transaction, and an end seen before a command belongs to the
  // transaction before it. A fetch still running when the next frame event
  // arrives has missed its load edge. Each read word carries its errors, its
  // lateness and its measurement flag until it has been shifted out, because
  // the last fetch of a transaction is never shifted out and has no effect.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                <= STATE_IDLE;
      cmd_pending          <= 1'b0;
      frame_pending        <= 1'b0;
      end_pending          <= 1'b0;
      end_first            <= 1'b0;
      txn_active           <= 1'b0;
      txn_write            <= 1'b0;
      txn_increment        <= 1'b0;
      awaiting_command_end <= 1'b0;
      held_meas            <= 1'b0;
      held_late            <= 1'b0;
      held_errors          <= 3'd0;
      shifted_meas         <= 1'b0;
      shifted_late         <= 1'b0;
      shifted_errors       <= 3'd0;
      meas_spoiled         <= 1'b0;
      shifted_out_errors   <= 3'd0;
      shifted_out_late     <= 1'b0;
      access_errors        <= 3'd0;
      access_write         <= 1'b0;
      access_is_fetch      <= 1'b0;
      access_is_meas       <= 1'b0;
      meas_fetch           <= 1'b0;
      meas_commit          <= 1'b0;
      meas_rollback        <= 1'b0;
      t_req                <= 1'b0;
      s_req                <= 1'b0;
      fetch_overtaken      <= 1'b0;
    end else begin
      meas_fetch    <= 1'b0;
      meas_commit   <= 1'b0;
      meas_rollback      <= 1'b0;
      shifted_out_errors <= 3'd0;
      shifted_out_late   <= 1'b0;

      // Event capture
      if (cmd_event) begin
        cmd_pending <= 1'b1;
        end_first   <= end_pending;
      end
      if (frame_event) begin
        frame_pending <= 1'b1;
      end
      if (frame_event && state != STATE_IDLE) begin
        fetch_overtaken <= 1'b1;
      end
      if (end_event) begin
        end_pending <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (frame_pending) begin
            frame_pending <= 1'b0;
            if (txn_active && txn_write) begin
              awaiting_command_end <= 1'b0;
              if (!awaiting_command_end) begin
                access_write    <= 1'b1;
                access_is_fetch <= 1'b0;
                state           <= STATE_ISSUE;
              end
            end else if (txn_active) begin
              // Word shifted out of a data frame
              if (!awaiting_command_end) begin
                meas_commit        <= shifted_meas & !meas_spoiled;
                shifted_out_errors <= shifted_errors;
                shifted_out_late   <= shifted_late;
              end
              awaiting_command_end <= 1'b0;

              // Word loaded at this edge, and the next fetch
              shifted_meas    <= held_meas;
              shifted_late    <= held_late;
              shifted_errors  <= held_errors;
              held_meas       <= 1'b0;
              held_late       <= 1'b1;
              held_errors     <= 3'd0;
              access_write    <= 1'b0;
              access_is_fetch <= 1'b1;
              state           <= STATE_ISSUE;
            end
          end else if (cmd_pending && !(end_pending && end_first)) begin
            cmd_pending          <= 1'b0;
            txn_active           <= 1'b1;
            txn_write            <= cmd_held[11];
            txn_increment        <= cmd_held[10];
            awaiting_command_end <= 1'b1;
            held_meas            <= 1'b0;
            held_late            <= 1'b1;
            held_errors          <= 3'd0;
            shifted_meas         <= 1'b0;
            shifted_late         <= 1'b0;
            shifted_errors       <= 3'd0;
            meas_spoiled         <= 1'b0;
            if (!cmd_held[11]) begin
              access_write    <= 1'b0;
              access_is_fetch <= 1'b1;
              state           <= STATE_ISSUE;
            end
          end else if (end_pending) begin
            end_pending          <= 1'b0;
            end_first            <= 1'b0;
            txn_active           <= 1'b0;
            awaiting_command_end <= 1'b0;
            held_meas            <= 1'b0;
            shifted_meas         <= 1'b0;
            meas_rollback        <= 1'b1;
          end
        end

        STATE_ISSUE: begin
          access_is_meas <= 1'b0;
          access_errors  <= {access_refused, access_bad, 1'b0};
          if (!frame_event) begin
            fetch_overtaken <= 1'b0;
          end
          if (access_refused || access_bad || access_stage_refused) begin
            state <= STATE_DONE;
          end else if (access_t_window) begin
            t_req <= 1'b1;
            state <= STATE_WINDOW;
          end else if (access_s_window) begin
            s_req <= 1'b1;
            state <= STATE_WINDOW;
          end else if (access_meas && !access_write) begin
            meas_fetch     <= 1'b1;
            access_is_meas <= 1'b1;
            state          <= STATE_MEAS;
          end else begin
            state <= STATE_DONE;
          end
        end

        STATE_MEAS: begin
          state <= STATE_DONE;
        end

        STATE_WINDOW: begin
          if (t_req && (t_ack || t_refused)) begin
            t_req            <= 1'b0;
            access_errors[0] <= t_refused;
            state            <= STATE_DONE;
          end
          if (s_req && (s_ack || s_refused)) begin
            s_req <= 1'b0;
            state <= STATE_DONE;
          end
        end

        STATE_DONE: begin
          if (access_is_fetch) begin
            if (deadline != 8'd0 && !fetch_overtaken) begin
              held_meas   <= access_is_meas;
              held_late   <= 1'b0;
              held_errors <= access_errors;
            end else if (access_is_meas) begin
              meas_spoiled <= 1'b1;
            end
          end
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Transaction words
  // --------------------------------------------------------------------------
  assign wdata_load = (state == STATE_IDLE) && frame_pending && txn_active && txn_write
                    && !awaiting_command_end;
  assign tx_load    = (state == STATE_DONE) && access_is_fetch && (deadline != 8'd0)
                    && !fetch_overtaken;

  // Read data
  always_comb begin
    next_rdata = register_rdata;
    rdata_load = 1'b0;
    case (state)
      STATE_ISSUE: begin
        if (access_refused || access_bad || access_stage_refused) begin
          next_rdata = 32'd0;
          rdata_load = 1'b1;
        end else if (!access_t_window && !access_s_window && !(access_meas && !access_write)) begin
          rdata_load = 1'b1;
        end
      end
      STATE_WINDOW: begin
        if (t_req && (t_ack || t_refused)) begin
          next_rdata = t_refused ? 32'd0 : t_rdata;
          rdata_load = 1'b1;
        end
        if (s_req && (s_ack || s_refused)) begin
          next_rdata = s_refused ? 32'd0 : s_rdata;
          rdata_load = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  clock_gate u_txn_address_gate (
    .clk         (clk),
    .enable      (txn_address_load),
    .test_enable (test_enable),
    .gated_clk   (txn_address_clk)
  );

  always_ff @(posedge txn_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      txn_address <= 10'd0;
    end else begin
      txn_address <= next_txn_address;
    end
  end

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_wdata <= 32'd0;
    end else begin
      access_wdata <= rx_held;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_rdata <= 32'd0;
    end else begin
      access_rdata <= next_rdata;
    end
  end

  clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (tx_load),
    .test_enable (test_enable),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_word <= 32'd0;
    end else begin
      tx_word <= access_is_meas ? meas_word : access_rdata;
    end
  end

  assign t_write = access_write;
  assign t_addr  = access_address[7:0];
  assign t_wdata = access_wdata;
  assign s_write = access_write;
  assign s_addr  = access_address[7:0];
  assign s_wdata = access_wdata;

  // --------------------------------------------------------------------------
  // Control and acquisition registers
  // --------------------------------------------------------------------------
  // The staging go bit falls while the datapath is in reset, because the
  // loop processor restarts without installing it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_run       <= 1'b0;
      core_reset    <= 1'b0;
      sample_reset  <= 1'b0;
      bist_start    <= 1'b0;
      bist_invert   <= 1'b0;
      prn_write     <= 1'b0;
      start_write   <= 1'b0;
      start_slot    <= 3'd0;
      stage_slot    <= 3'd0;
      stage_channel <= 4'd0;
      stage_go      <= 1'b0;
      irq_mask      <= 4'd0;
      acq_done      <= 1'b0;
    end else begin
      bist_start  <= 1'b0;
      prn_write   <= 1'b0;
      start_write <= 1'b0;

      if (acq_done_pulse) begin
        acq_done <= 1'b1;
      end
      if (stage_clear_pulse) begin
        stage_go <= 1'b0;
      end

      if (register_write) begin
        case (access_address)
          ADDR_CTRL: begin
            seq_run      <= access_wdata[0] & !seq_run_refused;
            core_reset   <= access_wdata[1];
            sample_reset <= access_wdata[2];
            bist_start   <= access_wdata[3];
            bist_invert  <= access_wdata[4];
          end
          ADDR_IRQ_MASK: begin
            irq_mask <= access_wdata[3:0];
          end
          ADDR_ACQ_PRN: begin
            prn_write <= 1'b1;
          end
          ADDR_ACQ_START: begin
            if (access_wdata[31]) begin
              start_slot  <= access_wdata[2:0];
              start_write <= 1'b1;
              acq_done    <= acq_done & acq_busy;
            end
          end
          ADDR_STAGE_CTRL: begin
            stage_slot    <= access_wdata[2:0];
            stage_channel <= access_wdata[6:3];
            stage_go      <= access_wdata[31];
          end
          default: begin
          end
        endcase
      end

      if (datapath_in_reset) begin
        stage_go <= 1'b0;
        acq_done <= 1'b0;
      end
    end
  end

  // Configuration words
  clock_gate u_prn_gate (
    .clk         (clk),
    .enable      (register_write & (access_address == ADDR_ACQ_PRN) & !acq_busy),
    .test_enable (test_enable),
    .gated_clk   (prn_clk)
  );

  always_ff @(posedge prn_clk or negedge rst_n) begin
    if (!rst_n) begin
      prn_state <= 10'd0;
    end else begin
      prn_state <= access_wdata[9:0];
    end
  end

  clock_gate u_freq_gate (
    .clk         (clk),
    .enable      (register_write & (access_address == ADDR_ACQ_FREQ)),
    .test_enable (test_enable),
    .gated_clk   (freq_clk)
  );

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_freq <= 32'd0;
    end else begin
      capture_freq <= access_wdata;
    end
  end

  // Staged words
  clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (register_write & (access_address == ADDR_STAGE0)),
    .test_enable (test_enable),
    .gated_clk   (stage0_clk)
  );

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (register_write & (access_address == ADDR_STAGE1)),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (register_write & (access_address == ADDR_STAGE2)),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage0_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_word0 <= 32'd0;
    end else begin
      stage_word0 <= access_wdata;
    end
  end

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_word1 <= 32'd0;
    end else begin
      stage_word1 <= access_wdata;
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_word2 <= 32'd0;
    end else begin
      stage_word2 <= access_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Errors and interrupts
  // --------------------------------------------------------------------------
  always_comb begin
    error_set = 8'd0;
    error_set[ERR_T_REFUSED]         = ((state == STATE_WINDOW) & t_req & t_refused & access_write)
                                     | shifted_out_errors[0];
    error_set[ERR_S_WRITE_REFUSED]   = ((state == STATE_WINDOW) & s_req & s_refused)
                                     | ((state == STATE_ISSUE) & access_stage_refused & !access_refused);
    error_set[ERR_MEAS_OVERFLOW]     = meas_overflow_pulse;
    error_set[ERR_CAPTURE_ABORTED]   = capture_aborted_pulse;
    error_set[ERR_READ_LATE]         = shifted_out_late;
    error_set[ERR_ACQ_REFUSED]       = acq_refused_pulse;
    error_set[ERR_SOFT_RESET_ACCESS] = ((state == STATE_ISSUE) & access_write & (access_refused | seq_run_refused))
                                     | shifted_out_errors[2];
    error_set[ERR_BAD_ADDRESS]       = ((state == STATE_ISSUE) & access_write & access_bad)
                                     | shifted_out_errors[1];
  end

  assign error_clear = ((state == STATE_ISSUE) && access_write && (access_address == ADDR_ERROR))
                     ? access_wdata[7:0] : 8'd0;
  assign irq_clear   = ((state == STATE_ISSUE) && access_write && (access_address == ADDR_IRQ_STATUS))
                     ? access_wdata[3:0] : 4'd0;

  assign irq_set[0] = acq_done_pulse;
  assign irq_set[1] = !meas_empty & !datapath_in_reset;
  assign irq_set[2] = bist_done & !bist_done_seen;
  assign irq_set[3] = |(error_set & ~error_status);

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_status   <= 8'd0;
      irq_status     <= 4'd0;
      bist_done_seen <= 1'b0;
      irq_request    <= 1'b0;
      status_request <= 1'b0;
    end else begin
      error_status   <= (error_status & ~error_clear) | error_set;
      irq_status     <= (irq_status & ~irq_clear) | irq_set;
      bist_done_seen <= bist_done;
      irq_request    <= |(irq_status & irq_mask);
      status_request <= acq_busy | bist_busy;
    end
  end

endmodule
