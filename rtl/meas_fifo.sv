// ============================================================================
// meas_fifo.sv : measurement FIFO with speculative read pointer
// ============================================================================
module meas_fifo (
  input  logic        clk,
  input  logic        entry_clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Loop processor side
  input  logic        push,
  input  logic [63:0] push_entry,
  output logic        overflow_pulse,

  // Host side
  input  logic        fetch,
  input  logic        commit,
  input  logic        rollback,
  output logic [31:0] word,
  output logic        empty,
  output logic [4:0]  count
);

  localparam int DEPTH = 16;

  logic [63:0] entries [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  commit_pointer;
  logic [4:0]  read_pointer;
  logic        read_high;
  logic        last_fetch_real;
  logic        full;
  logic        fetch_ready;
  logic [4:0]  commit_target;
  logic [4:0]  read_pointer_next;
  logic        read_high_next;
  logic        entry_write;
  logic        word_clk;

  assign count          = write_pointer - commit_pointer;
  assign empty          = (write_pointer == commit_pointer);
  assign full           = (count == 5'(DEPTH));
  assign fetch_ready    = (read_pointer != write_pointer);
  assign overflow_pulse = push && full;
  assign entry_write    = push && !full;

  // Entry storage
  // The entries take the loop processor's gated clock. A push is raised only
  // while the loop processor is busy, and busy holds that gate open, so every
  // write still gets its edge and the entries hold in idle.
  always_ff @(posedge entry_clk) begin
    if (entry_write) begin
      entries[write_pointer[3:0]] <= push_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (entry_write) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  // Commit target
  // The most recent real fetch is still held in the SPI shift register, so
  // only entries whose high word lies before it have left the chip. After an
  // empty fetch every fetched word has left. A commit in the same cycle as a
  // fetch is judged on the pointers before that fetch.
  always_comb begin
    if (!last_fetch_real || read_high) begin
      commit_target = read_pointer;
    end else begin
      commit_target = read_pointer - 5'd1;
    end
    if (commit_target - commit_pointer > read_pointer - commit_pointer) begin
      commit_target = commit_pointer;
    end
  end

  always_comb begin
    read_pointer_next = read_pointer;
    read_high_next    = read_high;
    if (fetch && fetch_ready) begin
      if (read_high) begin
        read_pointer_next = read_pointer + 5'd1;
      end
      read_high_next = ~read_high;
    end
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pointer  <= '0;
      read_pointer    <= '0;
      read_high       <= 1'b0;
      last_fetch_real <= 1'b0;
    end else begin
      if (commit) begin
        commit_pointer <= commit_target;
      end
      if (rollback) begin
        read_pointer    <= commit ? commit_target : commit_pointer;
        read_high       <= 1'b0;
        last_fetch_real <= 1'b0;
      end else begin
        read_pointer <= read_pointer_next;
        read_high    <= read_high_next;
        if (fetch) begin
          last_fetch_real <= fetch_ready;
        end
      end
    end
  end

  // Read word
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (!fetch_ready) begin
      word <= caorle_pkg::MEAS_EMPTY_WORD;
    end else if (read_high) begin
      word <= entries[read_pointer[3:0]][63:32];
    end else begin
      word <= entries[read_pointer[3:0]][31:0];
    end
  end

endmodule
