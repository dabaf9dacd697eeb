// ============================================================================
// sample_if.sv : ADC capture, slot timer and sample domain outputs
// ============================================================================
module sample_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crossing_rst_n,

  // ADC
  input  logic [3:0]  adc_i,
  input  logic [3:0]  adc_q,

  // Slot configuration from the sequencer (held data)
  input  logic        cfg_toggle,
  input  logic [2:0]  cfg_slot,
  input  logic [3:0]  cfg_gain,
  input  logic [19:0] cfg_length,
  output logic        cfg_ack_toggle,
  output logic        cfg_armed,

  // Levels from the core
  input  logic        irq_request,
  input  logic        status_request,

  // Sample FIFO write side
  output logic        sample_valid,
  output logic [11:0] sample_word,

  // Pins
  output logic [3:0]  fe_gain,
  output logic        irq,
  output logic        time_mark,
  output logic        status
);

  logic        toggle_sync;
  logic        pending;
  logic [2:0]  pending_slot;
  logic [3:0]  pending_gain;
  logic [19:0] pending_length;
  logic        new_config;
  logic [1:0]  arm_count;

  logic        active;
  logic [19:0] remaining;
  logic        boundary;
  logic        slot_start;
  logic        sample_first;
  logic [2:0]  sample_slot;
  logic [3:0]  sample_i;
  logic [3:0]  sample_q;

  logic        irq_sync;
  logic        status_sync;

  // --------------------------------------------------------------------------
  // Configuration handshake
  // --------------------------------------------------------------------------
  bit_sync u_cfg_toggle_sync (
    .clk      (clk),
    .rst_n    (crossing_rst_n),
    .data_in  (cfg_toggle),
    .data_out (toggle_sync)
  );

  assign new_config = (arm_count == 2'd3) & (toggle_sync ^ cfg_ack_toggle);

  // After a crossing reset the acknowledge first takes the synchronised
  // toggle as it stands. A sample soft reset leaves the sequencer's toggle
  // as it was, and its held words must not be taken again. cfg_armed tells
  // the sequencer from then on that a new toggle will be taken, so that no
  // configuration is sent into the reset or the arming and lost there.
  // A configuration taken on the boundary edge that starts the pending one
  // becomes the next pending one.
  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      arm_count      <= 2'd0;
      cfg_armed      <= 1'b0;
      cfg_ack_toggle <= 1'b0;
      pending        <= 1'b0;
      pending_slot   <= 3'd0;
      pending_gain   <= 4'd0;
      pending_length <= 20'd0;
    end else begin
      if (arm_count != 2'd3) begin
        arm_count <= arm_count + 2'd1;
      end
      if (arm_count == 2'd2) begin
        cfg_armed      <= 1'b1;
        cfg_ack_toggle <= toggle_sync;
      end
      if (new_config) begin
        cfg_ack_toggle <= toggle_sync;
        pending        <= 1'b1;
        pending_slot   <= cfg_slot;
        pending_gain   <= cfg_gain;
        pending_length <= cfg_length;
      end else if (slot_start) begin
        pending        <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot timer and capture
  // --------------------------------------------------------------------------
  assign boundary   = ~active | (remaining == 20'd0);
  assign slot_start = boundary & pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      remaining    <= 20'd0;
      sample_first <= 1'b0;
      sample_slot  <= 3'd0;
      sample_i     <= 4'd0;
      sample_q     <= 4'd0;
      sample_valid <= 1'b0;
      fe_gain      <= 4'd0;
      time_mark    <= 1'b0;
    end else begin
      sample_i     <= adc_i;
      sample_q     <= adc_q;
      sample_valid <= 1'b1;
      if (slot_start) begin
        active       <= 1'b1;
        remaining    <= (pending_length == 20'd0) ? 20'd0 : pending_length - 20'd1;
        sample_first <= 1'b1;
        sample_slot  <= pending_slot;
        fe_gain      <= pending_gain;
        time_mark    <= (pending_slot == 3'd0);
      end else if (boundary) begin
        active       <= 1'b0;
        sample_first <= 1'b0;
        time_mark    <= 1'b0;
      end else begin
        remaining    <= remaining - 20'd1;
        sample_first <= 1'b0;
        time_mark    <= 1'b0;
      end
    end
  end

  assign sample_word = {sample_first, sample_slot, sample_i, sample_q};

  // --------------------------------------------------------------------------
  // Interrupt and status outputs
  // --------------------------------------------------------------------------
  bit_sync u_irq_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (irq_request),
    .data_out (irq_sync)
  );

  bit_sync u_status_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (status_request),
    .data_out (status_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq    <= 1'b0;
      status <= 1'b0;
    end else begin
      irq    <= irq_sync;
      status <= status_sync;
    end
  end

endmodule
