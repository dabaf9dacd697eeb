// ============================================================================
// sample_fifo.sv : sample domain to core asynchronous FIFO
// ============================================================================
module sample_fifo (
  // Write side
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [11:0] write_word,

  // Read side
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        test_enable,
  output logic        read_valid,
  output logic [11:0] read_word,
  input  logic        read_pop
);

  logic [11:0] storage [8];

  logic [3:0]  write_binary;
  logic [3:0]  write_binary_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_sync;
  logic        full;

  logic [3:0]  read_binary;
  logic [3:0]  read_binary_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_sync;
  logic        empty;
  logic        load;
  logic        load_clk;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  assign full              = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (write_valid && !full) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Storage is read only after its pointer has crossed, so it needs no reset.
  always_ff @(posedge write_clk) begin
    if (write_valid && !full) begin
      storage[write_binary[2:0]] <= write_word;
    end
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_pointer_sync
    bit_sync u_sync (
      .clk      (write_clk),
      .rst_n    (write_rst_n),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_sync[bit_index])
    );
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_pointer_sync
    bit_sync u_sync (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_sync[bit_index])
    );
  end

  assign empty            = (read_gray == write_gray_sync);
  assign load             = !empty && (!read_valid || read_pop);
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
    end else if (load) begin
      read_valid <= 1'b1;
    end else if (read_pop) begin
      read_valid <= 1'b0;
    end
  end

  // Read pointer and word
  clock_gate u_load_gate (
    .clk         (read_clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
      read_word   <= 12'd0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      read_word   <= storage[read_binary[2:0]];
    end
  end

endmodule
