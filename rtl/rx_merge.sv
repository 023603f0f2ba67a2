// Record merge and bin timer

module rx_merge
  import butterwort_pkg::*;
#(
  parameter int LAYERS = 8
) (
  input  logic              clk,
  input  logic              clk_free,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              ingest_wake,

  input  logic              fifo_a_valid,
  input  logic [31:0]       fifo_a_data,
  output logic              fifo_a_pop,
  input  logic              fifo_b_valid,
  input  logic [31:0]       fifo_b_data,
  output logic              fifo_b_pop,

  input  logic              ready,
  input  logic              flush,
  input  logic [3:0]        latency,
  input  logic [2:0]        ahead,
  input  logic              scan_enable,
  input  logic [15:0]       rate_period,

  input  logic [LAYERS-1:0] bank_release,
  input  logic [LAYERS-1:0] masked_release,
  input  logic              banks_clear,

  output logic              hit_valid,
  output hit_t              hit,
  output logic              marker,
  output logic              close_quiet,
  output logic              scan_tick,

  output logic              event_malformed,
  output logic              event_late,
  output logic              event_early,

  output logic              aligned,
  output logic [7:0]        current_bin,
  output logic [7:0]        close_bin,
  output logic              busy
);

  // Open every gate during reset
  // A simulation whose reset net starts low resets the flops only on clock edges, which the gates must pass.
  // The enables take this from a local flop, which keeps the reset tree out of them. It falls on the first
  // edge after reset, and every group that this edge still loads takes values derived from its reset state.
  logic resetting;

  // Keep apart from other units' copies
  (* keep *)
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
    end else begin
      resetting <= 1'b0;
    end
  end

  // Mirror the ingest gate enable
  // A record is popped only in a cycle whose closing edge reaches the merge registers. The FIFO read side
  // runs on the free clock, so a pop without that edge would lose the record.
  logic running;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b1;
    end else begin
      running <= ingest_wake;
    end
  end

  // Check the fields
  function automatic logic malformed(input logic [31:0] record);
    return record[18:16] != 3'd0 || record[7:0] != 8'd0 || record[20:19] == 2'd0 || 32'(record[31:29]) >= LAYERS;
  endfunction

  function automatic hit_t fields(input logic [31:0] record);
    return '{layer: record[31:29], chip: record[28:27], pad: record[26:21], threshold: record[20:19], tag: record[15:8]};
  endfunction

  // Hold two records per port
  // The FIFO read logic lies far from the merge, so each record is checked and registered before the select
  // and the alignment. With two entries a FIFO is popped whenever its holder is not full, so the pop never
  // waits for the tag check of the same cycle.
  logic [1:0]       fifo_valid;
  logic [1:0][31:0] fifo_data;
  logic [1:0]       fetch;
  logic [1:0]       take;
  logic [1:0]       hold_valid;
  hit_t             hold_hit [2];
  logic [1:0]       hold_malformed;

  assign fifo_valid = {fifo_b_valid, fifo_a_valid};
  assign fifo_data = {fifo_b_data, fifo_a_data};
  assign fifo_a_pop = fetch[0];
  assign fifo_b_pop = fetch[1];

  for (genvar port = 0; port < 2; port++) begin : gen_hold
    logic [1:0] count;
    logic       first_load;
    logic       second_load;
    logic       first_clock;
    logic       second_clock;
    hit_t       first_hit;
    logic       first_malformed;
    hit_t       second_hit;
    logic       second_malformed;

    assign fetch[port] = running && fifo_valid[port] && count != 2'd2;
    assign first_load = (fetch[port] && (count == 2'd0 || take[port])) || (count == 2'd2 && take[port]);
    assign second_load = fetch[port] && count == 2'd1 && !take[port];

    clock_gate u_gate_first (
      .clk_in      (clk),
      .enable      (first_load || resetting),
      .test_enable (scan_en),
      .clk_out     (first_clock)
    );

    clock_gate u_gate_second (
      .clk_in      (clk),
      .enable      (second_load || resetting),
      .test_enable (scan_en),
      .clk_out     (second_clock)
    );

    // Move the second record up or load a new one
    always_ff @(posedge first_clock or negedge rst_n) begin
      if (!rst_n) begin
        first_hit <= '0;
        first_malformed <= 1'b0;
      end else if (count == 2'd2) begin
        first_hit <= second_hit;
        first_malformed <= second_malformed;
      end else begin
        first_hit <= fields(fifo_data[port]);
        first_malformed <= malformed(fifo_data[port]);
      end
    end

    always_ff @(posedge second_clock or negedge rst_n) begin
      if (!rst_n) begin
        second_hit <= '0;
        second_malformed <= 1'b0;
      end else begin
        second_hit <= fields(fifo_data[port]);
        second_malformed <= malformed(fifo_data[port]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (flush) begin
        count <= '0;
      end else begin
        count <= count + 2'(fetch[port]) - 2'(take[port]);
      end
    end

    assign hold_valid[port] = count != 2'd0;
    assign hold_hit[port] = first_hit;
    assign hold_malformed[port] = first_malformed;
  end

  // Select a head
  // The ports take turns when both have a record.
  logic prefer_b;
  logic select_b;
  logic head_valid;
  hit_t head_hit;
  logic head_malformed;

  assign select_b = hold_valid[1] && (!hold_valid[0] || prefer_b);
  assign head_valid = hold_valid != 2'd0;
  assign head_hit = select_b ? hold_hit[1] : hold_hit[0];
  assign head_malformed = select_b ? hold_malformed[1] : hold_malformed[0];

  // Check the tag window
  // The distance is the signed 8-bit difference from the current bin. Accepted tags run from B - L + 1 to B + AHEAD.
  logic              check_valid;
  hit_t              check_hit;
  logic              check_malformed;
  logic [7:0]        tag_offset;
  logic signed [8:0] tag_distance;
  logic signed [8:0] latency_signed;
  logic signed [8:0] ahead_signed;
  logic              late;
  logic              early;
  logic              accept;

  assign tag_offset = check_hit.tag - current_bin;
  assign tag_distance = {tag_offset[7], tag_offset};
  assign latency_signed = {5'd0, latency};
  assign ahead_signed = {6'd0, ahead};
  assign late = aligned && tag_distance + latency_signed <= 9'sd0;
  assign early = aligned && tag_distance > ahead_signed;
  assign accept = ready && !check_malformed && !late && !early;

  // Check the bank credit
  // An accepted record waits in the check stage until its bank has room. Records that arrive while the core
  // is not ready are popped and dropped without a count.
  logic [LAYERS-1:0][3:0] credits;
  logic                   credit_free;
  logic                   check_leaves;
  logic                   pop;
  logic                   load;
  logic                   send;

  assign credit_free = credits[check_hit.layer] != 4'(BANK_CREDITS);
  assign check_leaves = !accept || credit_free;
  assign pop = running && head_valid && (!ready || !check_valid || check_leaves);
  assign load = pop && ready;
  assign send = check_valid && accept && credit_free;
  assign take[0] = pop && !select_b;
  assign take[1] = pop && select_b;

  // Hold one record for the check
  logic check_clock;

  clock_gate u_gate_check (
    .clk_in      (clk),
    .enable      (load || resetting),
    .test_enable (scan_en),
    .clk_out     (check_clock)
  );

  always_ff @(posedge check_clock or negedge rst_n) begin
    if (!rst_n) begin
      check_hit <= '0;
      check_malformed <= 1'b0;
    end else begin
      check_hit <= head_hit;
      check_malformed <= head_malformed;
    end
  end

  // Register the accepted hit
  logic hit_clock;

  clock_gate u_gate_hit (
    .clk_in      (clk),
    .enable      (send || resetting),
    .test_enable (scan_en),
    .clk_out     (hit_clock)
  );

  always_ff @(posedge hit_clock or negedge rst_n) begin
    if (!rst_n) begin
      hit <= '0;
    end else begin
      hit <= check_hit;
    end
  end

  // Register the outputs and events
  logic close_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_b <= 1'b0;
      check_valid <= 1'b0;
      hit_valid <= 1'b0;
      marker <= 1'b0;
      event_malformed <= 1'b0;
      event_late <= 1'b0;
      event_early <= 1'b0;
    end else begin
      if (pop) begin
        prefer_b <= !select_b;
      end
      check_valid <= !flush && (load || (check_valid && ready && !check_leaves));
      hit_valid <= send && !flush;
      marker <= close_pulse && !flush;
      event_malformed <= check_valid && ready && check_malformed;
      event_late <= check_valid && ready && !check_malformed && late;
      event_early <= check_valid && ready && !check_malformed && !late && early;
    end
  end

  // Count hits in flight per bank
  // A credit is taken when a hit leaves the merge and returned when its bank issues it or its pad is masked.
  logic [LAYERS-1:0] bank_release_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_release_reg <= '0;
      credits <= '0;
    end else if (flush) begin
      bank_release_reg <= '0;
      credits <= '0;
    end else begin
      bank_release_reg <= bank_release;
      for (int bank = 0; bank < LAYERS; bank++) begin
        credits[bank] <= credits[bank]
                       + 4'(send && 32'(check_hit.layer) == bank)
                       - 4'(bank_release_reg[bank])
                       - 4'(masked_release[bank]);
      end
    end
  end

  // Run the bin timer
  // The first accepted record loads B with its own tag and starts the 23-cycle count in that cycle.
  logic [4:0] phase;
  logic       align_request;
  logic       boundary;
  logic       quiet_now;
  logic       timer_clock;
  logic       bins_clock;

  assign align_request = !aligned && ready && head_valid && !head_malformed;
  assign boundary = aligned && phase == 5'(BIN_CYCLES - 1);

  // Recognize a quiet close
  // With every bank's flags clear, no credit taken and no hit leaving, no bin of the window or ahead of it
  // holds a hit, and every hit that the merge takes later is of a bin after the closing one. The close then
  // sends no marker: the window engine forms the word of an empty window at the edges that the marker's
  // word would have taken, and the ingest, accumulation and memory gates stay shut.
  assign quiet_now = banks_clear && credits == '0 && !send;

  clock_gate u_gate_timer (
    .clk_in      (clk_free),
    .enable      (aligned || align_request || close_pulse || resetting),
    .test_enable (scan_en),
    .clk_out     (timer_clock)
  );

  always_ff @(posedge timer_clock or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      phase <= '0;
      close_pulse <= 1'b0;
      close_quiet <= 1'b0;
    end else begin
      close_pulse <= boundary && ready && !quiet_now;
      close_quiet <= boundary && ready && quiet_now;
      if (!ready) begin
        aligned <= 1'b0;
      end else if (align_request) begin
        aligned <= 1'b1;
        phase <= '0;
      end else if (boundary) begin
        phase <= '0;
      end else if (aligned) begin
        phase <= phase + 5'd1;
      end
    end
  end

  // Hold the bins between boundaries
  // The bins change only at the alignment and at a boundary while the core is ready, so their gate opens for
  // those edges alone. Neither load condition holds in reset, so the edge that the reset flop lets through
  // changes nothing.
  clock_gate u_gate_bins (
    .clk_in      (clk_free),
    .enable      (align_request || (boundary && ready) || resetting),
    .test_enable (scan_en),
    .clk_out     (bins_clock)
  );

  always_ff @(posedge bins_clock or negedge rst_n) begin
    if (!rst_n) begin
      current_bin <= '0;
      close_bin <= '0;
    end else if (align_request) begin
      current_bin <= head_hit.tag;
    end else if (boundary) begin
      current_bin <= current_bin + 8'd1;
      close_bin <= current_bin + 8'd1 - 8'(latency);
    end
  end

  // Divide the rate period
  logic [9:0]  prescaler;
  logic [15:0] period_count;
  logic        period_last;
  logic        period_clock;

  assign period_last = period_count + 16'd1 >= rate_period;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      prescaler <= '0;
      scan_tick <= 1'b0;
    end else begin
      prescaler <= prescaler + 10'd1;
      scan_tick <= prescaler == 10'd1023 && period_last && scan_enable;
    end
  end

  clock_gate u_gate_period (
    .clk_in      (clk_free),
    .enable      (prescaler == 10'd1023 || resetting),
    .test_enable (scan_en),
    .clk_out     (period_clock)
  );

  // Count rate periods
  // The prescaler test repeats the gate enable, so the edge that the reset flop lets through changes nothing.
  always_ff @(posedge period_clock or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
    end else if (prescaler != 10'd1023) begin
      period_count <= period_count;
    end else if (period_last) begin
      period_count <= '0;
    end else begin
      period_count <= period_count + 16'd1;
    end
  end

  // Request clock edges
  // The close marker and the scan tick are known a few cycles ahead, which covers the gate enable flop. A
  // close needs no edge while every bank's flags are clear: the close is then quiet unless a hit takes a
  // credit before the boundary, and that hit keeps the merge awake from its pop on.
  logic close_soon;
  logic scan_soon;

  assign close_soon = aligned && phase >= 5'(BIN_CYCLES - 3) && !banks_clear;
  assign scan_soon = prescaler >= 10'd1020 && period_last && scan_enable;

  assign busy = hold_valid != 2'd0
             || check_valid
             || hit_valid
             || marker
             || event_malformed
             || event_late
             || event_early
             || bank_release_reg != '0
             || credits != '0
             || close_soon
             || close_pulse
             || scan_soon
             || scan_tick;

endmodule
