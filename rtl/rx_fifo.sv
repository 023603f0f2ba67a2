// Receive FIFO

module rx_fifo #(
  parameter int DEPTH = 16,
  parameter int HIGH_MARK = 8
) (
  input  logic        scan_en,

  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  output logic        wr_overflow_toggle,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        rd_pop,
  output logic        rd_high
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  // Convert Gray to binary
  function automatic pointer_t gray_to_binary(input pointer_t gray);
    pointer_t binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Share the Gray pointers
  pointer_t wr_ptr_gray;
  pointer_t rd_ptr_gray;

  // Advance the write pointer
  pointer_t wr_ptr;
  pointer_t wr_ptr_next;
  pointer_t rd_ptr_gray_sync;
  pointer_t rd_ptr_seen;
  logic     full;
  logic     write;

  sync_2ff #(.WIDTH(POINTER_BITS)) u_sync_rd_ptr (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_ptr_gray),
    .q     (rd_ptr_gray_sync)
  );

  assign rd_ptr_seen = gray_to_binary(rd_ptr_gray_sync);
  assign full = (wr_ptr - rd_ptr_seen) == POINTER_BITS'(DEPTH);
  assign write = wr_valid && !full;
  assign wr_ptr_next = wr_ptr + POINTER_BITS'(write);

  // Open the pointer gates during reset
  // A simulation whose reset net starts low resets the flops only on clock edges, which the gates must pass.
  // Each side takes this from a local flop, which falls on the first edge after its reset. The loads repeat
  // the gate conditions, so that this edge changes nothing.
  logic wr_resetting;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_resetting <= 1'b1;
    end else begin
      wr_resetting <= 1'b0;
    end
  end

  // Load the write pointer on a record
  // The pointer and the overflow toggle change only in a cycle with a record, so their gate opens for it.
  logic wr_ptr_clock;

  clock_gate u_gate_wr_ptr (
    .clk_in      (wr_clk),
    .enable      (wr_valid || wr_resetting),
    .test_enable (scan_en),
    .clk_out     (wr_ptr_clock)
  );

  always_ff @(posedge wr_ptr_clock or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr <= '0;
      wr_ptr_gray <= '0;
      wr_overflow_toggle <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr_next;
      wr_ptr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
      if (wr_valid && full) begin
        wr_overflow_toggle <= !wr_overflow_toggle;
      end
    end
  end

  // Store records
  logic [31:0] storage [DEPTH];

  for (genvar word = 0; word < DEPTH; word++) begin : gen_word
    logic        word_clock;
    logic [31:0] word_data;

    clock_gate u_gate_word (
      .clk_in      (wr_clk),
      .enable      (write && wr_ptr[INDEX_BITS-1:0] == INDEX_BITS'(word)),
      .test_enable (scan_en),
      .clk_out     (word_clock)
    );

    always_ff @(posedge word_clock or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        word_data <= '0;
      end else begin
        word_data <= wr_data;
      end
    end

    assign storage[word] = word_data;
  end

  // Advance the read pointer
  // The high-water mark counts on the read side. A write-side count keeps each record until its pop has
  // crossed back, two to four records at full rate, and would raise tx_busy with the FIFO nearly empty.
  pointer_t rd_ptr;
  pointer_t rd_ptr_next;
  pointer_t wr_ptr_gray_sync;
  pointer_t wr_ptr_seen;
  pointer_t rd_count_next;

  sync_2ff #(.WIDTH(POINTER_BITS)) u_sync_wr_ptr (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_ptr_gray),
    .q     (wr_ptr_gray_sync)
  );

  logic read;
  logic rd_resetting;
  logic rd_ptr_clock;

  assign rd_valid = rd_ptr_gray != wr_ptr_gray_sync;
  assign read = rd_pop && rd_valid;
  assign rd_ptr_next = rd_ptr + POINTER_BITS'(read);
  assign wr_ptr_seen = gray_to_binary(wr_ptr_gray_sync);
  assign rd_count_next = wr_ptr_seen - rd_ptr_next;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_resetting <= 1'b1;
      rd_high <= 1'b0;
    end else begin
      rd_resetting <= 1'b0;
      rd_high <= rd_count_next >= POINTER_BITS'(HIGH_MARK);
    end
  end

  // Load the read pointer on a pop
  // The high-water mark also follows the write pointer, so it stays on the read clock itself.
  clock_gate u_gate_rd_ptr (
    .clk_in      (rd_clk),
    .enable      (read || rd_resetting),
    .test_enable (scan_en),
    .clk_out     (rd_ptr_clock)
  );

  always_ff @(posedge rd_ptr_clock or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
      rd_ptr_gray <= '0;
    end else begin
      rd_ptr <= rd_ptr_next;
      rd_ptr_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  // Read the head word
  // The word was written at least two read clocks before its pointer arrived, so the mux output is stable.
  assign rd_data = storage[rd_ptr[INDEX_BITS-1:0]];

endmodule
