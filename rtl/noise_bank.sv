// Noise bank

module noise_bank
  import butterwort_pkg::*;
#(
  parameter logic GROUP = 1'b0
) (
  input  logic        clk,
  input  logic        clk_memory,
  input  logic        clk_mbist,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        mem_block,

  input  logic        hit_valid,
  input  hit_t        hit,
  input  logic        marker,

  input  logic        flush,
  input  logic        sweep_start,
  input  logic        scan_tick,
  input  logic        mask_enable,
  input  logic [14:0] noise_limit,

  output logic        out_valid,
  output logic        out_marker,
  output logic [1:0]  out_bank,
  output logic        out_half,
  output logic [7:0]  out_bin,
  output logic [1:0]  out_threshold,
  output logic [3:0]  masked_release,
  output logic        event_record,
  output logic        event_masked,
  output logic        busy,
  output logic        path_busy,
  output logic        sweeping,

  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // Carry hit fields to the accumulation bank
  typedef struct packed {
    logic [1:0] bank;
    logic       half;
    logic [7:0] bin;
    logic [1:0] threshold;
  } forward_t;

  // Open every gate during reset
  // A simulation whose reset net starts low resets the flops only on clock edges, which the gates must pass.
  // The enables take this from a local flop, which keeps the reset tree out of them. It falls on the first
  // edge after reset, and every group that this edge still loads takes values derived from its reset state.
  logic resetting;

  // Keep one copy per bank
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
    end else begin
      resetting <= 1'b0;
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

  // Hold the scan state
  logic       scan_active;
  logic [8:0] scan_address;
  logic       scan_start;
  logic       period_hit;
  logic       mask_held;
  logic       mask_found;
  logic       sweep_active;

  // Issue one command
  // A hit from the merge takes the slot, so the scan only fills cycles without a hit for this bank.
  logic       issue_hit;
  logic       issue_scan;
  logic       issue_valid;
  logic [8:0] issue_address;
  forward_t   issue_forward;

  assign issue_hit = hit_valid && hit.layer[2] == GROUP;
  assign issue_scan = scan_active && !issue_hit;
  assign issue_valid = (issue_hit || issue_scan) && !sweep_active;
  assign issue_address = issue_hit ? {hit.layer[1:0], hit.chip, hit.pad[5:1]} : scan_address;
  assign issue_forward = '{bank: hit.layer[1:0], half: hit.chip[1], bin: hit.tag, threshold: hit.threshold};

  // Compare with the writes in flight
  // Every command writes its word back, so both older stages are candidates.
  logic       read_valid;
  logic       read_scan;
  logic       read_last;
  logic       read_pad_odd;
  logic       read_marker;
  logic [8:0] read_address;
  forward_t   read_forward;
  logic       read_match_newer;
  logic       read_match_older;
  logic       read_issued;
  logic       update_valid;
  logic       update_scan;
  logic       update_last;
  logic       update_pad_odd;
  logic       update_marker;
  logic [8:0] update_address;
  forward_t   update_forward;
  logic       update_match_newer;
  logic       update_match_older;
  logic       issue_match_newer;
  logic       issue_match_older;
  logic       macro_read;

  assign issue_match_newer = read_valid && read_address == issue_address;
  assign issue_match_older = update_valid && update_address == issue_address;
  assign macro_read = issue_valid && !issue_match_newer && !issue_match_older;

  // Advance the read and update stages
  always_ff @(posedge bank_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_scan <= 1'b0;
      read_last <= 1'b0;
      read_pad_odd <= 1'b0;
      read_marker <= 1'b0;
      read_address <= '0;
      read_forward <= '0;
      read_match_newer <= 1'b0;
      read_match_older <= 1'b0;
      read_issued <= 1'b0;
      update_valid <= 1'b0;
      update_scan <= 1'b0;
      update_last <= 1'b0;
      update_pad_odd <= 1'b0;
      update_marker <= 1'b0;
      update_address <= '0;
      update_forward <= '0;
      update_match_newer <= 1'b0;
      update_match_older <= 1'b0;
    end else begin
      read_valid <= issue_valid && !flush;
      read_scan <= !issue_hit;
      read_last <= scan_address == 9'd511;
      read_pad_odd <= hit.pad[0];
      read_marker <= marker && !flush;
      read_address <= issue_address;
      read_forward <= issue_forward;
      read_match_newer <= issue_match_newer;
      read_match_older <= issue_match_older;
      read_issued <= macro_read;
      update_valid <= read_valid && !flush;
      update_scan <= read_scan;
      update_last <= read_last;
      update_pad_odd <= read_pad_odd;
      update_marker <= read_marker && !flush;
      update_address <= read_address;
      update_forward <= read_forward;
      update_match_newer <= read_match_newer;
      update_match_older <= read_match_older;
    end
  end

  // Register the read data beside the macro
  logic [31:0] macro_read_data;
  logic [31:0] read_data;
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
      read_data <= macro_read_data;
    end
  end

  // Keep the two newest writes
  logic [31:0] write_data;
  logic [31:0] newer_data;
  logic        newer_fresh;
  logic [31:0] older_data;
  logic        newer_clock;
  logic        older_clock;

  clock_gate u_gate_newer (
    .clk_in      (bank_clock),
    .enable      (update_valid || resetting),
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
      newer_fresh <= update_valid;
    end
  end

  // Forward the newest value
  logic [31:0] word;
  logic [14:0] count;
  logic        mask;
  logic [14:0] count_next;
  logic        mask_even_next;
  logic        mask_odd_next;

  always_comb begin
    if (update_match_newer) begin
      word = newer_data;
    end else if (update_match_older) begin
      word = older_data;
    end else begin
      word = read_data;
    end
  end

  // Count the hit or scan the word
  assign count = update_pad_odd ? word[30:16] : word[14:0];
  assign mask = update_pad_odd ? word[31] : word[15];
  assign count_next = count == NOISE_COUNT_MAX ? count : count + 15'd1;
  assign mask_even_next = word[14:0] > noise_limit;
  assign mask_odd_next = word[30:16] > noise_limit;

  always_comb begin
    if (update_scan) begin
      write_data = {mask_odd_next, 15'd0, mask_even_next, 15'd0};
    end else if (update_pad_odd) begin
      write_data = {mask, count_next, word[15:0]};
    end else begin
      write_data = {word[31:16], mask, count_next};
    end
  end

  // Judge the hit by its mask
  logic drop;
  logic accept;

  assign drop = update_valid && !update_scan && mask && mask_enable;
  assign accept = update_valid && !update_scan && !drop;

  // Register the result for the accumulation banks
  logic forward_clock;

  clock_gate u_gate_forward (
    .clk_in      (bank_clock),
    .enable      (accept || resetting),
    .test_enable (scan_en),
    .clk_out     (forward_clock)
  );

  always_ff @(posedge forward_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_bank <= '0;
      out_half <= 1'b0;
      out_bin <= '0;
      out_threshold <= '0;
    end else begin
      out_bank <= update_forward.bank;
      out_half <= update_forward.half;
      out_bin <= update_forward.bin;
      out_threshold <= update_forward.threshold;
    end
  end

  always_ff @(posedge bank_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_marker <= 1'b0;
      event_masked <= 1'b0;
      masked_release <= '0;
    end else begin
      out_valid <= accept && !flush;
      out_marker <= update_marker && !flush;
      event_masked <= drop && !flush;
      masked_release <= drop && !flush ? 4'(1) << update_forward.bank : 4'd0;
    end
  end

  assign event_record = out_valid;

  // Run the rate-period scan
  // A period start that finds the previous scan still running is skipped. A scan is also skipped when the
  // memory took no hit since the last scan began and holds no mask.
  assign scan_start = scan_tick && !scan_active && !sweep_active && (period_hit || mask_held);

  always_ff @(posedge bank_clock or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_address <= '0;
      period_hit <= 1'b0;
      mask_held <= 1'b0;
      mask_found <= 1'b0;
    end else if (flush) begin
      scan_active <= 1'b0;
      scan_address <= '0;
      period_hit <= 1'b0;
      mask_held <= 1'b0;
      mask_found <= 1'b0;
    end else begin
      if (scan_start) begin
        scan_active <= 1'b1;
        scan_address <= '0;
        period_hit <= 1'b0;
      end else begin
        if (issue_scan && issue_valid) begin
          scan_address <= scan_address + 9'd1;
          if (scan_address == 9'd511) begin
            scan_active <= 1'b0;
          end
        end
        if (issue_hit) begin
          period_hit <= 1'b1;
        end
      end
      if (update_valid && update_scan) begin
        if (update_last) begin
          mask_held <= mask_found || mask_even_next || mask_odd_next;
          mask_found <= 1'b0;
        end else begin
          mask_found <= mask_found || mask_even_next || mask_odd_next;
        end
      end
    end
  end

  // Sweep every word to zero
  // The sweep runs after reset without a start pulse, since the memory contents are unknown at power-up.
  logic [8:0] sweep_address;

  always_ff @(posedge bank_clock or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (flush) begin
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
  assign path_busy = (read_valid && !read_scan)
                  || read_marker
                  || (update_valid && !update_scan)
                  || update_marker
                  || out_valid
                  || out_marker
                  || event_masked;

  assign busy = path_busy || read_valid || update_valid || scan_active || sweep_active;

  assign bank_active = busy || issue_hit || marker || scan_tick || sweep_start || flush;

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
    .write_enable       (sweep_active || update_valid),
    .write_address      (sweep_active ? sweep_address : update_address),
    .write_data         (sweep_active ? 32'd0 : write_data),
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

endmodule
