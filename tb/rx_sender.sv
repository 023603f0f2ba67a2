// Front-end sender on one receive port

module rx_sender #(
  parameter int PORT = 0
) (
  input  logic        rx_clk,
  output logic        frame,
  output logic [15:0] data
);
  timeunit 1ns;
  timeprecision 1ps;
  import butterwort_tb_pkg::*;

  // mirror the chip's pairing
  bit held;
  bit [15:0] held_data;
  send_item held_item;
  send_item second_item;

  // pair one beat
  function automatic void pair_beat(bit beat_frame, bit [15:0] beat_data, send_item item, real edge_time);
    if (beat_frame) begin
      held = 1;
      held_data = beat_data;
      held_item = item;
    end else if (held) begin
      held = 0;
      void'(model.record_sent(PORT, {held_data, beat_data}, edge_time, (item != null) ? item : held_item));
    end
  endfunction

  function automatic bit [7:0] item_tag(send_item item, real edge_time);
    if (item.tag_relative) return 8'((model.bin_estimate(edge_time) + item.tag_offset) & 255);
    return item.tag;
  endfunction

  initial begin
    frame = 0;
    data = '0;
    held = 0;
    held_data = '0;
    held_item = null;
    second_item = null;
    forever begin
      real edge_time;
      @(negedge rx_clk);
      edge_time = $realtime + model.rx_period / 2.0;

      // drop everything in reset, unless the test sends through it
      if (model.chip_in_reset && !model.through_reset[PORT]) begin
        held = 0;
        second_item = null;
        model.sender_busy[PORT] = 0;
        model.queue[PORT].delete();
      end

      // send the second beat
      if (second_item != null) begin
        bit [15:0] beat;
        beat = {item_tag(second_item, edge_time), second_item.reserved_low};
        frame <= 1'b0;
        data <= beat;
        pair_beat(1'b0, beat, second_item, edge_time);
        second_item = null;
        model.sender_busy[PORT] = 0;
      end

      // start the next record
      else if (model.queue[PORT].size() != 0 && model.queue[PORT][0].not_before <= edge_time &&
               (model.queue[PORT][0].raw || !model.honour_busy[PORT] || !model.busy_sampled)) begin
        send_item item;
        item = model.queue[PORT].pop_front();
        if (item.raw) begin
          bit [15:0] beat;
          beat = item.raw_data;
          if (item.raw_tag_relative) beat[15:8] = item_tag(item, edge_time);
          frame <= item.raw_frame;
          data <= beat;
          pair_beat(item.raw_frame, beat, item, edge_time);
        end else begin
          frame <= 1'b1;
          data <= item.first_beat();
          pair_beat(1'b1, item.first_beat(), item, edge_time);
          second_item = item;
          model.sender_busy[PORT] = 1;
        end
      end

      // send an idle beat
      else begin
        bit [15:0] beat;
        beat = model.idle_noise[PORT] ? 16'($urandom) : 16'h0000;
        frame <= 1'b0;
        data <= beat;
        pair_beat(1'b0, beat, null, edge_time);
      end
    end
  end
endmodule
