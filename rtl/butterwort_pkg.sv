// Butterwort common definitions

package butterwort_pkg;

  // Bin timing
  localparam int BIN_CYCLES = 23;

  // Count limits
  localparam logic [9:0] ACCUM_COUNT_MAX = 10'd1023;
  localparam logic [14:0] NOISE_COUNT_MAX = 15'd32767;

  // Applied WINDOW after a core reset
  localparam logic [2:0] WINDOW_LEN_RESET = 3'd3;
  localparam logic [3:0] LATENCY_RESET = 4'd2;
  localparam logic [2:0] AHEAD_RESET = 3'd2;

  // Hits in flight per accumulation bank
  // Equal to the credit loop from the merge to the bank queue and back, so one bank can take a hit every cycle.
  localparam int BANK_CREDITS = 8;

  // Bank commands
  typedef enum logic [1:0] {
    COMMAND_HIT = 2'd0,
    COMMAND_READ = 2'd1,
    COMMAND_READ_CLEAR = 2'd2,
    COMMAND_SCAN = 2'd3
  } command_t;

  // Accepted hit record
  typedef struct packed {
    logic [2:0] layer;
    logic [1:0] chip;
    logic [5:0] pad;
    logic [1:0] threshold;
    logic [7:0] tag;
  } hit_t;

endpackage
