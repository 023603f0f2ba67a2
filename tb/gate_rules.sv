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
  bit sampled;

  always @(negedge butterwort_tb.clk) begin
    logic core_reset;
    logic half_reset;
    logic half;
    core_reset = !butterwort_tb.dut.u_core.rst_clk_n;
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
      // side of the edge.
      if (sampled) begin
        if (half_reset_before || half_reset) begin
          if (gate[TX] !== 1'b1) fail("gate rules: transmit gate is closed in reset");
        end else if (half && !half_before) begin
          if (gate[TX] !== wake_before[TX] && gate[TX] !== wake[TX])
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
endmodule

bind butterwort_tb gate_rules u_gate_rules ();
