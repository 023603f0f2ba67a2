// Clock gate rules

// One bank-level gate, which may be open only while its bank has work
module bank_gate_rule #(
  parameter string KIND = "accumulation bank",
  parameter int    INDEX = 0
) (
  input logic clk,
  input bit   judged,
  input logic gate,
  input logic work
);
  timeunit 1ns;
  timeprecision 1ps;
  import butterwort_tb_pkg::*;

  always @(negedge clk)
    if (judged && gate === 1'b1 && work !== 1'b1)
      fail($sformatf("gate rules: %s %0d gate is open with no work for the bank", KIND, INDEX));
endmodule

// The rules of the specification's clock gating, checked at the GATE pin of
// each unit-level and bank-level gate cell. They reach inside the design, so
// tb/run.sh binds them to the chip testbench for RTL runs only, and the
// sign-off's bench runs without them.
module gate_rules;
  timeunit 1ns;
  timeprecision 1ps;
  import butterwort_tb_pkg::*;

  localparam int UNITS = 7;
  localparam int TX = 6;
  localparam int TEST_SETTLE_CYCLES = 4;

  // Judge the middle of each clk cycle, where every enable has settled for
  // the next rising edge. Shift mode loads scan data into every flop, so
  // nothing is judged from a shift until the next reset has ended, nor while
  // test_mode selects the test clocks.
  bit armed;
  bit shifted;
  bit judged;
  int test_low_cycles;

  initial begin
    armed = 0;
    shifted = 0;
    judged = 0;
    test_low_cycles = 0;
    @(posedge butterwort_tb.rst_n);
    armed = 1;
    note("gate rules: unit gates follow their wake requests, bank gates open only for their own work");
  end

  always @(posedge butterwort_tb.scan_en) if (butterwort_tb.test_mode) shifted = 1;
  always @(posedge butterwort_tb.rst_n) if (!butterwort_tb.test_mode) shifted = 0;

  always @(negedge butterwort_tb.clk) begin
    if (butterwort_tb.test_mode) test_low_cycles = 0;
    else if (test_low_cycles < TEST_SETTLE_CYCLES) test_low_cycles++;
    judged = armed && !shifted && test_low_cycles >= TEST_SETTLE_CYCLES && !butterwort_tb.scan_en;
  end

  // Collect the unit wake requests and gate pins
  // Each datapath unit wakes for its own busy flag, the core control's busy
  // flag and the flags of the stage that feeds it: the ingest gate for the
  // FIFO valid flags, the accumulation gate for the noise path, the window
  // gate for the banks' weighing and done pulses. The receive gate's wake is
  // tied high.
  logic ingest_wake;
  logic accum_wake;
  logic window_wake;
  logic [LAYERS-1:0] bank_busy;
  logic [LAYERS-1:0] bank_reporting;
  logic [UNITS-1:0] wake;
  logic [UNITS-1:0] gate;
  string unit_names[UNITS] = '{"receive", "ingest", "accumulation", "window", "register", "memory test", "transmit"};

  for (genvar layer = 0; layer < LAYERS; layer++) begin : gen_bank_flags
    assign bank_busy[layer] = butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.busy;
    assign bank_reporting[layer] = butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.weigh_valid
                                || butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.done;
  end

  assign ingest_wake = butterwort_tb.dut.u_core.fifo_a_valid
                    || butterwort_tb.dut.u_core.fifo_b_valid
                    || butterwort_tb.dut.u_core.merge_busy
                    || butterwort_tb.dut.u_core.noise_busy != 2'd0
                    || butterwort_tb.dut.u_core.control_busy;

  assign accum_wake = butterwort_tb.dut.u_core.noise_path_busy != 2'd0
                   || bank_busy != '0
                   || butterwort_tb.dut.u_core.control_busy;

  assign window_wake = bank_reporting != '0
                    || butterwort_tb.dut.u_core.engine_busy
                    || butterwort_tb.dut.u_core.control_busy;

  assign wake = {butterwort_tb.dut.u_core.tx_wake,
                 butterwort_tb.dut.u_core.mbist_wake,
                 butterwort_tb.dut.u_core.regs_wake,
                 window_wake,
                 accum_wake,
                 ingest_wake,
                 1'b1};

  assign gate = {butterwort_tb.dut.u_core.u_clock_reset.u_gate_tx.u_cell.GATE,
                 butterwort_tb.dut.u_core.u_clock_reset.u_gate_mbist.u_cell.GATE,
                 butterwort_tb.dut.u_core.u_clock_reset.u_gate_regs.u_cell.GATE,
                 butterwort_tb.dut.u_core.u_clock_reset.u_gate_window.u_cell.GATE,
                 butterwort_tb.dut.u_core.u_clock_reset.u_gate_accum.u_cell.GATE,
                 butterwort_tb.dut.u_core.u_clock_reset.u_gate_ingest.u_cell.GATE,
                 butterwort_tb.dut.u_core.u_clock_reset.u_gate_rx.u_cell.GATE};

  // Check the unit gates
  // Each unit gate takes its enable from a flop on the gate's own clock, so
  // the enable follows the wake request one edge of that clock later, and the
  // domain's reset holds it open.
  logic [UNITS-1:0] wake_before;
  logic [UNITS-1:0] gate_before;
  logic core_reset_before;
  logic half_reset_before;
  logic half_before;
  logic hold_before;
  bit sampled;

  always @(negedge butterwort_tb.clk) begin
    logic core_reset;
    logic half_reset;
    logic half;
    logic hold;
    core_reset = !butterwort_tb.dut.u_core.rst_clk_n;
    hold = butterwort_tb.dut.u_core.u_trigger_tx.busy;
    half_reset = !butterwort_tb.dut.u_core.rst_half_n;
    half = butterwort_tb.dut.u_core.u_clock_reset.clk_half;
    if (!judged) begin
      sampled = 0;
    end else begin
      if (gate[0] !== 1'b1) fail("gate rules: receive gate is closed, but its wake request is tied high");

      // load on every clk edge
      if (sampled)
        for (int unit = 1; unit < TX; unit++)
          if (gate[unit] !== ((core_reset_before || core_reset) ? 1'b1 : wake_before[unit]))
            fail($sformatf("gate rules: %s gate enable is %b one edge after a wake request of %b",
                           unit_names[unit], gate[unit], wake_before[unit]));

      // Load on each rising edge of clk_half. That clock is derived from clk,
      // so in simulation its flops see the clk registers of the same edge
      // already updated, and the enable may follow the request of either
      // side of the edge. A hold input that changes on that edge reaches the
      // enable flop beside the old tx_busy, which raises the enable there
      // although neither side's request is high.
      if (sampled) begin
        if (half_reset_before || half_reset) begin
          if (gate[TX] !== 1'b1) fail("gate rules: transmit gate is closed in reset");
        end else if (half && !half_before) begin
          if (gate[TX] !== wake_before[TX] && gate[TX] !== wake[TX] && !(gate[TX] === 1'b1 && hold !== hold_before))
            fail($sformatf("gate rules: transmit gate enable is %b around a clk_half edge with wake requests of %b and %b",
                           gate[TX], wake_before[TX], wake[TX]));
        end else if (gate[TX] !== gate_before[TX]) begin
          fail("gate rules: transmit gate enable changes without a rising edge of clk_half");
        end
      end
      sampled = 1;
    end
    wake_before = wake;
    gate_before = gate;
    core_reset_before = core_reset;
    half_reset_before = half_reset;
    half_before = half;
    hold_before = hold;
  end

  // Check the bank gates
  // A bank gate may be open only while the bank has work, a command arrives
  // at it, or its reset flop lets the first edge after reset through. An
  // accumulation bank takes its flush from a register, a noise bank takes it
  // and its other commands straight from the merge and the window engine.
  // The work of an accumulation bank leaves out a close marker whose closing
  // and leaving bins are both empty, and the weighing and done pulse that
  // follow a close, which run on the unit clock.
  for (genvar layer = 0; layer < LAYERS; layer++) begin : gen_accum
    bank_gate_rule #(.KIND("accumulation bank"), .INDEX(layer)) u_rule (
      .clk    (butterwort_tb.clk),
      .judged (judged),
      .gate   (butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.u_gate_bank.u_cell.GATE),
      .work   (butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.queue_count != 4'd0
               || (butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.marker_reg
                   && (butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.closing_flag
                       || butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.leaving_flag))
               || butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.close_active
               || butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.read_valid
               || butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.update_valid
               || butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.release_credit
               || butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.sweep_active
               || butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.sweep_start_reg
               || butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.hit_valid
               || butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.flush_reg
               || butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.resetting)
    );
  end

  bank_gate_rule #(.KIND("noise bank"), .INDEX(0)) u_noise_0 (
    .clk    (butterwort_tb.clk),
    .judged (judged),
    .gate   (butterwort_tb.dut.u_core.u_noise_bank_0.u_gate_bank.u_cell.GATE),
    .work   (butterwort_tb.dut.u_core.u_noise_bank_0.busy
             || butterwort_tb.dut.u_core.u_noise_bank_0.issue_hit
             || butterwort_tb.dut.u_core.u_noise_bank_0.marker
             || butterwort_tb.dut.u_core.u_noise_bank_0.scan_tick
             || butterwort_tb.dut.u_core.u_noise_bank_0.sweep_start
             || butterwort_tb.dut.u_core.u_noise_bank_0.flush
             || butterwort_tb.dut.u_core.u_noise_bank_0.resetting)
  );

  bank_gate_rule #(.KIND("noise bank"), .INDEX(1)) u_noise_1 (
    .clk    (butterwort_tb.clk),
    .judged (judged),
    .gate   (butterwort_tb.dut.u_core.u_noise_bank_1.u_gate_bank.u_cell.GATE),
    .work   (butterwort_tb.dut.u_core.u_noise_bank_1.busy
             || butterwort_tb.dut.u_core.u_noise_bank_1.issue_hit
             || butterwort_tb.dut.u_core.u_noise_bank_1.marker
             || butterwort_tb.dut.u_core.u_noise_bank_1.scan_tick
             || butterwort_tb.dut.u_core.u_noise_bank_1.sweep_start
             || butterwort_tb.dut.u_core.u_noise_bank_1.flush
             || butterwort_tb.dut.u_core.u_noise_bank_1.resetting)
  );

  // Check the memory gate
  // Every macro samples its enables on the memory gate's clock, so the gate
  // must be open before any edge at which an enable of any macro is high.
  logic [LAYERS+1:0] macro_enabled;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : gen_macro
    assign macro_enabled[layer] = butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.u_sram.a_men
                               || butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.u_sram.b_men
                               || butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.u_sram.a_bist_men
                               || butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.u_sram.b_bist_men;
  end

  assign macro_enabled[LAYERS] = butterwort_tb.dut.u_core.u_noise_bank_0.u_sram.a_men
                              || butterwort_tb.dut.u_core.u_noise_bank_0.u_sram.b_men
                              || butterwort_tb.dut.u_core.u_noise_bank_0.u_sram.a_bist_men
                              || butterwort_tb.dut.u_core.u_noise_bank_0.u_sram.b_bist_men;
  assign macro_enabled[LAYERS+1] = butterwort_tb.dut.u_core.u_noise_bank_1.u_sram.a_men
                                || butterwort_tb.dut.u_core.u_noise_bank_1.u_sram.b_men
                                || butterwort_tb.dut.u_core.u_noise_bank_1.u_sram.a_bist_men
                                || butterwort_tb.dut.u_core.u_noise_bank_1.u_sram.b_bist_men;

  always @(negedge butterwort_tb.clk)
    if (judged && macro_enabled != '0
        && butterwort_tb.dut.u_core.u_clock_reset.u_gate_memory.u_cell.GATE !== 1'b1)
      fail($sformatf("gate rules: memory gate is closed before an edge with macro enables %b", macro_enabled));

  // Check each close
  // A close may be quiet only when every bank's occupancy flags are clear,
  // the merge holds no credit and sends no hit in the boundary cycle, and a
  // boundary taken while ready gives a marker on the edge after unless it
  // was quiet or a flush came. A close that sends a marker with every bank
  // clear is counted and fails the run at its end, so the run's other
  // checks still run.
  logic [LAYERS-1:0] flags_empty;
  logic close_taken;
  logic quiet_expected;
  logic [1:0] close_before;
  logic [1:0] quiet_before;
  logic quiet_seen;
  logic flush_before;
  int marked_clear;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : gen_flags_empty
    assign flags_empty[layer] = butterwort_tb.dut.u_core.gen_accum[layer].u_accum_bank.flags == '0;
  end

  assign close_taken = butterwort_tb.dut.u_core.u_rx_merge.boundary && butterwort_tb.dut.u_core.u_rx_merge.ready;
  assign quiet_expected = flags_empty == '1
                       && butterwort_tb.dut.u_core.u_rx_merge.credits == '0
                       && !butterwort_tb.dut.u_core.u_rx_merge.send;

  initial marked_clear = 0;

  always @(negedge butterwort_tb.clk) begin
    logic quiet;
    logic marker;
    logic flush;
    quiet = butterwort_tb.dut.u_core.u_rx_merge.close_quiet;
    marker = butterwort_tb.dut.u_core.u_rx_merge.marker;
    flush = butterwort_tb.dut.u_core.u_rx_merge.flush;
    if (!judged) begin
      close_before = '0;
      quiet_before = '0;
      quiet_seen = 0;
    end else begin
      if (quiet === 1'b1 && !(close_before[0] && quiet_before[0]))
        fail($sformatf("gate rules: close_quiet is 1 after a cycle with boundary %b and a quiet bank state %b",
                       close_before[0], quiet_before[0]));
      if (quiet !== 1'b1 && close_before[0] && quiet_before[0])
        marked_clear++;
      if (marker !== (close_before[1] && !quiet_seen && !flush_before))
        fail($sformatf("gate rules: marker is %b two edges after a cycle with boundary %b and close_quiet %b",
                       marker, close_before[1], quiet_seen));
      close_before = {close_before[0], close_taken};
      quiet_before = {quiet_before[0], quiet_expected};
      quiet_seen = quiet;
    end
    flush_before = flush;
  end

  final
    if (marked_clear != 0)
      $display("BENCH FAIL gate rules: %0d closes sent a marker with every bank's occupancy flags clear", marked_clear);

  // Check the gates through a quiet close
  // From the close_quiet cycle until its word_valid, the ingest,
  // accumulation and memory enables stay low. Their wakes then have no term
  // of their own, so only a record, a noise scan, the core control or the
  // memory test may open them, in the same cycle or in the two before, as
  // the memory enable holds one cycle longer. Once such work has been seen
  // the rest of the close is not judged, and a flush ends it.
  logic other_work;
  logic [2:0] work_seen;
  bit quiet_span;
  bit span_excused;

  assign other_work = butterwort_tb.dut.u_core.fifo_a_valid
                   || butterwort_tb.dut.u_core.fifo_b_valid
                   || butterwort_tb.dut.u_core.u_rx_merge.hold_valid != '0
                   || butterwort_tb.dut.u_core.u_rx_merge.check_valid
                   || butterwort_tb.dut.u_core.u_rx_merge.hit_valid
                   || butterwort_tb.dut.u_core.u_rx_merge.event_malformed
                   || butterwort_tb.dut.u_core.u_rx_merge.event_late
                   || butterwort_tb.dut.u_core.u_rx_merge.event_early
                   || butterwort_tb.dut.u_core.u_rx_merge.bank_release_reg != '0
                   || butterwort_tb.dut.u_core.u_rx_merge.credits != '0
                   || butterwort_tb.dut.u_core.u_rx_merge.scan_soon
                   || butterwort_tb.dut.u_core.u_rx_merge.scan_tick
                   || butterwort_tb.dut.u_core.u_noise_bank_0.scan_active
                   || butterwort_tb.dut.u_core.u_noise_bank_1.scan_active
                   || butterwort_tb.dut.u_core.control_busy
                   || butterwort_tb.dut.u_core.mbist_wake;

  initial begin
    work_seen = '1;
    quiet_span = 0;
    span_excused = 0;
  end

  always @(negedge butterwort_tb.clk) begin
    logic [2:0] enables;
    work_seen = {work_seen[1:0], other_work};
    if (!judged) begin
      quiet_span = 0;
    end else begin
      if (butterwort_tb.dut.u_core.u_rx_merge.close_quiet === 1'b1) begin
        quiet_span = 1;
        span_excused = 0;
      end
      if (butterwort_tb.dut.u_core.flush_ingest || butterwort_tb.dut.u_core.flush_window) quiet_span = 0;
      if (work_seen != '0) span_excused = 1;
      if (quiet_span && !span_excused) begin
        enables = {butterwort_tb.dut.u_core.u_clock_reset.memory_enable_reg,
                   butterwort_tb.dut.u_core.u_clock_reset.accum_enable_reg,
                   butterwort_tb.dut.u_core.u_clock_reset.ingest_enable_reg};
        if (enables !== 3'b000)
          fail($sformatf("gate rules: enables of the memory, accumulation and ingest gates are %b in a quiet close without work",
                         enables));
      end
      if (butterwort_tb.dut.u_core.u_window_engine.word_valid === 1'b1) quiet_span = 0;
    end
  end
endmodule

bind butterwort_tb gate_rules u_gate_rules ();
