// Late synchronizer flops

// The first-stage flop of one sync_2ff. A bit of its input that changes less
// than APERTURE_NS before a clock edge settles to the old value at that edge
// in about half of the cases, so the change passes one edge late. Each bit
// is judged on its own, because each bit has its own flop. It reaches inside
// the design, so tb/run.sh binds it for RTL runs only.
module late_sync_flop #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] d,
  input logic [WIDTH-1:0] stage1
);
  timeunit 1ns;
  timeprecision 1ps;
  import butterwort_tb_pkg::*;

  localparam real APERTURE_NS = 2.0;

  bit active;
  int port;
  bit [31:0] state;
  real changed[WIDTH];
  real released;
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] delayed;
  logic [WIDTH-1:0] held;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // draw one bit from a per-flop xorshift
  function automatic bit coin();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[16];
  endfunction

  initial begin
    string path;
    string test;
    path = $sformatf("%m");
    test = "workload";
    void'($value$plusargs("test=%s", test));
    active = late_sync_run(test);

    // Mark the write pointers, whose lateness moves the aligning edge.
    port = -1;
    if (contains(path, "u_rx_fifo_a.u_sync_wr_ptr")) port = 0;
    if (contains(path, "u_rx_fifo_b.u_sync_wr_ptr")) port = 1;

    // Seed each flop from its own path.
    state = 32'h2545_F491;
    for (int i = 0; i < path.len(); i++) state = state * 33 + path.getc(i);
    if (state == 0) state = 1;
    released = -1.0e9;
    delayed = '0;
    previous = d;
    foreach (changed[i]) changed[i] = -1.0e9;
  end

  // time every input change and reset release
  always @(d) begin
    for (int i = 0; i < WIDTH; i++)
      if (d[i] !== previous[i]) changed[i] = $realtime;
    previous = d;
  end

  always @(posedge rst_n) released = $realtime;

  // Hold the late bits at their old value until the middle of the cycle.
  // A released variable keeps its value until the flop loads it again at
  // the next edge, which is what a late flop does.
  always @(posedge clk) begin
    logic [WIDTH-1:0] late;
    logic [WIDTH-1:0] old;
    old = stage1;
    late = '0;
    if (active && rst_n === 1'b1 && butterwort_tb.test_mode === 1'b0)
      for (int i = 0; i < WIDTH; i++)
        if (d[i] !== old[i] && !delayed[i]
            && $realtime - ((changed[i] > released) ? changed[i] : released) <= APERTURE_NS
            && coin())
          late[i] = 1'b1;
    delayed = late;
    if (late != '0) begin
      held = (d & ~late) | (old & late);
      model.sync_late(port, $realtime);
      #0.01;
      force sync_2ff.stage1_reg = held;
      @(negedge clk or negedge rst_n);
      release sync_2ff.stage1_reg;
    end
  end
endmodule

bind sync_2ff late_sync_flop #(.WIDTH(WIDTH)) u_late_sync (
  .clk    (clk),
  .rst_n  (rst_n),
  .d      (d),
  .stage1 (stage1_reg)
);
