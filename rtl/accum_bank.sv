// Accumulation bank

module accum_bank
  import butterwort_pkg::*;
(
  input  logic        clk,
  input  logic        clk_memory,
  input  logic        clk_mbist,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        mem_block,

  input  logic        hit_valid,
  input  logic        hit_half,
  input  logic [7:0]  hit_bin,
  input  logic [1:0]  hit_threshold,
  input  logic        marker,

  input  logic        flush,
  input  logic        sweep_start,
  input  logic [2:0]  window_len,
  input  logic [7:0]  close_bin,
  input  logic [3:0]  weight_1,
  input  logic [3:0]  weight_2,
  input  logic [3:0]  weight_3,

  output logic        release_credit,
  output logic        done,
  output logic [19:0] layer_sum,
  output logic        busy,
  output logic        reporting,
  output logic        sweeping,
  output logic        occupied,

  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int QUEUE_DEPTH = BANK_CREDITS;

  typedef struct packed {
    logic       half;
    logic [7:0] bin;
    logic [1:0] threshold;
  } entry_t;

  // Open every gate during reset
  // The enables take this from a local flop, which keeps the reset tree out of them and falls on the first
  // edge after reset. Every group that this edge still loads takes values derived from its reset state. The
  // flop sits behind the control gate that it opens, so a two-state simulation needs a falling reset edge.
  logic resetting;

  // Gate the control group
  // Every unit-clock register of the bank sits behind this gate, which opens while a command input or one of
  // the registers below it is set. It keeps the bank quiet while the unit clock runs for the other banks.
  logic control_clock;
  logic control_active;
  logic flush_reg;
  logic sweep_start_reg;
  logic marker_reg;
  logic report_active;

  assign control_active = flush
                       || sweep_start
                       || marker
                       || flush_reg
                       || sweep_start_reg
                       || marker_reg
                       || report_active;

  clock_gate u_gate_control (
    .clk_in      (clk),
    .enable      (control_active || resetting),
    .test_enable (scan_en),
    .clk_out     (control_clock)
  );

  // Keep one copy per bank
  (* keep *)
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
    end else begin
      resetting <= 1'b0;
    end
  end

  // Register the control inputs
  // Flush, sweep start and the close marker cross the die and are acted on one cycle later. Flat synthesis
  // would merge the identical copies of all banks into one flop, so each bank keeps its own.
  (* keep *)
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      flush_reg <= 1'b0;
      sweep_start_reg <= 1'b0;
      marker_reg <= 1'b0;
    end else begin
      flush_reg <= flush;
      sweep_start_reg <= sweep_start;
      marker_reg <= marker;
    end
  end

  // Capture the close parameters
  // The closing bin, the window length and the weights are sampled as the marker arrives, so a WEIGHTS write
  // applies to every close whose marker reaches the bank after the write.
  logic       capture_clock;
  logic [7:0] window_close_bin;
  logic [2:0] window_length;
  logic [3:0] weight_1_reg;
  logic [3:0] weight_2_reg;
  logic [3:0] weight_3_reg;

  clock_gate u_gate_capture (
    .clk_in      (control_clock),
    .enable      (marker || resetting),
    .test_enable (scan_en),
    .clk_out     (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_close_bin <= '0;
      window_length <= '0;
      weight_1_reg <= '0;
      weight_2_reg <= '0;
      weight_3_reg <= '0;
    end else begin
      window_close_bin <= close_bin;
      window_length <= window_len;
      weight_1_reg <= weight_1;
      weight_2_reg <= weight_2;
      weight_3_reg <= weight_3;
    end
  end

  // Gate the bank clock
  logic bank_clock;
  logic bank_active;

  clock_gate u_gate_bank (
    .clk_in      (clk),
    .enable      (bank_active || resetting),
    .test_enable (scan_en),
    .clk_out     (bank_clock)
  );

  // Store queued hits
  entry_t     queue [QUEUE_DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] queue_count;
  logic       queue_pop;
  entry_t     head;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_entry
    logic   entry_clock;
    entry_t stored;

    clock_gate u_gate_entry (
      .clk_in      (bank_clock),
      .enable      ((hit_valid && write_pointer == 3'(entry)) || resetting),
      .test_enable (scan_en),
      .clk_out     (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= '{half: hit_half, bin: hit_bin, threshold: hit_threshold};
      end
    end

    assign queue[entry] = stored;
  end

  assign head = queue[read_pointer];

  // Move the queue pointers
  always_ff @(posedge bank_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else if (flush_reg) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(hit_valid);
      read_pointer <= read_pointer + 3'(queue_pop);
      queue_count <= queue_count + 4'(hit_valid) - 4'(queue_pop);
    end
  end

  // Track occupied bins
  logic [31:0] flags;
  logic [31:0] flags_next;
  logic        flags_clock;
  logic [7:0]  leaving_bin;
  logic        closing_flag;
  logic        leaving_flag;

  assign leaving_bin = window_close_bin - 8'(window_length) - 8'd1;
  assign closing_flag = flags[window_close_bin[4:0]];
  assign leaving_flag = flags[leaving_bin[4:0]];

  // Recognize a close without window commands
  // With both flags clear the bank only weighs its sums again, which the control group does while the bank
  // gate stays closed. The leaving flag is already clear, and the latched bins and the hit count ahead are
  // read only by window commands, so skipping their loads changes nothing.
  logic empty_close;
  logic close_request;

  assign empty_close = marker_reg && !closing_flag && !leaving_flag;
  assign close_request = marker_reg && !empty_close;

  // Clear the leaving bin before setting the new hit
  // The two never share an entry while L + AHEAD + W is at most 30.
  always_comb begin
    flags_next = flags;
    if (close_request) begin
      flags_next[leaving_bin[4:0]] = 1'b0;
    end
    if (hit_valid) begin
      flags_next[hit_bin[4:0]] = 1'b1;
    end
  end

  clock_gate u_gate_flags (
    .clk_in      (bank_clock),
    .enable      (close_request || hit_valid || flush_reg || resetting),
    .test_enable (scan_en),
    .clk_out     (flags_clock)
  );

  always_ff @(posedge flags_clock or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (flush_reg) begin
      flags <= '0;
    end else begin
      flags <= flags_next;
    end
  end

  // Report a bank with occupied bins
  // The merge reads this across the die at a bin boundary, so it comes from a flop that loads with the flags.
  // With the flop low every flag is clear: no bin of the window or ahead of it holds a hit, and the window sums
  // are zero. Its reset value is 0, the value that a flop holds before any edge.
  always_ff @(posedge flags_clock or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= 1'b0;
    end else if (flush_reg) begin
      occupied <= 1'b0;
    end else begin
      occupied <= flags_next != '0;
    end
  end

  // Latch the leaving bin of this close
  logic [7:0] window_leaving_bin;
  logic       bins_clock;

  clock_gate u_gate_bins (
    .clk_in      (bank_clock),
    .enable      (close_request || resetting),
    .test_enable (scan_en),
    .clk_out     (bins_clock)
  );

  always_ff @(posedge bins_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_leaving_bin <= '0;
    end else begin
      window_leaving_bin <= leaving_bin;
    end
  end

  // Sequence the window commands
  // Bits of window_pending: read of half 0 and 1 of the closing bin, then read-and-clear of half 0 and 1 of
  // the leaving bin. ahead counts the queued hits that came before the marker.
  logic       close_active;
  logic [3:0] window_pending;
  logic [3:0] ahead;
  logic       window_ready;
  logic [1:0] window_step;
  logic       weigh_start;
  logic       weigh_empty;

  assign window_ready = window_pending != 4'd0 && ahead == 4'd0;

  always_comb begin
    if (window_pending[0]) begin
      window_step = 2'd0;
    end else if (window_pending[1]) begin
      window_step = 2'd1;
    end else if (window_pending[2]) begin
      window_step = 2'd2;
    end else begin
      window_step = 2'd3;
    end
  end

  always_ff @(posedge bank_clock or negedge rst_n) begin
    if (!rst_n) begin
      close_active <= 1'b0;
      window_pending <= '0;
      ahead <= '0;
    end else if (flush_reg) begin
      close_active <= 1'b0;
      window_pending <= '0;
      ahead <= '0;
    end else if (close_request) begin
      close_active <= 1'b1;
      window_pending <= {leaving_flag, leaving_flag, closing_flag, closing_flag};
      ahead <= queue_count - 4'(queue_pop);
    end else begin
      if (weigh_start) begin
        close_active <= 1'b0;
      end
      if (window_ready) begin
        window_pending[window_step] <= 1'b0;
      end
      if (queue_pop && ahead != 4'd0) begin
        ahead <= ahead - 4'd1;
      end
    end
  end

  // Issue one command
  // Window commands take the slot once the hits ahead of the marker have gone, and pass later hits.
  logic       issue_valid;
  command_t   issue_command;
  logic [8:0] issue_address;
  logic [1:0] issue_threshold;
  logic       sweep_active;

  assign queue_pop = queue_count != 4'd0 && !window_ready && !sweep_active;
  assign issue_valid = (window_ready || queue_pop) && !sweep_active;

  always_comb begin
    if (window_ready) begin
      issue_command = window_step[1] ? COMMAND_READ_CLEAR : COMMAND_READ;
      issue_address = {window_step[0], window_step[1] ? window_leaving_bin : window_close_bin};
    end else begin
      issue_command = COMMAND_HIT;
      issue_address = {head.half, head.bin};
    end
  end

  assign issue_threshold = head.threshold;

  // Compare with the writes in flight
  // A read is skipped when either of the two older commands writes the same word: the newer value is forwarded,
  // and a read on the edge of a write to the same word would be undefined in the macro.
  logic       read_valid;
  command_t   read_command;
  logic [8:0] read_address;
  logic [1:0] read_threshold;
  logic       read_match_newer;
  logic       read_match_older;
  logic       read_issued;
  logic       update_valid;
  command_t   update_command;
  logic       update_clear;
  logic [8:0] update_address;
  logic [1:0] update_threshold;
  logic       update_match_newer;
  logic       update_match_older;
  logic       read_writes;
  logic       update_writes;
  logic       issue_match_newer;
  logic       issue_match_older;
  logic       macro_read;

  assign read_writes = read_valid && read_command != COMMAND_READ;
  assign update_writes = update_valid && update_command != COMMAND_READ;
  assign issue_match_newer = read_writes && read_address == issue_address;
  assign issue_match_older = update_writes && update_address == issue_address;
  assign macro_read = issue_valid && !issue_match_newer && !issue_match_older;

  // Advance the read and update stages
  always_ff @(posedge bank_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_command <= COMMAND_HIT;
      read_address <= '0;
      read_threshold <= '0;
      read_match_newer <= 1'b0;
      read_match_older <= 1'b0;
      read_issued <= 1'b0;
      update_valid <= 1'b0;
      update_command <= COMMAND_HIT;
      update_clear <= 1'b0;
      update_address <= '0;
      update_threshold <= '0;
      update_match_newer <= 1'b0;
      update_match_older <= 1'b0;
    end else begin
      read_valid <= issue_valid && !flush_reg;
      read_command <= issue_command;
      read_address <= issue_address;
      read_threshold <= issue_threshold;
      read_match_newer <= issue_match_newer;
      read_match_older <= issue_match_older;
      read_issued <= macro_read;
      update_valid <= read_valid && !flush_reg;
      update_command <= read_command;
      update_clear <= read_command == COMMAND_READ_CLEAR;
      update_address <= read_address;
      update_threshold <= read_threshold;
      update_match_newer <= read_match_newer;
      update_match_older <= read_match_older;
    end
  end

  // Register the read data beside the macro
  logic [31:0] macro_read_data;
  logic [29:0] read_data;
  logic        read_data_clock;

  clock_gate u_gate_read_data (
    .clk_in      (bank_clock),
    .enable      ((read_valid && read_issued) || resetting),
    .test_enable (scan_en),
    .clk_out     (read_data_clock)
  );

  always_ff @(posedge read_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_read_data[29:0];
    end
  end

  // Keep the two newest writes
  logic [8:0]  write_address;
  logic [29:0] write_data;
  logic        write_enable;
  logic [29:0] newer_data;
  logic        newer_fresh;
  logic [29:0] older_data;
  logic        newer_clock;
  logic        older_clock;

  clock_gate u_gate_newer (
    .clk_in      (bank_clock),
    .enable      (update_writes || resetting),
    .test_enable (scan_en),
    .clk_out     (newer_clock)
  );

  clock_gate u_gate_older (
    .clk_in      (bank_clock),
    .enable      (newer_fresh || resetting),
    .test_enable (scan_en),
    .clk_out     (older_clock)
  );

  always_ff @(posedge newer_clock or negedge rst_n) begin
    if (!rst_n) begin
      newer_data <= '0;
    end else begin
      newer_data <= write_data;
    end
  end

  always_ff @(posedge older_clock or negedge rst_n) begin
    if (!rst_n) begin
      older_data <= '0;
    end else begin
      older_data <= newer_data;
    end
  end

  always_ff @(posedge bank_clock or negedge rst_n) begin
    if (!rst_n) begin
      newer_fresh <= 1'b0;
    end else begin
      newer_fresh <= update_writes;
    end
  end

  // Forward the newest value
  logic [29:0] word;
  logic [9:0]  count [3];
  logic [9:0]  count_selected;
  logic [9:0]  count_next;

  always_comb begin
    if (update_match_newer) begin
      word = newer_data;
    end else if (update_match_older) begin
      word = older_data;
    end else begin
      word = read_data;
    end
  end

  assign count[0] = word[9:0];
  assign count[1] = word[19:10];
  assign count[2] = word[29:20];

  // Count the hit
  always_comb begin
    case (update_threshold)
      2'd1: count_selected = count[0];
      2'd2: count_selected = count[1];
      default: count_selected = count[2];
    endcase
  end

  assign count_next = count_selected == ACCUM_COUNT_MAX ? count_selected : count_selected + 10'd1;

  always_comb begin
    write_data = word;
    case (update_threshold)
      2'd1: write_data[9:0] = count_next;
      2'd2: write_data[19:10] = count_next;
      default: write_data[29:20] = count_next;
    endcase
    if (update_clear) begin
      write_data = '0;
    end
  end

  // Drive port B
  // The sweep owns port B while it runs. It only starts with the pipeline empty.
  logic [8:0] sweep_address;

  always_comb begin
    if (sweep_active) begin
      write_enable = 1'b1;
      write_address = sweep_address;
    end else begin
      write_enable = update_writes;
      write_address = update_address;
    end
  end

  // Update the window sums
  // One sum per threshold for the whole layer, since only layer sums are used. Sixteen bins of 1023 fit in 14 bits.
  logic [2:0][13:0] sums;
  logic             sums_clock;
  logic             update_window;

  assign update_window = update_valid && update_command != COMMAND_HIT;

  clock_gate u_gate_sums (
    .clk_in      (bank_clock),
    .enable      (update_window || flush_reg || resetting),
    .test_enable (scan_en),
    .clk_out     (sums_clock)
  );

  always_ff @(posedge sums_clock or negedge rst_n) begin
    if (!rst_n) begin
      sums <= '0;
    end else if (flush_reg) begin
      sums <= '0;
    end else begin
      for (int threshold = 0; threshold < 3; threshold++) begin
        if (!update_clear) begin
          sums[threshold] <= sums[threshold] + 14'(count[threshold]);
        end else begin
          sums[threshold] <= sums[threshold] - 14'(count[threshold]);
        end
      end
    end
  end

  // Weigh each threshold
  // Weighing and the done pulse run behind the control gate, so a close with both flags clear reaches the
  // window engine at the same edges as any other close without opening the bank gate.
  logic             window_in_flight;
  logic [2:0][17:0] products;
  logic             products_clock;
  logic             weigh_valid;
  logic             layer_clock;

  assign window_in_flight = (read_valid && read_command != COMMAND_HIT) || update_window;
  assign weigh_start = (close_active && window_pending == 4'd0 && !window_in_flight) || weigh_empty;

  clock_gate u_gate_products (
    .clk_in      (control_clock),
    .enable      (weigh_start || resetting),
    .test_enable (scan_en),
    .clk_out     (products_clock)
  );

  always_ff @(posedge products_clock or negedge rst_n) begin
    if (!rst_n) begin
      products <= '0;
    end else begin
      products[0] <= 18'(sums[0]) * 18'(weight_1_reg);
      products[1] <= 18'(sums[1]) * 18'(weight_2_reg);
      products[2] <= 18'(sums[2]) * 18'(weight_3_reg);
    end
  end

  // Add the weighted thresholds
  clock_gate u_gate_layer (
    .clk_in      (control_clock),
    .enable      (weigh_valid || resetting),
    .test_enable (scan_en),
    .clk_out     (layer_clock)
  );

  always_ff @(posedge layer_clock or negedge rst_n) begin
    if (!rst_n) begin
      layer_sum <= '0;
    end else begin
      layer_sum <= 20'(products[0]) + 20'(products[1]) + 20'(products[2]);
    end
  end

  // Report progress
  assign report_active = empty_close || weigh_start || weigh_valid || done;

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      weigh_empty <= 1'b0;
      weigh_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      weigh_empty <= empty_close && !flush_reg;
      weigh_valid <= weigh_start && !flush_reg;
      done <= weigh_valid && !flush_reg;
    end
  end

  always_ff @(posedge bank_clock or negedge rst_n) begin
    if (!rst_n) begin
      release_credit <= 1'b0;
    end else begin
      release_credit <= queue_pop && !flush_reg;
    end
  end

  assign reporting = weigh_valid || done;

  // Sweep every word to zero
  // The sweep runs after reset without a start pulse, since the memory contents are unknown at power-up.
  always_ff @(posedge bank_clock or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_start_reg) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (flush_reg) begin
      sweep_active <= 1'b0;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 9'd1;
      if (sweep_address == 9'd511) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweeping = sweep_active;

  // Request clock edges
  // The bank gate leaves out the marker of a close without window commands, and the weighing and done pulse
  // of every close. The busy flag still covers them for the unit gate.
  logic bank_work;

  assign bank_work = queue_count != 4'd0
                  || close_request
                  || close_active
                  || read_valid
                  || update_valid
                  || release_credit
                  || sweep_active
                  || sweep_start_reg;

  assign busy = bank_work || marker_reg || weigh_empty || weigh_valid || done;

  assign bank_active = bank_work || hit_valid || flush_reg;

  // Attach the memory and its test collar
  logic        macro_bist_enable;
  logic        macro_bist_read;
  logic        macro_bist_write;
  logic [8:0]  macro_bist_address;
  logic [31:0] macro_bist_data;

  sram_2p_512x32 u_sram (
    .clk                (clk_memory),
    .mem_block          (mem_block),
    .read_enable        (macro_read),
    .read_address       (issue_address),
    .read_data          (macro_read_data),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (sweep_active ? 32'd0 : {2'b00, write_data}),
    .bist_enable        (macro_bist_enable),
    .bist_read_enable   (macro_bist_read),
    .bist_read_address  (macro_bist_address),
    .bist_write_enable  (macro_bist_write),
    .bist_write_address (macro_bist_address),
    .bist_write_data    (macro_bist_data)
  );

  mbist_collar u_collar (
    .clk                (clk_mbist),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .bist_enable        (bist_enable),
    .bist_read          (bist_read),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_clear         (bist_clear),
    .read_data          (macro_read_data),
    .macro_bist_enable  (macro_bist_enable),
    .macro_read_enable  (macro_bist_read),
    .macro_write_enable (macro_bist_write),
    .macro_address      (macro_bist_address),
    .macro_write_data   (macro_bist_data),
    .fail               (bist_fail)
  );

  // Check the close timing
  // A second marker before the first close has finished would overwrite its bins and window commands.
  assert property (@(posedge clk) disable iff (!rst_n) !(marker && (marker_reg || close_active)));

  // Check the credit bound
  assert property (@(posedge bank_clock) disable iff (!rst_n) !(hit_valid && queue_count == 4'(QUEUE_DEPTH) && !queue_pop));

endmodule
