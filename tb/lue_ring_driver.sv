// Ring neighbour: sends the tests' packets and, between them, random traffic
module lue_ring_driver
  import lue_tb_pkg::*;
(
  input logic clk_ring,
  output logic ring_in_valid,
  output logic ring_in_write,
  output logic ring_in_done,
  output logic [3:0] ring_in_hop,
  output logic [7:0] ring_in_addr,
  output logic [31:0] ring_in_data,
  input logic [31:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    bit write;
    bit done;
    bit [3:0] hop;
    bit [7:0] address;
    bit [31:0] data;
  } packet_t;

  bit background = 0;
  bit background_scratch_writes = 1;
  int background_percent = 50;
  bit request = 0;
  packet_t request_packet;
  bit [1:0] in_flight = 0;
  bit answered = 0;
  bit [31:0] answer = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_write = 0;
    ring_in_done = 0;
    ring_in_hop = 0;
    ring_in_addr = 0;
    ring_in_data = 0;
  end

  function automatic packet_t random_packet();
    packet_t packet;
    int pick;
    packet.write = rand32() % 2;
    packet.done = 0;
    packet.hop = 0;
    packet.data = rand32();
    pick = rand_range(0, 9);
    case (pick)
      0, 1: packet.hop = rand_range(1, 15);
      2: begin packet.done = 1; packet.hop = rand_range(0, 15); end
      3: packet.address = REG_ID;
      4: packet.address = REG_SCRATCH;
      5: packet.address = REG_STATUS;
      6: begin packet.address = REG_ERRORS; packet.data = 0; end
      7: packet.address = REG_QUERIES;
      8: packet.address = REG_BATCHES;
      default: packet.address = rand_range(6, 255);
    endcase
    if (pick <= 2) packet.address = rand32();
    if (pick == 4 && !background_scratch_writes) packet.write = 0;
    return packet;
  endfunction

  // One packet; returns what came out of the node a cycle later
  task automatic send(bit write, bit done, bit [3:0] hop, bit [7:0] address, bit [31:0] data,
                      output bit [31:0] result);
    while (request) @(posedge clk_ring);
    request_packet.write = write;
    request_packet.done = done;
    request_packet.hop = hop;
    request_packet.address = address;
    request_packet.data = data;
    answered = 0;
    request = 1;
    while (!answered) @(posedge clk_ring);
    result = answer;
  endtask

  task automatic read(bit [7:0] address, output bit [31:0] value);
    send(0, 0, 0, address, 0, value);
  endtask

  task automatic write(bit [7:0] address, bit [31:0] value);
    bit [31:0] unused;
    send(1, 0, 0, address, value, unused);
  endtask

  always @(posedge clk_ring) begin
    packet_t packet;
    bit sending;
    if (in_flight[1]) begin
      answer = ring_out_data;
      answered = 1;
    end
    in_flight[1] = in_flight[0];
    in_flight[0] = 0;
    sending = 0;
    if (request && !in_flight[1]) begin
      packet = request_packet;
      request = 0;
      in_flight[0] = 1;
      sending = 1;
    end else if (background && rand_range(1, 100) <= background_percent) begin
      packet = random_packet();
      sending = 1;
    end
    ring_in_valid <= sending;
    if (sending) begin
      ring_in_write <= packet.write;
      ring_in_done <= packet.done;
      ring_in_hop <= packet.hop;
      ring_in_addr <= packet.address;
      ring_in_data <= packet.data;
    end else begin
      ring_in_write <= rand32() % 2;
      ring_in_done <= rand32() % 2;
      ring_in_hop <= rand32();
      ring_in_addr <= rand32();
      ring_in_data <= rand32();
    end
  end

endmodule
