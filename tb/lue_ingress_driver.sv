// Ingress source: offers queued beats in order, each after its own pause
module lue_ingress_driver
  import lue_tb_pkg::*;
(
  input logic clk,
  input logic in_ready,
  output logic in_valid,
  output logic in_cmd,
  output logic [255:0] in_data
);

  timeunit 1ns;
  timeprecision 1ps;

  beat_t pending[$];
  bit offering = 0;
  bit head_new = 1;
  int wait_left = 0;
  longint cycle = 0;
  longint first_taken = 0;
  int taken = 0;

  initial begin
    in_valid = 0;
    in_cmd = 0;
    in_data = 0;
  end

  task automatic push(beat_t beat);
    pending.push_back(beat);
  endtask

  task automatic push_command(bit [255:0] data, int gap = 0);
    beat_t beat;
    beat.command = 1;
    beat.data = data;
    beat.gap = gap;
    beat.after_first = -1;
    beat.first = 0;
    pending.push_back(beat);
  endtask

  task automatic push_data(bit [255:0] data, int gap = 0, int after_first = -1, bit first = 0);
    beat_t beat;
    beat.command = 0;
    beat.data = data;
    beat.gap = gap;
    beat.after_first = after_first;
    beat.first = first;
    pending.push_back(beat);
  endtask

  task automatic drain();
    while (pending.size() > 0) @(posedge clk);
  endtask

  // Drops what is queued, for a reset of the core
  task automatic flush();
    pending.delete();
    offering = 0;
    head_new = 1;
    in_valid = 0;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (offering && in_ready === 1'b1) begin
      if (pending[0].first) first_taken = cycle;
      taken++;
      void'(pending.pop_front());
      offering = 0;
      head_new = 1;
    end
    if (!offering && pending.size() > 0) begin
      if (head_new) begin
        wait_left = pending[0].gap;
        head_new = 0;
      end
      if (wait_left > 0) wait_left--;
      else if (pending[0].after_first < 0 || cycle + 1 >= first_taken + pending[0].after_first)
        offering = 1;
    end
    // Inputs change in mid-cycle, so that an in_ready that follows them shows up
    #(core_period_ns / 2);
    if (offering) begin
      in_valid = 1;
      in_cmd = pending[0].command;
      in_data = pending[0].data;
    end else begin
      in_valid = 0;
      in_cmd = rand32() % 2;
      in_data = rand256();
    end
  end

endmodule
