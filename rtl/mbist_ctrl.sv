// Memory test controller

module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_en_sync,
  output logic        mbist_wake,

  output logic        bist_enable,
  output logic        bist_read,
  output logic        bist_write,
  output logic [8:0]  bist_addr,
  output logic [31:0] bist_data,
  output logic        bist_compare,
  output logic        bist_clear,

  input  logic [9:0]  collar_fail,

  output logic        mbist_active,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [9:0]  mbist_result,
  output logic        mbist_exit_pulse
);

  // Set the quiet cycles around BIST_EN
  // The datapath sees mbist_active 16 cycles before BIST_EN rises, long enough for its pipelines to drain.
  localparam logic [4:0] ENTER_CYCLES = 5'd16;
  localparam logic [4:0] SETTLE_CYCLES = 5'd2;
  localparam logic [4:0] DRAIN_CYCLES = 5'd8;
  localparam logic [4:0] LEAVE_CYCLES = 5'd4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    MARCH,
    DRAIN,
    HOLD,
    LEAVE,
    EXIT
  } state_t;

  state_t     state;
  logic [4:0] wait_count;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_step;

  // Decode the March C- element
  // Elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up.
  logic       element_down;
  logic       element_has_write;
  logic       element_has_read;
  logic       read_value;
  logic       write_value;
  logic       write_step;
  logic       last_address;
  logic       last_step;
  logic [2:0] next_element;
  logic       next_down;

  assign element_down = element == 3'd3 || element == 3'd4;
  assign element_has_read = element != 3'd0;
  assign element_has_write = element != LAST_ELEMENT;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign write_step = !element_has_read || second_step;
  assign last_address = element_down ? address == 9'd0 : address == 9'd511;
  assign last_step = write_step || !element_has_write;
  assign next_element = element + 3'd1;
  assign next_down = next_element == 3'd3 || next_element == 3'd4;

  // Request the test clock
  assign mbist_wake = mbist_en_sync || state != IDLE;

  // Sequence the test
  logic data_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      second_step <= 1'b0;
      bist_enable <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      data_value <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;
      mbist_active <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      mbist_result <= '0;
      mbist_exit_pulse <= 1'b0;
    end else begin
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;
      mbist_exit_pulse <= 1'b0;

      case (state)
        IDLE: begin
          if (mbist_en_sync) begin
            state <= ENTER;
            wait_count <= ENTER_CYCLES;
            mbist_active <= 1'b1;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
            mbist_result <= '0;
          end
        end

        ENTER: begin
          if (!mbist_en_sync) begin
            state <= LEAVE;
            wait_count <= LEAVE_CYCLES;
          end else if (wait_count == 5'd0) begin
            state <= SETTLE;
            wait_count <= SETTLE_CYCLES;
            bist_enable <= 1'b1;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end

        SETTLE: begin
          if (!mbist_en_sync) begin
            state <= LEAVE;
            wait_count <= LEAVE_CYCLES;
          end else if (wait_count == 5'd0) begin
            state <= MARCH;
            element <= '0;
            address <= '0;
            second_step <= 1'b0;
          end else begin
            wait_count <= wait_count - 5'd1;
            bist_clear <= wait_count == SETTLE_CYCLES;
          end
        end

        MARCH: begin
          if (!mbist_en_sync) begin
            state <= LEAVE;
            wait_count <= LEAVE_CYCLES;
          end else begin
            bist_addr <= address;
            bist_read <= !write_step;
            bist_compare <= !write_step;
            bist_write <= write_step;
            data_value <= write_step ? write_value : read_value;
            second_step <= !last_step;
            if (last_step) begin
              if (!last_address) begin
                address <= element_down ? address - 9'd1 : address + 9'd1;
              end else if (element == LAST_ELEMENT) begin
                state <= DRAIN;
                wait_count <= DRAIN_CYCLES;
              end else begin
                element <= next_element;
                address <= next_down ? 9'd511 : 9'd0;
              end
            end
          end
        end

        DRAIN: begin
          if (!mbist_en_sync) begin
            state <= LEAVE;
            wait_count <= LEAVE_CYCLES;
          end else if (wait_count == 5'd0) begin
            state <= HOLD;
            mbist_done <= 1'b1;
            mbist_fail <= collar_fail != 10'd0;
            mbist_result <= collar_fail;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end

        HOLD: begin
          if (!mbist_en_sync) begin
            state <= LEAVE;
            wait_count <= LEAVE_CYCLES;
          end
        end

        // Drop BIST_EN one quiet cycle after the last operation
        LEAVE: begin
          if (wait_count == LEAVE_CYCLES - 5'd1) begin
            bist_enable <= 1'b0;
          end
          if (wait_count == 5'd0) begin
            state <= EXIT;
            mbist_exit_pulse <= 1'b1;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end

        EXIT: begin
          state <= IDLE;
          mbist_active <= 1'b0;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_data = {32{data_value}};

endmodule
